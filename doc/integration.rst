Panaro-SNI integration
======================

Panaro-SNI is a hard block in ASAP7 that contains four placed copies of one lane partition, sni_lane. The
outline of run r37 is 701.95 x 440.37 um, 1.59 times as wide as tall. Segments enter on the south edge,
names leave on the north edge, and AHB-Lite, the fabric and scan clocks and test are on the west edge. The
block is not yet signed off, and the README gives its state and the figures of each level.

Placement on the chip
---------------------

The chip holds two copies of the block, one for each packet pipeline. Each copy is a separate instance of
panaro_sni with its own ports, supplies, clocks, resets, AHB-Lite select and scan chains, and the copies
share no signal. Both are placed R0, so that each has its fuse square at its northeast corner and its
pins on the edges given below. A mirrored copy moves the fuse square and the pin edges and has not been
built or checked.

The 40 x 40 um square at the northeast corner, from (661.95, 400.37) to (701.95, 440.37) um in the block's
coordinates, belongs to the chip's fuse bank. Inside the block it is a placement blockage and a routing
obstruction on M1 to M7, so it holds no cell and no wire of the block on those layers. The block's power
mesh crosses it on M8 and M9. The result bus of u_lane3 goes round the square through the north strip.

.. table:: Fuse square in run r24

   ========================= ==========================================================
   layer                     content of the block inside the square
   ========================= ==========================================================
   cells, M1 to M7           none
   M8                        two straps (y = 414.56 and 417.16 um)
   M9                        three straps (x = 673.76, 676.36 and 695.36 um)
   ========================= ==========================================================

write_abstract_lef obstructs every layer over the whole outline. The hand-off LEF of the top leaves the
fuse square open on M1 to M7 and on the threshold-voltage layers, where the block has nothing, and keeps
M8 and M9 obstructed (scripts/abstract_keepout.py, which takes the square from the blockages in the final
DEF). The abstract's outline is still the full rectangle, because ASAP7's technology LEF has no overlap
layer for a rectilinear outline, so the chip's placement must allow its fuse bank inside the block's
outline.

Pins
----

Signal pins are spread evenly over a span of each edge, in the order of the ports, on the layer given
below. The spans are measured from the block's southwest corner in the abstract of run r24.

.. table:: Block pins by edge

   ====== ===== ====== ===================== ============================================================
   edge   layer pins   span                  ports
   ====== ===== ====== ===================== ============================================================
   south  M5    324    x = 259.8 to 498.8 um seg_valid, seg_ready, seg_data[255:0], seg_side[63:0],
                                             core_clk, core_rst_n
   north  M5    67     x = 340.0 to 418.9 um name_valid, name_ready, name_data[63:0], name_last
   west   M4    602    y = 12.5 to 423.8 um  hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite,
                                             hsize[2:0], hburst[2:0], hprot[3:0], hwdata[31:0], hready,
                                             hreadyout, hresp, hrdata[31:0], scan_clk, scan_en, test_mode,
                                             scan_in[261:0], scan_out[261:0]
   ====== ===== ====== ===================== ============================================================

The south span is centred on the lane row, 120 um either side, and the north span 40 um either side. The
ports, their clocks and their protocols are specified in Panaro-SNI interface.

Clocks and resets
-----------------

.. table:: Clocks

   ========== ============ ========= =============================================================
   clock      period       pin edge  use
   ========== ============ ========= =============================================================
   core_clk   0.889 ns     south     segment and name streams, all reassembly logic, memory BIST
   hclk       2.0 ns       west      AHB-Lite slave only
   scan_clk   10 ns        west      scan shift and capture, on both clock muxes in shift mode
   ========== ============ ========= =============================================================

The three clocks come from the chip and are asynchronous to one another. The block synchronizes every
crossing inside and divides no clock. Its core tree starts at the clock mux in the west column and drives
the top and the four lanes. The insertion delay at each corner is in the block's Liberty views.

core_rst_n and hresetn are active low and may be asserted at any time, asynchronously. Each is released
through a two-flop synchronizer inside. The logic behind hresetn leaves reset two hclk edges after the pin
rises, and the logic behind core_rst_n three core_clk edges after it, because each unit takes the core
reset from a register of its own. Each must be held low for at least its minimum length with its clock running (Panaro-SNI
specification, Resets, derives both lengths).

