Panaro-SNI BIST and scan
========================

Panaro-SNI tests its 43 SRAM macros with five memory BIST controllers that run at the full core clock,
and all of its flops but the reset synchronizers are on scan chains that the chip's tester shifts at
100 MHz. The macros are the abstract models of the ASAP7 kit (fakeram7 and fakeregfile), whose timing,
area and power are placeholders rather than the views of real memories, and the register files have a
typical view only. Every figure below that rests on these models is marked as an estimate.

Memory BIST
-----------

Controllers
~~~~~~~~~~~

One controller, sni_bist, sits at the top and one in each lane, each next to the macros it tests.

.. table:: Controllers

   ============ ========= ============================================== ======= ======= ==========
   controller   instance  macros                                         width   depth   mask pass
   ============ ========= ============================================== ======= ======= ==========
   top          u_bist    fakeram7_256x256 (2), fakeram7_64x256 (1)      256     256     no
   each lane    u_bist    fakeregfile_128x64 (8), fakeregfile_64x64 (2)  64      128     yes
   ============ ========= ============================================== ======= ======= ==========

Each controller drives all of its macros in parallel over the addresses of its deepest macro, and a
shallower macro is enabled only for the addresses it has. Its strobes, address, write data and mask leave
it from flops. Read data is compared one 16-bit chunk at a time against the expected value, one mismatch
flop for each chunk, and any mismatch sets the macro's sticky fail bit. The register files' write mask is
tested because the window writes them under a byte mask. The staging banks and the name store are written
in whole words, so they get no mask pass.

Collars
~~~~~~~

The collar is part of each SRAM wrapper (sni_sram_256x256, sni_sram_64x256, sni_sram_128x64 and
sni_sram_64x64). It is a 2:1 mux on every macro input, selected by the BIST mode register, which passes
the function's inputs at 0 and the controller's at 1. Read data has no mux and goes from the macro to
both the function and the controller.

.. table:: Collars on the functional SRAM paths

   ================== ====================== ============================== ===============================
   macro              functional writer      functional reader              inputs behind the collar
   ================== ====================== ============================== ===============================
   staging banks      sni_stage, from the    sni_stage, onto the dispatch   ce, we, addr, wdata
                      input register         buses
   name store         sni_name_store, from   sni_name_store, for            ce, we, addr, wdata
                      the result bus         sni_name_out
                      registers
   window data        sni_lane_merge, under  merge conflict compare, drain  wen, waddr, wdata, wmask, ren,
                      a byte mask                                           raddr
   valid maps         sni_lane_merge, read   sni_lane_merge, drain          wen, waddr, wdata, wmask, ren,
                      modify write                                          raddr
   ================== ====================== ============================== ===============================

The valid maps carry the lane's tightest SRAM loop. The merge must see the previous beat's valid bits in
the next cycle, so its read data passes the 7-bit row compare, the forward mux and the byte mask, and the
merged word goes back through the collar's write data and mask mux into the macro. The collar adds one
mux to that path and to every read address. Both the func and the mbist modes time these paths with the
mux in place.

March
~~~~~

.. table:: Test sequence

   ======= =================================================== ============ ==========
   steps   element                                             background   operations
   ======= =================================================== ============ ==========
   0 to 5  up (w0), up (r0, w1), up (r1, w0), down (r0, w1),   solid        10 N
           down (r1, w0), up (r0)
   6 to 11 the same March C- elements                          checkerboard 10 N
   12      up (w0)                                             mask pass    N
   13      up (w1 through a mask of the even bits)             mask pass    N
   14      up (r, w0 through a mask of the odd bits)           mask pass    2 N
   15      up (r)                                              mask pass    N
   ======= =================================================== ============ ==========

The checkerboard alternates between words by address parity. The mask pass checks that a write changes
exactly the bits its mask selects, and the reads of steps 14 and 15 expect ones in the even bits and
zeros in the odd bits. A controller runs 20 N operations, or 25 N with the mask pass, one a cycle.

