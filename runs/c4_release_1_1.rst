..
   ===========================================================================
   c4_release_1_1.rst : release 1.1 by one make signoff of three steppings
   ===========================================================================

=====================================================================
M2 (SC6, CK4, TC8): release 1.1 by make signoff
=====================================================================

M2 is one ``make signoff SIGNOFF_FLAGS=--release STEPPINGS="a b c"
SIGNED=c NUM_THREADS=4``, started at 18:08:03 UTC from a clean clone of
commit 485254b with an empty build folder and no home folder, on a machine
of 15 cores and 47 GB. It rebuilt all three steppings from RTL to GDS, ran
stepping C's two sign-off configurations with ``--release``, and ran the
project's checks of all three steppings and the checks that hold steppings
A and B to release 1.0's checksums.

1. What the one command ran
===========================

=====  ========================  =============  ================================  ===================
Run    Job                       Flags          Verdict                           Time (UTC)
=====  ========================  =============  ================================  ===================
M2     ``signoff-layouts``       n/a            all three steppings built         18:08:03 to 18:13:09
SC6    ``cne_subcarrier_c``      ``--release``  SIGNOFF PASS, 29 passed           18:13:09 to 18:28:57
CK4    the project's checks      n/a            all eight jobs passed (below)     18:28:57 to 19:11:14
TC8    ``zorilla_cne_c``         ``--release``  SIGNOFF PASS, 30 passed           19:11:14 to 22:34:48
=====  ========================  =============  ================================  ===================

The whole command took 4 h 26 min 45 s (18:08:03 to 22:34:48 UTC by its
own time stamps in ``build/signoff_wall.txt``) and ended with "signoff: all
11 jobs passed". Each phase ran alone: the layouts, the one partition, the
checks one after another, then the one top. The memory of each job is run
MS5 (record ``c3_signoff_memory.rst``). The layouts of all three steppings took 5 min 6 s. Steppings A and B came
out at release 1.0's checksums (``check-released-a`` and
``check-released-b``: partition DEF ``a2f7261d``, top DEF ``010fa032``, GDS
``f4d83bc0``, ``ca4f3d69``, ``29540ac8`` and ``6688c175``), so the release
1.0 runs S13, SB4, S14 and TB6 still cover them; their sign-off
configurations, constraints, patches, RTL, model and testbenches are
unchanged since d6021e9, and none of their configurations ran again.
Stepping C's final layouts have the SHA-256 of the layouts that SC5 and TC7
signed off (partition DEF ``8a702083``, GDS ``0a228e35``; top DEF
``774c5890``, GDS ``9cb971ff``, compared with the main build folder).

2. Figures
==========

SC6 gave the figures of SC5 and TC8 those of TC7, to the digits that the
logs print, and both record checks compared their main figures with
``runs/signoff.csv`` (15 of 15 items each). TC8's levels check read SC6's
report in the same build folder.

=================================  ===============  ===============
Figure                             SC6              TC8
=================================  ===============  ===============
Setup slack, SS                    +26.8 ps         +45.8 ps
Hold slack, FF                     +6.5 ps          +10.2 ps
Power at the workload              68.649 mW        553.75 mW
Cells after synthesis              26,185           13,053
Timed endpoints                    23,566           24,270
=================================  ===============  ===============

TC8's other figures, from its report: static IR drop 2.04 mV (0.292%) on
VDD and 2.07 mV (0.296%) on VSS; clock slew 32.5 ps at TT; mutants 29 of 30
and 16 of 20 control mutants caught (survivors 12, 90, 97, 101 and 105, as
in TC7); line and branch coverage 99.7% and 99.6%; no router or DRC
violation, with the deck run on 463 of the die's 2,312 windows and 133,563
markers of the rules that stock blocks break too left unjudged. Its IR-drop
check took 12,209 s, its DRC check 3,840 s and its mutants 2,670 s. The
check lines and verdicts of SC6 and TC8, and the memory log of the run, are
in ``c4_release_1_1_excerpts.txt``.

3. The project's checks (CK4)
=============================

All eight check jobs passed one after another, each with up to three timing
sessions at once:

- ``check-released-a`` and ``check-released-b``: the six files above at
  their released checksums.
- ``check-own`` (stepping A, nine checks), ``check-own-b`` (ten, with
  check-top-frozen) and ``check-own-c`` (ten, with check-outline-a, which
  found both outlines and all 1,165 top ports to be stepping A's).
- Flat timing at SS between registers across the hierarchy: +26.4 ps
  (stepping A at 1.0 ns), +22.2 ps (B at 1.0 ns), +20.8 ps (C at 909 ps);
  hold at FF +8.8, +8.8 and +9.5 ps.
- Clock insertion of clk_dsp at SS: 507.8 to 604.3 ps (A), 508.1 to 604.3
  ps (B), 515.1 to 627.3 ps, mean 541.1, skew 112.2 ps (C).
- SLVT share: 5.8% and 3.7% (A), 6.3% and 3.7% (B), 7.3% and 7.0% (C).
- Scan shift through 8 chains of up to 677 (A) and 678 (B, C) flip-flops
  in a partition and 6,092 (A) and 6,100 (B, C) in the block.
- Noise-sum margins: 98.6 ps (A, at least 75 ps) and 22.2 ps (B).
- Stepping B's own equivalence job proved its final partition netlist
  equal to its patched RTL.

The clock-insertion, SLVT, scan and margin figures of steppings A and B are
those of CK2 (record ``r3_make_signoff.rst``), and stepping C's those of CK3
(record ``c2_stepping_c.rst``).

4. The frozen check of stepping B's top, tried again (FZ3)
==========================================================

With the same sign-off command (1.6d), the frozen check was run once more
at 18:16 UTC (``--only frozen``, a scratch configuration in the main work
tree, removed after the run) with stepping A's final top DEF as ``start``
and placement, pins, pin order and outline kept. It stopped as in FZ1 and
FZ2 with "frozen.start is the final layout itself". The four items stay in
``signoff/pending`` as tool items, and check-top-frozen stands in for them
(CK4 above).

5. Hand-off
===========

``make handoff`` on M2's build folder at 22:40 UTC wrote ``a``, ``b`` and
``c`` in 14 s, with stepping C's spare-cell lists of both levels, and found
the top's netlist, LEF and both SDC files of steppings A and B equal.

6. Continuous integration
=========================

``.ci/run`` passed on a clean clone of 6678f75 with an empty home folder and
8 threads in 1,026 s (13 passed, 0 failed), beside the last hour of TC8 and
TB7 (record ``c3_signoff_memory.rst``).
