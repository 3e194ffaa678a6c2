r09: landing script on commit 728d163
=====================================

The landing script ran in a fresh clone of commit 728d163 with 12 threads, after the walker's
declarations were reordered for Yosys and the lane's merge and trim paths were tightened.

::

   lane synthesis: 94,991 cells, 21,461 registers, 17,470 um2; estimate 980 ps
   lane placed: 255.6 x 136.08 um, 55.5% placed, WNS +32.4 ps, TNS 0, hold +0.2 ps
   floorplan and scan check of the lane: PASS
   early sign-off of the lane: sdc, constrained, exceptions and placement pass
   equivalence of the placed lane: INCONCLUSIVE after its 900 s budget, a failure (listed)
   testbench at both levels: 7 of 11 runs pass, the other four are listed

Compared with r06 the placed WNS moved from +20.4 to +32.4 ps for 314 more cells.