.. table:: Run length

   ============ ======== ==================== ============
   controller   N        operations           cycles
   ============ ======== ==================== ============
   top          256      20 N                 5,120
   each lane    128      25 N                 3,200
   ============ ======== ==================== ============

The top controller sets the length. The run counted in BIST_CYCLES also holds the 8-cycle settling of the
hold, the wait for the output to finish its record, the last reads' compare and the registered done. The
bist run of the testbench prints the figure as bist_cycles. It read 5,138 cycles in the lane's sign-off of
run r19 and in every run of the BIST sweep (Per-macro result), against the limit of 12,000. That count is
an estimate, since it comes from behavioural models of the abstract macros with one access a cycle, whose
read data arrives one cycle after the address, and a real memory that needs more than one cycle an access
would lengthen it.

Start and results
~~~~~~~~~~~~~~~~~

A write of 1 to BIST_CTRL bit 0 over AHB-Lite raises the hold, which drops seg_ready and stops the output
from starting a new record. After the hold has settled for 8 cycles and the output is between records,
sni_regs sets the BIST mode register and pulses bist_start. The lanes' copies pass the register stage
beside each lane and the lane's own input flop, so the top controller's copy is delayed by the same two
flops and all five controllers start in the same cycle.

Each controller reports done, a level, and one sticky fail bit for each macro. sni_regs registers them
into the result registers below. The block stays in BIST mode until a core reset, because the run has
overwritten the staging banks, the name store and every window.

.. table:: Result registers

   ======== ============ =====================================================================
   address  register     contents
   ======== ============ =====================================================================
   0x044    BIST_CTRL    bit 0, write 1 to start, reads 1 once started
   0x048    BIST_STATUS  bit 0 done of all five, 1 BIST mode, 2 any fail, 3 hold, 8:4 done of
                         the top and of lanes 0 to 3
   0x04C    BIST_FAIL0   fail bits 31:0
   0x050    BIST_FAIL1   fail bits 42:32 in bits 10:0
   0x054    BIST_CYCLES  core cycles from the start write reaching the core to done
   ======== ============ =====================================================================

.. table:: Fail bits

   ============== ====================================================
   bit            macro
   ============== ====================================================
   0, 1           staging banks 0 and 1
   2              name store
   3 + 10l + m    lane l, macro m: 0 to 3 window data bank 0,
                  4 to 7 window data bank 1, 8 and 9 valid maps 0 and 1
   ============== ====================================================

Per-macro result
~~~~~~~~~~~~~~~~

A planted fault checks the fail path in simulation. The SRAM models take the plusargs below, and the bist
test of the testbench then expects the fail bit given by +expect_fail and no other. It prints one pass or
fail line for each of the 43 macros.

.. table:: Fault plusargs of the SRAM models

   ================== ==================================================================================
   plusarg            meaning
   ================== ==================================================================================
   +sram_fault=T      the instance that takes the fault. A target that starts with the testbench's top
                      name (panaro_sni_tb.dut.u_bank0.u_macro) must equal the instance path. Any other
                      target is matched name by name in order, as a gate-level netlist renames the
                      instances of a flattened level.
   +sram_fault_bit=B  data bit that is stuck, 0 by default
   +sram_fault_val=V  stuck value, 1 by default
   +sram_fault_addr=A the only address whose reads see the fault. By default every read does.
   ================== ==================================================================================

``make check-bist-sweep`` builds the testbench once with the simulator and runs the bist test once for
each case, two at a time. There is one clean run, one run with a fault in each of the 43 macros, and 32
runs with a fault at the first and last address and the first and last data bit of each macro type, with
each stuck value. A case passes when the testbench passes, every macro has its report line, the expected
fail bit is the only one set, exactly the named macro took the fault, and BIST_CYCLES is at most 12,000.

