..
   ===========================================================================
   p5_partition_pins.rst : partition pins at pitch, new abstract, sign-off
   ===========================================================================

====================================================
P5 and S6: partition pins at pitch, signed off again
====================================================

The partition's signal pins stood two M5 tracks (0.096 um) apart, where the
pin section of the specification asks for eight (0.384 um). The pin placer
now takes the distance in tracks from each level's settings, and the
floorplan check reports any two pins on one edge and layer that stand
closer. The same rebuild wrote the abstract for the top in a new form: its
M6 supply pins in segments of 5.4 um, one M5 strap pitch, and its
obstructions grown by one factor instead of ten, so that the M5 shapes behind
each pin group no longer merge over the pins. The partition's layout does not
depend on the abstract.

The flow ran twice, in a scratch build and in the main build, and gave the
same final DEF both times. The rebuilt routing script, which adds a hold
repair on the routed layout for levels that ask for it, left the partition's
DEF unchanged, since the partition asks for none.

.. code-block:: text

   worst slack max 21.69
   worst slack min 8.85
   [INFO DRT-0199]   Number of violations = 0.
   floorplan check of cne_subcarrier (routed): clean

The whole sign-off then passed (run S6, with ``--record``, which wrote the
partition's rows of ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS cne_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of S4 and S6 are listed below.

=======================  ==========  ==========
Figure                   Run S4      Run S6
=======================  ==========  ==========
Setup slack, SS          +22.2 ps    +29.4 ps
Hold slack, FF           +6.7 ps     +8.7 ps
Clock slew at TT         38.0 ps     34.3 ps
Static IR drop           0.535 %     0.535 %
Cells (logic)            25,343      25,334
Utilization              n/r         59.9 %
Power (workload)         62.5 mW     62.5 mW
Noise-sum margin         91.8 ps     98.6 ps
Mutants, all / control   30 / 30     100 % / 90 %
Coverage, lines          99.8 %      99.8 %
=======================  ==========  ==========

The timing views are written one corner a session, with the clock port's
driving cell replaced by an ideal transition. A fast view written with no
driving cell on any input was identical, table for table, to the one that
the flow writes, so the data inputs' driving cells in the SDC do not reach
the views.

The noise-sum margin is the project's own check (``make
check-noise-margin``), run on the layout of P5. What was not run here: the
project's checks that need the top as well (flat timing and the scan shift
through the top's chains) ran with the top's sign-off, in the record of runs
T5 to S7.
