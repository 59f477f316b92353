..
   ===========================================================================
   c3_signoff_memory.rst : memory of make signoff's jobs and its schedule
   ===========================================================================

===========================================================
MS1 to MS6: the memory of make signoff and its schedule
===========================================================

A check of release 1.0 on a machine of 15 cores and 47 GB ran ``make
signoff`` with both top sign-offs beside the project's clock-figure checks,
and the kernel's out-of-memory killer stopped stepping B's top about 30
minutes in (exit 137). The sign-off processes of the tops took 11 to 14 GB
each, their routing tiles 5 to 6 GB more at times, and each of the three
timing sessions of the checks about 4.5 GB. The same configuration passed
when run alone. ``make signoff`` now runs in phases, each a make of its own,
and logs the peak memory of every job to ``build/signoff_memory.txt``.

1. Schedule
===========

The phases of ``make signoff`` are listed below, with the peak memory that
was measured for each kind of job (runs MS1, MS5 and MS6).

=====  ===================================  ==========  =====================================
Phase  Jobs                                 At once     Peak memory
=====  ===================================  ==========  =====================================
1      Layouts of the chosen steppings      1           3.1 GiB measured (A and B from RTL)
2      Partition sign-offs                  up to 3     8.5 GiB measured for one (C, 4 threads)
3      The project's checks                 1 job, up   12.3 GiB measured (``check-own``, 3
                                            to 3        sessions), 0.7 GiB for a noise-sum
                                            sessions    margin check
4      Top sign-offs                        up to 2     18.1 GiB (TC8, stepping C) and 20.2
                                                        GiB (TB7, stepping B) measured whole;
                                                        37.5 GiB of the machine with both
                                                        side by side (MS6)
=====  ===================================  ==========  =====================================

The checks never run beside a top sign-off, and at most two tops run at a
time. Two tops side by side took at most 37.5 GiB of the machine's 47 GiB
(MS6, below), 5 minutes into both runs, so the schedule fits the machine
with about 9 GiB to spare; phases 1 to 3 take at most 13.2 GiB. With three
steppings the tops take two waves of about 3.5 hours, about 8 hours in all. ``STEPPINGS`` chooses the steppings to build
and check, and ``SIGNED`` those whose configurations run, so a release that
changes stepping C alone runs ``STEPPINGS="a b c" SIGNED=c``: three layouts,
one partition, the checks of all three, one top, and ``check-released`` for
steppings A and B.

2. Measurements
===============

Each job runs under ``scripts/peak_memory.py``, which sums the proportional
set size of the job's whole process tree, sampled at most 2 s apart, and
keeps the processes that a job leaves behind in the count. The machine's
cgroup v2 hierarchy has no memory controller, so the script could not read
``memory.peak``, and every line says how it was measured. MS1 measured the
jobs below in a scratch clone, one at a time, with at most 4 threads.

==============================  ==========  ====================  ==========
Job                             Peak GiB    Start (UTC)           Samples
==============================  ==========  ====================  ==========
``signoff-cne_subcarrier_c``    8.485       12:13:28              462
``check-own``                   12.264      12:34:37, 12:57:40    507, 506
``check-noise-margin``          0.656       13:15:28              13
``signoff-layouts`` (A, B)      3.122       13:20:56              84
==============================  ==========  ====================  ==========

MS2 sampled the process tree of the top's run TC7 every 5 s from 14:56 UTC,
after its DRC check, to its end. Its earlier phases, the routing tiles
among them, were not measured. Its process tree peaked at 12.4 GB in that time, and the machine's used memory at 24.4 GB.

MS3 ran ``make signoff STEPPINGS="a b c" SIGNED=`` (no sign-off
configuration) from a clean clone of commit 2cb3d7e with an empty build
folder, 4 threads, beside TC7. It built all three steppings from RTL to GDS
and ran the project's checks of all three, one job after another. Every job
passed by its own log, with the peaks listed below. The logger of the whole
run then failed 35 minutes in, as its sampling interval overflowed after
some 1,000 samples, so the verdict line listed ``check-own-c`` as not
passed, which was still running and passed 12 minutes later. The interval is
now bounded (commit 84be920), and MS4 repeats the run.