.. table:: BIST sweep (make check-bist-sweep, 76 runs)

   ================== ======= ========== ==================================== ===============================
   macro type         macros  fail bits  faults planted                       result
   ================== ======= ========== ==================================== ===============================
   fakeram7_256x256   2       0, 1       each macro, every address; 8 at the  own fail bit alone in all 10
                                         edges (address 0 and 255, bit 0 and
                                         255, stuck at 0 and 1)
   fakeram7_64x256    1       2          every address; 8 at the edges        own fail bit alone in all 9
                                         (address 0 and 63, bit 0 and 255)
   fakeregfile_128x64 32      3 + 10l +  each macro, every address; 8 at the  own fail bit alone in all 40
                              0 to 7     edges (address 0 and 127, bit 0 and
                                         63)
   fakeregfile_64x64  8       3 + 10l +  each macro, every address; 8 at the  own fail bit alone in all 16
                              8 and 9    edges (address 0 and 63, bit 0 and
                                         63)
   none               43                 clean run, started under traffic     all 43 pass
   ================== ======= ========== ==================================== ===============================

All 76 cases passed, so each of the 43 macros sets its own fail bit and no other, and every run counted
5,138 cycles (an estimate, as above). The single-macro runs stick data bit 37 x b modulo the width for
fail bit b, at 0 for an even b and at 1 for an odd one. Of the sixteen 16-bit compare chunks of a 256-bit
macro, they and the edge runs reach chunks 0, 2, 4 and 15 only, and of the four chunks of a 64-bit macro
all four. A fault at address 63 of the name store shows that the
top controller, which runs over the staging banks' 256 addresses, still reads the last word of the
shallower macro. ``make check-bist-sweep-bad`` runs tests/cases/bist_sweep_bad, in which one case expects
valid map 0's bit for a fault in valid map 1, one names a macro that does not exist and one plants its
fault past the name store's last address. The sweep must fail each of them.

Modes and timing
~~~~~~~~~~~~~~~~

.. table:: Modes

   ======== ============ ============================== =========================================
   mode     test_mode    clocks                         BIST mode register
   ======== ============ ============================== =========================================
   func     0            core_clk 0.889 ns, hclk 2.0 ns held at 0, collars pass the function
   mbist    0            core_clk 0.889 ns, hclk 2.0 ns held at 1, collars pass the controllers
   shift    1            scan_clk 10 ns on both muxes   free, shift and capture at scan_clk
   ======== ============ ============================== =========================================

The mbist mode times the paths from each controller through the collars into the macros, and from the
macros back to the compare flops, at 0.889 ns. The func mode times the functional paths with the collar
mux in them, including the merge's valid-map loop. Both rest on the macros' abstract Liberty views, which
the constraints derate by 10% either way, so every slack of these paths, the macro timing in the views
and the BIST length are estimates. Flat timing of run r24 on the hand-off views (Panaro-SNI integration,
Flat timing on the hand-off views) gives the slack of both modes.

BIST runs all 43 macros at once, one access a cycle. With the estimated SRAM power of 1.0 mW for each
128x64, 0.6 mW for each 64x64, 4.5 mW for each 256x256 and 3.0 mW for the 64x256, the macros draw about
48.8 mW together during the run, an estimate that no power analysis of the BIST mode has checked.

March C- on the behavioural models shows that the controllers, collars and compare work. It says nothing
of the coverage of real memory defects, which depends on the memories that replace the abstract ones, so
no defect coverage is claimed.

SRAM path timing
~~~~~~~~~~~~~~~~

Flat timing on the hand-off views of run r31 reports, for each macro type, the worst paths into the
inputs of its macros (address, data, mask and enables, through the collar muxes) and out of their read
data. The table below gives the worst setup and hold slack of each direction in the func and mbist modes
at the slow and fast corners, with the start and end pins of each path. The flat timing check prints it
from its SRAM report (Panaro-SNI integration, Flat timing), with each lane's BIST mode register held as
the lane's own constraints hold it and the register files derated by 10%, as in the lane's constraints.
Every path meets its target. The least setup slack is +19.3 ps, from the staging credits to a staging
bank's address at the slow corner, and the least hold slack +19.5 ps, from a lane controller's write
enable to a register file at the fast corner. The SRAM timing rests on the kit's abstract models, so all of
these figures are estimates.

