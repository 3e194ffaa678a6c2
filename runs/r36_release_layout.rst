Run r36: the repaired RTL laid out at both levels, the lane's release run and the top's checks
===========================================================================================

Run r36 laid out the lane from commit d5507fc (``make NUM=8 CPUS=0-7 signoff-release-sni_lane``, which
builds the lane and then runs its release sign-off) and the top from commit 5e304e7 against that lane, in a
build folder of its own holding a copy of the lane's (``make NUM=7 CPUS=8-14 panaro_sni-final``). No lane
input changed between the two commits: the top's name store, its floorplan and the documents did.

Layouts
-------

.. table:: Flow figures, in ps

   ================================ ==================== ===========================================
   figure                           lane (d5507fc)       top (5e304e7)
   ================================ ==================== ===========================================
   cells, registers at synthesis    106,072, 22,513      32,433, 11,213
   final setup WNS / TNS            +15.7 / 0.0          +12.0 / 0.0
   final hold WNS                   +10.3                +9.6
   standard-cell area               18,618 um²           9,885 um²
   utilization                      53.1% at the         \-
                                    floorplan, 56.1%
                                    routed
   outline                          149.148 x 249.21 um  698.922 x 440.37 um
   router violations                0                    0
   ================================ ==================== ===========================================

Two attempts at the top came first. From commit d5507fc the top's global routing stopped with congestion
(GRT-0116): 3,150 nets had to cross the vertical middle of the die against 3,018 tracks, near the name
store at (372.8, 367.1) um, because the name store's result buffers of four transfers a lane widen the
result paths that cross the middle. The north strip now takes 1,200 wires across the middle instead of 800
(Panaro-SNI specification, Top outline), which makes it 75.60 um tall. That top routed, with final setup
-18.9 ps (TNS -985.6) and hold +5.4 ps, on the name store's paths: the head entry's context through the
context lookup, the carry compare and the grant into the name output's start logic (33 levels, -115 ps at
the tree), and into the store's write data. The store then kept the head's and the reader's state in flops
(commits a8e79cc to 17dbc5e), with every run's output unchanged cycle for cycle, and the third top met
timing.

.. table:: The top's tree at the ECO (eco.balance.rpt)

   ====== =========== =====================================================
   corner top mean    lanes against the top's mean
   ====== =========== =====================================================
   slow   755.5 ps    +18.5, -4.3, -0.2, -6.9 ps
   fast   461.4 ps    +5.8, -8.7, +0.6, +9.0 ps
   ====== =========== =====================================================

Flat timing on the hand-off views (``make NUM=6 CPUS=8-14 handoff`` from 5e304e7) printed::

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS   time
   func   slow         12.1           0.0        25.8           0.0    18s
   func   typical      143.5           0.0        15.6           0.0    18s
   func   fast        208.1           0.0         9.6           0.0    17s
   mbist  slow         15.2           0.0        25.8           0.0    17s
   mbist  typical      143.5           0.0        15.6           0.0    18s
   mbist  fast        208.1           0.0         9.6           0.0    17s
   shift  slow        358.1           0.0        17.7           0.0    16s
   shift  typical      886.1           0.0        15.6           0.0    16s
   shift  fast       1172.6           0.0         9.6           0.0    15s
   flat timing: PASS

Own checks on r36
-----------------

- Floorplan check: both levels pass. The lane's 58 chains hold 388 to 389 flops, and the block's 262
  chains 373 to 389 (4.1% apart).
- Scan shift of the lane: every flop held its bit after 389 shifts and every scan_out matched (pass).
- Outputs known after reset (four-state netlist simulation): 0 unknown samples (pass).
- The die areas: the lane's 37,169 um² and the top's 307,788 um² are over the locked goals of 36,400 and
  294,000 um², and listed (Panaro-SNI specification, Top outline).

Sign-off
--------

