Panaro-SNI integration
======================

Panaro-SNI is a hard block in ASAP7 that contains four placed copies of one lane partition. The chip holds
two copies of the block, one for each packet pipeline. Its outline is planned at about 445 x 278 um. The
first placement of the top (run r04) is 1,082 x 282 um, because the lanes are about three times their
planned width, so the outline is not yet final (Panaro-SNI specification, Top outline). The block is
delivered for R0 placement, with the 40 um square of the chip's fuse bank at its northeast corner. That
square holds no cells and no signal routing of the block. Segments enter on the south edge, names leave on
the north edge, and AHB-Lite, clocks other than core_clk, and test are on the west edge.

Clocks
------

.. table:: Clocks

   ========== ============ ========= =============================================================
   clock      period       pin edge  use
   ========== ============ ========= =============================================================
   core_clk   0.889 ns     south     segment and name streams, all reassembly logic, memory BIST
   hclk       2.0 ns       west      AHB-Lite slave only
   scan_clk   10 ns        west      scan shift and capture, on both clock muxes in shift mode
   ========== ============ ========= =============================================================

The three clocks are asynchronous to one another, and the block synchronizes every crossing inside. No
clock is divided inside the block. The block's clock tree starts at the clock muxes in the west column,
and its insertion delay is given in the block's Liberty view.

Resets
------

core_rst_n and hresetn are active low and may be asserted at any time, asynchronously. Each is released
through a two-flop synchronizer inside, so the logic behind it leaves reset two clock edges after the pin
rises. Each must be held low for at least its minimum length, with its clock running.

.. table:: Reset lengths

   =========== ================= ==================================================================
   reset       minimum low       what the integrator sees
   =========== ================= ==================================================================
   core_rst_n  64 core_clk       seg_ready and name_valid fall at once, and a record being sent is
               cycles            cut short. Flows, queued records and counters are lost.
                                 Core-side registers answer ERROR until CORE_STATE bit 0 is 1.
   hresetn     16 hclk cycles    The AHB side restarts. Traffic on the streams continues.
   =========== ================= ==================================================================

The two resets can be applied alone or together, in any order. After either ends, a transfer offered in
the first cycle waits until the block can take it. hreadyout is low while the fabric side is in reset,
from the fall of hresetn until two hclk edges after it rises. Panaro-SNI interface, Resets, gives the
exact behaviour.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - pins
     - budget at the pin
   * - south
     - core_clk, core_rst_n, seg_valid, seg_ready, seg_data[255:0], seg_side[63:0]
     - 355 ps input and output delay (classifier adjacent)
   * - north
     - name_valid, name_ready, name_data[63:0], name_last
     - 445 ps input and output delay (policy engine far)
   * - west
     - hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0],
       hwdata[31:0], hready, hreadyout, hresp, hrdata[31:0]
     - 900 ps input and output delay at hclk
   * - west
     - scan_clk, scan_en, test_mode, scan_in, scan_out (SCAN_CHAINS bits)
     - 4 ns at scan_clk

The segment pins stand at the centre of the south edge and the name pins at the centre of the north
edge. core_rst_n is asynchronous and test_mode is static in each mode, so neither has a budget.

Power
-----

The block's supply pins, VDD and VSS, are on M9 over a mesh of M8 and M9. Signals route on M1 to M7
inside the block, and M8 and M9 carry only power. The block's static IR-drop limit of 3% of 0.63 V for
each rail is counted from its M9 pins and shared as 2.0% at the top and 1.0% in the lanes. The chip's
grid down to the M9 pins is outside that figure. The drop is computed with the estimated SRAM power of
1.0 mW for each 128x64, 0.6 mW for each 64x64, 4.5 mW for each 256x256 and 3.0 mW for the 64x256, so
the IR-drop figures are estimates.

Lane abstract
-------------

The lane, sni_lane, is a hard partition, placed four times. It is planned at about 85 x 136 um and
measures 251.3 x 136.1 um at its first floorplan with the reworked walker (run r05). Its abstract is a LEF
with signal pins on M5 on the south and north edges and on M6 on the west edge, supply pins on M6, and
routing blockages on M1 to M6 over its whole area. Liberty views at the slow corner (SS, 0.63 V, 100 C)
and the fast corner carry the timing of every port, written from an SDC with the lane's port budgets
(Panaro-SNI specification, Lane boundary). The lane's macros are register files, so the lane's Liberty
timing and the power in its views rest on abstract SRAM models and are estimates.

Hand-off views
--------------

.. table:: Views

   ============================ ===================================================================
   view                         contents
   ============================ ===================================================================
   GDS                          panaro_sni with the lanes merged, and sni_lane alone
   LEF                          panaro_sni and sni_lane abstracts
   Liberty                      panaro_sni and sni_lane, slow and fast corners
   netlist                      panaro_sni with lane instances, and sni_lane
   SPEF                         each level, from its routed database
   SDC                          each level in the func, mbist and shift modes
   ============================ ===================================================================

Make builds every view from a clean checkout. The README lists the targets and the sign-off state of
each level.

Memory BIST
-----------

BIST takes the block out of service until the next core reset, so it is run with the segment stream
quiet and the name stream drained, normally at power-up.

