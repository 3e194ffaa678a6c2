r25: the top's clock at the lane boundary, and the strip heights
=================================================================

Built from the head of r24 with the lane of r24 (its routed layout and its views, not rebuilt), on four
threads. Two builds of the top went to the final stage: r25a with r24's floorplan and the new clock tree
step, and r25b with the strip heights derived in the specification as well. Trial builds that were
stopped are listed at the end.

Cause
-----

The targets check of r24 failed on the skew across the lane boundary::

   FAIL: func.fast.boundary.rpt: boundary skew 57.2 ps on u_dispatch.g_lane[0].stage_data[1][170]$_DFF_P_ -> u_lane0/in_data[170]$_DFF_P_
   FAIL: func.slow.boundary.rpt: boundary skew 79.7 ps on u_lane1/disp_credit$_SDFF_PP0_ -> u_stage.credits[1][1]$_SDFF_PP0_

On average the top's boundary registers were near the lane's own: at the tree stage of r24 the mean late
arrival of each lane's 627 boundary registers was 849.5 to 852.5 ps at the slow corner, against 793.7 to
852.4 ps for the lane's registers (the lane pin's arrival plus the view's earliest and latest clock tree
path). Two things made the skew. The top's registers hung off the main tree 200 ps or more above the lane's
clock pin (the dispatch data below clkbuf_3, the lane pin at a leaf), so the 5% early and late derates on
the unshared branches alone read as about 30 ps at the slow corner. And the gated registers had a subtree
of their own below their gate: the result bus registers came 75 ps after the free registers, while the
dispatch data registers came 80 ps before the lane's input registers at the fast corner.

Fix
---

After the tree is built and ahead of timing repair, the top's clock tree step finds, for each lane, the
registers within a few cells of its dispatch and result pins (627 a lane: the dispatch stage behind its
gate, its valid register, the credit counters, the result bus registers behind their gate, and the grant
and slot registers). Each register is traced up to its clock gate where it has one. Gates and free
registers are gathered into four groups a lane (south and north, gated and free), and each group is moved
onto a line that starts beside the lane's clock pin, on the net that drives it, so that the lane and its
boundary registers share the tree down to there. The line runs up the channel beside the lane where the
registers lie north of it, with a repeater every 80 um, and gets delay stages beside the registers until
the group's mean arrival is within 12 ps of its aim. The dispatch data aims at the view's latest latency
and the result data at its earliest, since the lane's input and output registers sit there (flat timing of
r24: 177.6 and 160.0 ps inside the lane at the fast corner, in a range of 155.7 to 178.1). A group that
the line makes too late branches off up to three tree levels higher.

The skew bar is now derived in the specification (Lane boundary) from the port budgets: 48.9 ps from top
to lane and 54.0 ps from lane to top at the fast corner, which binds. The bar of 44.5 ps is kept.

The strips are derived in the specification (Top outline) from the macros' heights and the wires that
cross the die's middle: south 111.24 um (was 127.98) and north 61.83 um (was 64.8). The floorplan check
now holds the top's height over the lane row to 175 to 180 um instead of a fixed height, and fails r24's
placed layout (197.10 um over the row).

Results
-------

.. table:: Flow figures at the final stage, flat timing with the router's extraction, targets check

   ================================= ===================== ===================== =====================
   figure                            r24                   r25a (tree)           r25b (tree, strips)
   ================================= ===================== ===================== =====================
   outline                           698.9 x 436.3 um      698.9 x 436.3 um      698.9 x 416.6 um
   die area                          304,950 um²           304,950 um²           291,180 um²
   aspect ratio                      1.60                  1.60                  1.68
   flow setup / hold                 +6.7 / +10.3 ps       +5.3 / +5.8 ps        +5.8 / +10.5 ps
   top cell area (routed)            6,549 um²             7,140 um²             7,086 um²
   hold buffers                      8,086                 15,204                14,589
   router violations                 0                     0                     0
   flat setup, worst mode            +15.4 ps              -14.0 ps (func, mbist +5.8 ps (func, mbist
                                                           slow)                 slow)
   flat hold, worst mode             +9.9 ps               +5.8 ps               +10.0 ps
   boundary skew fast / slow         57.2 / 79.7 ps        47.8 / 70.8 ps        44.0 / 71.8 ps
   scan wire, block (top)            4.90% (3.84%)         4.86% (3.73%)         4.86% (3.75%)
   ================================= ===================== ===================== =====================

In r25a the dispatch paths and the result buses of u_lane1 to u_lane3 came within the bar (slow corner:
dispatch 11 to 38 ps, result data of u_lane1 10 to 14 ps and of u_lane2 24 to 27 ps, against 34 to 60 ps
in r24). The result bus of u_lane0 got worse (67 to 71 ps at the slow corner, 40 to 43 in r24). Its gate
stands by the name store, about 415 um of way from the lane pin, and its line branched three levels up
and ended about 100 ps late at the slow corner once routed, although the tree stage had it within 12 ps.
The repeater count is set before the line climbs, so the way from the upper branch point is longer than
the repeaters were placed for.

