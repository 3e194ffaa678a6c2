r17: both levels with length-0 records taken
===========================================

Built from commit b10f453, whose RTL differs from r16's by one line of the walker's record table: a
record header of length 0 is now taken as any other, where it had stopped the flow as not a ClientHello.
Command: make NUM=4 VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff.

.. table:: r16 against r17

   ======================= ========================= =========================
   figure                  r16 (2d36299)             r17 (b10f453)
   ======================= ========================= =========================
   lane cells (synthesis)  98,594                    99,097
   lane outline            261.468 x 136.08 um       261.684 x 136.08 um
   lane placed WNS         +11.0 ps                  +28.7 ps
   lane final WNS, hold    +1.9 ps, +10.3 ps         +11.0 ps, +10.4 ps
   lane final utilization  56.4%                     56.5%
   top cells (synthesis)   23,212                    23,026
   top outline             1,148.20 x 333.18 um      1,149.07 x 333.18 um
   top placed WNS          +17.6 ps                  +32.0 ps
   top clock tree WNS      -79.6 ps                  -94.7 ps
   top final WNS, hold     +3.4 ps, +11.3 ps         +0.6 ps, +8.8 ps
   router violations       0 and 0                   0 and 0
   chains                  lane 58 of 377 to 378,    as r16
                           top 20 of 365 to 366
   ======================= ========================= =========================

Synthesis redraws the whole netlist when any source text changes, so the lane's timing moved by more than
the one-line change explains: synthesis estimated the period at 1,018 ps against 961 ps for r16, yet the
lane placed and routed with more slack. The top's final margin of +0.6 ps is the thinnest of any run.

The project's scan shift check passed on both routed netlists: 58 lane chains of 377 to 378 flops, and at
the top 252 chains of 365 to 378 flops (94,775 flops), each of which held its bit after 378 shifts. The
four-state reset check found no unknown control output after reset.
