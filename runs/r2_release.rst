..
   ===========================================================================
   r2_release.rst : sign-off of both steppings for release 1.0
   ===========================================================================

=======================================================
S9 to S12, SB1 to SB3, TB1 to TB5: release 1.0 sign-off
=======================================================

The release runs were made in two sessions, on two machines of 15 cores
and 47 GB each. Each run used 4 threads.

1. First machine (commits 2abfd8f to 61e16ba)
=============================================

A clean clone of commit 2abfd8f, with a build folder of its own, rebuilt
both steppings from RTL to GDS. The rebuild gave the same final DEFs as P5
and T7 (SHA-256 ``a2f7261d...`` and ``010fa032...``, without the date line)
and the same GDS checksums as the main build for both steppings'
partitions (``f4d83bc0...`` for stepping A, ``ca4f3d69...`` for stepping B),
since GDS is written with zero header times.

``make signoff SIGNOFF_FLAGS="--release --record"`` stopped at once: the
sign-off command compares a release run's figures with the recorded ones and
will not record in the same run. Stepping B had no recorded figures, so its
configurations first needed a recording run, and the runs were started by
hand from the clone:

=====  ======================  =============  ================================================
Run    Configuration           Flags          Verdict
=====  ======================  =============  ================================================
S9     ``cne_subcarrier``      ``--release``  SIGNOFF PASS, 29 passed
SB1    ``cne_subcarrier_b``    ``--record``   SIGNOFF PASS, 29 passed
SB2    ``cne_subcarrier_b``    ``--release``  SIGNOFF PASS, 30 passed
S10    ``zorilla_cne``         ``--release``  none: stopped with the machine
TB1    ``zorilla_cne_b``       ``--record``   none: stopped with the machine
=====  ======================  =============  ================================================

The first run of stepping B's top was killed by the kernel for want of
memory after 8 minutes, with both tops, both partitions and the project's
checks running at once (about 47 GB in use). A second one stopped at once:
its frozen check refused a start that is the final layout itself, since the
top's layout of stepping B is stepping A's, byte for byte. TB1 was the third
run, with no frozen table. S10 had passed every check but the IR drop,
levels, goals and record after 1 h 40 min; the machine was then shut down,
S10 and TB1 ended with it, and their reports were lost. SB1 recorded
stepping B's partition figures in ``runs/signoff.csv``.

S9 and SB2 used the partition testbench of commit 2abfd8f, before the
``+test=latency`` run was added (commit 5df5c9d); they caught 18 of 20
control mutants.

2. Second machine (commits 3a5bea3 and ce86d30)
===============================================

The build folder of the first machine was gone. A clean clone of commit
3a5bea3 rebuilt both steppings from RTL to GDS with
``make -j 3 signoff-layouts NUM_THREADS=4`` in 3.5 minutes (run L1). The
final DEFs and all four GDS files have the checksums of the first machine:

================================  ====================================
File                              SHA-256 (first eight digits)
================================  ====================================
Partition, final DEF              ``a2f7261d`` (without the date line)
Top, final DEF                    ``010fa032`` (without the date line)
Partition GDS, stepping A         ``f4d83bc0``
Partition GDS, stepping B         ``ca4f3d69``
Top GDS, stepping A               ``29540ac8``
Top GDS, stepping B               ``6688c175``
================================  ====================================

The runs were again started by hand, the partitions first, since the top's
power and levels checks read the partition's report:

=====  ======================  ==================================  =========  ==================================
Run    Configuration           Flags                               Commit     Verdict
=====  ======================  ==================================  =========  ==================================
S11    ``cne_subcarrier``      ``--release``                       3a5bea3    SIGNOFF PASS, 29 passed, 22 min
SB3    ``cne_subcarrier_b``    ``--release``                       3a5bea3    SIGNOFF PASS, 30 passed, 22 min
TB2    ``zorilla_cne_b``       ``--record --only`` size,           3a5bea3    figures recorded
                               placement, slack, exceptions,
                               constrained, routing; then power
S12    ``zorilla_cne``         ``--release``                       3a5bea3    SIGNOFF PASS, 30 passed, 3 h 56 min
TB3    ``zorilla_cne_b``       ``--release``                       ce86d30    SIGNOFF FAIL, 30 passed; failed:
                                                                              record alone, 3 h 55 min
TB4    ``zorilla_cne_b``       ``--record --only`` frozen,         ce86d30    eco_cells recorded
                               placement, goals
TB5    ``zorilla_cne_b``       ``--only`` frozen, placement,       7c16ecf    SIGNOFF PARTIAL, 4 passed,
                               goals, record                                  record among them
=====  ======================  ==================================  =========  ==================================

TB2 recorded stepping B's top figures with the checks that give them, since
a whole recording run and then a whole release run of the top (about 3 h 20
min each, most of it in the IR-drop check) did not fit one session. Its
power check first failed because stepping B's partition report was not yet
written; it was run again alone once SB3 had passed. Commits 3a5bea3 and
eba24dc hold the recorded figures. The sign-off configurations of S11, SB3
and S12 are the same at 3a5bea3 and ce86d30; the commits between them add
the top's frozen table of stepping B and check-top-frozen (section 4).

