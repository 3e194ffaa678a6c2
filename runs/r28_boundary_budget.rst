r28: the lane holds its result outputs for 75 ps, and derived skew bars
=======================================================================

Built on three threads from the work tree of commit 9a45665: the lane from synthesis to its final stage,
then the hand-off views of both levels with the top from synthesis, and flat timing on them. The starting
point was run r27, the build of commit 86f3ab5 (the top's fill ahead of its wires), copied when it ended.
The lane's ECO stage ran with the ECO script of the commit before 86f3ab5; run again with the script of
9a45665 on the same routed database, it gives the same database byte for byte.

Cause
-----

The targets check of run r26 failed on one bar of 44.5 ps for the skew across the lane boundary::

   func.slow.boundary.rpt: boundary skew 46.7 ps on u_lane3/u_name.res_data[70]$_DFFE_PP_ ->
   u_name_store.g_bus[3].data_q[70]$_DFF_P_ (launch 697.3 ps, capture 780.9 ps, common path -36.8 ps)

The top's capture register clocks later than the lane's launch register, which costs hold and not setup.
The lane promised no more than a minimum output delay of 0, so the limit on the lane-to-top side rested
on the lane's own clock-to-pin delay, which no check held, and the bar was one figure for both directions
and both corners. Three attempts on the top's clock lines (runs r25a, r25b and r26) had not brought the
slow corner under it.

Change
------

The lane now holds disp_credit and its result outputs for 75 ps after its mean clock arrival: a minimum
output delay of -75 ps in the func, mbist and shift constraints, and -0.075 ns in the lane's sign-off port
entries. Its hold repair meets that at the fast corner. The specification (Lane boundary) derives a bar
for each direction and corner from the budgets, and the targets check applies them:

.. table:: Boundary skew bars

   ================================== ========== ========== ==========
   direction                          corner     limit      bar
   ================================== ========== ========== ==========
   top to lane, capture later         fast       46.0 ps    41.6 ps
   top to lane, capture later         slow       96.4 ps    92.0 ps
   lane to top, capture later         fast       59.1 ps    54.7 ps
   lane to top, capture later         slow       54.5 ps    50.1 ps
   either, capture earlier            both                  44.5 ps
   ================================== ========== ========== ==========

The top-to-lane limit is the top flop's shortest clock-to-pin delay (SDFHx1 and INVx1 in flat timing of
run r27). The lane-to-top limit is 75 ps less the hold uncertainty of 8 ps and the largest hold time of
the top's capture flops on these paths (7.9 ps fast, 12.5 ps slow, run r27). The fast top-to-lane bar is
2.9 ps tighter than the old 44.5 ps, and the three others are looser.

Lane
----

In the lane's own timing with extracted wires, the worst hold slack on its outputs at the fast corner is
+24.4 ps against the 75 ps (res_data[126]). Run r27's lane had 53.6 to 67.4 ps against 0, so every one
of its 297 result and credit outputs was 7.6 to 21.4 ps short of 75 ps. At the slow corner the outputs'
setup slack against their 150 ps budget fell from 454.9 ps to 318.3 ps. Synthesis gave the same 101,028
cells.

.. table:: Lane, r27 against r28 (flow figures at the final stage, netlist counts)

   ============================ ================ ================
   figure                       r27              r28
   ============================ ================ ================
   setup / hold                 +24.3 / +9.5 ps  +23.6 / +9.7 ps
   standard-cell area           18,012.5 um²     18,147.7 um²
   utilization routed           56.0%            56.4%
   cells in the final netlist   113,438          114,766
   buffers                      8,687            9,948
   hold buffers                 2,397            3,568
   router violations            0                0
   ============================ ================ ================

Top
---

The top was laid out again from synthesis against the new views (23,170 cells at synthesis). Its flow
ends at +14.5 ps setup and +10.1 ps hold (r27: +6.3 and +10.9 ps), with 0 router violations, 54,031
cells against 55,963 and 12,596 hold buffers against 15,953.

Flat timing
-----------

