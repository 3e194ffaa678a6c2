r27: whole sign-off runs of both levels, and the top's fill
=============================================================

The lane of run r27 is the lane of r26, which the head's scripts rebuild byte for byte through its ECO
stage, views and netlist (the ECO script gained a branch that only the top takes). The top of r27 is the
top of r26 with one change: its shift and ECO stages put fill and decap in ahead of their wires, as the
route stage does, in place of plain fill after them. Both levels were built from commit 90fd081 on eight
threads (``make VIEW_SOURCE=final NUM=8 handoff``). The top's databases through the clock tree and global
and detailed routing are byte for byte those of r26.

Where the top's sign-off time went
----------------------------------

Run r26's timing group (``signoff run ... --only timing -j 3``, beside other groups) took over 2.5 hours
and did not end. Its folder gives each session's start and end by its files:

.. table:: r26, timing group of the top

   ============================== ===================== ==========================================
   step                           wall time             what it does
   ============================== ===================== ==========================================
   layout export                  3 min                 the DEF read and written again, netlists
   extraction                     2 min                 one SPEF, copied for the three corners
   timing sessions (9)            10 to 53 min each     one mode and corner each, three at a time
   audit, func at SS              67 min, one thread    6 min to load, 61 min of path searches
   audit, mbist at SS             started at 08:00      not ended when the run was stopped
   audit, shift at SS             not started
   ============================== ===================== ==========================================

The three audits (the clocks, sdc, constrained and exceptions checks) are the rest. Each audit searches
the paths from every port bit on its own, twice (before and after the exceptions), over the flat netlist
of the top and its four lanes, about 430,000 cells: 474 port rows at the top. The command groups the bits
of a bus into one search only in an early run. The constraints add little: 79 lines a mode, expanded to
3,017 lines of per-bit budgets, drivers and loads, with four exceptions between the clocks and four on
the reset pins. This time is the command's own cost at this size, about an hour a mode on one thread.

The routing check of r24 (69 minutes, 18.4 GB in the command's own process) and the decks group of r26
(13.9 GB in that process after 25 minutes, before DRC had started) were set by the layout instead. The
top's final DEF held 4,121,664 components, 4,045,471 of them plain fill of one and two sites (FILLER and
FILLERxp5 of each threshold), because the shift and ECO stages removed the route stage's fill and decap
and filled again with plain cells only. The route stage's database, with decap of up to ten sites, was a
quarter of the size.

.. table:: the top's final layout, r26 against r27

   ================================ ================== ==================
   figure                           r26                r27
   ================================ ================== ==================
   components in the final DEF      4,121,664          493,072
   fill and decap cells             4,045,471          416,885
   final DEF                        450 MB             139 MB
   final database                   1.09 GB            242 MB
   final GDS                        590 MB             334 MB
   router violations                0                  0
   setup / hold in the flow         +6.4 / +10.9 ps    +6.3 / +10.9 ps
   ================================ ================== ==================

Run r26's top was made again from commit 90fd081 to check that the fill alone changed: synthesis,
floorplan, placement, clock tree and routing gave byte for byte r26's databases, and the shift and ECO
stages differ by the fill and by 511 lines of the netlist (hold buffers that the ECO chose differently
around the decap). Flat timing on the hand-off views passes in every mode and corner (func and mbist:
setup +5.8 ps at the slow corner, hold +9.5 ps at the fast; shift: +512.1 ps and +9.5 ps), and so do the
scan shift check (252 chains of 368 to 378 flops), the reset check and the floorplan check of both
levels.

A picture made with ``make build/panaro_sni/final.png`` and no VIEW_SOURCE laid the top out again against
the placed lane's views in the middle of this work, and a later ``make VIEW_SOURCE=final handoff`` kept
those views, because the views' stamp was only looked at when a file was newer than it. Flat timing on
that build failed by 282 ps of setup and 126 ps of hold. The Makefile now hashes every stage's inputs on
every call and takes the lane's routed views by default, and the top was built again as described above.

The lane's whole run
--------------------

``signoff run signoff/sni_lane.toml -j 5 --record``, alone on the machine but for the top's rebuild, from
commit b59643f, 08:55 to 11:15::

   PASS  mutants      2 of 2 items passed, 6511 s
   PASS  exceptions   3 of 3 items passed, 8333 s
   PASS  constrained  26 of 26 items passed, 8336 s
   PASS  clocks       15 of 15 items passed, 8336 s
   PASS  sdc          29 of 29 items passed, 8338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sni_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +31.2 ps and hold +9.3 ps, IR drop 0.79%, 0 DRC violations (on 75 of the die's 375 windows, which
the check draws), 29 of 30 mutants and 19 of 20 in control, 99.86% of lines and 99.77% of branches,
101,018 cells at synthesis and a die of 36,173 um².

The two surviving mutants are a stuck-at-0 on bit 4 of a step count in the record stripper's end compare
(rtl/sni_lane_walk_table.sv, line 59), and name_ready stuck at 1 as the enable of s9_check_landing
(rtl/sni_lane_walk_parse.sv, line 1276). The first changes a mask that no later stage reads on the paths
where it differs, the same survivor as in runs r16 and r19. The second lets the landing flag of the next
entry through while the name output stalls. A section added to the backpressure run, on the branch
wt_mut, fails on the second mutant applied by hand in every lane and in each lane alone, and passes on
the RTL. It changes the bench that both levels' runs read, so it joins the main line after these runs.

