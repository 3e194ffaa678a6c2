r07: lane clock tree and routing from a clean clone (failed)
============================================================

The lane of r06 went on through the clock tree and routing in the same clone (make sni_lane-route, 6 threads).

::

   clock tree: WNS +7.5 ps, TNS 0, hold +10.0 ps, utilization 56.1%
   global route: horizontal congestion reported in many gcells (route.congestion.rpt)
   detailed route: 1,493 violations left, among them 526 metal spacing, 431 end-of-line spacing,
   224 end-of-line keep-out, 215 corner spacing, 54 cut spacing, 5 shorts and 1 open
   [ERROR RCX-0577] 10 faults of the layout; no parasitics are kept.

The stage stopped at extraction, as it should on a layout with shorts and opens, so no routed timing exists
for this run.

Diagnosis, partly. r03 routed a placement of the working tree of 05:40 with no violations. Since then the
lane has 58 scan chains instead of 16 (116 more pins interleaved with the dispatch bus on the south edge),
utilization after the tree rose to 56.1%, and the detailed router ended after a short run with the
congestion above unresolved. The congestion sits in horizontal bands at mid height and near the north
edge, away from the south pins, so the pin count alone does not explain it. Not yet done: reading the
congestion map against the placement density, and a second try with more room (a lower placement density
or a wider outline) judged at global route before any detailed routing.
