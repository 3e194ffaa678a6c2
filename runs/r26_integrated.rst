r26: both levels with paired register names, derived strips and boundary clock lines
====================================================================================

Built on eight threads from one work tree: the lane from commit c53f193 and the top from commit 234b83b,
with 8 contexts (run r25), the register tables as packed arrays, the segment input's skid enable, the
top's derived strips, the lane's height of 919 rows for the 1.6 to 1 outline, and the delay lines of the
top's boundary registers. The top was built twice. The first build's netlist gave the root buffer of each
boundary clock line the name of its net, and the sign-off command's netlist reader stopped on it::

   ERROR: Cannot add cell `\u_lane0_north_free_clock' because a signal with the same name was already created

Commit 234b83b names the buffer apart from its net, and the second build has the same figures.

Flow
----

.. table:: r24 against r26 (flow figures at the final stage)

   ================================= ======================== ========================
   figure                            r24                      r26
   ================================= ======================== ========================
   lane cells at synthesis           99,097                   101,028
   lane outline                      149.15 x 239.22 um       145.15 x 249.21 um
   lane utilization, floorplan       53.1%                    53.0%
   lane setup / hold                 +15.8 / +10.0 ps         +24.3 / +9.5 ps
   top cells at synthesis            23,319                   24,410
   top outline                       698.92 x 436.32 um       682.94 x 426.60 um
   top die area                      304,950 um²              291,340 um²
   aspect ratio                      1.60                     1.60
   top setup / hold                  +6.7 / +10.3 ps          +6.4 / +10.9 ps
   router violations                 0                        0
   ================================= ======================== ========================

Own checks
----------

All on the routed netlists of r26, with the hand-off parasitics for flat timing (make handoff):

.. table:: own checks of r26

   ============================ ============================================================ ========
   check                        figures                                                      verdict
   ============================ ============================================================ ========
   flat timing                  func and mbist: setup +5.9 ps (slow), hold +9.5 ps (fast);   pass
                                shift: setup +514.1 ps, hold +9.5 ps
   scan shift                   252 chains, 368 to 378 flops, 94,837 flops                   pass
   outputs known after reset    no unknown sample                                            pass
   floorplan                    lane 145.15 x 249.21 um, top 682.94 x 426.60 um              pass
   BIST sweep                   76 of 76 cases, 43 of 43 macros set their own bit alone      pass
   targets                      SLVT 12.4% of the block's cells, scan wire 4.47% (lane       fail
                                4.86%, top 3.52%), chains 2.6% apart, channels 9.98 um;
                                boundary skew 39.4 ps fast, 46.7 ps slow
   ============================ ============================================================ ========

The boundary skew is the only target the targets check fails on its own figures (besides the IR sum,
which needs both sign-off reports). The worst slow-corner path runs from u_lane3's result data to the name
store's bus register::

   func.slow.boundary.rpt: boundary skew 46.7 ps on u_lane3/u_name.res_data[70]$_DFFE_PP_ ->
   u_name_store.g_bus[3].data_q[70]$_DFF_P_ (launch 697.3 ps, capture 780.9 ps, common path -36.8 ps)

It was 79.7 ps in r24, 70.8 ps in r25a and 71.8 ps in r25b (runs/r25_top_boundary.rst).

Sign-off
--------

The lane's whole run (signoff run signoff/sni_lane.toml -j 4 --record, started 06:07) had no verdict
when this record was written at 07:55. The first whole run at five jobs, beside three top groups, was
stopped by the kernel for memory at 05:42 after passing 20 checks. The top was judged in groups with
--only, each with its own --out folder.

.. list-table:: sign-off of r26 by check, as far as it ran
   :header-rows: 1
   :widths: 12 50 38

   * - level
     - passed
     - not judged on r26
   * - sni_lane
     - lock, size, structure, design, crossings, equiv, lvs, placement, grid, bench (15 of 15), coverage,
       electrical, parasitics, slack (setup +31.2 ps, hold +9.3 ps), corners, rtl, macros, power, ir
       (0.79% VDD, 0.69% VSS), routing, gatesim (24 of 24, at 08:00)
     - mutants, drc, clocks, sdc, constrained, exceptions, levels, goals, faults,
       record (still running)
   * - panaro_sni
     - size, structure, equiv, rtl (7,374 registers), crossings, design, bench (17 of 17), coverage
       (99.89% and 99.82%), gatesim (24 of 24), mutants (27 of 30, 16 of 20), parasitics, electrical,
       slack (setup +13.0 ps, hold +10.9 ps), corners, power (35.7 mW), ir (0.70% VDD, 0.67% VSS)
     - routing, placement, macros, grid, drc and lvs (group stopped), clocks, sdc, constrained and
       exceptions (running), levels, goals, faults, record

The top's worst setup path is the reset into u_lane3 (u_lane3/core_rst_n from the core reset
synchronizer, +13.0 ps in function mode at the slow corner), and its worst hold is +10.9 ps at the fast
corner. The lane's die, 36,173 um², is over its goal of 36,000 um², and signoff/pending lists it: the
packed register tables gave 1.5% more standard-cell area than r24's tables.

Memory and time
---------------

Each run below was measured with GNU time -v (wall time, and the largest resident set of one process
in the run) and the machine's used memory sampled every 30 s. Runs overlapped as listed, on separate
cores, so wall times are longer than on an idle machine.

.. table:: sign-off runs of r26 (and r24 where marked)

   ====================================== ====== ============ ============== =====================================
   run                                    jobs   wall         largest        beside it
   ====================================== ====== ============ ============== =====================================
   top, routing check alone (r24)         3      1 h 09 min   18.4 GB        nothing heavy
   top, lock, design, bench               2      8 min        6.5 GB         the routing check
   top, logic group                       3      10 min       5.7 GB         the lane's whole run
   top, function group                    3      44 min       13.0 GB        the lane's whole run, top timing
   top, timing group                      3      over 2 h 30  9.9 GB, one    the lane's whole run
                                                 (running)    sta session
   top, ir and power                      3      1 h 12 min   12.5 GB        the lane's whole run, top timing
   top, decks group                       3      stopped at   12.9 GB        the lane's whole run, top timing
                                                 30 min
   lane, whole run, first                 5      stopped by   machine at     top logic, function and timing
                                                 the kernel   48.2 GB
                                                 at 1 h 26
   lane, whole run, second                4      over 1 h 50  12.2 GB        top timing, ir and power
                                                 (running)
   ====================================== ====== ============ ============== =====================================

What holds the memory:

- The sign-off command's own process, while it reads the routed shapes for the routing check (18.4 GB on
  the top, 1.25 million um of wire) and the DRC results of the top (12.9 GB when the decks group was
  stopped). It does not give the memory back during a run, which is how the whole top runs of r22 and r23
  reached 30 to 47 GB.
- The mutant check's proofs: two Yosys processes of 12.1 and 9.2 GB on the lane. With the lane's whole run
  at five jobs beside three top groups, the machine reached 48.2 GB at 05:42 and the kernel stopped the
  lane's sign-off process (12.2 GB).
- Each timing session of the top holds 3 to 10 GB (shift mode at the slow corner 9.9 GB).

What holds the time:

- The rtl check rested on random runs for every register it could not pair: 6,016 s of the lane's whole run
  in r19. With the tables as packed arrays it proves every register, in 34 minutes at the lane alone
  (run r25) and 5 minutes at the top.
- The top's timing group: one session a mode and corner at one thread, about 10 minutes each, then the
  clock, constraint and exception audits.
- The top's routing check (69 minutes at three jobs) and DRC.
- Gate-level simulation builds the whole block's netlist into C++ once for each netlist, about 30
  minutes each, and then runs every bench run from four starts.

Not done: a whole top run at a job count chosen to fit (two jobs, with nothing beside it, is the next
trial), and `make signoff` in one call. The 5 hour and 40 GB target of the release run is therefore not
shown.
