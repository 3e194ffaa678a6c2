r29: a denser top grid for the lanes' current
=============================================

Cause
-----

The top's IR check of run r27 failed once the lane's whole run gave it the lanes' power::

   FAIL  ir           0 of 2 items passed, 4284 s
           fail drop/VDD: 3.2663 % (at most 2), 22.9 mV at u_lane3 (604.176, 236.345)
           fail drop/VSS: 3.2804 % (at most 2), 23 mV at u_lane0 (138.768, 235.961)

Each lane draws 117.9 mW, so the top carries 0.51 W from its M9 pins to the lanes' M6 pins. The worst
drop lies at the middle of a lane, and within u_lane3 the largest currents run in the M8 straps.

Change
------

The top's grid (flow/panaro_sni/pdn.tcl, branch wt_grid, commit 03c552d) puts its M7 straps every 5.4 um
in place of 10.8 um, and its M8 and M9 straps at 2.0 um, the widest the technology allows, every 10.8 um
in place of 1.6 um every 21.6 um. M8 and M9 carry no signals, and M7 keeps three quarters of its tracks.

.. code-block:: text

   add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
   add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
   add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0

The top was laid out again from its floorplan on three threads from commit e29f4d4 with that file
changed.

Results
-------

.. table:: r27 against r29

   ================================= ===================== =====================
   figure                            r27                   r29
   ================================= ===================== =====================
   IR drop, VDD (sign-off ir check)  3.27%                 1.31%
   IR drop, VSS                      3.28%                 1.40%
   with the lane's 0.79%             4.06%, 4.07%          2.10%, 2.19%
   flow setup / hold (final stage)   +6.3 / +10.9 ps       +5.9 / +12.4 ps
   router violations                 0                     0
   flat timing, func at slow         +5.8 ps               -19.4 ps (TNS -464.1)
   flat timing hold, fast            +9.5 ps               +1.6 ps
   ================================= ===================== =====================

The IR figures come from ``signoff run signoff/panaro_sni.toml --only ir,power -j 2`` on r29 (power 5 of
5, ir 2 of 2 passed). Flat timing on the hand-off views fails setup at the slow corner in func and mbist,
on thirteen paths from the segment stream's input ports into the segment input's registers::

   -19.39 seg_data[245] -> u_seg_in.in_data[245]$_DFF_P_
   -17.91 seg_side[32]  -> u_seg_in.in_side[32]$_DFF_P_
   -16.48 seg_data[217] -> u_seg_in.in_data[217]$_DFF_P_

These are port budgets, and they are measured against the mean clock arrival. The top's flow takes that
mean over the top's own registers, while flat timing takes it over the lanes' registers too, whose deeper
trees put it later. A new clock tree at the top moves the segment input's registers against the flat
mean, and r28 met the same miss on these registers and the name output's. The grid change stays on its
branch until the top's flow times its input and output budgets against the flat mean arrival.

Not run on r29: DRC, LVS, the routing check and every other sign-off check beyond power and ir, and the
scan shift, reset and floorplan checks.