===========================  ==========  ====================  ==========
Job (MS3)                    Peak GiB    Start (UTC)           Time
===========================  ==========  ====================  ==========
``signoff-layouts`` (A B C)  3.272       15:49:20              5 min 55 s
``check-own``                12.736      15:55:15              13 min 4 s
``check-noise-margin``       0.659       16:08:19              25 s
``check-own-b``              12.742      16:08:44              13 min 18 s
``check-noise-margin-b``     0.660       16:22:02              20 s
``cne_subcarrier_b-equiv``   0.922       16:22:22              11 s
``check-own-c``              13.184      16:22:33              14 min 16 s
===========================  ==========  ====================  ==========

The machine's used memory, sampled every 5 s from 14:56 UTC beside TC7,
through a CI run of the project (15:26 to 15:45) and MS3, peaked at 21.2 GB.

MS4 repeated MS3 in the same clone at commit 84be920, on its layouts
(which were not rebuilt, 2 s). All nine jobs passed and the verdict line
read ``signoff: all 9 jobs passed`` (16:40:41 to 17:20:49 UTC). The checks
took 12.70 GiB (``check-own``), 12.76 GiB (``check-own-b``) and 13.19 GiB
(``check-own-c``), and the whole run peaked at 13.20 GiB over 1,141
samples, since its jobs ran one after another.

MS5 is the memory log of release 1.1's ``make signoff SIGNOFF_FLAGS=--release
STEPPINGS="a b c" SIGNED=c NUM_THREADS=4`` (run M2, record
``c4_release_1_1.rst``), from a clean clone of commit 485254b with an empty
build folder. All eleven jobs passed ("signoff: all 11 jobs passed"), one
phase after another, in 4 h 26 min 45 s (18:08:03 to 22:34:48 UTC):

==============================  ==========  ====================  ==============
Job (MS5)                       Peak GiB    Start (UTC)           Time
==============================  ==========  ====================  ==============
``signoff-layouts`` (A B C)     3.165       18:08:03              5 min 6 s
``signoff-cne_subcarrier_c``    8.130       18:13:09              15 min 48 s
``check-released-a``            0.004       18:28:57              0 s
``check-own``                   12.722      18:28:57              13 min 47 s
``check-noise-margin``          0.659       18:42:44              18 s
``check-released-b``            unmeasured  18:43:02              1 s
``check-own-b``                 12.766      18:43:03              13 min 5 s
``check-noise-margin-b``        0.660       18:56:08              20 s
``cne_subcarrier_b-equiv``      0.854       18:56:28              11 s
``check-own-c``                 13.160      18:56:39              14 min 35 s
``signoff-zorilla_cne_c``       18.076      19:11:14              3 h 23 min 34 s
whole schedule                  18.087      18:08:03              4 h 26 min 45 s
==============================  ==========  ====================  ==============

``check-released-b`` ended before the logger's second sample, and the log
says so rather than give a figure; it compares two files' checksums.

MS6 measured two top sign-offs side by side. Beside M2, a scratch clone of
the same commit with a build folder of its own built stepping B's layouts,
ran stepping B's partition configuration (run SB5, SIGNOFF PASS, 30 passed,
10.42 GiB, 18:11 to 18:26 UTC), and started stepping B's top configuration
without flags (run TB7) when M2's top run appeared, 12 s after it. TB7 gave
SIGNOFF PASS, 31 passed, with TB6's figures (setup +46.8 ps, hold +11.0 ps,
504.59 mW), and peaked at 20.185 GiB over 5,813 samples (19:11:26 to
22:37:33 UTC). The scratch runs ran with an out-of-memory score of 1000, so
that the kernel would have stopped them first. The machine's used memory
(``free``, page cache not counted), sampled every 5 s from 18:08:34 to
22:39:50 UTC (3,250 samples):

=====================================================  ============  ==========
Span (UTC)                                             Peak MiB      At
=====================================================  ============  ==========
Before the tops (layouts, partitions, checks)          16,240        18:13:54
Both tops, 19:11:26 to 22:14                           38,380        19:16:32
Both tops after 19:40, their routing, DRC and IR       21,346        21:00:34
Both tops' ends with a CI run of the project beside    21,517        22:14:27
=====================================================  ============  ==========

The sum of the two tops' own peaks is 38.26 GiB, and the machine's peak
37.5 GiB (38,380 MiB) came in their first minutes, while both ran their
early checks at once. The pictures of ``make doc-pictures-c`` (12 s, at
21:14) and a CI run of the project (22:14 to 22:31) also ran beside the two
tops, after that peak. A ``make signoff`` of all three steppings with all
six configurations has not run whole; its fourth phase runs two tops as
MS6 did, and its first three phases are those of MS4 and MS5.
