r38: sign-off of the r37 layouts
================================

The layouts are those of run r37 (layout inputs of commit 75b5eb1, the top's ECO of commit d24fb2f). No
layout was made in this run. The top's GDS was streamed again from its final database before the top's
run, because the stream in the build folder predated the ECO; `make VIEW_SOURCE=final
build/panaro_sni/final.gds` redid only that step.

The lane's release run
----------------------

`make signoff-release-sni_lane` at seven jobs (`signoff run signoff/sni_lane.toml -j 7 --release`), commit
fb18e96, on cores 0 to 13, from 19:04 to 20:19 (1 h 15 min). The command's own process peaked at 17.5 GB.
No file that the run reads changed until it ended.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  placement    4 of 4 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  crossings    6 of 6 items passed, 915 s
   PASS  lvs          7 of 7 items passed, 945 s
   PASS  bench        15 of 15 items passed, 947 s
   PASS  coverage     6 of 6 items passed, 1158 s
   PASS  macros       11 of 11 items passed, 1783 s
   PASS  parasitics   3 of 3 items passed, 2003 s
   PASS  electrical   19 of 19 items passed, 2003 s
   PASS  slack        54 of 54 items passed, 2016 s
   PASS  corners      14 of 14 items passed, 2016 s
   PASS  rtl          7 of 7 items passed, 2627 s
   PASS  power        3 of 3 items passed, 2689 s
   PASS  gatesim      24 of 24 items passed, 3218 s
   PASS  drc          3 of 3 items passed, 3326 s
   PASS  ir           2 of 2 items passed, 3404 s
   PASS  mutants      2 of 2 items passed, 3730 s
   PASS  routing      6 of 6 items passed, 4321 s
   PASS  exceptions   3 of 3 items passed, 4453 s
   PASS  constrained  26 of 26 items passed, 4456 s
   PASS  clocks       15 of 15 items passed, 4456 s
   PASS  sdc          29 of 29 items passed, 4457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_seg_beats_per_kcycle=1000 bench_long_name_beats_per_kcycle=1000 bench_sni_latency_cycles=20 bench_inorder_beats_per_kcycle=1000 bench_reorder_beats_per_kcycle=1000 bench_bist_cycles=5138 synth_cells=1.0593e+05 die_area_um2=37358 core_area_um2=36928 cell_area_um2=18613 wire_length_um=8.4375e+05 power_mw=120.02 period_ns=0.889 setup_slack_ns=0.025383 hold_slack_ns=0.009643 timed_endpoints=1.6401e+05 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS sni_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +25.4 ps (func, slow), hold +9.6 ps, IR drop 0.72% (VDD) and 0.70% (VSS) at 120.0 mW, 99.91% of lines
and 99.79% of branches, 29 of 30 mutants (the other proved equivalent) and 18 of 20 in control (90 and 97,
equivalent by the arguments in the verification notes), gate-level simulation 24 of 24, DRC clean on 75 of
the die's 375 windows, and every record figure within its bound of runs/signoff.csv.

A record run of the bench and goals checks alone on the current bench (`signoff run
signoff/sni_lane.toml -j 2 --record --only bench,goals`, own --out, commit 5217062, 4 min) passes the
bench (15 of 15) and renews the bench figures in runs/signoff.csv. Its goals check fails on
bench_short_flow_beats_per_kcycle (820 against 1000, pending) and errs on the figures that this run does
not measure, such as the die area.

The testbench changed after the release run: the reorder run gained the sections close pair back to back and
short flows (commits 0265bb7 and 5abea53), and both configurations a goal for the short flows' rate. The
RTL, the layout and the lane's views did not change, so the top's levels check reads this report.

The lane's whole run on the current bench
-----------------------------------------

`make signoff-sni_lane` at seven jobs (`signoff run signoff/sni_lane.toml -j 7`), commit 0a31487, on cores 0 to
13, from 22:52 to 00:02 (1 h 11 min), after the top's run had ended. It reads the bench with both new
sections and the goal for the short flows' rate, which is pending.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 93 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 960 s
   PASS  bench        15 of 15 items passed, 1239 s
   PASS  coverage     6 of 6 items passed, 1622 s
   PASS  parasitics   3 of 3 items passed, 1873 s
   PASS  electrical   19 of 19 items passed, 1873 s
   PASS  slack        54 of 54 items passed, 1890 s
   PASS  corners      14 of 14 items passed, 1890 s
   PASS  macros       11 of 11 items passed, 1892 s
   PASS  crossings    6 of 6 items passed, 2031 s
   PASS  rtl          7 of 7 items passed, 2166 s
   PASS  power        3 of 3 items passed, 2999 s
   PASS  drc          3 of 3 items passed, 3297 s
   PASS  gatesim      24 of 24 items passed, 3374 s
   PASS  ir           2 of 2 items passed, 3433 s
   PASS  exceptions   3 of 3 items passed, 3870 s
   PASS  constrained  26 of 26 items passed, 3873 s
   PASS  clocks       15 of 15 items passed, 3874 s
   PASS  sdc          29 of 29 items passed, 3875 s
   PASS  mutants      2 of 2 items passed, 3963 s
   PASS  routing      6 of 6 items passed, 4203 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN sni_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the release run, with bench_short_flow_beats_per_kcycle at 820 added; mutants
29 of 30 (the other proved equivalent) and 18 of 20, gate-level 24 of 24 from all four starts.

The top's whole record run
--------------------------

`signoff run signoff/panaro_sni.toml -j 5 --record`, commit 5217062, on cores 0 to 11, from 20:26 to 22:47
(2 h 21 min), after the lane's release run had ended with its report in place. The command's own process
peaked at 22.8 GB and the machine at 36.8 GB (a process list sampled every 20 seconds), with the
landing checks beside it for the last hour. The pending list was read at the start, before the rows of
the three failures below were added.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 198 s
   ERROR rtl          0 of 1 items passed, 220 s
   PASS  crossings    11 of 11 items passed, 316 s
   PASS  grid         7 of 7 items passed, 1227 s
   PASS  bench        17 of 17 items passed, 1442 s
   PASS  power        5 of 5 items passed, 1680 s
   PASS  coverage     6 of 6 items passed, 1769 s
   PASS  parasitics   3 of 3 items passed, 1777 s
   PASS  electrical   19 of 19 items passed, 1778 s
   PASS  slack        66 of 66 items passed, 1780 s
   PASS  corners      14 of 14 items passed, 1781 s
   PASS  macros       15 of 15 items passed, 1824 s
   PASS  placement    4 of 4 items passed, 1842 s
   PASS  lvs          7 of 7 items passed, 1958 s
   PASS  ir           2 of 2 items passed, 2557 s
   FAIL  gatesim      0 of 24 items passed, 2774 s
   PASS  routing      6 of 6 items passed, 4747 s
   PASS  mutants      2 of 2 items passed, 5775 s
   FAIL  clocks       18 of 21 items passed, 5867 s
   PASS  exceptions   3 of 3 items passed, 5867 s
   PASS  constrained  26 of 26 items passed, 5867 s
   PASS  sdc          31 of 31 items passed, 5868 s
   PASS  drc          3 of 3 items passed, 8436 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        7 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL panaro_sni (not signed off): 25 passed; failed: gatesim, rtl, clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.1 ps at the slow corner (seg_data[158] into the segment input register) and hold +5.2 ps at the
fast corner, with the lane timed by its Liberty views; IR drop 1.33% (VDD) and 1.42% (VSS) at 517.3 mW,
each lane counted with the 120.0 mW of its own run; 99.94% of lines and 99.84% of branches; mutants 26
of 30 and 19 of 20, the control draw's 90 now caught by the section close pair back to back; DRC clean on
639 of the die's 3,195 windows; LVS traced to the pins (ASAP7 has no LVS deck). The record's 20 figures
went into runs/signoff.csv.

Three checks fail:

.. code-block:: text

   ERROR rtl    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
                yosys exited with 1: rtl/sni_pkg.sv:45: ERROR: Identifier
                `\sni_lane_pkg::SCAN_CHAINS_LANE' is implicitly declared outside of a module.
   fail  gatesim synth/test=workload,seed=1: fails from ones: %Error: sni_lane_feed.sv:183: Assertion
                failed in panaro_sni_tb.dut.u_u_lane0.u_feed (and the other 23 runs alike)
   fail  clocks slew/func/TT: 129.36 ps (at most 60), u_name_store.slot_free_ctx[0]$_DFFE_PP_/CLK;
                266 of 11215 pins over (mbist and shift alike)

- rtl. The check's reading maps memories to registers, and memory_map leaves the name store's result
  buffers as $mem_v2, because each of the four entries of a lane's buffer is written on the clock of its
  own gate ("write clock 1 is incompatible with other clocks", seen in a Yosys run of the same steps on the
  top's RTL). The RTL is legal, and the synthesis tool maps these arrays to registers. This is a limit of
  the command, listed with a 'tool:' reason. `make EQUIV_STAGE=final panaro_sni-equivalence` stands in:
  the RTL is proved equal to synth.v and synth.v to the final netlist, the lanes as boxes (both
  EQUIVALENT, 25 s).
- gatesim. Every run from the all-ones start stops at the first clock edge on the feed's assertion that
  no drain entry meets a parked entry. The lanes' reset is a register of the top behind its reset
  synchronizer, which starts released from all ones, so the lanes' first edges judge their all-ones state
  as if out of reset. The testbench on the RTL, built with unique x-initial values and run from all ones
  (register run), stops on the same assertion. The assertion has no reset-seen guard. All 72 runs from the three
  random starts pass on both netlists, and the lane's own gate-level runs, whose reset is a port, pass
  from all four starts. A guard changes the lane's RTL and needs the lane's sign-off again.
- clocks. The four north free groups of the boundary lines (the name store's slot_free, slot_free_ctx and
  port_lane registers of each lane, 66 clock pins a group) are each driven by one last stage placed at the
  group's centre, a BUFx4 for lanes 0 to 2 and a BUFx8 for lane 3 (read from the final database). The
  check judges slew at the typical corner. The boundary lines need a stronger last stage, or one a cluster,
  and the top a new layout.

The three rows were then added to signoff/pending. A whole run that reads them was not made.

Other runs
----------

- `make VIEW_SOURCE=final panaro_sni-handoff` (2 min): the top's hand-off views written again from the
  final database, since its Liberty views, parasitics and stream in the build folder predated the ECO.
- `make coverage coverage-bad` at commit 819cf39: COVERAGE PASS (all 99.9% of lines and 99.9% of branches,
  the lane 99.8% and 99.9%, in the script's own count), and the bad case is refused.
- `.ci/run` at commit bb5829f, three cores, with an empty HOME: 14 of 14 steps pass (1 h 1 min). The later
  commits change the pending list and documents only.
- The twelve bench runs one after another on one core beside the top's run: 45.4 s (contexts 15.4 s,
  reorder 8.7 s), over the 40 s that the sign-off command asks for.

Not run: a whole run of the top after the pending rows, the top's release run, and the own flat timing and targets
checks on these reports (the layouts and parasitics are those of r37, where they were run).
