r08: top placement from a clean clone
=====================================

The top was synthesized against the views of r06's lane and placed in the same clone (make
panaro_sni-place, 6 threads), with the reset bypass built from kit cells.

::

   outline 1,123.1 x 282.4 um (aspect 4.0), utilization of the top's own rows 3.6%
   WNS -220.4 ps, TNS -13,160 ps, hold +1.9 ps (slow corner, ideal clocks)

Every failing end is a scan output of a far lane in func mode, for example::

   scan_out[248] (output)   864.00 1084.35 -220.35 (VIOLATED)
   scan_out[227] (output)   864.00 1070.12 -206.12 (VIOLATED)

Diagnosis. The lanes' views time their chain pins at the core clock, and the top gives scan ports no
budget outside shift mode, so a chain that crosses about 1 mm from a lane to the west pins misses. The
reset paths into the lanes, which missed by 185 ps in r04, now meet, since case analysis on test_mode cuts
the raw reset pin at the kit-cell bypass.

.. table::

   ================ =========== ===========
   figure           r04         r08
   ================ =========== ===========
   WNS              -184.8 ps   -220.4 ps
   worst end        lane reset  scan_out
   width            1,082 um    1,123 um
   ================ =========== ===========

Open: the scan port budget outside shift mode (listed in signoff/pending) and the outline, which follows
from the lane's size.