TB3 passed every check but record, which failed with "1 figures are not in
runs/signoff.csv (--record writes them): eco_cells". That figure belongs to
the top's goal of no cell added, removed or resized, which commit aba2907
added after TB2 had recorded; all 14 other figures agreed with the record.
TB4 recorded it (0), and TB5, run on the same layout with the recorded
file of commit 7c16ecf, passed the record check, 5 of 5. No whole run of
stepping B's top has given SIGNOFF PASS: a second release run takes about
4 hours, most of it in the IR-drop check (14,134 s in S12 and 13,410 s in TB3), and did
not fit the session after TB3. Stepping B's top was therefore not signed
off in these runs; run M1 (record ``r3_make_signoff.rst``) later gave it
SIGNOFF PASS.

3. Figures
==========

=================================  ==========  ==========  ==========  ==========
Figure                             S11         SB3         S12         TB3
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

The top's figures are the same in both steppings, since the top's layout
and its workload are the same and each partition copy counts with its own
run's power (62.52 and 62.53 mW). The IR drop is that of VDD; VSS reads
0.350%. S12's and TB3's DRC ran the deck on 463 of the die's 2,312
windows, as the check draws them, and did not judge 132,493 and 132,524
markers of 11 rules that stock blocks break too; neither found a fault,
also at the partitions' edges, where stepping B's abstract differs. TB3's
frozen check passed its four items with 0 changes, and its goals check
eco_cells at 0. The levels check of each top read its partition's release
run (S11, SB3) as PASS.

The partition's worst setup path of stepping A runs from
``u_sequencer.power_x[0]`` to ``u_spectra.power_acc_x[31]``; that of
stepping B from ``u_spectra.u_terms.noise_term[0]`` to
``u_spectra.u_noise_y.sum_high[4]``, a noise sum that the saturation feeds,
2.5 ps worse. Hold, drop and clock figures are the same. The frozen check of
SB3 passed on the ports, pins and their order, the outline, the clock tree
and the placement, with 162 cells added, 2 removed, none resized or moved,
and 322 nets rerouted. With ``+test=latency`` in the testbench, both
partitions caught 19 of 20 control mutants, where S9 and SB2 caught 18.

4. The frozen check of stepping B's top
=======================================

Trials with ``--only frozen`` on the rebuilt layouts, each in a folder of
its own:

- ``start`` = stepping A's final DEF, keeping ports, netlist, clock tree,
  logic, placement, pins, pin order and outline: the check stops with
  "frozen.start is the final layout itself", because stepping B's top DEF is
  a copy of stepping A's.
- ``start`` = stepping A's final netlist, keeping ports, netlist, clock tree
  and logic: 4 of 4 items passed, 0 changes each, with cells_added,
  cells_removed and cells_resized at 0. It measures no cells_moved, so the
  top's goal counts cells added, removed and resized (at most 0).

The top's configuration of stepping B takes the second form. Its
placement, pins, pin order and outline stand in ``signoff/pending`` as tool
items, and the project's check-top-frozen compares the two steppings' top
GDS files outside the partition in their stead: 176 cells, shape by shape on
every layer and instance by instance (1,163,124 instances in the top cell),
and the partition's bounding box. It passed on the layouts of L1 and failed
on ``tests/cases/top_frozen_bad.py``'s copy with one INVx1 moved by one
site. A release run of stepping B's partition in a scratch clone, with a
tool row under which nothing fails added to its pending list, gave SIGNOFF
PASS with a note on the row, so such rows leave a release run's verdict as
it is.

5. The project's checks
=======================

The project's checks ran in a second build folder on the second machine,
from the work tree of commit ce86d30 (whose flow inputs are those of
3a5bea3), with the layouts rebuilt there to the same checksums as L1
(run CK1):

- ``make check-own`` passed all nine checks on stepping A: floorplan, SLVT
  share (5.8% partition, 3.7% top), scan shift through every chain (up to
  677 flip-flops in a partition and 6,092 in a chain of the block),
  four-state simulation, flat timing (both modes at SS and FF), clock
  figures, clock-path slew guard, reserved M7 tracks and IR-drop feed
  points.
- ``make check-own-b`` passed all ten on stepping B, check-top-frozen among
  them: SLVT share 6.3% in the partition, scan shift through chains of up
  to 678 flip-flops in a partition and 6,100 in the block, and clk_dsp's
  insertion at SS from 508.1 to 604.3 ps (mean 533.2, skew 96.2).
- ``make check-noise-margin`` gave 98.6 ps at the noise sums of stepping A
  (at least 75), and ``make check-noise-margin-b`` 22.2 ps of setup slack
  left there in stepping B, at ``u_spectra.u_noise_y.sum_high[6]``.
- ``make cne_subcarrier_b-equiv`` proved stepping B's final partition
  netlist equal to the patched RTL.
- ``make handoff`` wrote both hand-off folders and found the top's
  netlist, LEF and both SDC files of the two steppings equal. The GDS
  checksums in them are those of L1 (``29540ac8`` and ``6688c175``).
- ``.ci/run`` passed on a clean clone of ce86d30 in 27 minutes with 4
  threads, beside the two top runs; check-top-frozen failed on its bad
  input there, as it should.

6. Wall time
============

From the start of the layouts to the last top verdict took 4 h 23 min
(21:26:10 to 01:49:44 UTC) on a machine of 15 cores and 47 GB, with each
run on 4 threads: the layouts 3.5 minutes, both partitions 22 minutes side
by side, the recording pieces of TB2 about 10 minutes, and both tops 3 h
55 min side by side. The project's checks (CK1) and a CI run ran beside
them.
