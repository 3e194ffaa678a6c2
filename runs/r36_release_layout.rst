Run r36: the repaired RTL laid out at both levels, the lane's release run and the top's checks
===========================================================================================

Run r36 laid out the lane from commit d5507fc (``make NUM=8 CPUS=0-7 signoff-release-sni_lane``, which
builds the lane and then runs its release sign-off) and the top from commit 5e304e7 against that lane, in a
build folder of its own holding a copy of the lane's (``make NUM=7 CPUS=8-14 panaro_sni-final``). No lane
input changed between the two commits: the top's name store, its floorplan and the documents did.

Layouts
-------

.. table:: Flow figures, in ps

   ================================ ==================== ===========================================
   figure                           lane (d5507fc)       top (5e304e7)
   ================================ ==================== ===========================================
   cells, registers at synthesis    106,072, 22,513      32,433, 11,213
   final setup WNS / TNS            +15.7 / 0.0          +12.0 / 0.0
   final hold WNS                   +10.3                +9.6
   standard-cell area               18,618 um²           9,885 um²
   utilization                      53.1% at the         \-
                                    floorplan, 56.1%
                                    routed
   outline                          149.148 x 249.21 um  698.922 x 440.37 um
   router violations                0                    0
   ================================ ==================== ===========================================

Two attempts at the top came first. From commit d5507fc the top's global routing stopped with congestion
(GRT-0116): 3,150 nets had to cross the vertical middle of the die against 3,018 tracks, near the name
store at (372.8, 367.1) um, because the name store's result buffers of four transfers a lane widen the
result paths that cross the middle. The north strip now takes 1,200 wires across the middle instead of 800
(Panaro-SNI specification, Top outline), which makes it 75.60 um tall. That top routed, with final setup
-18.9 ps (TNS -985.6) and hold +5.4 ps, on the name store's paths: the head entry's context through the
context lookup, the carry compare and the grant into the name output's start logic (33 levels, -115 ps at
the tree), and into the store's write data. The store then kept the head's and the reader's state in flops
(commits a8e79cc to 17dbc5e), with every run's output unchanged cycle for cycle, and the third top met
timing.

.. table:: The top's tree at the ECO (eco.balance.rpt)

   ====== =========== =====================================================
   corner top mean    lanes against the top's mean
   ====== =========== =====================================================
   slow   755.5 ps    +18.5, -4.3, -0.2, -6.9 ps
   fast   461.4 ps    +5.8, -8.7, +0.6, +9.0 ps
   ====== =========== =====================================================

Flat timing on the hand-off views (``make NUM=6 CPUS=8-14 handoff`` from 5e304e7) printed::

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS   time
   func   slow         12.1           0.0        25.8           0.0    18s
   func   typical      143.5           0.0        15.6           0.0    18s
   func   fast        208.1           0.0         9.6           0.0    17s
   mbist  slow         15.2           0.0        25.8           0.0    17s
   mbist  typical      143.5           0.0        15.6           0.0    18s
   mbist  fast        208.1           0.0         9.6           0.0    17s
   shift  slow        358.1           0.0        17.7           0.0    16s
   shift  typical      886.1           0.0        15.6           0.0    16s
   shift  fast       1172.6           0.0         9.6           0.0    15s
   flat timing: PASS

Own checks on r36
-----------------

- Floorplan check: both levels pass. The lane's 58 chains hold 388 to 389 flops, and the block's 262
  chains 373 to 389 (4.1% apart).
- Scan shift of the lane: every flop held its bit after 389 shifts and every scan_out matched (pass).
- Outputs known after reset (four-state netlist simulation): 0 unknown samples (pass).
- The die areas: the lane's 37,169 um² and the top's 307,788 um² are over the locked goals of 36,400 and
  294,000 um², and listed (Panaro-SNI specification, Top outline).

Sign-off
--------

The top's function group ran at commit f535f76, whose RTL is that of d5507fc
(``signoff run signoff/panaro_sni.toml -j 3 --only lock,design,bench,mutants``, 12 min, 12.8 GB in one
process): lock, design, bench (17 of 17) and mutants (2 of 2) pass. The store's retiming came after it.

The lane's first release run was killed by the machine's out-of-memory handler six minutes in, when the
machine reached 40 GB with the top's mutant run, a top layout and testbench builds beside it. It was run
again alone with the top's layouts, from 08:45.
