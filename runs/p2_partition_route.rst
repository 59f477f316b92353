..
   ===========================================================================
   p2_partition_route.rst : partition from synthesis to routed layout
   ===========================================================================

========================================
P2: partition from synthesis to routing
========================================

The partition ran from the RTL of commit 67eaa51 through the flow of
commit 968fe5e to a routed layout. The stages gave the figures below.

=================  ===========================================================
Stage              Result
=================  ===========================================================
Floorplan          157.248 x 105.300 um, aspect 1.493, utilization 53.0%
Placement          WNS +18.2 ps, TNS 0, utilization 56%
Clock tree         latency 237 to 255 ps, skew 18 ps
Global route       WNS +14.5 ps, hold +9.9 ps, no overflow
Detailed route     0 violations, 190 mm of wire
Final              setup +17.7 ps, hold +8.0 ps (func), hold +8.0 ps (shift)
=================  ===========================================================

Earlier placements of the same floorplan had missed by 29.5 and 38.5 ps on
the cross-accumulator update (``u_spectra.u_cross_xo``). The select of the
applied term fans out to 64 bits and the 32-bit add that follows is mapped
as a ripple of about 14 full adders. A later RTL revision met timing with
the same floorplan, so the path was left as it is, and it is the first
place to look if timing moves.

Hold repair added about 4,100 buffers, most of them on scan links between
neighbouring flip-flops, because the repair runs with ``scan_en`` free so
that shift mode is repaired too.

What was not checked in this run: gate-level simulation and the clock
slew at the typical corner. Both failed at sign-off (record S1).
