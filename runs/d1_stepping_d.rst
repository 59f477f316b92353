..
   ===========================================================================
   d1_stepping_d.rst : stepping D, the window flag from stepping C's spares
   ===========================================================================

=====================================================================
ED1, LD1, CK5, SD1, SD2, TD1: stepping D
=====================================================================

Stepping D adds status bit 13 ``window_overflow`` to stepping C as a
metal-only change. The RTL patch (``eco/stepping_d``) keeps the output in
stepping C's reserved flip-flop ``u_regs.reserved_q[5]`` and adds one
register, the window flag. All runs below ran on a machine of 15 cores and
47 GB with 4 threads a job.

1. The change on stepping C's partition (ED1)
=============================================

``make cne_subcarrier_d-gds cne_subcarrier_d-views`` ran the script on
stepping C's final partition database. It took the spare group nearest to
the four noise registers (group 5) and the one nearest to ``run_seen``
(group 9), and took 11 gates and the spare flip-flop of group 9. The run
takes 15 to 40 s, and the same DEF came out with 4 and with 8 threads
(SHA-256 ``36d08f5c``).

::

   eco: 0 cells added, 0 removed, 0 resized, 0 moved, 12 spares used, 30 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   stepping D's abstract: 0 obstruction lines differ from stepping C's

The worst paths through the new logic, from the flow's report
(``reports/6_final_window_paths.txt``) on the extracted final layout, are
listed below in ps.

==========================================  ==========================  =======  =======
Path                                        Start                       SS       FF
==========================================  ==========================  =======  =======
Setup into the flag flip-flop               ``u_noise_y.update_write``  +552.2   +714.9
Setup into ``reserved_q[5]``                ``rst_boundary_n`` (SS),    +574.8   +730.3
                                            ``window_start`` (FF)
Hold into the flag flip-flop                the flag itself             +112.9   +53.9
Hold into ``reserved_q[5]``                 the flag                    +88.0    +43.3
Hold of the scan link into the flag         ``run_seen``                +81.0    +31.2
Hold of the scan link after the flag        the flag                    +31.7    +14.5
==========================================  ==========================  =======  =======

A trial placed the multiplexer of bit 13 in the group by the
registers (group 10), to shorten the feedback branch on the QN of
``reserved_q[5]``. Its abstract then differed from stepping C's in 38
obstruction lines within the south edge's band, and the clock-to-output arc
of ``status[13]`` came to 355 ps at SS against 377 ps with the multiplexer in
group 9 and 326 ps in stepping C. The multiplexer stays in group 9, and the
abstract equals stepping C's. The views now stop on any difference.

LD1 is ``make signoff-layouts STEPPINGS="c d" NUM_THREADS=4`` in a clean
clone of commit 2af638c with an empty build folder (02:37 to 02:43 UTC, 5
min 22 s). Stepping C came out at release 1.1's checksums, and stepping D's
files equal those of ED1: partition DEF ``36d08f5c``, partition GDS
``625ba139``, top GDS ``0b79ce3a`` and netlist ``720351d9``.

2. Checks of the project (CK5)
==============================

``make check-own-d`` ran stepping C's checks on stepping D with its
partition and stepping C's top, and the two GDS comparisons: 12 of 12
passed (00:24 to 00:58 UTC, commit a0c066b).

::

   SCAN PASS: 8 chains, 256 bits each after up to 678 flops
   SCAN PASS: 8 chains, 256 bits each after up to 6100 flops
   flat timing func slow: 8 partition copies, setup WNS 20.8 ps, hold WNS 26.3 ps between registers
   flat timing func fast: 8 partition copies, setup WNS 399.6 ps, hold WNS 9.5 ps between registers
   note: metal and via layers changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   PASS: base layers: build/cne_subcarrier_d/6_final.gds equals build/cne_subcarrier_c/6_final.gds on the base layers
   PASS: top base layers: build/zorilla_cne_d/6_final.gds equals build/zorilla_cne_c/6_final.gds outside cne_subcarrier and on the base layers inside

The comparisons failed, as they must, on stepping A's partition against
stepping B's (335 differences) and on bad copies of stepping A's layouts
(``make check-base-layers-fault check-top-base-layers-fault``).

3. Sign-off
===========

