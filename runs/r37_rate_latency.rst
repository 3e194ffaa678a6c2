Run r37: the walker's methods step, the closing-first drain and both levels laid out again
=======================================================================================

Three shortfalls at the ports led to this run. A ClientHello whose beat boundary fell between the
compression methods length and the end of the extensions length gave its record header 21 cycles after
the last beat. Interleaved in-order flows into one lane lost rate for the same reason. Reordered flows at
CONTEXTS / 2 in flight into one lane took 958 to 983 beats per 1000 cycles, depending on the draw. The
testbench's figures came from seed 1 alone, which hid the first two.

Causes and fixes
----------------

The walker held its parse stage once for the compression methods step and again for the extensions length
when the two fell in different beats, so the fixed part cost two extra cycles where the latency budget
allows one (Panaro-SNI specification, Data path and latency). The methods step now keeps the position of
the first extension, and the extensions length is read from the two bytes before it in whichever cycle
walks the beat that holds it, with no hold of its own (commit 1fadd41).

The reordered-flow rate was set by the drain, which was busy in about 99% of the cycles that the
trimmer's in-order beats left free. A probe of the reorder run's section at the bound (8 contexts, seed 1)
on the old RTL counted:

.. table:: Drain cycles in the section at the bound, old RTL, seed 1 (6,215 cycles)

   ============================================== ======
   drain activity                                 cycles
   ============================================== ======
   row deliveries                                 3,647
   close entries of their own                     240
   valid-word reads of partial rows (two a row)   534
   blocked behind the trimmer's in-order entries  1,322
   idle while a context waited                    231
   ============================================== ======

A context was free 65 cycles after its close on average and 131 at worst, and all 146 lane stall cycles
were opens waiting for a context. Taking closing contexts first did not help alone (969.8), because the
drain had no spare cycles. The fixes, in order (commits e11a6ba to 85cd1bc): the drain picks closing
contexts first, oldest close first, the close leaves on the last data entry, and the valid word of a
partial row is read ahead while complete rows are delivered (983.7); a closed context is allocated in the
cycle its last release event arrives (988.0); an open that finds no free context waits in a holding
register while the beats of other flows pass it, and the drain leaves two queue credits to the trimmer
(998.5); while the drain delivers a closing context, in-order beats of open flows go through the window
(1000 on seeds 1 to 10, 1000 at 12 contexts on seeds 1 to 4). Design review row 39 records the change.

The testbench now prints each goal's figure as the worst of the cases its run holds, with the random
sections drawn from four seeds, and the latency run ends with the 99 fixed layouts of session IDs of 0 to
32 bytes and 1 to 3 compression methods (Verification plan, Figures and seeds).

.. table:: Bench figures on seed 1, worst over each run's cases

   ========================== ==================== ==================
   figure                     before (cfd3b65)     after (8037257)
   ========================== ==================== ==================
   sni_latency_cycles         21                   20
   inorder_beats_per_kcycle   981                  1000
   long_name_beats_per_kcycle 1000                 1000
   reorder_beats_per_kcycle   958                  1000
   seg_beats_per_kcycle       1000                 1000
   ========================== ==================== ==================

On the old RTL, 12 of the 99 fixed layouts gave 21 cycles (session IDs of 11 to 15 bytes with the methods
length ending a beat), and the padded in-order section took 3,054 beats in 3,110 cycles.

Layouts
-------

Both levels were laid out from a tree whose layout inputs equal those of commit 75b5eb1 (the RTL, flow,
constraints and tools of the landing commit), with ``make NUM=3 CPUS=12-14 sni_lane-final`` and then
``make NUM=3 CPUS=12-14 panaro_sni-final``. The top's RTL did not change, and it was synthesized again
against the new lane views.

