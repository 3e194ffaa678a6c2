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

Sign-off of the lane
--------------------

The sign-off command ran in full on r16's lane (signoff run signoff/sni_lane.toml -j 6 --record, from a
work tree of commit 2d36299, 75 minutes). Its verdict was SIGNOFF FAIL, with 23 checks passed. The lines
that decide it::

   OPEN  size         1 of 2 items passed, 61 s
           fail cells: 97368 cells (at most 78000), buffers and ties aside; 52000 planned [open: 102,126 cells at the first synthesis against 78,000 (1.5 times the planned 52,000); the walker and name
   FAIL  coverage     6 of 7 items passed, 1085 s
           fail exclude/sni_lane_regs/count[i]_<=_'1;: this exclusion matches 0 points
   FAIL  gatesim      20 of 22 items passed, 2667 s
           fail synth/test=bist,seed=2,sram_fault=u_lane2.g_bank1_3_.u_bank1_data,expect_fail=30: fails from seed1, seed2, seed3, ones: BENCH FAIL (core cycle 5291) BIST fails 00000000000 with a fault
           fail final/test=bist,seed=2,sram_fault=u_lane2.g_bank1_3_.u_bank1_data,expect_fail=30: fails from seed1, seed2, seed3, ones: BENCH FAIL (core cycle 5291) BIST fails 00000000000 with a fault
   FAIL  ir           0 of 2 items passed, 3415 s
           fail drop/VDD: 1.5489 % (at most 1), 10.8 mV at u_vmap0.u_macro (126.464, 67.92)
           fail drop/VSS: 1.3319 % (at most 1), 9.32 mV at u_vmap1.u_macro (134.952, 67.92)
   OPEN  mutants      1 of 2 items passed, 3598 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/panaro-sni/phys3/signoff/sni_lane/mutants/mutants.csv [open: a trial of the mutants check on the R
   SIGNOFF FAIL sni_lane (not signed off): 23 passed; failed: coverage, gatesim, ir; open: mutants, size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack at sign-off was +3.2 ps and hold +10.1 ps (slack, 54 of 54 items, every mode and corner),
power 118.3 mW, and DRC, LVS, routing, equivalence, crossings, electrical and clocks passed. Three of the
failures lay in the project's own configuration and models, and were mended after the run without a
repeat on this lane:

* The coverage exclusion of the counters' saturation named two texts, and one of them matched no point
  (commit cb79482 keeps the one that does). Every other coverage item passed.
* The SRAM models planted their fault only where the instance path held the test's target word for word.
  The gate-level netlists rename the instances inside a flattened lane (\g_bank1[3].u_bank1_data.u_macro
  and u_g_bank1[3]...), so no fault was planted and the bist run with a fault failed in both gate-level
  simulations (commit 9381bc0 matches the names in order).
* The IR drop of 1.55% is a design miss. It stands in signoff/pending.

Mutants: 24 of 30 caught against the bar of 85%, with 2 more proved equivalent by sign-off. The
survivors are in Panaro-SNI verification, Mutants.