.. table:: Resets

   =========== ================= ==================================================================
   reset       minimum low       effect
   =========== ================= ==================================================================
   core_rst_n  64 core_clk       seg_ready and name_valid fall at once, and a record being sent is
               cycles            cut short. Flows, queued records and counters are lost, and BIST
                                 mode ends. Core-side registers answer ERROR until CORE_STATE bit 0
                                 is 1.
   hresetn     16 hclk cycles    The AHB side restarts and hreadyout is low until two hclk edges
                                 after the pin rises. Traffic on the streams continues.
   =========== ================= ==================================================================

The two resets can be applied alone or together, in any order. After either ends, a transfer offered in
the first cycle waits until the block can take it. In shift mode (test_mode at 1) both reset pins pass
straight to the logic, so the tester controls the resets.

Power
-----

The block's supply pins, VDD and VSS, are on M9. Signals route on M1 to M7 inside the block, and M8 and M9
carry only power.

.. table:: Power grid

   ========= ========================================= =============================================
   level     layers                                    supply pins
   ========= ========================================= =============================================
   top       M1 and M2 rails, M5 and M6 straps in the  M9, 32 VDD and 33 VSS straps of 1.6 um, north
             strips and the west column, M7 straps     to south, at a pitch of 21.6 um
             over the lanes, M8 and M9 mesh at 21.6 um
   sni_lane  M1 and M2 rails, M5 and M6 straps at      M6, 44 VDD and 45 VSS straps of 0.288 um, east
             5.4 um, M5 straps over each register file to west, at a pitch of 5.4 um
   ========= ========================================= =============================================

The chip feeds each M9 strap of each copy. The static IR-drop limit is 3% of 0.63 V for each rail, counted
from the block's M9 pins, and it is shared between the levels because their drops add.

.. table:: Static IR drop

   ================ ================== =====================================================
   part             limit              measured
   ================ ================== =====================================================
   sni_lane         1.0% (6.3 mV)      0.39% VDD and 0.55% VSS (run r19, 136 um lane)
   top              2.0% (12.6 mV)     not yet reported
   block            3% (18.9 mV)       not yet reported
   ================ ================== =====================================================

The lane's figure is measured from its M6 pins, and the top's from the M9 pins to the lanes' pins and to
every top cell. The chip's grid down to the M9 pins is outside these figures. SRAM power is the estimate
of 1.0 mW for each 128x64, 0.6 mW for each 64x64, 4.5 mW for each 256x256 and 3.0 mW for the 64x256, so
every IR-drop figure is an estimate. The lane of run r24 has had no IR-drop run.

Port budgets of the block
-------------------------

Each budget is an external delay at the block's pin, counted from the mean clock arrival at the block's
registers, so the chip's tree must bring the clock to the block's pin at the chip's own mean arrival. The
minimum delay is 0 ps on every port in every mode. Every input is driven by BUFx4_ASAP7_75t_L in the
constraints.

.. table:: Block port budgets in func and mbist modes (constraints/panaro_sni)

   ========================================== ========== =========== ========= ==========
   ports                                      direction  clock       maximum   load
   ========================================== ========== =========== ========= ==========
   seg_valid, seg_data, seg_side              in         core_clk    355 ps
   seg_ready                                  out        core_clk    355 ps    5 fF
   name_ready                                 in         core_clk    445 ps
   name_valid, name_data, name_last           out        core_clk    445 ps    10 fF
   hsel, haddr, htrans, hwrite, hsize,        in         hclk        900 ps
   hburst, hprot, hwdata, hready
   hreadyout, hresp, hrdata                   out        hclk        900 ps    5 fF
   scan_in                                    in         core_clk    355 ps
   scan_out                                   out        core_clk    355 ps    5 fF
   core_rst_n                                 in         core_clk    0 ps
   hresetn                                    in         hclk        0 ps
   ========================================== ========== =========== ========= ==========

scan_en and test_mode are held at 0 in both modes, so the scan ports bound no path there. The reset pins
are asynchronous. Each is bounded by one period of its clock (889 ps and 2,000 ps) to the synchronizer,
with clock latency left out, and has no hold check. In shift mode scan_clk runs at 10 ns on both clock
muxes and every port is timed against it.

.. table:: Block port budgets in shift mode

   ============================================================ ========== ========= =========
   ports                                                        direction  clock     maximum
   ============================================================ ========== ========= =========
   scan_en, scan_in, core_rst_n, hresetn                        in         scan_clk  4,000 ps
   seg_valid, seg_data, seg_side, name_ready, AHB-Lite inputs   in         scan_clk  4,000 ps
   scan_out                                                     out        scan_clk  4,000 ps
   seg_ready, name_valid, name_data, name_last, AHB-Lite        out        scan_clk  4,000 ps
   outputs
   ============================================================ ========== ========= =========

