r17: both levels with length-0 records taken
===========================================

Built from commit b10f453, whose RTL differs from r16's by one line of the walker's record table: a
record header of length 0 is now taken as any other, where it had stopped the flow as not a ClientHello.
Command: make NUM=4 VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff.

.. table:: r16 against r17

   ======================= ========================= =========================
   figure                  r16 (2d36299)             r17 (b10f453)
   ======================= ========================= =========================
   lane cells (synthesis)  98,594                    99,097
   lane outline            261.468 x 136.08 um       261.684 x 136.08 um
   lane placed WNS         +11.0 ps                  +28.7 ps
   lane final WNS, hold    +1.9 ps, +10.3 ps         +11.0 ps, +10.4 ps
   lane final utilization  56.4%                     56.5%
   top cells (synthesis)   23,212                    23,026
   top outline             1,148.20 x 333.18 um      1,149.07 x 333.18 um
   top placed WNS          +17.6 ps                  +32.0 ps
   top clock tree WNS      -79.6 ps                  -94.7 ps
   top final WNS, hold     +3.4 ps, +11.3 ps         +0.6 ps, +8.8 ps
   router violations       0 and 0                   0 and 0
   chains                  lane 58 of 377 to 378,    as r16
                           top 20 of 365 to 366
   ======================= ========================= =========================

Synthesis redraws the whole netlist when any source text changes, so the lane's timing moved by more than
the one-line change explains: synthesis estimated the period at 1,018 ps against 961 ps for r16, yet the
lane placed and routed with more slack. The top's final margin of +0.6 ps is the thinnest of any run.

The project's scan shift check passed on both routed netlists: 58 lane chains of 377 to 378 flops, and at
the top 252 chains of 365 to 378 flops (94,775 flops), each of which held its bit after 378 shifts. The
four-state reset check found no unknown control output after reset.

Sign-off
--------

