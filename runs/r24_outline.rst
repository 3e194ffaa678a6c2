r24: a taller lane for the 1.6 to 1 outline
===========================================

Built from the sources of run r23 with two changes to the lane's floorplan and one to the top's shift
stage (commits 700e7ae and 4e5e44d), on four threads in a work tree of its own while the top's whole
sign-off of r23 ran. Neither level has had a sign-off run with this outline.

Cause
-----

The outline target of about 1.6 to 1 has been missed since the first placement, because the lane holds
four times the planned cells. At the planned 136.08 um height the lane was 261.7 um wide, and the row of
four lanes made the die 1,149.1 x 333.2 um, an aspect ratio of 3.45. The floorplan check failed on it::

   FAIL: aspect ratio 3.45 outside 1.50 to 1.70

Fix
---

The lane's area is fixed by its cells and 53% utilization, so its height is now derived from the top's
outline (Panaro-SNI specification, Top outline): 882 rows instead of 500. The lane's width formula also
counted each register file column over the full core height, which at 882 rows would have left the lane
at 49.5% utilization. It now counts only the macros' footprints with their halos, and gives the same
width as before at 500 rows.

Flat timing of the first build of r24 (extracted by the router's own extraction with sign-off's via
resistances) failed in shift mode at the fast corner on output ports alone::

   shift  fast       1212.7           0.0       -21.5        -628.0    38s
   hrdata[29] (output)                   441.41  419.88  -21.52 (VIOLATED)

The ports' hold budget counts from the scan clock's mean arrival at the registers. The flow, like
sign-off, sees only the top's own registers and read hrdata[29] at +8.9 ps, while flat timing also
counts the lanes' registers, whose deeper trees put the mean 30 ps later. The shift stage now gives every
output port a hold margin of 45 ps, as it does for the fabric-to-core ends, with one delay buffer ahead of
the port buffer for each 10 ps short (142 buffers).

.. table:: r23 against r24 (flow figures at the final stage)

   ================================= ======================== ========================
   figure                            r23                      r24
   ================================= ======================== ========================
   lane outline                      261.68 x 136.08 um       149.15 x 239.22 um
   lane utilization (floorplan)      53.0%                    53.1%
   lane setup / hold                 +8.2 / +10.0 ps (r19)    +15.8 / +10.0 ps
   top outline                       1,149.1 x 333.2 um       698.9 x 436.3 um
   aspect ratio                      3.45                     1.60
   channels                          9.95 to 10.00 um         9.97 to 10.02 um
   top setup / hold                  +5.3 / +11.0 ps          +6.7 / +10.3 ps
   top cell area                     7,361 um²                6,549 um²
   router violations                 0                        0
   ================================= ======================== ========================

Own checks
----------

On the final build of r24, with parasitics extracted by the router's own extraction and sign-off's via
resistances:

- flat timing passes in every mode and corner (setup +15.4 ps, hold +9.9 ps, both in function mode; shift
  mode at the fast corner +9.9 ps, where the first build read -21.5 ps);
- the floorplan check passes at both levels (698.92 x 436.32 um, channels 9.97 to 10.02 um);
- scan shift passes (252 chains, 94,841 flops, 368 to 378 a chain), and so does the reset check;
- the targets check passes utilization (53.1% at the floorplan, 56.7% routed), channels, SLVT share
  (lane 15.8%, top 8.7%, block 15.1%), chains and balance (2.6%), and scan wire at 4.90% against under 5%
  (lane 5.31%, top 3.84%). The taller lane lengthens the chains' way to the scan ports on its south edge,
  so the share rose from 3.50% (r22) and has little room left.

The targets check fails on boundary skew, 81.5 ps at the fast corner and 119.7 ps at the slow (r22: 136.3
and 196.9) against at most 44.5, and on the IR drop sum, which has no top report yet. The lane's figure in
that sum is r19's, from the 500-row lane. The skew was read as the capture clock's late arrival less the
launch clock's early arrival, so the derates on the clock path that both ends share counted as skew. With
that pessimism taken off, as the hold check itself does, the skew is 57.2 ps at the fast corner and 79.7 ps
at the slow, and the check now reads it so.

The check first also failed the lanes' insertion delay, by -18.1 ps (fast) and -37.1 ps (slow), because it
compared a boundary register's latency inside the lane with the latest register's that the views give.
The views give a range, from the earliest register to the latest, and the top's tree is built against
that range. The check now holds each register to the range within 8 ps, and r24 passes (156.6 to 167.9 ps
inside 155.7 to 178.1 ps at the fast corner, 265.1 to 274.8 ps inside 263.3 to 303.2 ps at the slow). Its
bad case still fails, 25 ps outside.

Every one of the 40 boundary paths in the report captures later than it launches, in both directions, by
22.9 to 79.7 ps at the slow corner with the shared path's pessimism taken off. The rest of the difference
lies on the branches that the two ends do not share, with the late derate on the capture branch and the
early one on the launch branch, and on the depth of the trees: the lanes' clock passes a root tree and a
second tree below its port buffer, and the top's dispatch registers sit behind clock gates. Hold across the
boundary gains the skew and setup pays it, and flat setup still passes. Nothing was changed for it in r24.

Not run on r24: any sign-off check other than the bench check of the top, the lane's IR drop, DRC and LVS.