.. table:: Worst SRAM paths, flat timing of run r31 on the hand-off views (slack in ps, estimates)

   ================== ===== ====== ========== ====== ====== ============================================================
   macro type         mode  corner direction  setup  hold   worst setup path, worst hold path
   ================== ===== ====== ========== ====== ====== ============================================================
   fakeram7_256x256   func  slow   to macro   +19.3  +109.7 ``u_stage.credits[2]$_SDFF_PP0_/QN`` to
                                                            ``u_bank0.u_macro/addr_in[4]``,
                                                            ``u_stage.read_index[26]$_SDFFE_PP0P_/QN`` to
                                                            ``u_bank1.u_macro/addr_in[4]``
   fakeram7_256x256   func  slow   from macro +29.8  +126.6 ``u_bank1.u_macro/rd_out[41]`` to
                                                            ``u_dispatch.g_lane[1].g_stage[1].data_q[41]$_DFF_P_/D``,
                                                            ``u_bank1.u_macro/rd_out[254]`` to
                                                            ``u_dispatch.g_lane[0].g_stage[1].data_q[254]$_DFF_P_/D``
   fakeram7_256x256   func  fast   to macro   +375.6 +21.6  ``u_stage.credits[2]$_SDFF_PP0_/QN`` to
                                                            ``u_bank0.u_macro/addr_in[4]``,
                                                            ``u_stage.read_index[26]$_SDFFE_PP0P_/QN`` to
                                                            ``u_bank1.u_macro/addr_in[4]``
   fakeram7_256x256   func  fast   from macro +306.6 +134.5 ``u_bank1.u_macro/rd_out[75]`` to
                                                            ``u_dispatch.g_lane[1].g_stage[1].data_q[75]$_DFF_P_/D``,
                                                            ``u_bank0.u_macro/rd_out[227]`` to
                                                            ``u_dispatch.g_lane[0].g_stage[1].data_q[227]$_DFF_P_/D``
   fakeram7_256x256   mbist slow   to macro   +86.8  +132.1 ``u_bist.wdata_even$_SDFF_PP0_/QN`` to
                                                            ``u_bank0.u_macro/wd_in[222]``,
                                                            ``u_bist.bist_wen[0]$_SDFF_PP0_/QN`` to
                                                            ``u_bank0.u_macro/we_in``
   fakeram7_256x256   mbist slow   from macro +29.8  +126.6 ``u_bank1.u_macro/rd_out[41]`` to
                                                            ``u_dispatch.g_lane[1].g_stage[1].data_q[41]$_DFF_P_/D``,
                                                            ``u_bank1.u_macro/rd_out[254]`` to
                                                            ``u_dispatch.g_lane[0].g_stage[1].data_q[254]$_DFF_P_/D``
   fakeram7_256x256   mbist fast   to macro   +424.6 +25.0  ``u_bist.wdata_even$_SDFF_PP0_/QN`` to
                                                            ``u_bank0.u_macro/wd_in[222]``,
                                                            ``u_bist.bist_addr[1]$_SDFF_PP0_/QN`` to
                                                            ``u_bank1.u_macro/addr_in[1]``
   fakeram7_256x256   mbist fast   from macro +306.6 +134.5 ``u_bank1.u_macro/rd_out[75]`` to
                                                            ``u_dispatch.g_lane[1].g_stage[1].data_q[75]$_DFF_P_/D``,
                                                            ``u_bank0.u_macro/rd_out[227]`` to
                                                            ``u_dispatch.g_lane[0].g_stage[1].data_q[227]$_DFF_P_/D``
   fakeram7_64x256    func  slow   to macro   +28.5  +128.2 ``u_name_store.g_bus[0].data_q[102]$_DFF_P_/QN`` to
                                                            ``u_names.u_macro/wd_in[102]``,
                                                            ``u_name_store.g_bus[3].data_q[135]$_DFF_P_/QN`` to
                                                            ``u_names.u_macro/wd_in[135]``
   fakeram7_64x256    func  slow   from macro +186.9 +183.1 ``u_names.u_macro/rd_out[17]`` to
                                                            ``u_name_out.out_data[17]$_SDFFE_PP0P_/D``,
                                                            ``u_names.u_macro/rd_out[66]`` to
                                                            ``u_name_store.g_buffer[1].data_q[66]$_DFF_P_/D``
   fakeram7_64x256    func  fast   to macro   +359.5 +34.8  ``u_name_store.g_bus[3].ctx_q[1]$_DFF_P_/QN`` to
                                                            ``u_names.u_macro/ce_in``,
                                                            ``u_name_store.port_address[4]$_DFFE_PP_/QN`` to
                                                            ``u_names.u_macro/addr_in[4]``
   fakeram7_64x256    func  fast   from macro +388.7 +184.4 ``u_names.u_macro/rd_out[17]`` to
                                                            ``u_name_out.out_data[17]$_SDFFE_PP0P_/D``,
                                                            ``u_names.u_macro/rd_out[66]`` to
                                                            ``u_name_store.g_buffer[1].data_q[66]$_DFF_P_/D``
   fakeram7_64x256    mbist slow   to macro   +53.9  +185.0 ``u_bist.wdata_odd$_SDFF_PP0_/QN`` to
                                                            ``u_names.u_macro/wd_in[169]``,
                                                            ``u_bist.bist_addr[3]$_SDFF_PP0_/QN`` to
                                                            ``u_names.u_macro/addr_in[3]``
   fakeram7_64x256    mbist slow   from macro +186.9 +183.1 ``u_names.u_macro/rd_out[17]`` to
                                                            ``u_name_out.out_data[17]$_SDFFE_PP0P_/D``,
                                                            ``u_names.u_macro/rd_out[66]`` to
                                                            ``u_name_store.g_buffer[1].data_q[66]$_DFF_P_/D``
   fakeram7_64x256    mbist fast   to macro   +421.6 +74.8  ``u_bist.wdata_odd$_SDFF_PP0_/QN`` to
                                                            ``u_names.u_macro/wd_in[169]``,
                                                            ``u_bist.bist_addr[3]$_SDFF_PP0_/QN`` to
                                                            ``u_names.u_macro/addr_in[3]``
   fakeram7_64x256    mbist fast   from macro +388.7 +184.4 ``u_names.u_macro/rd_out[17]`` to
                                                            ``u_name_out.out_data[17]$_SDFFE_PP0P_/D``,
                                                            ``u_names.u_macro/rd_out[66]`` to
                                                            ``u_name_store.g_buffer[1].data_q[66]$_DFF_P_/D``
   fakeregfile_128x64 func  slow   to macro   +39.1  +103.8 ``u_lane3/u_trim.correction[2]$_DFFE_PP_/QN`` to
                                                            ``u_lane3/g_bank0[0].u_bank0_data.u_macro/ren_in``,
                                                            ``u_lane3/u_merge.write_row[7]$_DFF_P_/QN`` to
                                                            ``u_lane3/g_bank1[1].u_bank1_data.u_macro/waddr_in[0]``
   fakeregfile_128x64 func  slow   from macro +111.8 +253.2 ``u_lane0/g_bank0[1].u_bank0_data.u_macro/rdata_out[49]`` to
                                                            ``u_lane0/u_merge.ev_conflict$_SDFF_PP0_/D``,
                                                            ``u_lane0/g_bank1[3].u_bank1_data.u_macro/rdata_out[8]`` to
                                                            ``u_lane0/u_bist.mismatch[28]$_SDFF_PP0_/D``
   fakeregfile_128x64 func  fast   to macro   +372.6 +22.4  ``u_lane1/u_trim.distance[2]$_DFFE_PP_/QN`` to
                                                            ``u_lane1/g_bank0[0].u_bank0_data.u_macro/ren_in``,
                                                            ``u_lane0/u_merge.read_row[13]$_DFF_P_/QN`` to
                                                            ``u_lane0/g_bank1[2].u_bank1_data.u_macro/raddr_in[6]``
   fakeregfile_128x64 func  fast   from macro +339.9 +219.8 ``u_lane0/g_bank0[3].u_bank0_data.u_macro/rdata_out[16]`` to
                                                            ``u_lane0/u_merge.ev_conflict$_SDFF_PP0_/D``,
                                                            ``u_lane0/g_bank1[1].u_bank1_data.u_macro/rdata_out[42]`` to
                                                            ``u_lane0/u_bist.mismatch[22]$_SDFF_PP0_/D``
   fakeregfile_128x64 mbist slow   to macro   +228.5 +102.0 ``u_lane3/u_bist.wdata_even$_SDFF_PP0_/QN`` to
                                                            ``u_lane3/g_bank1[0].u_bank1_data.u_macro/wdata_in[14]``,
                                                            ``u_lane3/u_bist.bist_wen[5]$_SDFF_PP0_/QN`` to
                                                            ``u_lane3/g_bank1[1].u_bank1_data.u_macro/wen_in``
   fakeregfile_128x64 mbist slow   from macro +111.8 +253.2 ``u_lane0/g_bank0[1].u_bank0_data.u_macro/rdata_out[49]`` to
                                                            ``u_lane0/u_merge.ev_conflict$_SDFF_PP0_/D``,
                                                            ``u_lane0/g_bank1[3].u_bank1_data.u_macro/rdata_out[8]`` to
                                                            ``u_lane0/u_bist.mismatch[28]$_SDFF_PP0_/D``
   fakeregfile_128x64 mbist fast   to macro   +507.7 +19.5  ``u_lane3/u_bist.wdata_even$_SDFF_PP0_/QN`` to
                                                            ``u_lane3/g_bank1[0].u_bank1_data.u_macro/wdata_in[14]``,
                                                            ``u_lane2/u_bist.bist_wen[5]$_SDFF_PP0_/QN`` to
                                                            ``u_lane2/g_bank1[1].u_bank1_data.u_macro/wen_in``
   fakeregfile_128x64 mbist fast   from macro +339.9 +219.8 ``u_lane0/g_bank0[3].u_bank0_data.u_macro/rdata_out[16]`` to
                                                            ``u_lane0/u_merge.ev_conflict$_SDFF_PP0_/D``,
                                                            ``u_lane0/g_bank1[1].u_bank1_data.u_macro/rdata_out[42]`` to
                                                            ``u_lane0/u_bist.mismatch[22]$_SDFF_PP0_/D``
   fakeregfile_64x64  func  slow   to macro   +40.7  +96.9  ``u_lane0/u_trim.correction[2]$_DFFE_PP_/QN`` to
                                                            ``u_lane0/u_vmap1.u_macro/ren_in``,
                                                            ``u_lane3/u_trim.bank_row[5]$_DFFE_PP_/QN`` to
                                                            ``u_lane3/u_vmap0.u_macro/raddr_in[4]``
   fakeregfile_64x64  func  slow   from macro +90.9  +246.1 ``u_lane3/u_vmap0.u_macro/rdata_out[13]`` to
                                                            ``u_lane3/u_merge.state[186]$_SDFFE_PP0P_/D``,
                                                            ``u_lane3/u_vmap0.u_macro/rdata_out[41]`` to
                                                            ``u_lane3/u_merge.read_overlap[9]$_DFF_P_/D``
   fakeregfile_64x64  func  fast   to macro   +377.7 +28.4  ``u_lane1/u_trim.distance[2]$_DFFE_PP_/QN`` to
                                                            ``u_lane1/u_vmap1.u_macro/ren_in``,
                                                            ``u_lane3/u_merge.write_below[7]$_DFF_P_/QN`` to
                                                            ``u_lane3/u_vmap0.u_macro/wdata_in[7]``
   fakeregfile_64x64  func  fast   from macro +331.1 +215.9 ``u_lane2/u_vmap0.u_macro/rdata_out[13]`` to
                                                            ``u_lane2/u_merge.state[186]$_SDFFE_PP0P_/D``,
                                                            ``u_lane2/u_vmap0.u_macro/rdata_out[23]`` to
                                                            ``u_lane2/u_vmap0.u_macro/wdata_in[55]``
   fakeregfile_64x64  mbist slow   to macro   +307.6 +119.6 ``u_lane3/u_bist.wdata_even$_SDFF_PP0_/QN`` to
                                                            ``u_lane3/u_vmap0.u_macro/wdata_in[34]``,
                                                            ``u_lane3/u_bist.bist_ren[8]$_SDFF_PP0_/QN`` to
                                                            ``u_lane3/u_vmap0.u_macro/ren_in``
   fakeregfile_64x64  mbist slow   from macro +90.9  +246.1 ``u_lane3/u_vmap0.u_macro/rdata_out[13]`` to
                                                            ``u_lane3/u_merge.state[186]$_SDFFE_PP0P_/D``,
                                                            ``u_lane3/u_vmap0.u_macro/rdata_out[41]`` to
                                                            ``u_lane3/u_merge.read_overlap[9]$_DFF_P_/D``
   fakeregfile_64x64  mbist fast   to macro   +565.8 +26.5  ``u_lane0/u_bist.wdata_even$_SDFF_PP0_/QN`` to
                                                            ``u_lane0/u_vmap0.u_macro/wdata_in[34]``,
                                                            ``u_lane2/u_bist.bist_ren[8]$_SDFF_PP0_/QN`` to
                                                            ``u_lane2/u_vmap0.u_macro/ren_in``
   fakeregfile_64x64  mbist fast   from macro +331.1 +216.1 ``u_lane2/u_vmap0.u_macro/rdata_out[13]`` to
                                                            ``u_lane2/u_merge.state[186]$_SDFFE_PP0P_/D``,
                                                            ``u_lane0/u_vmap1.u_macro/rdata_out[6]`` to
                                                            ``u_lane0/u_merge.read_overlap[38]$_DFF_P_/D``
   ================== ===== ====== ========== ====== ====== ============================================================