.. table:: Flow figures, in ps

   ================================ ==================== ===========================================
   figure                           lane                 top
   ================================ ==================== ===========================================
   cells, registers at synthesis    105,936, 22,647      33,512, 11,213
   final setup WNS / TNS            +19.6 / 0.0          +5.2 / 0.0
   final hold WNS                   +9.7                 +5.1
   standard-cell area               18,613 um²           10,768 um²
   utilization                      54.6% placed,        \-
                                    55.8% routed
   outline                          149.904 x 249.21 um  701.946 x 440.37 um
                                    (37,358 um²)         (309,118 um²)
   router violations                0                    0
   ================================ ==================== ===========================================

The lane's worst setup endpoints are the walker's position table (u_walker.u_parse.point_table, +19.6 ps
in the flow). The top's worst setup endpoints are the name stream's outputs (name_data and name_valid, +5.2 ps
against their 445 ps output budget), and its worst hold endpoints the segment input's skid buffer (+5.1 ps).

Flat timing on the hand-off views (``make NUM=6 CPUS=0-5 handoff``) printed::

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS   time
   func   slow          8.1           0.0        14.0           0.0    25s
   func   typical      126.6           0.0         6.9           0.0    22s
   func   fast        200.0           0.0         2.0           0.0    24s
   mbist  slow          9.6           0.0        14.0           0.0    21s
   mbist  typical      126.6           0.0         6.9           0.0    23s
   mbist  fast        200.0           0.0         2.0           0.0    25s
   shift  slow        471.7           0.0        10.6           0.0    18s
   shift  typical      946.5           0.0        11.0           0.0    23s
   shift  fast       1189.6           0.0         6.0           0.0    21s
   flat timing: PASS

Top ECO for the segment inputs
------------------------------

The own flat timing check, which reads sign-off's parasitics of both levels, failed hold at the fast
corner in func and mbist modes on r37's first top: -3.2 ps (TNS -40.0 ps) from seg_data[228], [231] and
[191] into u_seg_in.skid_data, where the flow gave +5.1 ps and the top's sign-off slack check +3.1 ps. The
input budget counts from the core clock's mean arrival (at_mean_arrival), which flat timing takes over
the lanes' registers as well. A first try with the ECO's hold margin raised from 5 to 12 ps everywhere
inserted 3,745 hold buffers and took the flow's setup slack from +5.2 to +2.8 ps. The ECO now repairs the
segment inputs alone as if they arrived 10 ps earlier (commit d24fb2f), which inserted 1,314 hold buffers
against 991 and left setup at +5.2 ps. Only the top's eco stage and what follows ran again.

.. table:: The top before and after the segment inputs' ECO, in ps

   ========================================== ============== ==============
   figure                                     before         after
   ========================================== ============== ==============
   flow final setup / hold                    +5.2 / +5.1    +5.2 / +5.9
   sign-off slack check, setup / hold         +13.3 / +3.1   +7.1 / +5.2
   own flat timing, func slow setup           +3.2           +3.9
   own flat timing, func fast hold            -3.2           +5.3
   standard-cell area                         10,768 um²     10,791 um²
   ========================================== ============== ==============

The own flat timing check (``make VIEW_SOURCE=final check-flat-timing``, sign-off parasitics) then
printed::

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS   time
   func   slow          3.9           0.0        17.7           0.0    27s
   func   fast        181.9           0.0         5.3           0.0    23s
   mbist  slow          3.9           0.0        17.7           0.0    27s
   mbist  fast        181.9           0.0         5.3           0.0    26s
   shift  slow        500.9           0.0        12.9           0.0    22s
   shift  fast       1207.5           0.0         5.3           0.0    22s
   flat timing: PASS

Own checks
----------

- Scan shift: the lane's 58 chains of 390 to 391 flops and the block's 262 chains of 373 to 391 pass.
- Outputs known after reset: pass.
- Targets check (``make VIEW_SOURCE=final check-targets``): lane utilization 55.8% routed, channels 9.98
  um, SLVT 13.5% in the lane, 16.1% of the top's own cells and 13.9% of the block, chain balance 4.6%
  against 5%. Scan wire 13.83% (lane 8.90%, top 25.36%) against under 5% fails, as listed. On the
  reports of the own flat timing check, the boundary skew is 128.0 ps at the slow corner (disp_valid,
  u_lane0) and 72.9 ps at the fast corner (res_ctx, u_lane3) against 44.5, res_seq has no path, and the
  lane registers behind core_rst_n (fast) and res_grant (slow) see their clock 18.1 and 17.5 ps outside
  the range of the lane's timing views, against at most 8. All three are listed under boundary_skew.
