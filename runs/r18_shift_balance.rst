r18: the top's scan ports gated and the scan clock balanced in shift
=====================================================================

Built from commit 9a03183, which holds the layout and constraint changes of 49ff174 and the testbench
sections for the lane's mutants. The lane is r17's: its RTL and scripts are those of b10f453, and its
rebuilt final DEF has the same SHA-256 as r17's. Command: make NUM=8 VIEW_SOURCE=final sni_lane-handoff
panaro_sni-handoff.

Cause
-----

The top's sign-off of r17 failed in four groups: setup at the top's own scan ports in function and BIST
modes, hold in shift mode, unbuffered AHB inputs and unlisted crossings. Lines from that run::

   fail output_setup/func/SS: -0.75167 ns (at least 0), u_ahb.core_addr[11]$_DFFE_PP_/QN to scan_out[1]
   fail setup/func/SS: -0.12899 ns (at least 0), scan_in[13] to u_name_store.g_bus[1].data_q[50]$_DFF_P_/SI
   fail output_hold/shift/SS: -0.5601 ns (at least 0), u_ahb.hrdata[30]$_SDFFE_PP0P_/QN to hrdata[30]
   fail hold/shift/SS: -0.18203 ns (at least 0), u_ahb.xfer_addr[9]$_DFFE_PP_/QN to u_regs.access_addr[9]$_DFFE_PP_/D
   fail port_buffers: 33 ports meet logic with no buffer or pad between: haddr[6], haddr[7], hwdata[16] ...

A timing session on the rebuilt top with the shift constraints showed where the shift misses come from.
scan_clk reached the core clock mux through about 470 ps of slow buffers that repair had put on its
constant input, and setup repair had cloned the fabric mux 16 times and the core mux once. In shift the
fabric registers clocked at about 165 ps and the core registers at about 1,000 ps at the slow corner. The
flow timed shift only on copies of the two functional clocks, which start ahead of scan_clk's branches, and
its hold repair had put about 600 ps of hold buffers on the register crossing, where function mode allows
889 ps. The top's own 20 chains drove scan_out straight from their last functional flop, so function
mode timed core and fabric flops against the scan ports' budgets. Setup repair had also taken out port
buffers.

Fix
---

- The stitcher gates both ends of each top chain with an AND gate on scan_en, as the RTL does for the
  lanes' chains. Outside shift the scan ports are then constant.
- Both clock muxes are dont-touch from placement on, so each clock keeps one root.
- A new top-only stage after routing reads the shift constraints, puts a delay line of BUFx2 cells on
  scan_clk ahead of the fabric mux until the fabric registers reach the mean clock arrival (19 stages,
  738.5 ps against a mean of 736.9 ps at the slow corner), and repairs shift hold on the ends that miss.
  The ECO then repairs function setup. The flow's two shift copies are no longer timed against each other.
- Port buffers removed at placement go back in at the tree and are kept.
- The reset pins' input delays count from the clock edge. With the mean arrival, the reset pins' bound
  of one period (which ignores clock latency) read -451 ps at the tree.
- The crossings are listed in the sign-off configuration.

A first try of the shift stage with a hold margin of 10 ps and no balance put 7,840 hold buffers in and
left function setup at -974 ps on the register crossing. That result was discarded. A second try padded
ends that already met the margin, among them the name stream's ready input, and cost -33 ps of function
setup. The stage now repairs only the ends that miss (114 buffers).

.. table:: r17 against r18 (flow figures at the slow corner)

   ========================= ========================= =========================
   figure                    r17 (b10f453)             r18 (49ff174)
   ========================= ========================= =========================
   top cells (synthesis)     23,026                    23,026
   top placed WNS            +32.0 ps                  +37.6 ps
   top clock tree WNS        -94.7 ps                  -57.8 ps
   top routed WNS, hold      +0.5 ps                   -5.6 ps, +8.7 ps
   top final WNS, hold       +0.6 ps, +8.8 ps          -5.5 ps, +8.7 ps
   top's own cell area       not recorded              6,848.1 um2
   clock mux copies          17                        0
   shift-mode hold (flow)    not timed                 +5.7 ps after the shift stage
   router violations         0                         0
   ========================= ========================= =========================

The top's last flow miss is one endpoint, from name_ready to u_name_store.out_count[3] (-5.5 ps), which
was -5.6 ps after routing. The ECO found no move that pays for it at the repair's price of area, even
with set_opt_config -area_per_period 10.

Sign-off
--------

The top's first whole run of r18 stopped when the kernel ended it for memory (another job had been
started beside it). Before that its LVS check showed a fault of the stream script::

   fail gds/cells: 1 cells differ between the GDS and the database: sni_lane is not drawn as in its library

The stream script gave the DEF reader the lane's LEF by a relative path, which the reader takes from the
DEF's folder, so it made an empty stand-in for every lane. Earlier tops had the same fault; their DRC and
LVS never finished. Commit 51f14ca gives the paths absolute and reads the lane's stream over its
abstract. The stream was written again with it, and the whole run started again at 06:02 (-j 6). Its
crossings check left one crossing unlisted, which ee26019 lists::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_clk_rst.u_core_reset_sync.held (core_clk) to u_ahb.u_core_state_sync.meta (hclk)

The lane's whole run of r18 was stopped after 2 h 12 min, before mutants, rtl and record, to leave memory
to the top. It passed every other check but size and IR drop (both in signoff/pending), with setup
+15.3 ps and hold +10.4 ps at its worst mode and corner.
