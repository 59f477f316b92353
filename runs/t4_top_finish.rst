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

   Short        net:_00142_ net:_07496_    (23.088, 127.717) - (23.088, 127.801)  M5
   Cut Spacing  net:net5700                (22.488, 210.624) - (22.488, 210.656)  V5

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

The sign-off pieces ran with a typical view of the partition written for
them outside the source tree, because the partition ships slow and fast
views only. Their results:

=======================================  ======  ===========================================
Checks                                   Result  Figures
=======================================  ======  ===========================================
slack, electrical, clocks, sdc,          PASS    setup +56.1 ps (SS), hold +9.0 ps (FF),
constrained, exceptions, parasitics,             port skew 29 ps of 50, clock slew 30.7 ps
corners
placement, macros, grid, routing,        PASS    0 router markers, 599,786 um of wire,
power, ir                                        4.96 mW, drop 0.56 % (top cells only)
=======================================  ======  ===========================================

The sign-off router check passes where laypnr's own checker still flags
the 64 pin markers, since it reads the partition's obstructions
differently. The abstract change of T2 remains open all the same.

Still open:

* With the committed configuration these checks stop at once: ``a macro's
  lib has no entry for TT``. The partition needs a typical view, and the
  top's ``[[macro]]`` entry a ``typical`` Liberty.
* The drop above counts the top's cells alone, because the analysis did not
  take the partition's power. ``[power]`` now gives each partition 62.5 mW,
  the power of its own sign-off run.
* The feed points stand on one strap of each net every 40 um in x, where
  the specification feeds every strap. A point on every strap (about 32,000
  a net) is beyond the run time of the analysis.