- Floorplan check of both levels (``make check-floorplan-all``): pass.

Sign-off
--------

The lane's record run (``signoff run signoff/sni_lane.toml -j 5 --record --only
bench,size,placement,routing,exceptions,slack,power``, own --out, commit 8037257, 67 min) passed its seven
checks and renewed their figures in runs/signoff.csv: setup slack +25.4 ps, hold +9.6 ps, 105,926 cells at
synthesis, a die of 37,358 um², 843,751 um of wire and 120.0 mW. Its --only list left out the constrained
check, which gives timed_endpoints.

The lane's release run (``make SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release build/signoff/sni_lane/report.json``,
commit 3dfb533, 1 h 24 min, 17.0 GB in the command's own process) ended::

   PASS  coverage     6 of 6 items passed, 1656 s
   PASS  slack        54 of 54 items passed, 2080 s
   PASS  gatesim      24 of 24 items passed, 3062 s
   PASS  ir           2 of 2 items passed, 3167 s
   PASS  routing      6 of 6 items passed, 3706 s
   PASS  drc          3 of 3 items passed, 3747 s
   PASS  mutants      2 of 2 items passed, 4213 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail timed_endpoints: 1.6401e+05, recorded as 1.5855e+05 (within 3.17e+03)
   SIGNOFF FAIL sni_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Coverage reads 99.91% of lines and 99.79% of branches, IR drop 0.72% on VDD and 0.70% on VSS, and DRC ran
on 75 of the die's 375 windows. The mutants caught 29 of 30 (the other proved equivalent) and 16 of 20 in
control logic, whose survivors are 90 (the trimmer's in-order test), 95 (the drain's landing), 97 (the
context table's free test) and 102 (the drain's read-ahead block). 95 and 102 are caught since by the
section drained partial row at the end of the latency run, and 90 and 97 are equivalent at the ports
(Verification plan, Survivors of the release run), shown by argument and probes, not by proof. The
lane's function group on the final bench (commit 403740e, ``-j 4``, 15 min) caught 29 of 30 (the other
proved equivalent) and 18 of 20, leaving 90 and 97. The goals check passed on every goal:
the die area, the three lane rates, the latency and the BIST length. The record check's one miss is the
figure that the record run had not renewed. A record run of the constrained check alone
(``--record --only constrained``, commit 5b5ec8a) renewed it afterwards, and the release run was not made
again.

The top's function group (``signoff run signoff/panaro_sni.toml -j 2 --only lock,design,bench,mutants``,
own --out, commit 8037257, 22 min) passed, with 26 of 30 mutants and 15 of 20 in control logic caught. The
landing check of commit 10cf965, on the final bench, caught 26 of 30 and 17 of 20: survivors 1, 2, 6, 16
and 105 are equivalent at the ports (Verification plan, Equivalent mutants), and 90 and 101 are one cell
each of the drain's close-order matrix. The section close order of every pair was then added at the end of
the reorder run. It holds the drain's current, next and load places so that every closing context behind
them is compared. On the final bench (commit 36981af, ``-j 4``, 14 min) the top's function group passed
with 26 of 30 and 18 of 20: 101 is caught, and 90 survives, which fits a change of the cell's clear
condition, caught in only 8 of the 56 cells by that section.

The top's slack and electrical checks (``--only slack,electrical``, own --out) passed on the first top of
r37 (setup +13.3 ps, hold +3.1 ps) and on the top after its segment inputs' ECO (setup +7.1 ps, hold +5.2
ps), with the lane timed by its Liberty views.

Not run
-------

The top's whole sign-off run (its audits, routing, DRC, LVS, IR drop, gate-level simulation, coverage and
the rest), a --record run of the top, and a second release run of the lane after its record was renewed.