The SDC files count budgets from the mean arrival with at_mean_arrival, which they take from the sign-off
command's sdc.tcl (/opt/signoff/sdc.tcl). A chip flow without that file needs its own procedure of that
name, or -clock with the clock's name in its place.

Lane abstract
-------------

sni_lane is 149.90 x 249.21 um in run r37 and is placed four times, R0, as u_lane0 to u_lane3 from west to
east, with channels of 9.98 um. Its abstract obstructs M1 to M6 over its whole area, so the top
routes over it on M7 only.

.. table:: Lane pins by edge

   ====== ===== ====== ===================== ============================================================
   edge   layer pins   span                  ports
   ====== ===== ====== ===================== ============================================================
   south  M5    440    x = 11.0 to 138.1 um  disp_valid, disp_data[255:0], disp_side[63:0], disp_credit,
                                             core_clk, scan_en, scan_in[57:0], scan_out[57:0]
   north  M5    302    x = 11.1 to 138.1 um  res_valid, res_seq, res_record, res_ctx[3:0], res_slot,
                                             res_data[255:0], res_meta[31:0], res_grant, slot_free,
                                             slot_free_ctx[3:0]
   west   M6    86     y = 11.6 to 226.8 um  core_rst_n, lreg_valid, lreg_write, lreg_addr[5:0],
                                             lreg_wdata[31:0], lreg_rdata[31:0], bist_mode, bist_start,
                                             bist_done, bist_fail[9:0]
   ====== ===== ====== ===================== ============================================================

The south edge carries one chain's scan_in and scan_out after each of 58 equal shares of the dispatch
bits. The supply pins are on M6 (table above), and the top reaches them from its M7 straps.

The lane's budgets are written in constraints/sni_lane from the top floorplan's wire lengths. Every lane
port is registered on both sides, and each boundary path is a top flop, a route of under about 30 um and a
lane flop (Panaro-SNI specification, Lane boundary). The minimum delay is 0 ps on every port.

.. table:: Lane port budgets in func and mbist modes (core_clk at 0.889 ns)

   ================================================= ========== ========= ==========
   ports                                             direction  maximum   load
   ================================================= ========== ========= ==========
   disp_valid, disp_data, disp_side                  in         150 ps
   disp_credit                                       out        100 ps    8 fF
   res_grant, slot_free, slot_free_ctx               in         200 ps
   res_valid, res_seq, res_record, res_ctx,          out        150 ps    15 fF
   res_slot, res_data, res_meta
   lreg_valid, lreg_write, lreg_addr, lreg_wdata,    in         200 ps
   bist_start
   lreg_rdata, bist_done, bist_fail                  out        150 ps    15 fF
   core_rst_n                                        in         350 ps
   scan_in                                           in         150 ps
   scan_out                                          out        100 ps    8 fF
   ================================================= ========== ========= ==========

bist_mode is held at 0 in func mode and at 1 in mbist mode, and scan_en at 0 in both, so the scan ports
bound no path there. In shift mode the lane's core_clk pin carries scan_clk at 10 ns, and the budgets
below apply against it.

.. table:: Lane port budgets in shift mode (scan_clk at 10 ns on core_clk)

   ================================================= ========== =========
   ports                                             direction  maximum
   ================================================= ========== =========
   scan_en, scan_in, core_rst_n                      in         4,300 ps
   scan_out                                          out        4,300 ps
   disp_valid, disp_data, disp_side                  in         150 ps
   disp_credit                                       out        100 ps
   res_grant, slot_free, slot_free_ctx               in         200 ps
   res_* outputs                                     out        150 ps
   lreg_valid, lreg_write, lreg_addr, lreg_wdata,    in         200 ps
   bist_mode, bist_start
   lreg_rdata, bist_done, bist_fail                  out        150 ps
   ================================================= ========== =========

The lane's Liberty views carry these budgets as the timing of its ports. Its register files have abstract
views with typical timing only, which the constraints derate by 10% either way, so the lane's views and
the power in them are estimates. The lane's insertion delay in its views of run r24 ranges from 155.7 to
178.1 ps over its registers at the fast corner and from 263.3 to 303.2 ps at the slow corner, and the top's
tree is balanced to that range.

