..
   ===========================================================================
   s3_partition_signoff.rst : partition signed off in stepping A
   ===========================================================================

=======================================
S3: partition signed off in stepping A
=======================================

After the RAM clock fix (record S1) the partition was rebuilt from the RTL
(run P3: 25,540 cells, setup +15.8 ps and hold +2.6 ps at the router's own
extraction, no routing violation) and the whole sign-off ran on it. The
first whole run (S2) failed only ``drc``, ``lvs`` and ``record``: the GDS
was the one streamed before the rebuild, because the finish target did not
stream it again. The sign-off target now depends on the GDS, and the GDS
was streamed from the new layout. The decks then passed, and the run with
``--record`` gave the verdict below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed   slew/func/TT 40.1 ps (at most 60)
   PASS  ir           2 of 2 items passed     VSS 0.556 % (at most 2), 3.89 mV
   PASS  coverage     3 of 3 items passed     lines 99.8 %, branches 99.6 %
   PASS  mutants      2 of 2 items passed     30 of 30, control 18 of 20
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS cne_subcarrier: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures are in ``runs/signoff.csv``.

============================  =================  =================
Figure                        Run S1             Run S3
============================  =================  =================
Setup slack, SS               +23.6 ps           +22.6 ps
Hold slack, FF                +8.3 ps            +1.5 ps
Clock slew at TT              132 ps             40.1 ps
Gate-level runs passing       7 of 14            16 of 16
Power (workload)              not run            62.5 mW
Static IR drop                not run            0.556 %
============================  =================  =================

What stays weak or unchecked:

* Hold slack at FF is 1.5 ps. Flat timing at the top is expected to read a
  few ps worse inside a block, so this margin is thin.
* Two control mutants survive: the busy term of a cross-bank clock gate with
  ``update_write`` inverted, and the case match of ``TRANSFORM_X`` in the
  decision-power select of the sequencer. Both are under study with a
  better test.
* The paths into and out of the RAMs, their power and the IR drop rest on
  the typical-only RAM views and are estimates.
* The DRC deck ran on 36 of the die's 176 windows, as the sign-off command
  draws them, and 15,535 markers lie in the 11 rules that stock blocks also
  break, which the command does not judge.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
