Run r34: both levels rebuilt on a new machine, and scan wire counted whole
==========================================================================

Run r34 rebuilt both levels from an empty build folder with ``make NUM=4 CPUS=11-14 panaro_sni-final``
at commit 278ff94, whose layout inputs are those of commit 396a955. Synthesis through the top's final
database took 18 min 34 s of wall time on four threads, with at most 4.5 GB in one process.

.. table:: Flow figures, r34 against the layouts it repeats

   ========================= =================== ===================
   figure                    lane (r27 / r34)    top (r31 / r34)
   ========================= =================== ===================
   cells at synthesis        101,028 / 101,028   24,410 / 24,410
   final setup WNS, ps       +24.3 / +24.0       +10.4 / +10.4
   final hold WNS, ps        +9.5 / +9.1         +9.5 / +9.5
   standard-cell area, um²   18,013 / 18,003     7,567 / 7,567
   ========================= =================== ===================

The top repeats r31 exactly. The lane differs from r27 by a few tenths of a picosecond and 10 um², as
r27 was built from commit 90fd081 and the lane's flow scripts changed after it.

Scan wire
---------

The own targets check counted a net as scan wire only where one of its loads was an SI pin or a scan port.
A scan route that passed a buffer or gate therefore counted only its last net, a lane chain end at the
top counted about 1 um of its path to the west pins, and the scan_en trees were not counted. The check
now follows every scan source through buffers, inverters, gates and lockup latches to the next scan input
or port, and the scan_en tree from its port to every SE pin, and fails on a cell or net that it cannot
classify. Its bad cases include a buffered scan_in net, a gated lane chain end, links through hold
buffers and a lockup latch, a buffered scan_en tree and a scan_en net shared with logic.

On r34's routed DEFs (``make check-targets BUILD_DIR=...``, which also fails there on the sign-off and
flat timing reports that r34 does not have)::

   old count   4.51% (lane 4.86%, top 3.64%)
   chains      10.77% (lane 5.32%, top 24.51%)
   with scan_en tree   13.67% (lane 8.97%, top 25.53%), 606,481 of 4,437,088 um

At the top the 464 lane chain ends hold 271,840 um (u_lane3's alone about 106,000 um, with up to 13
repair buffers on a path) and the top's own chains 37,022 um. In the lane, 40,230 um of the 42,229 um of
chain wire is flop-to-SI distance on links that the flop's function shares. The scan_en trees hold
28,986 um in each lane and 12,757 um at the top.

Estimates on r34's placement for changes that were not made: south-edge ports below each lane pin give
about 6.2% without the scan_en trees, joining lane chains gives nothing under the 400-flop limit,
single-pass lane chains about 8.9%, and single-pass chains with test compression in each lane (two
channels each way) about 4.4%, to which the scan_en trees add about 2.9 points. The target is listed as
missed in signoff/pending.

Not run
-------

No sign-off run, flat timing or own check other than the targets check ran on r34.