.. table:: Flat timing on the hand-off views, worst slack in ps (setup / hold)

   ====== ============================ ============================
   mode   r27 slow / typical / fast    r28 slow / typical / fast
   ====== ============================ ============================
   func   +5.8 / +144.5 / +210.9       -22.1 / +115.5 / +184.4
          hold +26.6 / +16.0 / +9.5    hold +26.8 / +15.9 / +9.7
   mbist  as func                      as func
   shift  +512.1 / +988.0 / +1204.7    +390.3 / +822.4 / +1061.9
          hold +26.6 / +16.0 / +9.5    hold +26.8 / +15.9 / +9.7
   ====== ============================ ============================

Setup fails at the slow corner in func and mbist mode (TNS -46.2 ps), on five endpoints in the top's
segment input and name output::

   u_name_out.record_done$_SDFF_PP0_/D    1470.67  1492.80  -22.13 (VIOLATED)
   u_seg_in.ev_seg_beat$_SDFF_PP0_/D      1455.76  1474.02  -18.27 (VIOLATED)
   u_name_out.skid_valid$_SDFFE_PP0P_/D   1456.31  1460.18   -3.87 (VIOLATED)
   u_seg_in.u_in_gate.u_icg/ENA           1320.88  1322.06   -1.18 (VIOLATED)
   u_seg_in.in_data[161]$_DFF_P_/D        1479.29  1480.06   -0.77 (VIOLATED)

The three paths that the report details start at the block's inputs name_ready (budget 445 ps) and
seg_valid (355 ps), and none of the five crosses the lane boundary. The block's port budgets count from
the mean clock arrival over every register of the flat block, 757.9 ps at the slow corner, which the
lanes' registers set, while u_name_out.record_done clocks at 626.9 ps. The top's flow counts from the
mean of its own registers and finds +14.5 ps. The top's tree came out earlier than in run r27 (earliest
register 590.1 ps against 675.2 ps, and u_lane0's first clock buffer 24 ps earlier). The change reaches
these paths only through the top's new build against the new lane views, and this run does not show
which difference in that build moved the tree. Run r25a missed in the same way (-14.0 ps on the name
stream, cause not settled).

Boundary skew
-------------

The worst skew among the hold paths across the lane pins that flat timing reports (five a lane and pin
group), from the targets check of r28 and the same reading of r27's reports:

.. table:: Boundary skew, capture later than launch

   ============= ======= ======================== ========================
   direction     corner  r27 (bar 44.5 ps)        r28 (derived bar)
   ============= ======= ======================== ========================
   top to lane   slow    44.8 ps (pass)           58.2 ps (92.0, pass)
   top to lane   fast    26.5 ps (pass)           28.2 ps (41.6, pass)
   lane to top   slow    47.0 ps (fail)           32.5 ps (50.1, pass)
   lane to top   fast    39.4 ps (pass)           25.5 ps (54.7, pass)
   ============= ======= ======================== ========================

No reported path captures earlier than it launches in either run. The worst r28 paths::

   func.slow.boundary.rpt: boundary skew top to lane 58.2 ps on u_dispatch.g_lane[3].g_stage[1].valid_q$_SDFF_PP0_ ->
   u_lane3/in_valid$_SDFF_PP0_ (launch 656.8 ps, capture 767.0 ps, common path -52.0 ps), capture later than launch, against at most 92.0
   func.slow.boundary.rpt: boundary skew lane to top 32.5 ps on u_lane0/u_name.res_data[255]$_DFFE_PP_ ->
   u_name_store.g_bus[0].data_q[255]$_DFF_P_ (launch 670.9 ps, capture 740.1 ps, common path -36.8 ps), capture later than launch, against at most 50.1

The top-to-lane skew at the slow corner would fail the old bar of 44.5 ps. The lane-to-top skew fell
because the top's tree changed in the new build and other paths are reported, not because of the lane's
change, which adds delay on data paths only. The reported paths are those with the least hold slack, and the lane's longer result
paths move which paths are reported (r27: 16 top to lane and 24 lane to top, r28: 20 and 20), so a path
with more skew but more hold slack is not seen. The boundary's hold slack grew: the worst lane-to-top
path at the fast corner has +60.0 ps (r27: +54.8 ps), and the lane's shortest clock-to-pin on its result
outputs rose from 63.3 ps to 98.1 ps.