The top's whole run
-------------------

``signoff run signoff/panaro_sni.toml -j 3 --record`` from commit 7ca6390, 11:10, after the lane's run
had ended, with the lane's report linked under build/signoff. It was stopped at 13:06, 1 h 56 min in,
because what remained could not end before the session's landing: DRC had read 72 of 594 windows, two at
a time, the mutant runs 7 of 50, and of the three audits only the func audit had started (at 11:58)::

   PASS  slack        66 of 66 items passed, 2914 s
   PASS  grid         7 of 7 items passed, 3025 s
   FAIL  ir           0 of 2 items passed, 4284 s
           fail drop/VDD: 3.2663 % (at most 2), 22.9 mV at u_lane3 (604.176, 236.345)
           fail drop/VSS: 3.2804 % (at most 2), 23 mV at u_lane0 (138.768, 235.961)
   PASS  macros       15 of 15 items passed, 4560 s
   PASS  routing      6 of 6 items passed, 5761 s
   PASS  gatesim      24 of 24 items passed, 5826 s

Twenty checks passed: lock, size, structure, design, placement, crossings, equiv, rtl, lvs, coverage,
bench, power, parasitics, electrical, slack (setup +13.0 ps at the slow corner, hold +10.9 ps at the
fast), corners, grid, macros, routing and gatesim. The IR check fails. Run r26's IR group read 0.70%
because no lane report existed then to give the lanes' power. With the lane's run in place each lane
counts with its 117.9 mW, the top carries 0.51 W from its M9 pins to the lanes' M6 pins, and the worst
drop is at the middle of a lane. Within u_lane3 the largest currents run in the M8 straps (7.1 mA in one
segment), fed from M9 straps 21.6 um apart.

The rest of the top was then run in groups on the same layout, each with its own --out, from commit
e29f4d4 (whose changes since 7ca6390 touch the Makefile, CI and records only): DRC at five jobs, and the
clocks, sdc, constrained and exceptions checks at five jobs. A third group, the mutants, was stopped
after five minutes when the machine reached 42.9 GB. The mutants are drawn from the RTL and judged by the
bench, both unchanged since run r26, whose function group passed them (27 of 30, 16 of 20). The two
groups were stopped at 13:45, 40 minutes in, to free the machine for the landing checks. DRC had read 127
of 594 windows, and the func and mbist audits had written 18,690 rows each of the 37,725 that r26's func
audit wrote, with the shift audit not yet started.

Where the time and memory go
----------------------------

Each check's span runs from the first to the last file in its folder, and its memory is the sum, at one
sample, of the processes working in that folder (scripts/run_memory.py, over a process list taken every
20 seconds). Spans include the time a check waits for a job.

.. table:: whole runs of r27

   ============ ============================== ===============================================
   check        lane (-j 5, whole)             top (-j 3, stopped after 1 h 56 min)
   ============ ============================== ===============================================
   mutants      107 min; proofs 5.7 GB each    115 min, not ended; two proofs 20.9 GB together
   timing       136 min, 7.8 GB                113 min, not ended; sessions 5 to 29 min, audits
                                               over an hour each
   drc          91 min, 1.3 GB                 97 min, not ended (72 of 594 windows)
   routing      97 min, 9.8 GB                 96 min, 8.6 GB
   gatesim      87 min, 6.4 GB                 97 min, 1.9 GB
   rtl          59 min, 5.4 GB                 21 min
   power        65 min, 2.7 GB                 42 min, 1.8 GB
   ir           9 min, 2.5 GB                  27 min, 4.7 GB
   coverage     58 min                         32 min, 1.0 GB
   grid         33 min, 1.6 GB                 49 min, 4.2 GB
   own process  13.2 GB at most                20.9 GB at most, 9.8 GB from 11:30 on
   machine      30.8 GB at most                40.8 GB at most (with other work beside it)
   ============ ============================== ===============================================

The command's own process at the top peaked at 18 to 21 GB in its first twenty minutes and then held 9.8
GB through the routing check and to the end. With plain fill (4.0 million cells in r26) the routing check
alone had taken it to 18.4 GB on r24, and the whole runs of r22 and r23 to about 31 GB. The routing check
itself still takes about an hour and a half at the top, most of it in the command's own trace of the
routed nets.

What is the command's own cost, with its figure:

- Audits: one thread each, seen to run at most two at a time in every run, over an hour each at the top
  (67 minutes for func in r26), from a search of every port bit on its own, twice. At five jobs the three
  need about two and a half hours after the timing sessions.
- DRC: 594 windows of the top's stream, about 50 seconds each at five at a time, so about 100 minutes.
- The routing check: about 95 minutes at the top.

Together with the mutants (two proofs of about 10 GB each) they put the top's whole run at an estimated
four to five hours at five jobs, which fits a session only when it starts at the session's beginning with
the lane's run already recorded.

Not run or not ended
--------------------

- The top's whole run has no verdict: it was stopped, and its DRC, mutants, audits and project checks
  were left to the groups above and to the next session.
- The targets check on r27 (it reads both sign-off reports, and the top has none).
- The BIST sweep on r27's netlist; it reads the RTL, which is unchanged since r26.
