r11: both levels from RTL to GDS on commit 4763a9c
==================================================

Both levels were built in one make call (make VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff, 8
threads) from a clean work tree of the commit that gave the layout's free scan and BIST controls their
input budgets, whose RTL is that of b16fad5. Lane, views and top to GDS took 16 minutes.

Lane::

   synthesis: 99,433 cells, 21,788 registers, estimate 885 ps
   floorplan 263.3 x 136.08 um at 53.1%; placed WNS +40.7 ps, hold -2.3 ps (repaired later)
   clock tree: WNS +21.0 ps, hold +10.0 ps, 55.8%
   route: 0 router violations; ECO and final: WNS +10.4 ps, TNS 0, hold +9.7 ps, 56.0%
   worst path: u_walker.u_strip.s3_keep to chunk_bytes[18], +10.4 ps

The layout now times the scan and BIST paths (scan_en and bist_mode free in the layout's constraints),
which sign-off of the earlier lane (r10's database, sign-off slack and electrical checks) had found
failing: mbist setup -20 ps, mbist hold -12 ps at the fast corner, shift hold -31 ps from scan_en, and
scan_en and bist_mode reaching logic without a buffer. That sign-off was not repeated on this lane.

Top, with the lane's final views::

   synthesis: about 23,600 cells; outline 1,155.5 x 333.2 um after the strips were widened
   global route: no overflow error (the first try at 282 um height found 2,452 nets across the
   middle of the die against 1,814 tracks and stopped with GRT-0116)
   detailed route: 1 violation, M4 metal spacing between the two staging banks' obstructions at
   x = 607.77 um, which stand 28 nm apart back to back
   final: WNS -734.6 ps, hold +11.6 ps, all on scan_en and scan_in paths to the far lanes

The top's failing paths are the layout's own doing. Its constraints free scan_en as the lane's do, so
scan_en and the gated scan inputs are timed at the core clock across the die, while in sign-off's
function and BIST modes scan_en is held low and these paths do not exist, and shift runs at 10 ns.
The top's layout constraints should keep scan_en held and leave shift to its own mode. Not done in
this run: sign-off of either level, the top's timing in function mode alone, the flat timing and the
own checks on these databases.

.. table:: Top before and after the wider strips

   ======================= ============================= ===================
   figure                  r08 strips (88 and 54 um)     r11 (128 and 65 um)
   ======================= ============================= ===================
   outline                 1,124.9 x 282.4 um            1,155.5 x 333.2 um
   global route            stopped (GRT-0116)            routed
   router violations       not reached                   1
   ======================= ============================= ===================
