r12: the top's scan paths timed on the scan clock
================================================

Built as r11 (make VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff, 7 threads) from commit f59defc.
The top's layout constraints now time the scan ports on copies of the 10 ns scan clock, one on the core
clock port and one on the fabric clock port, physically exclusive with the functional clocks, and leave
scan_en free so that shift paths still get hold repair. The two staging banks stand apart by four
placement sites, which removes r11's M4 spacing violation between their obstructions. The lane's RTL and
layout are unchanged from r11.

Top::

   synthesis: 23,684 cells; outline 1,155.5 x 333.2 um
   placement WNS +32.6 ps; clock tree -91.9 ps (recovered by repair at routing)
   global route: no overflow; detailed route: 0 violations
   final: WNS +4.5 ps, TNS 0, hold +10.5 ps

.. table:: Top before and after

   ======================= ======================== ==================
   figure                  r11 (4763a9c)            r12 (f59defc)
   ======================= ======================== ==================
   final WNS               -734.6 ps                +4.5 ps
   final TNS               -1,039,734 ps            0
   hold                    +11.6 ps                 +10.5 ps
   router violations       1                        0
   ======================= ======================== ==================

The run also tried 25 scan chains at the top in place of 20, on the belief that the top held about 9,350
chained flops. The stitched chains held 292 to 293 flops, which showed that the top holds 7,312 chained
flops; the figure of 467 flops a chain had been read from a stale build. Twenty chains give about 366
flops, within 2.8% of the lane's 375 to 376, so commit 1ac3ba9 returned to 20.

A full sign-off run of r12's lane was started (signoff run signoff/sni_lane.toml -j 4). The machine was
replaced before it ended, so its verdict and its DRC, gate simulation and clock checks were lost. Read
from its log while it ran: lock, design, equiv, crossings, lvs, placement, grid, macros, parasitics,
electrical (19 of 19), slack (54 of 54) and corners (14 of 14) passed; size failed (listed); structure
failed on 23 unread lane input bits (dispatch side-band bits and the upper half of the register write
data), which commit a7a3bad lists under [[allow]]; bench failed on the workload run (listed); coverage,
power, ir and mutants stopped with an error because the workload run fails.