In r25b, with the shorter strips, the fast corner passes (44.0 ps) and the slow corner fails at 71.8 ps.
The dispatch paths are within -7 to 29 ps and the result data within 26 to 58 ps at the slow corner. What
is left over the bar are the free registers: the credit counters (lane 0 72 ps, lane 1 53 ps, lane 2
48 ps), u_name_store.res_grant[1] (59 ps) and the result bus's meta and sequence registers of u_lane1 (46
to 48 ps), and the result data of u_lane3 (55 to 58 ps). The free groups aim at the middle of the view's
range, while they hold capture registers (credits, valid) and launch registers (grant, slot) together.
Splitting the free groups by direction, so that capture registers aim at the view's earliest latency as
the result data does, is the next step; it was not tried.

.. table:: Boundary skew at the slow corner by path kind (worst of the reported hold paths)

   ============================ ============ ============ ============
   paths                        r24          r25a         r25b
   ============================ ============ ============ ============
   dispatch data into lanes     31 to 58 ps  11 to 38 ps  -7 to 29 ps
   result data out of lanes     40 to 70 ps  10 to 71 ps  26 to 58 ps
   credits out of lanes         58 to 80 ps  18 to 41 ps  38 to 72 ps
   ============================ ============ ============ ============

Flat setup in r25a missed by 14.0 ps at the slow corner in function and BIST mode, on the name stream
outputs (name_data[21] and others, launched by u_name_out.skid_valid at 764.7 ps against a mean clock
arrival of 677.7 ps), which the flow's own figure (+5.3 ps) did not show. The block's earliest register
was a result bus register aimed at the view's earliest latency (640.6 ps, against 667.8 ps in r24). The
cause was not settled; r25b, with the same tree step, meets flat setup at +5.8 ps in every mode and
corner.

The hold buffers nearly doubled: in r25a 4,350 of them sit on the paths from the staging read registers
into the dispatch stage, whose clock now comes about 80 ps later, and 4,231 on the result buses (188 and
2,776 in r24). They cost 8% of the top's cell area but no routing violations.

Routing markers
---------------

The routing check of r23 found 14 markers, and the partial reports of r24's check (five strips, still
running) show more of the same kinds. They lie on a few straight lines across the die: M5 minimum width at
y = 116.959 um and 388.895 um, M3 minimum width at y = 65.972 um, M4 minimum width at x = 218.933 um, and M2
and M3 end-of-line keep-outs at x = 337.927, 358.920 and 405.900 um. Each is one of the router's own
patches (RECT -12 15 12 28 on M5) beside a via whose enclosure it meets. The same patches stand in the
route stage's DEF of r24 and unchanged in the shift, ECO and final DEFs (net25174, for example), so they
come from the route stage's detailed routing and not from the later stages' incremental routing. The r24
layout holds 44,193 such M5 patches after the route stage and 44,194 at the end, and the router's own check
passes all of them. Why those on these lines are marked was not found, and nothing was changed in the flow
for it.

Trials that were stopped
------------------------

- A first tree step placed the line's repeaters on the straight way from the pin to the registers, over
  the lane. Legalization moved them into the channels, and a group came 170 ps late after repair. Without
  repeaters the far groups came 150 to 360 ps late and setup missed by 437.6 ps at the tree stage.
- Test ports at the south end of the west edge, each chain's pair together, to shorten the lanes' chain
  ends: the top's scan wire went from 47,583 to 48,201 um at the route stage (the port nets from 23,821 to
  31,611 um), and with the shorter die the block share rose to 5.00%. Dropped.
- The result bus registers of each lane fenced above it, as the outline describes them: setup missed by
  803.2 ps at placement, because the store reads the bus registers (ctx_q) in the same cycle, so they are
  not a register-to-register leg. Dropped.

Commands
--------

The top's stages ran as ``make NUM=4 CPUS=8-11 VIEW_SOURCE=final panaro_sni-final`` with ``-o`` on the
lane's netlist, final database, abstract and three timing views, so that the lane of r24 stood as it was.
Flat timing ran as ``make -f scripts/checks.mk check-flat-timing`` and the targets as ``make -f
scripts/checks.mk check-targets``, both with parasitics from the router's own extraction of the final
databases (scripts/extract_spef.tcl), and the floorplan check as in the Makefile's check-floorplan-all.
The boundary figures by path kind come from the targets check's own reading of the boundary reports.

Not run
-------

Sign-off checks of any kind on r25; the scan shift and reset checks; the lane (not rebuilt). The targets
check's IR drop sum fails for want of sign-off reports, as in r24.
