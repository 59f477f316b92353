..
   ===========================================================================
   c3_signoff_memory.rst : memory of make signoff's jobs and its schedule
   ===========================================================================

===========================================================
MS1 to MS4: the memory of make signoff and its schedule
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
was measured for each kind of job (run MS1) or, where no figure was
measured, the one expected.

=====  ===================================  ==========  =====================================
Phase  Jobs                                 At once     Peak memory
=====  ===================================  ==========  =====================================
1      Layouts of the chosen steppings      1           3.1 GiB measured (A and B from RTL)
2      Partition sign-offs                  up to 3     8.5 GiB measured for one (C, 4 threads)
3      The project's checks                 1 job, up   12.3 GiB measured (``check-own``, 3
                                            to 3        sessions), 0.7 GiB for a noise-sum
                                            sessions    margin check
4      Top sign-offs                        up to 2     about 14 to 20 GB each expected, 6.5
                                                        GiB measured in TC7's IR check (MS2)
=====  ===================================  ==========  =====================================

The checks never run beside a top sign-off, and at most two tops run at a
time, so the whole run is expected to peak at about 40 GiB in phase 4. That
figure is expected, not measured, because no ``make signoff`` of all three
steppings with their sign-off configurations has run. With three steppings the tops take two waves of about
3.5 hours, about 8 hours in all. ``STEPPINGS`` chooses the steppings to build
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

No top sign-off was measured whole, and no whole ``make signoff`` of all
three steppings has run, so the schedule's peak stands as an estimate.