Read data feeds both the function and the controller, so in the mbist mode the worst path out of a macro
can still end in a functional register. Run r30's hand-off views, read before the lanes' BIST mode register
and register-file derate were added to flat timing, gave the same lane figures in both modes.

Scan
----

Every flop is a scan flop except the two flops of each reset synchronizer, which have an asynchronous
reset that no ASAP7 scan flop offers. The scan flops are swapped in after the floorplan and stitched by
location after the first global placement, so the RTL ties scan_out low.

.. table:: Chains

   ============ ======================= =============================================================
   level        chains                  ports
   ============ ======================= =============================================================
   top          SCAN_CHAINS_TOP (30)    scan_in and scan_out bits 0 to 29, west edge
   each lane    SCAN_CHAINS_LANE (58)   block bits 30 + 58 l to 87 + 58 l for lane l, passed to the
                                        lane's scan pins on its south edge
   ============ ======================= =============================================================

The block's scan_in and scan_out are 30 + 4 x 58 = 262 bits wide. A chain holds at most 400 flops, and
all chains of the block are within 5% of one another, so the lane and the top use one chain length L.
With F_lane and F_top the flop counts of the first synthesis, each level gets ceil(F / L) chains. L is
370, which leaves room for 8% more flops at either level before a chain passes 400. The flops of each
level are dealt evenly over its chains.

