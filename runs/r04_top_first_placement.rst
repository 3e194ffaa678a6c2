r04: first placement of the top
===============================

The top was synthesized with the lanes as black boxes and their views from the lane placed on the working
tree of 05:40, then placed (make panaro_sni-place, 9 minutes).

::

   synthesis: 20,141 cells, 6,549 registers, estimate meets 889 ps by 1 ps
   outline 1,082 x 282 um (aspect 3.8), lane channels 9.98 um
   WNS -184.8 ps, TNS -1,313 ps, hold +1.9 ps (ideal clocks)

Failing ends:

- u_lane0/core_rst_n, -184.8 ps: the lane's view asked 522 ps of setup at its reset pin.
- scan_out[72..77], -130 to -156 ps: lane 3's chains cross about 1 mm to the west pins.
- name_valid, -18.8 ps, through the reset synchronizer's test bypass.

Diagnosis. The width comes from the oversized lanes. The reset bypass was mapped to an OA222 with a
consensus term that case analysis on test_mode could not cut, so the raw reset pin reached every flop in
func mode.

Fix. The bypass and the clock muxes are now built from an inverter and an AO22 instance (commit
"Build the reset bypass and the clock muxes from kit cells"), and the top's stop-gap false paths through
the synchronized resets were removed. Registering the reset at the lane's input is still open.
