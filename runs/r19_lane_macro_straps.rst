r19: M5 straps over the lane's register files
=============================================

Built from the lane sources of run r18 with one change to the lane's power grid (commit that adds this
record), in a work tree of its own on three threads. The top was not rebuilt with this lane, and neither
level has had a whole sign-off run with it. Sign-off ran only its power, ir and routing checks on it.

Cause
-----

The lane's sign-off of r18 (the same layout as r17's) failed static IR drop::

   fail drop/VDD: 1.4281 % (at most 1), 10 mV at u_vmap1.u_macro (135.096, 67.92)
   fail drop/VSS: 1.2759 % (at most 1), 8.93 mV at u_vmap1.u_macro (135.096, 67.92)

The power check gives each register file 6.18 mW, most of it the internal power of its Liberty clock pin,
which is far above the 0.6 and 1.0 mW of the locked estimates. In the ir check's current file, all of
u_vmap1's VDD current (9.68 mA) entered through 18 M4 to M5 vias on one M5 strap and left through 5 M5 to
M6 vias of up to 1.98 mA each, and VSS was alike. At the lane's strap pitch of 5.4 um only one or two
straps of each net cross an 8.36 um macro, so each 8 um M4 rail of the macro carried its current up to
5 um to one via. The M6 straps are the supply pins and carry no current in the check, so wider M6 or a
finer lane pitch would not have helped.

Fix
---

The register files' macro grid gets its own M5 straps, six pairs at a 1.08 um pitch kept 1.3 um clear of
both pin edges, and an M5 to M6 connection. u_vmap1's VDD current then spreads over 108 M4 to M5 vias
(at most 0.23 mA each) and 30 M5 to M6 vias (at most 0.54 mA each). A 2.16 um pitch, tried in a scratch
analysis outside sign-off, came too close to the limit.

.. table:: r18 lane against r19 lane

   =============================== ======================== ========================
   figure                          r18                      r19
   =============================== ======================== ========================
   static drop VDD (sign-off)      1.4281% (u_vmap1)        0.3899% (u_vmap0)
   static drop VSS (sign-off)      1.2759% (u_vmap1)        0.5543% (a buffer beside u_vmap1)
   power (sign-off)                118.76 mW                118.15 mW
   global-route edges over
   adjusted capacity, after repair 43                       54 (all with free tracks)
   router violations               0                        0
   routing (sign-off)              pass                     pass, 6 of 6
   final WNS, hold (flow)          +11.0 ps, +10.4 ps       +8.2 ps, +10.0 ps
   utilization                     56.5%                    56.5%
   =============================== ======================== ========================

Not checked on r19: DRC, LVS, grid and every timing check of sign-off, and the top built with this lane.
pdngen warned 12 times that it placed no M5 to M6 via where a macro strap end only grazes an M6 strap
(VSS, over u_bank0[0] and u_bank1[0]), and placed 12 small vias of another type at the valid maps' strap
ends. The router's checker passes them, but the DRC deck has not seen them.