.. table:: Chain figures of run r24 (stitching step's log, scan shift check)

   ================================== ===================================================
   figure                             value
   ================================== ===================================================
   flops on chains, a lane            21,867 on 58 chains of 377 to 378
   flops on chains, top               7,373 on 20 chains of 368 to 369
   flops on chains, block             94,841 on 252 chains
   longest against shortest           378 and 368, 2.6% apart
   lockup latches                     2, in two top chains that change clock
   ================================== ===================================================

Scan wire, as the own targets check counts it (Panaro-SNI integration, Targets), was 13.67% of routed
signal wire on run r34 against the requirements' bar of under 5%, which is missed:

.. table:: Scan wire of run r34 (own targets check on the routed DEFs)

   ======== ================ ================ =================== ===========
   level    chains, um       scan_en tree, um routed signal, um   share
   ======== ================ ================ =================== ===========
   lane     42,229           28,986           794,280             8.97%
   top      308,862          12,757           1,259,969           25.53%
   block    477,780          128,702          4,437,088           13.67%
   ======== ================ ================ =================== ===========

The block counts the lane four times. At the top the 464 lane chain ends hold 271,840 um, and in each lane
40,230 um of the chain wire is flop-to-SI distance on links that the flop's function shares.

Chain order
~~~~~~~~~~~

The stitching step sorts a level's scan flops across its scan edge (the lane's south edge, the top's west
edge) and cuts them into strips of equal count, one for each chain in the order of its scan_in pin along
the edge. Each chain runs out from the edge along one half of its strip and back along the other half, so
both of its ends lie near its pins. Flops of the chain's first clock come first and those of another
clock follow as a group of their own, behind a lockup latch (DLLx1) that is open while the launching clock
is low. At the top the core and fabric registers meet in two chains in this way. A chain never ends on a
synchronizer's first flop, so no scan_out comes straight from a flop that samples an asynchronous input.
ASAP7's scan flop (SDFHx1) has only an inverted output, so the data inverts at every flop of a chain.

