r16: both levels with the queue's open path and full credits
===========================================================

Built from commit 2d36299, whose only RTL change since the freeze lets opens pass beside the in-order
queue's port and returns every queue credit in the next cycle (the workload run now gives 1000 beats per
1000 cycles), with make NUM=5 VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff.

.. table:: Lane and top, r14 and r15 against r16

   ======================= ========================= =========================
   figure                  r14 lane, r15 top         r16
   ======================= ========================= =========================
   lane cells (synthesis)  98,570                    98,594
   lane outline            261.36 x 136.08 um        261.468 x 136.08 um
   lane placed WNS         +27.5 ps                  +11.0 ps
   lane final WNS, hold    +6.2 ps, +9.9 ps          +1.9 ps, +10.3 ps
   lane final utilization  56.5%                     56.4%
   lane chains             58 of 375 to 376 flops    58 of 377 to 378 flops
   top cells (synthesis)   23,613                    23,212
   top outline             1,147.77 x 333.18 um      1,148.20 x 333.18 um
   top placed WNS          +31.9 ps                  +17.6 ps
   top clock tree WNS      -12.1 ps                  -79.6 ps
   top final WNS, hold     +6.4 ps, +10.8 ps         +3.4 ps, +11.3 ps
   router violations       0 and 0                   0 and 0
   top chains              20 of 365 to 366 flops    20 of 365 to 366 flops
   ======================= ========================= =========================

The lane's worst final path ends at u_walker.u_parse.name_kept_table, +1.9 ps, and the top's at
u_name_out.name_data, +3.4 ps (flow timing at the slow corner with 5% OCV and 25 ps uncertainty). The
lane's margin is thin: the walker's parse stage still sets the clock, as in every run since r05. The top
again lost setup slack at the clock tree and won it back at routing, where repair works on the routed
tree's real arrivals.
