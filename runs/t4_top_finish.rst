..
   ===========================================================================
   t4_top_finish.rst : top on partition run P4, finished, GDS and sign-off
   ===========================================================================

=====================================================
T4: the top on partition P4, finished and signed off
=====================================================

This run took the partition of run P4, whose outline grew to 158.112 x
104.76 um, and the constraints of T3 with the scan ports bounded. The top's
outline became 677.376 x 338.580 um with a spine of 124.20 um. Its first
route left 74 markers: 64 of the kind that T2 traced to the partition
abstract, now eight in each partition, and ten in the spine at the two
corners where the tap register region of ``u_sc0`` and ``u_sc7`` met the
west-edge region:

.. code-block:: text

   Short        net:_00142_ net:_07496_  at (23.09, 127.72)  M5
   Cut Spacing  net:net5700              at (22.49, 210.62)  V5

Both partition regions started at 2% of the partition width, 12.7 um from
the west edge, inside the 20 um west-edge region. Two register banks and
their hold buffers shared those corners, and the wiring there filled every
layer. The partition regions now start at the east edge of the west-edge
region. The tap pins of ``u_sc0`` and ``u_sc7`` lie 18.8 to 32.4 um from
the west edge, so the registers still stand within 20 um of them.

The stages of the run are listed below. Slacks are the flow's own.

====================  =========  ========  ==================================
Stage                 Setup      Hold      Notes
====================  =========  ========  ==================================
Synthesis             +7 ps      n/a       12,989 cells, 5,406 registers
Placement             +11.6 ps   +11.7 ps  1,040 and 1,040 cells in regions
Clock tree            +41.3 ps   -18.8 ps  hold repair stopped at 5,349
                                           buffers (its limit)
Global route          +42.0 ps   +6.0 ps   495 edges over the adjusted
                                           capacity, all with free tracks
Detailed route        n/a        n/a       64 markers, all at partition pins
Final                 n/a        n/a       8,804 hold buffers, 136,757 um2
====================  =========  ========  ==================================

Fill, extraction, the final netlist and DEF come from ``make
zorilla_cne-finish``, and ``make zorilla_cne-gds`` merges the partition's
GDS into the top's. The DEF leaves each partition as an empty cell, which
the partition's GDS fills, while the kit's cells and vias of both levels
stay one cell each (399 cells before P4, 407 after). The reserved-track
check passes: none of 3,528 reserved tracks holds any of the top's M7
wires, vias or pins.

The sign-off ran in pieces on this layout with the committed configuration,
once the partition's typical view was added. Their results:

=======================================  ======  ===========================================
Checks                                   Result  Figures
=======================================  ======  ===========================================
slack, electrical, clocks, sdc,          PASS    setup +56.1 ps (SS), hold +9.0 ps (FF),
constrained, exceptions, parasitics,             port skew 29 ps of 50, clock slew 30.7 ps
corners
placement, macros, grid, routing, power  PASS    0 router markers, 599,786 um of wire,
                                                 505 mW with 62.5 mW a partition
drc, lvs                                 PASS    0 markers in 463 of 2,312 windows, 0
                                                 opens in 30,340 nets, 0 shorts
ir                                       FAIL    VDD 3.52 % with the committed feed
                                                 points, 2.11 % with four times as many
                                                 (limit 1 %), VSS not reached
=======================================  ======  ===========================================

``drc`` and ``lvs`` failed only on their rows in ``signoff/pending``, under
which nothing failed, and those rows have since been removed. The 134,286
markers of the deck that it does not judge lie in rules that stock blocks
break too.

The sign-off router check passes where the router's own checker still flags
the 64 pin markers, since it reads the partition's obstructions
differently. The abstract change of T2 remains open all the same.

The drop was first taken with one feed point of each net every 40 um in x
and y (153 points). With the top's cells alone (5 mW) it read 0.56 %, and
with each partition at the 62.5 mW of its own sign-off run it read 17.6 %:
each point then carried up to 23.5 mA into a 0.032 um strap. The
specification feeds every strap at y = 15 + 40 n um, and the analysis time
grows with the number of points. The table below lists the settings that
were run on this layout.

================================================  ========  ====================
Feed points of each net                           VDD drop  Run time, VDD
================================================  ========  ====================
1 strap in 208 (40 um), on the rows               17.6 %    minutes
1 strap in 4, on the rows                         2.15 %    over 2 hours
1 strap in 4, on the V6 via nearest each row      2.11 %    stopped at 30 min
1 strap in 16, on the V6 via nearest each row     3.52 %    stopped at 54 min
================================================  ========  ====================

The drops are those of the solver's report for VDD. After it the check
works through the points for an hour or more, and none of the runs with
dense points reached VSS in the time given to them. The committed
configuration takes one strap in 16, each point on the V6 via nearest to
its row, at most 2.7 um away.

With one strap in four on the rows, the worst nodes lie in the middle of
``u_sc0`` to ``u_sc3``, between two rows of points, and the largest
current, 5.4 mA, runs on M6 at the west edge of ``u_sc5``. This points to
the analysis drawing each partition's power near the ends of its M6 supply
pins rather than along them. The specification's 2.2 mV for the straps
assumes that each partition draws its current along the straps. The top's
drop therefore stays open: either the partition's power is modelled over
its supply pins, or the feed plan of section 7.4 changes.
