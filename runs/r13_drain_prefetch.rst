r13: drain prefetch, lost before the top finished
================================================

Built from commit a1c793f (drain prefetch of the next context, empty delivered partial rows, a bypass
wakes the drain) with make NUM=7 VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff.

Lane::

   synthesis: 98,570 cells
   floorplan 261.36 x 136.08 um at 53.0%; placed WNS +27.5 ps
   clock tree: WNS +8.7 ps, hold +10.0 ps
   route: WNS +6.0 ps, 0 router violations
   final: WNS +6.2 ps, TNS 0, hold +9.9 ps, 56.5%

Top: 23,613 cells, outline 1,147.77 x 333.18 um, placed WNS +33.0 ps. The machine was replaced while the
top was in its later stages, so no final figure of the top and no sign-off came from this run. Run r14
repeats it on commit a441da6, whose RTL is that of a1c793f.