Targets check
-------------

``make check-targets`` on r28, with the slow and fast boundary reports of the hand-off flat timing, passes
every item but the IR drop sum, which needs the sign-off reports of both levels that r28 does not have::

   note: scan wire 201392 of 4463076 um of signal wire, 4.51% against under 5% (lane 4.88%, top 3.61%)
   note: SLVT block 73695 of 513095 cells, 14.4% against at most 28%
   note: func.fast.boundary.rpt: insertion delay 449.5 ps at u_lane2/in_valid$_SDFF_PP0_, 159.1 ps of it inside the lane, where the view gives 165.3 to 182.8 (6.2 outside against at most 8)
   FAIL: IR drop not in the sign-off reports (lane build/signoff/sni_lane/report.json, top build/signoff/panaro_sni/report.json)
   targets check: FAIL

Chains are 58 of 377 to 378 flops in the lane and 252 of 368 to 378 in the block (2.6% apart), the
channels 9.98 um, and lane utilization 53.0% at the floorplan and 56.4% routed. ``make check-own-bad``
rejects all four bad cases, the targets case with the new lines of its three skew paths.

Not run
-------

- The scan shift and reset checks on r28, and the floorplan check and the BIST sweep. The run stopped
  at the flat setup miss.
- Sign-off of either level, so the IR drop sum and the lane's own port checks of the new output budget.
- A flat report of every boundary path. The skew figures cover only the reported hold paths.
- The lane's credit register was not measured against the lane's mean arrival.

Commands
--------

``make VIEW_SOURCE=final NUM=3 CPUS=12-14 sni_lane-final`` (7 min 55 s, 2.7 GB at most), ``make
VIEW_SOURCE=final NUM=3 CPUS=12-14 handoff`` (28 min 23 s, 4.1 GB at most; it stopped with flat timing's
failure), and ``make VIEW_SOURCE=final NUM=3 CPUS=12-14 check-targets
BOUNDARY_REPORTS="build/handoff/flat_timing/func.[sf]*.boundary.rpt"``. The lane's output slack came from
a session of the router on the lane's final database with its flow constraints and extracted wires.

Review and decision
-------------------

A review of the new derivation against the port budgets, made after the run, found the structure right
(direction, corner and sign, and the arithmetic) but the bars not yet derived from the budgets:

- The lane-to-top bars (54.7 and 50.1 ps) count on 75 ps that the lane holds only at its constrained load
  of 15 fF. At the light loads the top hangs on these pins the fast view gives 13 to 21 ps less, so a lane
  that closed at +0 ps would leave about 46 ps against the 54.7 ps bar.
- They also assume that no launch register clocks more than 8 ps after the lane's mean arrival, which
  nothing checks; the credit register was never measured.
- The top-to-lane fast bar rests on the shortest clock-to-pin delay among reported paths (46.0 ps in
  r27), while r28's own reports hold an SDFHx1 at 35.3 ps, which with an inverter leaves 0.3 to 3.0 ps of
  the 4.4 ps spread allowance.
- The hold times taken (7.9 and 12.5 ps) are maxima over reported paths. The cell's Liberty gives 9.1 ps
  fast and 15.1 ps slow at a 40 ps clock slew.
- The capture-earlier bar of 44.5 ps is not derived, and measured on hold reports, where the capture
  clock is late-derated, it can hardly fail. On u_lane3/u_name.res_data[1] the check reads +18.9 ps where
  setup derates give about -62 ps.
- The bad case has a slow report only, so neither fast bar is seen to fail.

The review also found a weakness that the targets check on the main line shares: flat timing reports
the five hold paths of least slack for each lane through disp_* and res_* only, so slot_free,
slot_free_ctx, res_grant, disp_credit, res_valid, res_seq and res_meta are never measured, and the check
does not say so.

With flat setup missed by 22.1 ps and these faults open, the change is not taken into the main line. Its
commits stay on the branch wt_skew (9a45665 lane budget, dbad502 derivation, 5bdc073 targets check). The
boundary skew stays a listed miss at its r26 figure, 46.7 ps at the slow corner against 44.5.