SD0 and TD0 were pieces of both configurations before the testbench patch
existed (``--only`` without the testbench checks). Both passed every check
they ran, and failed only the goals whose figures come from the checks left
out. FZ4 tried the frozen check of stepping D's top with stepping C's top
DEF as its start, which the command refuses ("frozen.start is the final
layout itself"). VD1 ran the top's testbench alone on the patched
testbench: 12 of 12 runs passed.

=====  ========================  =============  =============================  ===================
Run    Configuration             Flags          Verdict                        Time (UTC)
=====  ========================  =============  =============================  ===================
SD1    ``cne_subcarrier_d``      ``--record``   SIGNOFF PASS, 29 passed        01:31 to 01:54
SD2    ``cne_subcarrier_d``      ``--release``  SIGNOFF PASS, 30 passed        01:54 to 02:15
TD1    ``zorilla_cne_d``         ``--record``   SIGNOFF PASS, 30 passed        01:54 to 05:40
=====  ========================  =============  =============================  ===================

SD1 and SD2 ran on commit 535790c. The figures of SD1 are listed below
beside stepping C's release runs.

=================================  ===============  ===============
Figure                             SC6              SD1
=================================  ===============  ===============
Setup slack, SS                    +26.8 ps         +26.8 ps
Hold slack, FF                     +6.5 ps          +7.6 ps
Power at the workload              68.649 mW        68.652 mW
Static drop                        0.587%           0.587%
Clock slew at TT                   39.2 ps          39.2 ps
Cells after synthesis              26,185           26,409
Mutants, all and control           30 and 19        29 and 19
Coverage, lines and branches       99.8%, 99.6%     99.8%, 99.6%
Cells changed, nets rerouted       n/a              0, 30
=================================  ===============  ===============

The frozen check kept the base layers, ports, pins, pin order, outline and
clock tree, with the flag's flip-flop excepted from the tree, and the
equivalence check proved the final netlist equal to the synthesized
stepping-D RTL. The hold slack grew by 1.1 ps, on a net that the change
routed again. The one surviving mutant of the new logic holds the flag at 0.
No sign-off run ends a window that saturated (specification 14.9), so it is
caught by the unit testbench of the status bits (``make test-d-unit``) and by
the long run below.

WL1 is ``make test-d-window-long``: the partition testbench's run
``window_long`` on stepping D's RTL in Verilator, outside the sign-off and
``make ci``. It loads the noise banks at full scale (``ffffffffffffffff``;
the ``saturate`` run's word never saturates at w = 14), sends the 2^14
blocks of a window at w = 14, then clears status and runs a window at w = 4.
It took 2 min 21 s, 38 s to build and 102 s for 35,068,800 cycles. The same
run on a flag that never sets failed at cycle 35,030,469.

::

   BENCH header window 0 kind 0 polarization 0: status 30e9 window_overflow 1 noise_overflow 1
   BENCH header window 1 kind 0 polarization 0: status 0049 window_overflow 0 noise_overflow 0
   BENCH window_overflow set in 4 record headers
   BENCH PASS
   test-d-window-long: fails on stepping_d_flag_stuck: ERROR cycle 35030469: record 0 header: STATUS.window_overflow 0, expected 1

The run was added to the testbench patch after SD1, SD2 and TD1, which ran
the testbench of commit 535790c. The 12 partition runs of the sign-off gave
the same BENCH and ERROR lines with and without it.

TD1 ran on commit 535790c with the levels of SD1's report and gave SIGNOFF
PASS, 30 passed, in 3 h 46 min. The IR check took 13,590 s of it. Its
figures are listed below beside stepping C's release run.

=================================  ===============  ===============
Figure                             TC8              TD1
=================================  ===============  ===============
Setup slack, SS                    +45.8 ps         +45.8 ps
Hold slack, FF                     +10.2 ps         +10.2 ps
Power at the workload              553.75 mW        554.55 mW
Static drop, VDD and VSS           0.292%, 0.296%   0.292%, 0.296%
Clock slew at TT                   32.5 ps          32.5 ps
Mutants, all and control           29 and 16        29 and 16
Coverage, lines and branches       99.7%, 99.6%     99.7%, 99.6%
=================================  ===============  ===============

::

   PASS  ir           2 of 2 items passed, 13590 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS zorilla_cne_d: 30 passed; not applicable: antenna, rebuilt, faults, record

The power is 0.8 mW over TC8's, since each partition draws 68.7 mW against
68.6 mW in stepping C's top.

4. What did not run
===================

Release 1.2, one ``make signoff SIGNOFF_FLAGS=--release STEPPINGS="a b c
d" SIGNED=d`` from a clean checkout, has not run. The top's release run of
stepping D has not run; it needs TD1's figures in ``runs/signoff.csv``,
which this record commits. No sign-off testbench run shows bit 13 set in a
header; only WL1 does.
