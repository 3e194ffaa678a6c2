r06: lane placement from a clean clone
======================================

The landing script (make ci) was run in a fresh clone of commit ea71b98 with 8 threads, so every figure
below comes from committed files. The lane was synthesized with a free period traded at 3 against area,
which the balanced build could not reach, then floorplanned and placed.

::

   synthesis: 94,677 cells, 21,445 registers, 17,444 um2; estimate 1,003 ps
   outline 255.20 x 136.08 um, utilization 53.0% at the floorplan and 55.3% placed
   placed: WNS +20.4 ps, TNS 0, hold +0.2 ps (slow corner, 5% derates, 25 ps uncertainty, ideal clocks)
   scan: 58 chains of 369 to 370 flops
   cells by Vt: RVT 66.0%, LVT 20.2%, SLVT 13.8% (taps included)

The floorplan and scan check passed on this placement, and the early sign-off passed its sdc, constrained,
exceptions and placement checks. The equivalence proof of the placed netlist against the RTL ran out of its
900 s budget (INCONCLUSIVE, exit 2) and counts as a failure; it is listed in signoff/pending.

.. table::

   ================ =========== ===========
   figure           r05         r06
   ================ =========== ===========
   cells            102,126     94,677
   placed WNS       -40.2 ps    +20.4 ps
   placed TNS       -721 ps     0
   width            251.3 um    255.2 um
   chains           16          58
   ================ =========== ===========

The trade-off build is faster but not smaller than planned: the lane is still 3.6 times the 26,000 cells of
the requirements' estimate.