Shift mode
~~~~~~~~~~

In shift mode test_mode is 1, both clock muxes select scan_clk, and the reset synchronizers pass their
pins, so the tester controls both resets. Each clock mux and each reset bypass is an inverter on test_mode
and an AO22 kit cell, so that case analysis on test_mode cuts the other arc in each mode. scan_en is left
free, so the constraints time both shift and capture at scan_clk (10 ns), with the scan ports at 4 ns
input and output delay. Every clock gate is an ICG cell whose test enable is scan_en, so the gated clocks
run during shift. The top gates the ports of its own 30 chains with scan_en, as the RTL gates the lanes'
chains, so that outside shift no functional register reaches scan_out.

Scan shift check
~~~~~~~~~~~~~~~~

``make check-scan-shift`` shifts a pattern through every chain of the routed netlists, once for the lane
alone (``check-scan-shift-lane``) and once for the top with its four lanes (``check-scan-shift-top``). The
script first traces each chain from its scan_in bit through SI pins, buffers, inverters and lockup latches
to its scan_out bit, and at the top through the lanes' own chains. A chain that stops, forks, loops or ends
on another scan_out bit fails. Each level's own chain lengths must equal those that the stitching step
wrote into its placement log.

The simulator then runs the netlist in four states with cell models taken from the kit's Liberty, to which
the script adds the ICG model that Liberty leaves out. The SRAMs are empty stubs. test_mode and scan_en are
held at 1 and the shift clock (core_clk of the lane, scan_clk of the top) runs at 100 MHz. After as many
shifts as the longest chain holds, every flop's QN must show the bit that its traced position and the
inversions ahead of it predict. At the top this holds for the top's own flops, since the lane's flops are
checked in the lane's own run on the same netlist. Shifting then goes on for as many cycles again, and
every scan_out bit must show the bit shifted in exactly L - 1 cycles before, through the chain's
inversions, where L is the chain's length. Any difference fails. The check passed on run r24 (252 chains,
94,841 flops).

The bad case, tests/cases/scan_shift_bad, is a two-chain lane in which one flop has its SE pin tied low and
the placement log records four flops for a chain of three. The check must reject it for both faults.
