..
   ===========================================================================
   t5_top_ir_drop.rst : partition current model, top rebuilt, sign-off
   ===========================================================================

===================================================
TI1 to S8: the top's IR drop, rebuild and sign-off
===================================================

Run TS5 read 3.52% of drop on VDD against the top's 1.0% share. The
solver's node list showed one node for each partition, and the current
file showed where the partitions' power entered the grid: along the M6
supply pins of each partition, towards three points of each pin, at its two
ends and its middle. The segments next to those points carried up to 9 mA.

.. code-block:: text

   M6,588.1760,253.6170,M6,588.5600,253.6170,8.990e-03
   M6,176.2720,253.6170,M6,176.7200,253.6170,8.632e-03

Each M6 pin of the abstract was one rectangle across the partition and two
end stubs, and the analysis draws a hardened block's power at the centre of
each pin shape. The partition itself draws current from each M6 pin through
its M5 straps every 5.4 um. The abstract now gives each pin as segments of
that length, the same metal in 30 pieces. On the layout of T4 with the
committed feed points, that abstract alone took the solver's first report
of VDD from 3.52% to 0.91% (trial TI1).

.. code-block:: text

   Worstcase IR drop: 6.34e-03 V
   Percentage drop  : 0.91 %

The partition was rebuilt with its pins at the planned pitch and the new
abstract (run P5, record ``p5_partition_pins.rst``), and the top with it.
Two more changes went into the top's layout: its pins stand three tracks
apart, and its ``clk_mon`` flip-flops lead the scan chains. The first top
(T5) routed with no marker, but sign-off's slack check (TS6) failed hold by
1.1 ps at FF on one monitor input:

.. code-block:: text

   fail hold/func/FF: -0.001083 ns (at least 0), mon_cfg_data[5] to u_mon_rx.fifo_data[5]$_DFF_P_/D

The register takes its clock 20 ps after the port's reference register,
and detailed routing had taken the last 5 ps that the repair at global
routing left. The routing stage now repairs hold once more on the extracted,
routed layout of a level that asks for it (the top, at 5 ps), and routes the
new buffers incrementally. T6 added 195 buffers that way and routed clean,
and TS7 passed slack, electrical and clocks.

===========================  ==========  ==========  ==========
Figure                       T4, TS4     T5, TS6     T6, TS7
===========================  ==========  ==========  ==========
Setup slack, SS (sign-off)   +56.1 ps    n/r         +82.0 ps
Hold slack, FF (sign-off)    +9.0 ps     -1.1 ps     +8.5 ps
Hold slack, flow's final     n/r         -2.7 ps     +10.2 ps
Router markers               64          0           0
Hold buffers                 8,804       n/r         4,784
Area (flow)                  136,757     136,430     136,450
===========================  ==========  ==========  ==========

The 64 markers of T4 at the partition pins are gone: the abstract's
obstructions no longer merge over the pins. The flow's final report of the
functional mode still shows setup paths of -3 ns from ``scan_in`` to the
synchronizers, which the shift mode's input delays leave behind when both
modes are read into one session. Sign-off reads each mode alone and finds
no such path.

The whole sign-off of T6 (run S7) passed the checks of timing, function,
power, DRC and LVS, and its IR-drop check measured 0.357% (below), but it
failed the routing check:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 5738 s
         fail rules/Lef58EolKeepOut/M5: 1216 in .../routing/violations.txt: _05407_ and inst:u_sc7 at 65.664 106.412 um, ...

There were two markers at each of 76 pins in every partition copy. The
abstract written with its obstructions grown by one factor repeats each
signal pin's own metal as an M5 obstruction that reaches 15 nm past the
pin, and the top's wire that ends on the pin then breaks the end-of-line
keep-out (0.031 um ahead of a line end on M5) against it. The router's own
check did not report them. The abstract now leaves out every obstruction
that lies on a signal pin and is no wider than it (208 in the partition).
The top's later stages had not been rebuilt, because their signatures did
not include the partition's views; they now do, and T7 is the top routed on
the new abstract. Its sign-off pieces TS8 (routing and slack) passed, and
the whole sign-off S8 ran on it and passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6112 s
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS zorilla_cne: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

Its main figures are listed below. The run wrote them to
``runs/signoff.csv``.

===========================  ==========
Figure                       Run S8
===========================  ==========
Setup slack, SS              +46.8 ps
Hold slack, FF               +11.0 ps
Static IR drop               0.365 %
Power (workload)             504.6 mW
Clock slew at TT             31.6 ps
Port skew                    28.8 ps
Router markers, DRC          0, 0
Mutants, all / control       29 / 30, 16 / 20
Coverage, lines / branches   99.7 % / 99.6 %
Cells (synthesis)            12,898
===========================  ==========

The first solve of S8's IR-drop check read 0.89% on VDD and 0.85% on VSS,
and the second, which the check reports, 0.36% and 0.35%. The second solve
takes larger source boxes than the first, which reach further along the
straps.

The IR-drop check spends most of a whole run. It solves each net twice,
about 70 minutes apart with 1,989 sources and 18 minutes apart with 504
(one strap in 64, a trial), and reports the second solve, which reads well
below the first: on T6 (S7) the first solves read 0.80% on VDD and 0.86% on
VSS, the second 0.33% and 0.36%, and the check's figure was 0.357%. The
drops quoted above for TS5 and TI1 are first solves, since neither run
reached the second. S7 failed on routing, and on its stale pending rows for
the IR drop and the record, under which nothing failed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 12210 s
           fail pending/*: nothing fails under the pending row zorilla_cne:ir: remove the row
   SIGNOFF FAIL zorilla_cne (not signed off): 26 passed; failed: routing, ir, record

===========================  ==========  ==========
Figure                       T6, S7      T7, TS8
===========================  ==========  ==========
Setup slack, SS (sign-off)   +82.0 ps    +46.8 ps
Hold slack, FF (sign-off)    +8.5 ps     +11.0 ps
Router markers (sign-off)    1,216       0
Hold slack, flow's final     +10.2 ps    +10.9 ps
===========================  ==========  ==========

