Run r35: trial layouts of the repaired RTL, the clock mux's output and the core reset's net
========================================================================================

The RTL repairs of this release (walker parse rules, the drain's release of a closing context, the
trimmer's wait for a queue entry, result credits with the name store's buffers, the held request fields)
were laid out as they landed, to find what they cost before the release layout. Each trial ran
``make panaro_sni-final`` (both levels) in a build folder of its own.

.. table:: Trials, flow figures in ps

   ========= ============================================ ============== ===========================
   trial     source                                       lane final     top
   ========= ============================================ ============== ===========================
   1         5855ef4 (repairs merged on a trial branch)   +2.9 / +10.3   tree -29.4; stopped in route
   2         d2e4f62 (main, 30 top chains)                +23.3 / +9.9   tree -409.0, hold -174.5
   2b        2 with the tree's climb stopped below the    as 2           tree -490.1 (TNS -104,980),
             clock mux                                                   final -300.4 / +5.3
   2c        2b with the core reset registered by unit    as 2           tree -0.0 / +10.0; stopped in
                                                                         route, superseded by r36
   ========= ============================================ ============== ===========================

The clock mux's output
----------------------

In trial 2 the top's registers came 1,258.6 ps after the clock pin at the slow corner, against 966.1 ps
in run r34, and lane 3's registers 102.9 ps after the top's (148.9 ps at the fast corner). Lane 3's branch
had climbed four tree levels after the boundary lines were built, the last of them onto the root buffer's
input, which is the output of the clock mux (an AO22x1 cell). That net then carried 67.9 fF with 892 ps
of slew, and the whole tree came 300 ps late. The climb now stops below a buffer whose own input is not
driven by a buffer, for the lane's branch and for the boundary lines alike. Trial 2b put the top's
registers at 943.0 ps and every lane within 36.5 ps of them.

The core reset's net
--------------------

Trial 2b still failed setup by 490.1 ps at the tree, on more than 400 endpoints (u_stage 130, the name
store 89, the name output 77, the top's BIST 64, the store's macro 20, the register unit 8, and the
lanes' core_rst_n pins). The worst path::

   u_clk_rst.u_core_reset_sync.held/QN         867.8
   14 buffers and an inverter                 1183.9
   u_clk_rst.u_core_reset_sync.u_bypass/Y     1214.4
   16 buffers and an inverter                 1710.9
   remap24485/Y (OR2x6, fanout 14)            1756.7
   u_name_out.out_data[1]/D                   2057.0   (required about 1567)

The synchronizer's output was one net to about 11,000 top flops and the four lanes' pins. Repair built it
as chains of single-fanout buffers that ran west along the lanes' south edge and back before they reached
the north strip, 870 ps from the synchronizer to the name output's logic. Run r34's placement had the
same net reach that logic in 270 ps, so the net's delay followed the placement and not the design. Each
unit of the top and each lane's core_rst_n pin now take the reset from a register of their own, placed
among their flops, so every unit leaves reset one edge after the synchronizer, and seg_ready and
name_valid are gated by the synchronizer's output so that they still fall with the pin. Trial 2c met
setup at the tree (-0.0 ps) with hold +10.0 ps, and the top's registers at 859.3 ps with every lane
within 7.6 ps.

The die areas
-------------

The lane's width follows from the requirements' 53% utilization, and its cells grew with the repairs:
145.152 um wide in r34, 146.772 in trial 1, 147.852 in trial 2 and 149.148 in the release layout (r36).
At 249.21 um of height the lane is then 37,169 um² against the locked goal of 36,400 um², and the top,
whose width follows the four lanes, 698.922 x 426.6 um (298,160 um²) against 294,000 um². Both are listed
in signoff/pending.

Not run
-------

No sign-off run, flat timing or own check ran on these trials. Trials 1 and 2c were stopped before the end.