The lane's release run (``make NUM=8 CPUS=0-7 SIGNOFF_JOBS=5 signoff-release-sni_lane`` from d5507fc,
1 h 48 min, 17.9 GB in the command's own process) ended::

   PASS  slack        54 of 54 items passed, 1909 s
   PASS  ir           2 of 2 items passed, 2944 s      VDD 0.61586 %, VSS 0.44471 % (at most 1)
   PASS  gatesim      24 of 24 items passed, 3497 s
   PASS  drc          3 of 3 items passed, 3512 s      the deck ran on 75 of the die's 375 windows
   PASS  routing      6 of 6 items passed, 3616 s
   PASS  mutants      2 of 2 items passed, 4072 s
   FAIL  goals        1 of 3 items passed, 0 s
           fail die_area_um2: 37169 (at most 36400) [open: ...]
           fail bench_reorder_beats_per_kcycle: 972 (at least 1000) [open: ...]
   FAIL  record       10 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_reorder_beats_per_kcycle
           fail cell_area_um2: 18618, recorded as 18012 (within 360)
           fail die_area_um2: 37169, recorded as 36173 (within 723)
           fail synth_cells: 1.0606e+05, recorded as 1.0102e+05 (within 2.02e+03)
           fail wire_length_um: 8.5189e+05, recorded as 7.9428e+05 (within 1.59e+04)
   SIGNOFF FAIL sni_lane (not signed off): 27 passed; failed: goals, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Setup slack is +20.6 ps and hold slack +10.2 ps. Coverage reads 100% of lines and 99.89% of branches.
The mutants caught 29 of 30 (survivor 4, proved equivalent in an earlier run) and 18 of 20 in control
(survivors 90 and 109), and power is 119.4 mW. The goals' two failures are listed in signoff/pending. The
record check compares the figures with runs/signoff.csv, which holds those of r27's lane. The repairs moved
them, and a run with --record, which renews that file, was not made.

The lane's first release run was killed by the machine's out-of-memory handler six minutes in, when the
machine reached 40 GB with the top's mutant run, a top layout and testbench builds beside it. It was run
again from 08:45 with only layouts and light checks beside it.

The top's function group (``signoff run signoff/panaro_sni.toml -j 2 --only lock,design,bench,mutants``,
own --out) ran on the final RTL at commit d579c39 in 16 min 50 s (12.9 GB): lock, design, bench (17 of 17)
and mutants pass, with 27 of 30 and 18 of 20 caught (survivors 2, 6, 16, 92 and 109). An earlier run at
f535f76, before the store's retiming, passed the same checks.

The own targets check on r36's DEFs and hand-off reports (it fails, as no sign-off report of the top
exists for its IR item):

- scan wire 13.71% (lane 8.77%, top 25.72%) against under 5%;
- SLVT 11.6% in the lane, 8.4% of the top's own cells, 11.2% of the block;
- chains 58 of 388 to 389 in the lane and 262 of 373 to 389 in the block, 4.1% apart;
- boundary skew, capture later on hold paths, 117.7 ps at the slow corner and 85.0 ps at the fast (res_slot,
  u_lane0) against 44.5; the pin group res_seq has no path, since the top no longer reads it;
- the lane's insertion delay inside its views' range at both corners.

The top's scan shift passed: every flop of the 262 chains held its bit and every scan_out matched.

The top's slack, electrical and clocks checks ran on r36 from commit 5e304e7
(``signoff run signoff/panaro_sni.toml -j 3 --only slack,electrical,clocks``, own --out)::

   PASS  electrical   19 of 19 items passed, 707 s
   PASS  slack        66 of 66 items passed, 708 s

Setup slack is +88.7 ps at the slow corner and hold slack +9.2 ps at the fast corner in func mode, with the
lane timed by its Liberty views rather than flat. The clocks check, whose audit of func mode at the slow
corner runs on one thread, had not ended when the release landed, and it was stopped.

Landing checks: ``.ci/run`` with an empty build folder passed 14 of 14 at commit 5a0bda7, whose code is
that of the landing commit.

Not run
-------

The top's whole sign-off run (its audits, routing, DRC, LVS, IR drop, gate-level simulation, coverage and
the rest) and a --record run at either level.