Each lane holds 8 reassembly contexts (CONTEXTS in sni_lane_pkg, allowed from 6 to 12), so the block
follows 32 flows at once and a flow's window is 1 KB. The requirements take the number of contexts as the
main lever on the lane's size, and in this design it is a small one. A context costs 644 registers and
about 1,870 cells, and about 84,000 cells of the lane do not depend on the count, because the walker and
the name unit take one beat a cycle at any density of extension headers. Run r25 synthesized the lane at
three values:

.. table:: Lane at synthesis by context count (run r25)

   ========= ========= ==========
   CONTEXTS  cells     registers
   ========= ========= ==========
   6         95,346    20,579
   8         99,097    21,867
   12        106,584   24,443
   ========= ========= ==========

Six contexts would save only 3,751 cells (3.8%) and leave the lane at 3.7 times its estimate of 26,000
cells, and at 6 the lane no longer takes one beat a cycle with four reordered flows in flight, because a
context stays held until its record has left (Panaro-SNI specification, Sizing parameter). Every layout
of the lane, r24 included, was built with 8 contexts.

Hand-off views
--------------

``make handoff`` collects the views of both levels under build/handoff/LEVEL from the routed databases,
and then runs flat timing on them. The lane's views for hand-off are always written from its final stage.

.. table:: Hand-off views and their targets

   ========== ================================= ====================== ===============================================
   view       files                             target                 how it is made
   ========== ================================= ====================== ===============================================
   GDS        LEVEL.gds                         build/LEVEL/final.gds  KLayout merges the final DEF with the cells'
                                                                       layouts, and the top with the lane's stream
   LEF        LEVEL.lef                         LEVEL-lef              write_abstract_lef on the final database, in
                                                                       the slow view's session, with the top's fuse
                                                                       square opened by
                                                                       scripts/abstract_keepout.py
   Liberty    LEVEL_slow.lib, _typical.lib,     LEVEL-liberty          write_timing_model on the final database with
              _fast.lib                                                extracted wires, one session a corner, from an
                                                                       SDC without set_driving_cell
   netlist    LEVEL.v                           LEVEL-netlist          the final stage's netlist without physical
                                                                       cells
   SPEF       LEVEL_slow.spef, _typical.spef,   LEVEL-spef             scripts/extract_spef.tcl on the final
              _fast.spef                                               database, one session a corner
   SDC        LEVEL_func.sdc, _mbist.sdc,       LEVEL-sdc              copies of constraints/LEVEL
              _shift.sdc
   DEF        LEVEL.def                                                the final stage's DEF
   ========== ================================= ====================== ===============================================

``make VIEW_SOURCE=final LEVEL-handoff`` builds one level's set, and ``make handoff-flat-timing`` times the collected set
again. Each corner's SPEF has a content stamp of its own, so it is extracted again only when the final
database or the script changes. ASAP7's extraction rules hold a single model, so every corner takes model
0, and the slow, typical and fast SPEF of a level carry the same wires. The corners differ in their
Liberty only.

.. table:: Hand-off of run r24 (make handoff)

   ========================== ================ ================
   file                       sni_lane         panaro_sni
   ========================== ================ ================
   GDS                        186.3 MB         621.4 MB
   LEF                        132 kB           154 kB
   Liberty, each corner       2.1 to 2.2 MB    3.1 MB
   netlist                    15.3 MB          5.4 MB
   SPEF, each corner          148.0 MB         150.6 MB
   SDC, each mode             2.5 to 3.1 kB    1.8 to 4.2 kB
   DEF                        171.1 MB         494.6 MB
   ========================== ================ ================

