r10: lane routing with the register-file pin edges on one grid phase
====================================================================

The lane of commit 06979a2's RTL (the RTL of 728d163) was taken from synthesis to the final database
twice: first with only a soft 5 um band beside each register file's pin edge (commit d3a3cc5's
parent), then with the pin edges moved as well.

First try, band only::

   detailed route: 11,043 violations at the first pass, 1,489 left after five rounds, router rests
   1,409 of them at x < 10 um, on M4 at the west column's pin edge (x = 8.944 to 8.965 um):
   524 metal spacing, 424 end-of-line spacing, 214 corner spacing, 208 end-of-line keep-out
   [ERROR RCX-0577] 8 faults of the layout; no parasitics are kept.

Diagnosis. The register files' pins are 24 nm squares at the pin edge, with the macro's M4 supply
rails ending 48 nm inside it. The router's access shapes meet those rail ends where the pin edge
lies 0.064 um past a line of the 0.144 um grid that the M3 and M5 tracks share, and the mirrored
west column had that phase once the lane grew to 255.6 um. r03, at 244.9 um, had both columns at
0.028 um and routed clean, and r07 at 255.2 um (0.06 um) failed the same way as this try. The
floorplan now puts both columns and both valid maps at 0.028 um, whatever the lane's width.

Second try, pin edges at 0.028 um (commit d3a3cc5)::

   global route: 39 gcell edges over the adjusted capacity, all with free tracks
   detailed route: 9,484 -> 2,030 -> 593 -> 206 -> 123 -> 1 -> 0 violations, 26 s on 8 threads
   routed: WNS +11.1 ps, TNS 0, hold +9.9 ps, utilization 56.6%

The whole lane, synthesis to the final database, took about 7 minutes on 8 threads.

.. table:: Lane before and after the phase fix

   ====================== ============= ==============
   figure                 band only     band and phase
   ====================== ============= ==============
   router violations      1,489         0
   routed WNS             not extracted +11.1 ps
   routed hold            not extracted +9.9 ps
   ====================== ============= ==============

Unchecked in this run: the final stage's report showed hold -20.3 ps at the register-bus inputs
and setup +52.6 ps, because the router's extraction reached the timer only with -for_timing, so
the ECO and the views saw wires of no load. Commit 4e9f6f8 times the routed stages on the extracted
wires; its figures are in the next record.
