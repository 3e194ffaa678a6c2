r02: first placement of the lane
================================

The lane of r01 was floorplanned with its register-file columns on the side edges and the valid maps at
the centre, given a grid, scan flops and a timing-driven placement (make sni_lane-place, 4 minutes).

::

   outline 289.98 x 136.08 um, placed utilization 56.6%
   WNS -594.4 ps, TNS -2,540,100 ps, hold -4.7 ps (slow corner, 5% derates, 25 ps uncertainty, ideal clocks)

Diagnosis. The failing ends were those of r01's walker paths, and the outline was more than three times the
planned 85 um width because the lane had 124,000 cells against 26,000 planned.

Fix. The walker rework of r05. The size is still open and is listed in signoff/pending.
