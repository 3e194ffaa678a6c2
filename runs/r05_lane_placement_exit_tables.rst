r05: lane placement with the reworked walker
============================================

The lane on the working tree of 06:20, with the walker built on exit tables, was synthesized and placed
(make sni_lane-place).

::

   synthesis: 102,126 cells, 21,440 registers, 17,165 um2; estimate misses 889 ps by 586 ps
   outline 251.3 x 136.1 um, utilization 53.0% at the floorplan and 57.3% placed
   WNS -40.2 ps, TNS -721.2 ps, hold +0.2 ps (slow corner, 5% derates, 25 ps uncertainty, ideal clocks)
   SLVT 14.6% of logic cells, LVT 21.8%, RVT 63.6%

The worst ends are u_walker.u_strip.chunk_bytes[*]. The placed WNS is within the -44 ps aimed at for the
trial netlist. The placed database passed signoff run --early (lock, placement, exceptions, constrained and
sdc) with a draft configuration.

.. table::

   ================= =========== ===========
   figure            r02         r05
   ================= =========== ===========
   cells             123,968 (p) 102,126 (s)
   WNS               -594.4 ps   -40.2 ps
   TNS               -2.54 us    -0.72 ns
   width             290 um      251 um
   ================= =========== ===========

(p) placed, (s) synthesized.

Open: the outline is three times the planned width, scan chains were still 16 per lane (1,340 flops each) in
this run, and equivalence of this netlist with the RTL stayed undecided.
