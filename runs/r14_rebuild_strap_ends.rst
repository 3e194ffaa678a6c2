r14: both levels rebuilt on a new machine, strap ends at lane 2
===============================================================

The build folder of r12 and r13 was lost with the machine, so both levels were rebuilt from commit a441da6,
whose RTL is that of a1c793f (make NUM=7 VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff). The lane
came out as in r13, figure for figure, which shows that the flow repeats itself with a pinned thread count.

Lane::

   floorplan 261.36 x 136.08 um at 53.0%; placed WNS +27.5 ps, hold -2.6 ps
   clock tree: WNS +8.7 ps, hold +10.0 ps
   route: WNS +6.0 ps, hold +3.1 ps, 0 router violations
   final: WNS +6.2 ps, TNS 0, hold +9.9 ps, 56.5%

The top did not close. Placement gave +33.0 ps and the clock tree -109.8 ps, as in r13, but routing ended
at -151.9 ps (TNS -8,809 ps) with 20 violations, and the ECO round left -82.5 ps and the same 20::

   violation type: Lef58EolKeepOut
      srcs: net:_08476_ net:VDD
      bbox = (608.7730, 213.8010) - (608.7760, 213.8240) on Layer M6
   violation type: Metal Spacing
      srcs: net:_08476_ inst:u_lane2
      bbox = (608.8190, 218.9760) - (608.8800, 219.0000) on Layer M4

All violations lie at x = 608.77 to 608.88 um, at the west edge of u_lane2 (placed at 608.88 um), on the
nets of its register read data pins. The lanes' grid had a halo of 0, so the top's M6 straps ran up to
608.776 um, 0.1 um from the lane, and left the router no way down onto the M4 pins beside them. The
narrower lane of r13 moved lane 2's edge next to a strap end, which r12's lanes missed.

The worst setup path ran from name_ready, whose budget counts from the mean clock arrival (748 ps, at
u_seg_in), through four hold buffers and the name output's select logic into u_name_out.name_data, whose
registers were clocked about 90 ps earlier. Run r15 changes only the halo and rebuilds the top from its
floorplan.
