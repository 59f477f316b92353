..
   ===========================================================================
   t1_top_route.rst : first routing of the top
   ===========================================================================

=============================
T1: first routing of the top
=============================

The top was synthesized with the partition as a black box timed by its
routed view (13,024 cells, SLVT 2.6%), floorplanned at 679.1 x 339.7 um
with the spine 123.7 um high and 8.64 um channels, and carried through
placement (WNS +40.9 ps), the clock tree (setup +37.7 ps, hold +10.0 ps)
and detailed routing. The reserved M7 tracks (3,537 blockages) were left
free of supply straps by construction.

Detailed routing took 11 minutes and left 28 violations, all at the
spine's corners next to the partitions, for example:

.. code-block:: text

   violation type: Cut Spacing      srcs: net:_05628_ net:_05631_   on Layer V5
   violation type: Metal Spacing    srcs: net:_06797_ inst:u_sc0    on Layer M5
   violation type: Lef58EolKeepOut  srcs: net:_05289_ inst:u_sc5    on Layer M5

They sit where top wires reach the partitions' 0.5 um pins on M4 and M5
at the partition edge. A wider placement region at the west end made
global routing fail, so it was returned to 20 um. The routed top was not
finished, and no GDS or sign-off run of the top exists yet.

The clock tree of the top balances against the partitions' internal
latency from their views, which gave 395 to 690 ps of insertion with 295 ps
of spread.
