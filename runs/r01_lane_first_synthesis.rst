r01: first synthesis of the lane
================================

The first complete lane RTL was synthesized at 889 ps with the slow-corner libraries (make sni_lane-synth,
8 threads, 2 minutes). Synthesis reported that the clock was out of reach and relaxed the whole clock
(FLOW-042), so slacks outside the worst path were not representative.

::

   cells 119241
   registers 22760
   area 19540
   [FLOW-040] the clock of 889 ps is missed by 744 ps

The worst path ran from u_walker.u_parse.s8_forward to u_walker.u_parse.name_left_table[0][11], about 50
gates and 1,542 ps. Registers by unit: walker parse 6,883, record stripping 3,633, name unit 3,589, input
buffer 2,514, merge 1,650, in-order queue 1,554, context table 1,195, everything else under 500.

Diagnosis. The walker found the chain of extension and record headers in a beat by pointer doubling over
35 byte positions in seven levels, each about 4,000 cells, and carried 280-bit windows through nine stages.

Fix. The walker was rebuilt around exit tables composed by quarters, halves and the whole beat (a seventh of
the doubling logic), with the loop reduced to one lookup and the chain members found in later stages, and
the global stall was replaced by registered stalls with skid registers (r05).

.. table::

   ========================== ========== ==========
   figure                     r01        r05
   ========================== ========== ==========
   lane cells                 119,241    102,126
   lane registers             22,760     21,440
   synthesis estimate, miss   744 ps     586 ps
   ========================== ========== ==========

Not done: the walker and name unit are still about 67,000 cells against the 10,000 to 15,000 planned.
