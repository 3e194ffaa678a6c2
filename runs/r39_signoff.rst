r39: top layout with clustered boundary lines, and sign-off of both levels
==========================================================================

Three faults of run r38's sign-off were mended in the RTL and the top's flow.

- The lanes' three RTL assertions (two in the feed, one in the context stage) are judged only after a
  reset has been seen, through a flag with an initial value of zero that only the reset sets (commit
  22458c6). The top's gate-level runs from the all-ones start had stopped at the first clock edge, because
  the lanes' reset register starts released. The lane's synthesized netlist is unchanged byte for byte, so
  the lane keeps its r37 layout and views.
- The name store's result buffer registers are declared in each entry's generate scope, so the sign-off
  command's RTL reader no longer leaves them as a memory with a gated write clock per entry, and sni_pkg
  holds its own copy of the lane's scan chain count, on which the second reader had stopped (commit
  22458c6). The top's netlist differs only in those registers' names.
- The top's boundary lines end in one BUFx6f a cluster of at most 16 clock pins and 40 um (commit
  030ca9d), where one BUFx4 or BUFx8 had driven each north free group's 66 pins.

Top layouts
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow's final stage
     - what sign-off or a check read
   * - r39a (commit 1cefc3b)
     - the RTL and clock tree changes above
     - setup +5.1 ps, hold +9.7 ps
     - whole record run stopped after 37 min: electrical failed on 655 ps of slew at the inputs of lane 3's
       south line roots (limit 320), slack on -4.1 ps from u_name_store.g_bus[0].count[2] into the name
       SRAM's wd_in[96] (3 endpoints); rtl passed (6 of 6) in an rtl-only run before it
   * - r39b
     - the ECO's setup margin 12 ps instead of 5, and a root moved to its source driver where that lies
       over 60 um away
     - setup +8.1 ps, hold +9.5 ps
     - the move did not act: the roots are placed beside the lane pin before the lane's second balance
       moves them to the tree's root net; 615 ps at lane 3's roots (flow extraction)
   * - r39c
     - roots that climb with their lane move to the new upper driver (the r39b move dropped)
     - setup +11.9 ps, hold +10.0 ps
     - roots 99 ps, but the first repeater of lane 3's north free line 335.8 ps over a long first segment
   * - r39d
     - roots that climb with their lane take the lane driver's input again after the climb, at the end of
       the branch's repeaters
     - setup +2.9 ps, hold +10.9 ps
     - no pin over its slew limit in the flow's extraction (worst root input 82.7 ps); the whole record run below

The flow's extraction read lane 3's roots at 614.8 ps in r39b, 99 ps in r39c and 82.7 ps in r39d, each
from a laypnr session on the final database with report_check_types -max_slew (not committed). Each
layout took 10 to 12 minutes from the clock tree stage on 7 to 15 cores.

The lane's whole record run
---------------------------

`signoff run signoff/sni_lane.toml -j 7 --record`, commit 22458c6, on cores 0 to 6, from 01:40 to 03:07
(1 h 27 min), with a gate-level-only run of the top and the clock tree trial beside it. The command's own
process peaked at 15.4 GB. The lane's layout and views are those of run r37.

.. code-block:: text

   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        15 of 15 items passed, 651 s
   PASS  coverage     6 of 6 items passed, 1300 s
   PASS  rtl          7 of 7 items passed, 2533 s
   PASS  slack        54 of 54 items passed, 2863 s
   PASS  gatesim      24 of 24 items passed, 3519 s
   PASS  drc          3 of 3 items passed, 3734 s
   PASS  mutants      2 of 2 items passed, 4130 s
   PASS  clocks       15 of 15 items passed, 5150 s
   PASS  routing      6 of 6 items passed, 5183 s
   OPEN  goals        5 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sni_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of run r38 (setup +25.4 ps, hold +9.6 ps, IR drop 0.72% and 0.70% at 120.0 mW,
99.91% of lines and 99.79% of branches, mutants 29 of 30 and 18 of 20, bench_short_flow_beats_per_kcycle
820), so runs/signoff.csv did not change.

Checks before the top's run
---------------------------

- `signoff run signoff/panaro_sni.toml -j 4 --only gatesim`, own --out, commit 22458c6, on the new
  synthesis netlist and the r37 final netlist: 24 of 24 runs pass, the all-ones start included (15 min).
  Its only failing item was the pending row that no longer covered a failure.
