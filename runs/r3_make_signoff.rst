..
   ===========================================================================
   r3_make_signoff.rst : one make signoff of both steppings, with --release
   ===========================================================================

==============================================================
M1 (S13, SB4, S14, TB6, CK2, FZ2): release 1.0 by make signoff
==============================================================

M1 is one ``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=4``, started
at 02:28:55 UTC from a clean clone of commit d6021e9 with an empty build
folder, on the machine of 15 cores and 47 GB that made L1 and S11 to TB5.
Commit d6021e9 differs from 7c16ecf, the last one that the release runs of
record ``r2_release.rst`` read, only in the pending list's wording, in
documents and in run records. The design, constraints, flow, testbenches,
sign-off configurations and recorded figures are the same.

1. What the one command ran
===========================

``make signoff`` first rebuilt both steppings from RTL to GDS (the target
``signoff-layouts``), then ran with ``make -k -j 4`` the four sign-off
configurations and the project's checks: both partitions side by side,
each top once its partition's run had passed (the top's power and levels
checks read the partition's report), and beside them ``make check-own``,
``make check-own-b``, both noise-sum margin checks and stepping B's own
equivalence job. Each sign-off run used 4 threads.

=====  ======================  =============  ===================================  ===================
Run    Configuration           Flags          Verdict                              Time
=====  ======================  =============  ===================================  ===================
S13    ``cne_subcarrier``      ``--release``  SIGNOFF PASS, 29 passed              02:32 to 02:48
SB4    ``cne_subcarrier_b``    ``--release``  SIGNOFF PASS, 30 passed              02:32 to 02:47
S14    ``zorilla_cne``         ``--release``  SIGNOFF PASS, 30 passed              02:48 to 06:20
TB6    ``zorilla_cne_b``       ``--release``  SIGNOFF PASS, 31 passed              02:48 to 06:14
CK2    the project's checks    n/a            all passed (below)                   02:32 to 03:05
=====  ======================  =============  ===================================  ===================

The layouts took 3.6 minutes (02:28:55 to 02:32:31). Their final DEFs and
GDS files have the checksums of L1 (partition DEF ``a2f7261d``, top DEF
``010fa032``, without the date line; GDS ``f4d83bc0`` and ``ca4f3d69`` for
the partitions of stepping A and B, ``29540ac8`` and ``6688c175`` for the
tops), so M1 signed off the layouts that S11 to TB5 read.

The whole command took 3 h 51 min (02:28:55 to 06:20:11 UTC by the
command's own time stamps in ``build/signoff_wall.txt``): the layouts 3.6
minutes, both partitions 15 minutes side by side, the project's checks
33 minutes beside the partitions and then the tops, and the tops 3 h 26 min (TB6) and 3 h
32 min (S14) side by side. The IR-drop check took 12,723 s of S14 and
12,385 s of TB6, the DRC check 3,837 s and 3,760 s. A CI run (section 5) and
``make handoff`` ran beside the tops. The excerpts of the four runs' logs
are in ``r3_make_signoff_excerpts.txt``.

2. Figures
==========

=================================  ==========  ==========  ==========  ==========
Figure                             S13         SB4         S14         TB6
=================================  ==========  ==========  ==========  ==========
Setup slack, SS                    +29.4 ps    +26.9 ps    +46.8 ps    +46.8 ps
Hold slack, FF                     +8.7 ps     +8.7 ps     +11.0 ps    +11.0 ps
Static IR drop, VDD                0.535%      0.535%      0.365%      0.365%
Power at the workload              62.52 mW    62.53 mW    504.6 mW    504.6 mW
Clock slew at TT                   34.3 ps     34.3 ps     31.6 ps     31.6 ps
Cells after synthesis              25,343      25,632      12,898      12,898
Die area (goal at most 16,700 and  16,563.8    16,563.8    229,346     229,346
231,000 um2)
Mutants caught, all and control    30, 19      30, 19      29, 16      29, 16
Coverage, lines and branches       99.8, 99.6  99.8, 99.6  99.7, 99.6  99.7, 99.6
Cells added or moved (goal)        n/a         162 of 300  n/a         0, at most 0
=================================  ==========  ==========  ==========  ==========

The figures equal those of S11, SB3, S12 and TB3 to the digits shown, and
each run's record check passed against ``runs/signoff.csv``. SB4's frozen check passed
7 of 7 items (162 cells added, 2 removed, none resized or moved, 322 nets
rerouted). TB6's frozen check passed its four items (ports, netlist,
clock tree and logic) with 0 changes, and noted for each of the four tool
items in ``signoff/pending`` that nothing fails under it; its goals check
passed eco_cells at 0 (at most 0), and its record check 16 of 16, eco_cells
among them. The levels check of S14 read S13's report and that of TB6
read SB4's, each as PASS. S14's and TB6's DRC ran the deck on 463 of the
die's 2,312 windows and left 132,493 and 132,524 markers of 11 rules that
stock blocks break too unjudged; the IR drop of VSS was 0.350% in both.

3. The project's checks (CK2)
=============================

Within the same ``make signoff``, on the same build:

- ``make check-own`` passed its nine checks on stepping A and
  ``make check-own-b`` its ten on stepping B, check-top-frozen among them
  ("build/zorilla_cne_b/6_final.gds equals build/zorilla_cne/6_final.gds
  outside the free cells"). SLVT share 5.8% and 6.3% in the partitions,
  3.7% at the top; scan shift through 8 chains of up to 677 (stepping A)
  and 678 (stepping B) flip-flops in a partition and 6,092 and 6,100 in the
  block; clk_dsp's insertion at SS from 507.8 to 604.3 ps (stepping A) and
  508.1 to 604.3 ps (stepping B).
- The noise-sum margin: 98.6 ps of setup slack at stepping A's noise sums
  (at least 75 ps), and 22.2 ps left at stepping B's, at
  ``u_spectra.u_noise_y.sum_high[6]``.
- Stepping B's own equivalence job: "build/cne_subcarrier_b/6_final.v
  equals the RTL of cne_subcarrier".

``make handoff``, run on the same build folder while the tops were being
signed off (at 04:06 UTC), wrote both hand-off folders in 10 s and found the top's
netlist, LEF and both SDC files of the two steppings equal.

4. The frozen check of stepping B's top, tried again (FZ2)
==========================================================

With the present sign-off command (1.6d), the frozen check was run once
more (``--only frozen``, a scratch configuration in the main work tree)
with stepping A's final DEF as ``start`` and placement, pins, pin order and
outline kept. It stopped as in FZ1 with "frozen.start is the final layout
itself": the two steppings' top DEFs are the same file, byte for byte
(MD5 ``11b03783``). The four items stay in ``signoff/pending`` as tool
items, and check-top-frozen stands in for them (CK2 above).

5. Continuous integration
=========================

``.ci/run`` passed on a clean clone of d6021e9 with an empty home folder
and 4 threads in 24 min 33 s, beside the two top runs of M1 (11 passed,
0 failed). It passed again on a clean clone of 9e076f4, the commit that
records M1, with 8 threads in 15 min 41 s on the idle machine (11 passed,
0 failed).
