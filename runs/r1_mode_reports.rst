..
   ===========================================================================
   r1_mode_reports.rst : timing reports of each mode in its own session
   ===========================================================================

==================================================
P6 and T8: each mode timed in a session of its own
==================================================

The finishing stage read the shift SDC and then the functional SDC into one
session, and reported each mode after reading it. A second SDC replaces
only what it sets again. The functional SDC bounds the scan inputs and the
resets by ``set_max_delay`` and gives them no input delay, so the shift
mode's 3,000 ps input delays stayed on these ports, and the top's final
functional report listed paths of -3 ns that no mode has. Sign-off, which
times each mode alone, found none. The report of T7 (main build):

.. code-block:: text

   tns max -54230.66
   wns max -3043.17
   worst slack max -3043.17
   worst slack min 10.93
   Startpoint: scan_in[0] (input port clocked by clk_dsp)
   Endpoint: u_reset_ctrl.u_sync_dsp_mon.sync_meta$_DFF_P_

The earlier stages reported the functional mode only, with the settings of
the repair steps (scan enable free), and the top's report at global routing
came from a session that also held the shift mode for hold repair.

A trial that read each mode as a mode of the session, as the routing stage
does for the top's hold modes, was not kept. Its log ends in the error that
the routing stage's choice of libraries, by the corner code in their file
names, gives on the partition. The RAM macros' one Liberty file for both
corners carries no corner code, so the partition's finishing stage stopped
while it defined the shift mode, after the functional report had been
written. Two more hazards of that form were seen here. A mode defined
after the parasitics were read is timed without them (shift setup
+6,572 ps and hold -24.2 ps on the top's final layout, against +6,118 ps
and +10.9 ps alone). A mode also stays in the session once it is defined,
so a report mode added at global routing would steer the top's hold repair
on the routed layout.

Each stage now saves its layout, and make then times it once for each mode
in a session of its own (``flow/common/report.tcl``). That session loads the
stage's database, reads the one SDC and the stage's own parasitics:
placement estimates at ``3_place`` and ``4_cts``, routing estimates at
``5_global_route`` from a database that the routing stage writes right
after global routing, and the extracted SPEF at ``6_final``. The reports are
``reports/STAGE_MODE.timing.txt`` with their area and threshold-voltage
counts. The stage scripts no longer time the layout, and their repair steps
read the same constraints as before. The clock skew report of ``4_cts``
stays in the stage, on the repair's constraints.

The port budgets take their reference register when the SDC is read, so the
report sessions keep the order of the stages: the final SDC is read after
the SPEF, and the earlier ones before the estimates. Read before the SPEF,
the old report's ``scan_in[0]`` path moved by 8.9 ps. Before the change, a
report session that read each stage's own constraint state reproduced the
old reports byte for byte at every stage of both levels (apart from the
mode label in the top's report at global routing).

The first version also left out the routing estimate ahead of detailed
routing, whose only reader seemed to be the report. The partition's routed
DEF then changed (``9e46059a...`` to ``410e0103...``), because detailed
routing reads these estimates, so the estimate stays.

1. Layout
---------

Both levels were rebuilt from synthesis in a separate build folder with
four threads (runs P6 and T8):

.. code-block:: text

   make BUILD=build/alt_reports NUM_THREADS=4 cne_subcarrier-finish
   make BUILD=build/alt_reports NUM_THREADS=4 zorilla_cne-finish

The final DEFs have no date line and were compared whole with those of the
main build (``cmp`` and SHA-256). The partition's views and the top's
synthesized netlist came out the same as well. The DEFs of every earlier
stage also matched.

==============  ================================================================  =========
Level           SHA-256 of 6_final.def, main build and P6 or T8                   Result
==============  ================================================================  =========
cne_subcarrier  a2f7261dd9ce5e33ae2f1531517645b2113838c69a2f3602b2f7c2b1fa35adcc  identical
zorilla_cne     010fa032c4527b733f1a4ffeb1224bb7abb0f99507306bfb3bcfc834dde752ca  identical
==============  ================================================================  =========

2. Reports
----------

The top's final functional report (T8) now reads:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 34.32
   worst slack min 10.93
   Startpoint: u_sc7 (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: scan_out[5] (output port)

The figures of every stage of P6 and T8 are listed below, in ps. Setup is
the worst slack at SS and hold the worst slack at FF. Every TNS is 0 except
that of the partition's functional mode at ``3_place`` (-58.6 ps).

==============  ==============  ==========  ==========  ===========  ==========
Level           Stage           Setup func  Hold func   Setup shift  Hold shift
==============  ==============  ==========  ==========  ===========  ==========
cne_subcarrier  3_place         -20.35      -5.34       +6,504.72    -5.34
cne_subcarrier  4_cts           +4.02       +9.96       +6,413.37    +9.96
cne_subcarrier  5_global_route  +18.00      +10.35      +6,403.76    +10.35
cne_subcarrier  6_final         +21.69      +8.85       +6,411.50    +8.85
zorilla_cne     3_place         +23.62      +10.83      +6,371.36    +10.83
zorilla_cne     4_cts           +35.47      +10.01      +5,938.87    +10.01
zorilla_cne     5_global_route  +34.44      +9.29       +5,989.76    +9.29
zorilla_cne     6_final         +34.32      +10.93      +6,118.43    +10.93
==============  ==============  ==========  ==========  ===========  ==========

The old and new figures of the final stage are listed below.

=======================  ==========  ==========  ==========  ==========
Final report             P5          P6          T7          T8
=======================  ==========  ==========  ==========  ==========
Setup, functional        +21.69      +21.69      -3,043.17   +34.32
TNS, functional          0           0           -54,230.66  0
Hold, functional         +8.85       +8.85       +10.93      +10.93
Setup, shift             +6,411.50   +6,411.50   +6,118.43   +6,118.43
Hold, shift              +8.85       +8.85       +10.93      +10.93
=======================  ==========  ==========  ==========  ==========

The partition's SDCs set the same ports in both modes, so its final reports
did not change. Only the top's functional report had carried the other
mode's delays.

3. Not run
----------

Sign-off was not run again: both layouts are those that S6 and S8 signed
off, whose reports hold the same DEF hashes. The GDS, the top's hand-off
views and the placement checks were not made in the separate build folder.