- `signoff run signoff/panaro_sni.toml -j 4 --only rtl`, own --out, commit 1cefc3b, on layout r39a: 6 of 6
  items (101 of 101 outputs, 11,214 registers' next states, clocks and resets, 2,519 macro inputs proved
  equal), 104 s.
- The top's RTL bench built by Verilator with unique initial values: the workload, resets and contexts
  runs pass from all ones and from random values.
- `.ci/run` at commit c887bdf, six cores, empty HOME: 14 of 14 steps (49 min).

The top's whole record run
--------------------------

`signoff run signoff/panaro_sni.toml -j 8 --record`, layout r39d, commit 40439bd, on cores 0 to 14, from
04:58 to 06:48 (1 h 50 min), after the lane's run had ended with its report in place. The command's own
process peaked at 22.9 GB. The pending list it read had no rows for gatesim, rtl or clocks.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 119 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  crossings    11 of 11 items passed, 417 s
   PASS  rtl          6 of 6 items passed, 953 s
   PASS  grid         7 of 7 items passed, 977 s
   PASS  bench        17 of 17 items passed, 1165 s
   PASS  coverage     6 of 6 items passed, 1324 s
   PASS  parasitics   3 of 3 items passed, 1450 s
   PASS  electrical   19 of 19 items passed, 1451 s
   PASS  slack        66 of 66 items passed, 1455 s
   PASS  corners      14 of 14 items passed, 1455 s
   PASS  macros       15 of 15 items passed, 1537 s
   PASS  power        5 of 5 items passed, 1699 s
   PASS  gatesim      24 of 24 items passed, 1727 s
   PASS  lvs          7 of 7 items passed, 1937 s
   PASS  ir           2 of 2 items passed, 3394 s
   PASS  exceptions   3 of 3 items passed, 3836 s
   PASS  clocks       21 of 21 items passed, 3837 s
   PASS  constrained  26 of 26 items passed, 3837 s
   PASS  sdc          31 of 31 items passed, 3839 s
   PASS  routing      6 of 6 items passed, 4790 s
   PASS  mutants      2 of 2 items passed, 4850 s
   PASS  drc          3 of 3 items passed, 6560 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        7 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN panaro_sni (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.2 ps at the slow corner and hold +10.4 ps at the fast, with the lane timed by its Liberty views;
clock slew 33.7 ps at most; IR drop 1.33% (VDD) and 1.42% (VSS) at 516.9 mW; 99.93% of lines and 99.84%
of branches; gate-level 24 of 24 from the three random starts and from all ones on both netlists; rtl 6
of 6; DRC clean on 639 of the die's 3,195 windows; LVS traced to the pins. levels is open because the
lane's report says OPEN, and goals on the short flows' rate. The 20 record figures went into
runs/signoff.csv.

Mutants: 26 of 30 (survivors 1, 2, 6 and 16, the same changes as in run r38) and 18 of 20 in control
(survivors 93 and 105). Mutant 93 holds u_name_store.g_bus[3].load at 1, so lane 3's head fields load
every cycle. It is a new draw, since the name store's RTL changed, and no section has been written for it.

Own checks on layout r39d
-------------------------

- Flat timing (`make check-flat-timing`, sign-off's parasitics of this run): PASS, setup +8.7 ps (func,
  slow) and hold +9.6 ps (func, fast), shift mode +521.0 / +17.9 ps.
- Scan shift: PASS at both levels (58 and 262 chains). Outputs known after reset: 0 unknown samples.
- Targets (`make check-targets`): FAIL on scan wire (13.81%, pending), the skew across the lane boundary
  (121.7 ps slow and 91.8 ps fast in res_meta of lane 3, against 44.5, pending), insertion delay outside
  the lane views' range (18.6 ps fast at disp_data, 17.4 ps slow at res_grant, against 8) and res_seq,
  which has no path. SLVT 13.5% lane, 8.6% top, 12.9% block; IR drop together 2.14%; channels 9.98 um.
- Equivalence (`make EQUIV_STAGE=final panaro_sni-equivalence`): the RTL equal to synth.v and synth.v to
  the final netlist, the lanes as boxes (both EQUIVALENT).

Not run: either level's release run (it fails while goals is open), `make signoff` in one call from a
clean checkout, the BIST sweep, and a test for the top's mutant 93.
