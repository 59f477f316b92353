..
   ===========================================================================
   t2_top_pin_access.rst : top rows, partition keep-outs and early tap clock
   ===========================================================================

=====================================================
T2: rows, partition keep-outs and the early tap clock
=====================================================

The committed flow was first rerun on the current partition views. Global
routing then stopped with congestion (GRT-0116) at the four corners where
the spine meets the west margin, and with ``-allow_congestion`` it left 479
gcell edges over the adjusted capacity, all within 20 um of the west edge
at y = 107 and y = 230. The layout picture showed 818 buffers and inverters
placed in the margin beside ``u_sc0`` and ``u_sc7`` and in the channels,
outside the spine. They were hold buffers of the tap inputs, which the
placer could not fit beside the west-edge registers, and their wires reached
the spine only through the corner gcells, where M7 has no free track and M5
carries the straps.

The markers of T1 were read from its report and the partition abstract.
All of them lay inside the partition outline, in the 0.5 um deep strip of the
M5 pins, which stand two M5 tracks apart. The abstract leaves M4 and M6 open
there, so the router dropped V4 and V5 vias onto the pins and jogged on M4
between them, against the partition's own shapes at the edge:

.. code-block:: text

   Metal Spacing  net:_06800_ inst:u_sc0  (28.931, 231.144) - (28.981, 231.168)  M4
   Cut Spacing    net:_05628_ net:_05631_ (34.584, 107.392) - (34.608, 107.424)  V5

The fixes, all in this run:

* Rows stand in the spine alone (800 rows removed), as the floorplan of the
  specification has it. Taps and cells no longer enter the margins and
  channels.
* Each partition gets routing obstructions on M1 to M4 over its outline,
  and on M6 over the strip between its pin edge and its first M6 supply pin
  (0.337 um). The pins are then reached on M5 alone, straight out of the
  edge.
* Signals and clocks route on M2 to M6. M7 holds only the straps and the
  reserved tracks and has no free track.
* The west-edge tap registers take their clock 40 ps ahead of the mean, so
  that fewer tap inputs need hold buffers (sign-off allows 50 ps).

With the rows removed alone, the hold repair after the tree stopped at its
buffer limit (5,291 buffers, hold -50.5 ps). The early tap clock brought the
tree's repair to 4,546 buffers and +9.7 ps. The table below compares the
rerun of the committed flow with this run.

=============================  ===================  ===================
Figure                         Committed flow       T2
=============================  ===================  ===================
Cells outside the spine        818                  0
Setup, hold after the tree     +41.9 ps, +10.1 ps   +36.5 ps, +9.7 ps
Global route, edges over the   479, at the corners  666, all with free
adjusted capacity                                   tracks, west end
Setup, hold at global route    not reached          +30.4 ps, +11.4 ps
Hold buffers in the layout     not counted          8,413
Detailed routing markers       28 (T1)              16, in 25 s
Area                           136,050 um2 (T1)     136,694 um2
=============================  ===================  ===================

The 16 markers left are M5 Metal Spacing between a partition pin and the
partition's own obstruction, two in each partition at ``res_data[9]`` and
``status[15]``, for example:

.. code-block:: text

   Metal Spacing  net:_05822_ inst:u_sc0  (103.224, 231.120) - (103.248, 231.620)  M5

The abstract merges the drawn M5 shapes of each pin group into wide
rectangles over the pins (87.744 to 92.760 um by 0 to 0.611 um here), and
the router flags two pins against them. The real partition shapes there are
clean. With those two rectangles removed, or with the abstract written
again with ``-bloat_factor 0`` or ``1`` beside ``-edge_detail 2.0``, the same
routed top checked with no marker. The partition's abstract therefore has
to change, and the top cannot mend this alone.

A fresh timing session on the extracted layout gave setup +44.9 ps and hold
+1.4 ps in the functional mode. The shift mode showed hold misses of up to
357 ps on the crossings between the two clocks, which run T3 takes up.