The top's whole sign-off run (signoff run signoff/panaro_sni.toml -j 10 --record, from a work tree of
commit b10f453) started at 21:55 and had not ended when these records were committed, two and a half
hours in, with DRC, LVS, routing, IR drop and the project checks still to report. The lines it had
printed that fail::

   FAIL  structure    4 of 6 items passed, 179 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_1_359, scan_lockup_2_260
           fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], hburst[0], hburst[1], hburst[2] and 5 more
   FAIL  rtl          4 of 6 items passed, 759 s
           fail registers: 1314 of 7157 registers' next states differ from the RTL: u_name_store.context_trunc[1][0], u_name_store.context_trunc[1][1], u_name_store.context_trunc[1][2], u_name_store.c
           fail macros: 7 of 2519 macro inputs differ from the RTL: u_names.u_macro/addr_in[0], u_names.u_macro/addr_in[1], u_names.u_macro/addr_in[2], u_names.u_macro/addr_in[3], u_names.u_macro/addr
   FAIL  mutants      2 of 3 items passed, 1081 s
           fail pending/*: nothing fails under the pending row panaro_sni:mutants: remove the row
   FAIL  crossings    4 of 6 items passed, 5770 s
           fail unlisted/func: 68 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_clk_rst.u_core_reset_sync.meta (core_clk), hresetn (asynchronous) to u_clk_rst.u_fabric_reset_syn
           fail unlisted/mbist: 68 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_clk_rst.u_core_reset_sync.meta (core_clk), hresetn (asynchronous) to u_clk_rst.u_fabric_reset_sy
   FAIL  electrical   18 of 19 items passed, 6231 s
           fail port_buffers: 33 ports meet logic with no buffer or pad between: haddr[6], haddr[7], hwdata[16], hwdata[18], hwdata[19] and 28 more
   FAIL  slack        50 of 66 items passed, 6233 s
           fail output_setup/func/SS: -0.75167 ns (at least 0), u_ahb.core_addr[11]$_DFFE_PP_/QN to scan_out[1]; 17 of 121 endpoints miss, by 3.278 ns in all
           fail setup/func/SS: -0.12899 ns (at least 0), scan_in[13] to u_name_store.g_bus[1].data_q[50]$_DFF_P_/SI; 16 of 16862 endpoints miss, by 0.9765 ns in all
           fail output_setup/func/TT: -0.30082 ns (at least 0), u_ahb.core_addr[11]$_DFFE_PP_/QN to scan_out[1]; 4 of 121 endpoints miss, by 0.6696 ns in all
           fail output_setup/func/FF: -0.056595 ns (at least 0), u_ahb.core_addr[11]$_DFFE_PP_/QN to scan_out[1]; 2 of 121 endpoints miss, by 0.108 ns in all
           fail output_setup/mbist/SS: -0.75167 ns (at least 0), u_ahb.core_addr[11]$_DFFE_PP_/QN to scan_out[1]; 17 of 121 endpoints miss, by 3.278 ns in all
           fail setup/mbist/SS: -0.12899 ns (at least 0), scan_in[13] to u_name_store.g_bus[1].data_q[50]$_DFF_P_/SI; 16 of 16861 endpoints miss, by 0.9765 ns in all
           fail output_setup/mbist/TT: -0.30082 ns (at least 0), u_ahb.core_addr[11]$_DFFE_PP_/QN to scan_out[1]; 4 of 121 endpoints miss, by 0.6696 ns in all
           fail output_setup/mbist/FF: -0.056595 ns (at least 0), u_ahb.core_addr[11]$_DFFE_PP_/QN to scan_out[1]; 2 of 121 endpoints miss, by 0.108 ns in all
           fail removal/shift/SS: -0.027447 ns (at least 0), core_rst_n to u_clk_rst.u_core_reset_sync.meta$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.04552 ns in all
           fail output_hold/shift/SS: -0.5601 ns (at least 0), u_ahb.hrdata[30]$_SDFFE_PP0P_/QN to hrdata[30]; 34 of 353 endpoints miss, by 17.88 ns in all
           fail hold/shift/SS: -0.18203 ns (at least 0), u_ahb.xfer_addr[9]$_DFFE_PP_/QN to u_regs.access_addr[9]$_DFFE_PP_/D; 28 of 24483 endpoints miss, by 4.374 ns in all
           fail removal/shift/TT: -0.005055 ns (at least 0), core_rst_n to u_clk_rst.u_core_reset_sync.meta$_DFF_PN0_/RESETN; 1 of 4 endpoints miss, by 0.005055 ns in all

Structure and the stale mutants row were mended in the configuration after the run started (commits
23b6ee6 and 8352035): the scan lockup latches and the AHB inputs that the interface ignores are now
allowed, and the top's mutants met both bars. The rest stands in signoff/pending. The scan ports' misses
in function and BIST modes come from budgets of 355 ps at the core clock on chains that end at
fabric-clock flops far from the west edge, which the layout times only on the scan clock. Shift-mode hold
at hrdata and across the AHB crossing is not repaired by the layout, which repairs hold at the functional
clocks. Neither was worked on in this run.

A partial sign-off run of r17's lane (--only slack,corners,electrical,clocks,gatesim) passed every item:
slack 54 of 54, corners 14 of 14, electrical 19 of 19, clocks 15 of 15 and gate simulation 24 of 24.
Its coverage check passed 6 of 6 in an earlier partial run that was stopped to free memory. The
project's equivalence run of the top (RTL against the final netlist, 1,200 s) was inconclusive.

Flat timing
-----------

The project's flat timing script (make check-flat-timing) read the r17 netlists of both levels with the
parasitics of the top's sign-off and of the lane's partial sign-off. Its first try counted the port
budgets from an ideal clock and reported hold misses of 556 ps at every input; the script now reads the
constraints with the tree taken as built, as the flow's later stages and sign-off do (commit after
b8570cd). Function mode then gave::

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS
   func   slow       -751.6       -5228.6        21.9           0.0
   func   fast        -56.6        -108.0         9.1           0.0

The setup misses are the scan outputs at the core clock that the top's sign-off also reports (-751.7 ps
there). The script stops at the first failing mode, so the mbist and shift modes were not run. After the
change, make check-own-bad still rejected all four bad cases (scan shift, reset, flat timing, targets).