1. Hold name_ready high so that the output can finish its record.
2. Write 0x00000001 to BIST_CTRL (0x044).
3. Read BIST_STATUS (0x048) until bit 0, done, is 1. This takes about 5,200 core cycles.
4. Read BIST_FAIL0 (0x04C) and BIST_FAIL1 (0x050). A 1 marks a failing macro, in the order of
   Panaro-SNI interface, Memory BIST. BIST_CYCLES (0x054) gives the run's length.
5. Assert core_rst_n for at least 64 core_clk cycles to return to function, and write IDLE_TIMEOUT again
   if its reset value is not wanted.

Scan
----

The block has SCAN_CHAINS (252) scan chains (sni_pkg) of at most 400 flops, 20 at the top and 58 in each
lane, so scan_in and scan_out are 252 bits wide. For shift, set test_mode to 1, run scan_clk at up to 100
MHz and raise scan_en. test_mode also passes both reset pins straight to the logic, so the tester controls
the resets. The chains stay within the block, and each lane's chains are reached through the block's own
scan_in and scan_out bits. Panaro-SNI BIST and scan gives the chain map.
Checks beyond sign-off
----------------------

The sign-off command judges each level alone. The project's own checks below read the routed results of
both levels and build nothing. ``make check-own`` runs all four and ``make check-own-bad`` runs each on a
bad case under tests/cases, which it must reject. The scan shift check is described in Panaro-SNI BIST and
scan, Scan shift check.

Outputs after reset
~~~~~~~~~~~~~~~~~~~

``make check-reset-known`` simulates the top's routed netlist with the lane's netlist in four states, with
every flop and SRAM word unknown at the start. Both resets are held low at once for 70 core_clk cycles and
released, with test_mode and scan_en at 0 and no traffic. From the fourth core_clk edge after the release,
seg_ready, name_valid and name_last are sampled on every core_clk edge and hreadyout and hresp on every hclk
edge, for 200 core cycles. AHB-Lite reads of CORE_STATE, BIST_STATUS (bits 8 to 0), BIST_FAIL0 and
BIST_FAIL1 (bits 10 to 0) follow. A single unknown bit in any of these fails. The bad case,
tests/cases/reset_known_bad, drives seg_ready from a flop that no reset reaches.

Flat timing
~~~~~~~~~~~

``make check-flat-timing`` links the top's final netlist with the lane's, reads the top's SPEF and the
lane's SPEF at each of u_lane0 to u_lane3, and times the block in the func, mbist and shift modes of
constraints/panaro_sni at the slow and fast corners, one router session for each pair, since a session must
hold the libraries of one corner only. The SPEF of each level is the one that sign-off extracted for the
corner. Where sign-off has not run, the router extracts the level's final database with the kit's rules,
which have one corner, so both corners then read the same parasitics. The check prints setup and hold WNS
and TNS for each mode and corner, and fails on a negative slack or on a level without parasitics. It also
writes, for the func mode, the hold paths through each lane's dispatch and result pins with the clock
expanded at both ends, for the boundary check below. The bad case, tests/cases/flat_timing_bad, holds a
long wire between two lane flops in the lane's SPEF alone, so it fails only if that SPEF is read at every
lane instance.

Targets
~~~~~~~

``make check-targets`` holds the routed layouts, the lane's views and sign-off's reports to the targets that
sign-off does not measure.

.. table:: Targets checked

   ============================ ================================================================ ==============
   target                       measured                                                         limit
   ============================ ================================================================ ==============
   lane utilization             standard-cell area over row area, lane floorplan DEF             53% +- 0.5
   lane utilization, routed     the same, lane final DEF                                         52.5% to 60%
   channels between lanes       gap between neighbouring lane instances in the top's DEF         0 to 12 um
   SLVT share                   SLVT cells of each level, and of the top with four lanes         at most 28%
   chain length                 flops from each scan_in bit, traced in both DEFs                 at most 400
   chain balance                longest minus shortest over all chains of both levels            5% of longest
   scan wire                    scan wire over routed signal wire, the lane counted four times   under 5%
   IR drop                      sign-off's ir_drop_pct of the lane plus that of the top          at most 3%
   boundary skew                capture minus launch clock arrival less the common path's        44.5 ps
                                pessimism, hold paths across lane pins
   lane insertion delay         flat latency inside the lane against the range of the lane's     8 ps
                                timing views
   ============================ ================================================================ ==============

The floorplan sizes the lane's rows so that its netlist fills 53% of them, and whole sites beside macros of
fixed height move that by a few tenths of a point, so half a point is allowed. Timing repair, the clock tree
and hold buffers add area after the floorplan, and the lane leaves room for 13% more cell area, which is 60%
routed. Scan wire is the routed wire of every net that only scan uses, and for a net that a flop's output
shares between its function and the next scan input, the distance from the flop to that input. The boundary
skew is held to 5% of the core period, the bar that sign-off puts on registers at a level's ports. The
port budgets allow at most 48.9 ps at the fast corner (Panaro-SNI specification, Lane boundary), so the
bar leaves 4.4 ps for the spread of the routes. The top's clock tree is balanced to the latency in the
lane's view, so an error in that latency larger than the hold uncertainty of 8 ps would eat hold margin
that nothing else covers. The bad case, tests/cases/targets_bad,
breaks every one of these targets.
