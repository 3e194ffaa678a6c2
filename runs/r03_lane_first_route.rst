r03: first clock tree and routing of the lane
=============================================

The lane placed on the working tree of 05:40 went through the clock tree and routing with the stage scripts
run by hand (clock tree 2 minutes, routing 2.5 minutes).

::

   clock tree: 20,746 sinks, 1,161 buffers, insertion 221 to 275 ps
   routed: 0 router violations, 831 mm of signal wire
   WNS -186.2 ps, TNS -805,411 ps, hold +9.4 ps after routed repair

The mirrored bank-0 column was first placed off the phase of the 0.144 um via grid, and the router left
about 1,700 M4 violations at the macro pins of a stand-in netlist. Placing both columns on the same phase
removed them.

A fresh session on the routed database read WNS -135.7 ps and hold -12.7 ps (u_vmap1 raddr_in[0], fast
corner), which disagrees with the routing session. The cause was not found. DRC and LVS were not run.
