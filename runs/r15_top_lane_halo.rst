r15: top with its straps kept 1 um from the lanes
================================================

The top was rebuilt from its floorplan on the lane of r14, with the lanes' power grid given a halo of
1 um (commit 6ae16fe), so that the top's M5 and M6 straps stop 1 um short of each lane. The same commit
also asked the clock tree builder to balance levels behind the clock gates; the builder reported that this
changes nothing, since gated branches are always balanced, so commit 912b511 removed the option, and the
top's tree and later stages were built again from that commit to confirm the figures.

.. table:: Top before and after the halo

   ======================= ===================== =====================
   figure                  r14 (a441da6)         r15 (912b511)
   ======================= ===================== =====================
   placed WNS              +33.0 ps              +31.9 ps
   clock tree WNS          -109.8 ps             -12.1 ps
   routed WNS              -151.9 ps             +6.4 ps
   router violations       20                    0
   final WNS, TNS          -82.5 ps, -4,452 ps   +6.4 ps, 0
   final hold              +11.0 ps              +10.8 ps
   ======================= ===================== =====================

The new strap ends moved the placement, and with it the clock tree's clusters. The tree's setup skew as
report_clock_skew gives it, with the lanes' clock pins among the sinks, fell from 428 ps to 362 ps. The
paths from name_ready were not traced again. The top has 20 scan chains of 365 to 366 flops. Its worst
final paths end at u_name_store.out_count and u_name_out.name_last, +6.4 ps.
