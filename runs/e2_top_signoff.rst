..
   ===========================================================================
   e2_top_signoff.rst : tops of the mended layouts, assertion arming
   ===========================================================================

=====================================================================
Tops of the mended layouts and the arming of the RTL assertions
=====================================================================

The runs are S18 to S20, TB8, SB10, TC10, TD2, AS1, WC1, SR1, FZ5, FZ6, CI4
and MS7. All ran on a machine of 15 cores and 47 GB, with 4 threads a job,
on the layouts of run LM7, which no run here changed.

1. Tops side by side (S18, TB8, TC10, TD2, MS7)
===============================================

S18 (stepping A's top) and TC10 (stepping C's top) started together at
21:43 UTC with ``--record`` on commit 1e8debb. TB8 (stepping B's top)
started at 21:59 with the kernel's out-of-memory score at 1000, so that it
would be stopped first. The machine's used memory (``free``, sampled every
5 s) then reached 47,913 MiB of 48,327 MiB at 22:12:59, while S18 and TC10
ran their timing sessions and DRC windows and TB8 its early checks (MS7).
Each sign-off process alone held 6 to 8 GB through the whole run. TB8 was
stopped at 22:16, since a fourth top could not run beside three, and TD2
(stepping D's top, ``--record``) started in its place.

S18 failed its gate-level check on the synthesized netlist:

::

   FAIL  gatesim      7 of 14 items passed, 2412 s
         fail synth/test=workload,seed=1: fails from seed3: %Error: cne_fft_engine.sv:383:
           Assertion failed in zorilla_cne_tb.dut.u_u_sc3.u_engine_error: 'assert' failed.

Seven runs failed from the third random start state, three cycles in, at the
engines' ``one_access`` assertion, and passed from all ones and the first
two starts. This is the weakness that stepping C's patch had mended for
stepping C (record ``c2_stepping_c.rst``): the assertions armed at the
first cycle with the module's reset low, and a random start of the six
reset registers can give such a cycle before the real reset arrives. The
released layouts of steppings A and B drew starts that passed, and the
mended netlist does not. S18 was stopped at 22:47, with 23 checks passed.

2. Assertion arming in every stepping (AS1, S19, SB10, S20)
===========================================================

Stepping C's patch moved into the RTL of stepping A (commit 30dba06), so
every stepping's assertions now arm after 16 cycles of reset in a row, and
``eco/stepping_c`` holds no patch. AS1 synthesized stepping A's partition
from the new RTL in a scratch folder: the netlist is byte-identical to
LM7's, since the arming registers feed only assertions. Stepping B's
partition netlist, synthesized again by ``make cne_subcarrier_b-synth``, is
byte-identical too, and stepping C's RTL copy is unchanged, so no layout
changed.

S19 and SB10 ran the partition sign-off of steppings A and B with
``--record`` on the new RTL, since its assertions are read by their benches.
Both gave their earlier runs' figures:

::

   SIGNOFF PASS cne_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========  =====  =======  =======  ==========  =========
Stepping   Run    Setup    Hold     Power (mW)  Mutants
=========  =====  =======  =======  ==========  =========
A          S19    +21.7    +6.4     62.45       29, 19
B          SB10   +17.4    +6.4     62.46       29, 19
=========  =====  =======  =======  ==========  =========

Steppings C's and D's partition runs SC9 and SD7 read the same files as
before and stand. S20, stepping A's top with ``--record`` on the new RTL,
started at 23:13 with TC10 and TD2 still running. Its gate-level check
passed 14 of 14.

3. Top results (TC10, TD2, S20)
===============================

TC10 gave SIGNOFF PASS on stepping C's top of LM7, with the levels of
SC9's report. Its IR check ended at 19,800 s and the run at 5 h 32 min,
against 3 h 24 min for TC8 beside one other top: each sign-off process
does its own work on one core, and three ran at once here.

::

   PASS  ir           2 of 2 items passed, 19800 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS zorilla_cne_c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===============  ===============
Figure                              TC8 (release)    TC10
==================================  ===============  ===============
Top cells                           13,053           13,362
Setup slack, SS                     +45.8 ps         +44.1 ps
Hold slack, FF                      +10.2 ps         +10.9 ps
Power at the workload               553.75 mW        554.07 mW
Static drop, VDD and VSS            0.292%, 0.296%   0.311%, 0.305%
Clock slew at TT                    32.5 ps          26.5 ps
Mutants, all and control            29 and 16        28 and 16
Coverage, lines and branches        99.7%, 99.6%     99.7%, 99.6%
==================================  ===============  ===============

TC10's mutant check proved two further mutants of the draw over all modules
equivalent and set one of the control draw aside by its rule for RAM pins.

TD2 gave SIGNOFF PASS on stepping D's top, with the levels of SD7's report,
its frozen check as in TD1 and the figures of TC10 but for the power. Its
IR check ended at 19,991 s.

::

   PASS  frozen       4 of 4 items passed, 90 s
   PASS  ir           2 of 2 items passed, 19991 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS zorilla_cne_d: 30 passed; not applicable: antenna, rebuilt, faults, record

==================================  ===============  ===============
Figure                              TD1              TD2
==================================  ===============  ===============
Setup slack, SS                     +45.8 ps         +44.1 ps
Hold slack, FF                      +10.2 ps         +10.9 ps
Power at the workload               554.55 mW        554.87 mW
Static drop, VDD and VSS            0.292%, 0.296%   0.311%, 0.305%
Clock slew at TT                    32.5 ps          26.5 ps
Mutants, all and control            29 and 16        28 and 16
eco_cells                           0                0
==================================  ===============  ===============

S20 gave SIGNOFF PASS on stepping A's top, on the RTL of 30dba06 with the
levels of S19's report, from 23:13 to 04:45 UTC. Its gate-level check
passed 14 of 14, and its IR check ended at 19,467 s.

::

   PASS  gatesim      14 of 14 items passed, 2432 s
   PASS  ir           2 of 2 items passed, 19467 s
   SIGNOFF PASS zorilla_cne: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===============  ===============
Figure                              S14 (release)    S20
==================================  ===============  ===============
Setup slack, SS                     +46.8 ps         +58.0 ps
Hold slack, FF                      +11.0 ps         +6.5 ps
Power at the workload               504.6 mW         504.81 mW
Static drop, VDD and VSS            0.365%, 0.350%   0.350%, 0.351%
Clock slew at TT                    31.6 ps          23.6 ps
Mutants, all and control            29 and 16        28 and 16
==================================  ===============  ===============

The tops' mutant checks draw afresh on the mended RTL. Stepping A's leaves
5, 12, 90, 98 and 102, and steppings C and D leave 5, 12 and 90 of their
draws. Mutant 5 is new: it inverts ``release_armed`` when a stale burst is
discarded, which is equivalent, since a discard happens only while the
sequencer is idle before an X transform, and the next Y transform writes
``release_armed`` again before a read can use it. The specification's
survivor table lists each.

4. Other runs (WC1, SR1, FZ5, FZ6, CI4)
=======================================

WC1 is ``make test-window-count test-window-count-fault`` on commit 9a31825.
The partition bench's run of 18 windows passed, and with bit 4 of the
window number stuck at 0, partition mutant 28, it failed at the first
header of window 16:

::

   BENCH window_count: 18 windows, numbers 0 to 17, in 658423 cycles
   BENCH PASS
   test-window-count: fails on header_number_bit4_stuck: ERROR cycle 620708: record 64 beat 0:
     expected 00020010 last 0, got 00020000 last 0

SR1 is ``make spare-report-d`` and ``make doc-picture-d`` on LM7, for the
specification's sections 14.4 and 14.5.

FZ5 and FZ6 tried the frozen check of stepping D's and stepping B's top
again with the base stepping's top DEF as start, in scratch configurations
with ``--only frozen``. Sign-off 1.6d still refuses both ("frozen.start is
the final layout itself"), so the pending rows stay.

CK6 is ``make check-own-c`` on LM7, after the tops' runs: all ten checks
passed. Flat timing of stepping C's top with its eight partitions gave a
setup WNS of +13.1 ps (SS) and a hold WNS of +8.9 ps (FF) between
registers, the SLVT share is 9.8% in the partition and 6.1% at the top,
and the scan shift runs compared 256 bits on each of the top's chains of
6,098 to 6,107 flip-flops with no mismatch. Its clock insertion figures
are in the integration notes. ``clk_mon`` now reaches its flip-flops 252.8
to 260.2 ps after the port at SS, against 188.6 to 197.9 ps on stepping C's
layouts before the mend (CK3).

CI4 ran ``.ci/run`` on a clean clone of commit a46777e: 19 passed, 0
failed, in 46 min 28 s, beside three top sign-offs.

5. Not run
==========

Stepping B's top has not run on LM7. No configuration of the mended layouts has run with
``--release``. The project's checks of steppings A, B and D and ``make handoff`` have not
run on LM7, so stepping A's clock insertion figures in the integration
notes and sections 14.7 to 14.9 of the specification are of the layouts
before the mend.