Flat timing on the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` links the top's hand-off netlist with the lane's, reads each level's SPEF of the corner
(the lane's at u_lane0 to u_lane3) and times every mode of constraints/panaro_sni at every corner, one
session each, with the reports in build/handoff/flat_timing. Run r24 passes in every mode and corner
(runs/flat_timing_r24.rst).

.. table:: Flat timing of run r24 on the hand-off views (worst slack, ps)

   ====== ======== ========= ========
   mode   corner   setup     hold
   ====== ======== ========= ========
   func   slow     +6.7      +26.9
   func   typical  +145.9    +15.8
   func   fast     +216.4    +10.0
   mbist  slow     +6.7      +26.9
   mbist  typical  +145.9    +15.8
   mbist  fast     +216.4    +10.0
   shift  slow     +469.4    +1.3
   shift  typical  +959.8    +15.8
   shift  fast     +1226.6   +10.0
   ====== ======== ========= ========

The worst setup end is inside the top's register file (u_regs.lreg_addr[1]), and the lanes' worst reads
+15.75 ps. The smallest hold margin is from haddr[10] to the fabric registers in shift mode, because the
port's budget counts from the mean scan clock arrival over the whole block and the fabric registers take
the scan clock about 70 ps later. The SRAM paths rest on the abstract views, so their slack is an
estimate.

Memory BIST
-----------

BIST takes the block out of service until the next core reset, so it is run with the segment stream
quiet and the name stream drained, normally at power-up.

1. Hold name_ready high so that the output can finish its record.
2. Write 0x00000001 to BIST_CTRL (0x044).
3. Read BIST_STATUS (0x048) until bit 0, done, is 1. This takes about 5,200 core cycles.
4. Read BIST_FAIL0 (0x04C) and BIST_FAIL1 (0x050). A 1 marks a failing macro, in the order of
   Panaro-SNI interface, Memory BIST. BIST_CYCLES (0x054) gives the run's length.
5. Assert core_rst_n for at least 64 core_clk cycles to return to function, and write IDLE_TIMEOUT again
   if its reset value is not wanted.

Scan
----

The block has 262 scan chains, 30 at the top and 58 in each lane, so scan_in and scan_out are 262 bits
wide. For shift, set test_mode to 1, run scan_clk at up to 100 MHz and raise scan_en. The chains stay
within the block, and each lane's chains are reached through the block's own scan_in and scan_out bits.
Panaro-SNI BIST and scan gives the chain map.

Checks beyond sign-off
----------------------

The sign-off command judges each level alone. The project's own checks below read the routed results of
both levels and build nothing. ``make check-own`` runs all four and ``make check-own-bad`` runs each on a
bad case under tests/cases, which it must reject. The scan shift check is described in Panaro-SNI BIST and
scan, Scan shift check.

Outputs after reset
~~~~~~~~~~~~~~~~~~~

``make check-reset-known`` simulates the top's routed netlist with the lane's netlist in four states, with
every flop and SRAM word unknown at the start. Both resets are held low at once for 70 core_clk cycles and
released, with test_mode and scan_en at 0 and no traffic. From the fourth core_clk edge after the release,
seg_ready, name_valid and name_last are sampled on every core_clk edge and hreadyout and hresp on every hclk
edge, for 200 core cycles. AHB-Lite reads of CORE_STATE, BIST_STATUS (bits 8 to 0), BIST_FAIL0 and
BIST_FAIL1 (bits 10 to 0) follow. A single unknown bit in any of these fails. The bad case,
tests/cases/reset_known_bad, drives seg_ready from a flop that no reset reaches.

Flat timing
~~~~~~~~~~~

``make check-flat-timing`` links the top's final netlist with the lane's, reads the top's SPEF and the
lane's SPEF at each of u_lane0 to u_lane3, and times the block in the func, mbist and shift modes of
constraints/panaro_sni at the slow and fast corners, one router session for each pair, since a session must
hold the libraries of one corner only. The SPEF of each level is the one that sign-off extracted for the
corner, which sign-off names by its tag (SS.spef for slow, TT.spef for typical, FF.spef for fast, in the
level's parasitics folder). A missing or empty SPEF fails the mode and corner, which is then not timed, so
flat timing never runs on ideal wires or on another extraction. ``make handoff`` runs the same script on
the hand-off netlists and SPEF at all three corners. The check prints setup and hold WNS and TNS for each
mode and corner, and fails on a negative slack or on a level without parasitics. It also writes,
for each mode and corner, a boundary report for the check below. The report has a section for each lane
instance, pin group and check, where a pin group is one port of sni_lane with all its bits. Each setup and
each hold section holds the five paths of least slack through the group's pins, to five different
endpoints, with the clock expanded at both ends. The clock pin (core_clk) is listed as such and not
reported, and supplies are not pins of the netlist. An SRAM report is written as well, with a section for
each macro type, direction and check. A section holds the three paths of least slack into the inputs of
all macros of the type (through the collar muxes) or out of their read data. For the func and mbist modes
the check prints the worst path of each section in a second table (Panaro-SNI BIST and scan, SRAM path
timing). It fails when a section is missing or holds no path, or when a type does not have its 2, 1, 32
and 8 instances. The bad case, tests/cases/flat_timing_bad, holds a long wire between two lane flops in the
lane's SPEF alone, so it fails only if that SPEF is read at every lane instance. It has no macros, so its
SRAM sections fail too.

Targets
~~~~~~~

``make check-targets`` holds the routed layouts, the lane's views and sign-off's reports to the targets that
sign-off does not measure.

.. table:: Targets checked

   ============================ ================================================================ ==============
   target                       measured                                                         limit
   ============================ ================================================================ ==============
   lane utilization             standard-cell area over row area, lane floorplan DEF             53% +- 0.5
   lane utilization, routed     the same, lane final DEF                                         52.5% to 60%
   channels between lanes       gap between neighbouring lane instances in the top's DEF         0 to 12 um
   SLVT share                   SLVT cells of each level, and of the top with four lanes         at most 28%
   chain length                 flops from each scan_in bit, traced in both DEFs                 at most 400
   chain balance                longest minus shortest over all chains of both levels            5% of longest
   scan wire                    scan wire over routed signal wire, the lane counted four times   under 5%
   IR drop                      sign-off's ir_drop_pct of the lane plus that of the top          at most 3%
   boundary skew                capture minus launch clock arrival less the common path's        44.5 ps
                                pessimism, capture later, hold paths across every lane pin group
   lane insertion delay         flat latency inside the lane against the range of the lane's     8 ps
                                timing views, hold paths
   ============================ ================================================================ ==============

The floorplan sizes the lane's rows so that its netlist fills 53% of them, and whole sites beside macros of
fixed height move that by a few tenths of a point, so half a point is allowed. Timing repair, the clock tree
and hold buffers add area after the floorplan, and the lane leaves room for 13% more cell area, which is 60%
routed. Scan wire is the routed wire of every net that only scan uses, and for a net that a flop's output
shares between its function and the next scan input, the distance from the flop to that input. The check
follows scan from every scan source (a scan_in port, a flop's output, a lane's scan_out pin) through the
buffers, inverters, gates and lockup latches that pass the bit, up to the next scan input (an SI pin, a
lane's scan_in pin) or scan_out port. It also follows the scan_en tree from its port through buffers and
inverters to the SE pins of scan flops and clock gates, the lanes' scan_en pins and the chain-end gates. A
net counts whole when all its loads lie on such paths. A cell or pin that the check cannot classify, a
scan net without routing, a scan input without a known driver and a scan_en net that also feeds
functional logic fail the check. The boundary
skew is held to 5% of the core period, the bar that sign-off puts on registers at a level's ports. The
port budgets allow at most 48.9 ps at the fast corner (Panaro-SNI specification, Lane boundary), so the
bar leaves 4.4 ps for the spread of the routes. The top's clock tree is balanced to the latency in the
lane's view, so an error in that latency larger than the hold uncertainty of 8 ps would eat hold margin
that nothing else covers. The view's range matches the late clock arrivals that hold paths capture with,
and a setup path captures with the early derate, so only hold paths are held to that range.

The boundary check reads the func reports of every corner that has a lane view, and fails on a missing or
empty report, a section it cannot read, or a signal pin of the lane's abstract without a setup and a hold
section at each lane instance. A pin group without any path fails too, except scan_en, scan_in, scan_out
and bist_mode, which the func mode holds constant through scan_en and the BIST mode register. The skew is
taken over every reported path that has a register at both ends. Paths to the enable of a clock gate are
left out, because the gate's clock pin sits in the tree ahead of the registers that it clocks.

A capture clock later than the launch clock eats hold, and the bar was derived for that side from hold
timing at the fast corner (Panaro-SNI specification, Lane boundary). The bar therefore applies to the
largest positive skew of the hold paths, which carry the early derate on the launch clock and the late
derate on the capture clock. Setup paths read the same clock pairs with the derates the other way round,
about a tenth of the clock path that the two ends do not share lower, and their largest skew is printed
for information. A capture clock earlier than the launch clock eats setup, and setup across the boundary
rests on the flat setup slack, so the most negative skew of each group is printed as the setup side and
not held to the bar. For each pin group the check prints the capture-later skew of its hold paths, the
setup paths' reading of it and its capture-earlier skew, and it prints both sides over all reports. The
skew of a path with more slack than the five reported in its group is not seen.

The bad case, tests/cases/targets_bad, breaks every one of these targets. Its boundary reports miss the
typical corner, hold an empty fast report, leave out pin groups and lanes, carry a section that cannot be
read and a functional group with no path, and put a hold path of 130.0 ps over the bar. A setup path of
100.0 ps and one that captures 175.0 ps early are printed and do not fail.
