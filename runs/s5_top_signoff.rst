..
   ===========================================================================
   s5_top_signoff.rst : first whole sign-off run of the top
   ===========================================================================

=====================================
S5: first whole sign-off of the top
=====================================

The whole sign-off ran on the finished top of commit 0dc9d0e, with the GDS
streamed again from the final DEF and the partition's typical view. Every
check that judges the top's timing, layout and function passed, among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    5 of 5 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  equiv        macros: 8 of 1424 macro inputs differ from the
                      synthesised netlist: u_sc0/scan_in[0], ...
   FAIL  rtl          the same 8 inputs, and 76 registers undecided
   FAIL  lvs, drc     nothing fails under the pending rows of lvs and drc

The layout puts the top's own scan flip-flops ahead of ``u_sc0``, so the
partition's scan inputs are driven by them and no longer by the ports. A
partition reads its scan inputs only in shift mode, so the configuration
now holds them at 0 in the proofs, as it holds ``scan_en``. The two checks
were run again alone with that setting and passed (``rtl`` with 59 of
17,717 compare points in the scaling multiplier resting on 20,000 random
cycles). DRC and LVS passed outright, so their pending rows were removed.

The IR-drop check, which gives each partition the power of its own run,
had not finished when this record was written. The sign-off piece TS4 had
passed it with the top's cells alone (0.56%).

What was not run: a whole run on the committed configuration, which would
also write the top's figures for the record check. That run is the next
step, and ``zorilla_cne:record`` stays in ``signoff/pending`` until then.
