..
   ===========================================================================
   c2_stepping_c.rst : stepping C's layouts and sign-off at 909 ps
   ===========================================================================

==========================================================
LC1 to LC5, SC1 to SC4, TC1 to TC7: stepping C at 909 ps
==========================================================

Stepping C lays out stepping B's patched RTL again from synthesis with
``clk_dsp`` at 909 ps, in stepping A's outlines. The starting picture (runs
PG1 to PG4, record ``c1_starting_picture.rst``) showed stepping B's layouts
69.3 ps short at the partition and 56.7 ps at the top, limited by logic
depth. This record follows stepping C's own layouts to sign-off. Every
layout run used 8 threads and every sign-off run 4, unless the table says
otherwise.

1. Partition
============

Synthesis at 909 ps mapped the adders again (26,196 cells, against 25,354
for stepping A), and the first layout, with stepping A's floorplan and
settings, closed at every stage (LC1). Its sign-off (SC1) passed 28 checks
and failed only ``record``, since stepping C had no recorded figures yet.
The spare cells were then added after the clock tree (specification 13.6).
A first mix of LVT spares was changed after the review of section 13
(DR-C7, DR-C8) to SLVT OR2, AND2 and buffers, six OR2 and a BUFx8 a group,
and five groups in the spectra unit (LC5). SC2 recorded the figures and
SC3 is the release run.

=====  =========  ==========================  ========  ========  ======  ======
Run    Commit     Layout                      Setup     Hold      SLVT    DRC
=====  =========  ==========================  ========  ========  ======  ======
LC1    ba26789    no spares, flow report      +17.1     +6.1      6.7%    0
SC1    5a361ad    LC1, sign-off               +26.1     +6.3      n/a     0
LC4    7ded0cc    LVT spares, flow report     +20.0     +7.2      8.3%    0
LC5    cbf4afa    final spares, flow report   +19.9     +8.1      7.3%    0
SC2    cbf4afa    LC5, sign-off, --record     +26.8     +6.5      n/a     0
=====  =========  ==========================  ========  ========  ======  ======

The flow's reports time both corners in one session with its own
estimates, and the sign-off times each corner alone on its own extraction,
so the two differ by several ps. Setup is at SS and hold at FF.

2. Top
======

The top's first layout (LC2) met every functional path but one, from
``u_reset_ctrl.u_sync_dsp_mon.sync_meta`` (``clk_mon``) to the scan input of
``u_tap_pipe.g_lane[7].west_data[6]`` (``clk_dsp``), at -54.9 ps setup and
-74.8 ps hold, where a chain passes from the ``clk_mon`` flip-flops to the
``clk_dsp`` ones. The scan inputs of SDFH have timing arcs that scan enable
does not turn off, and at 909 and 2,000 ps the two clocks' edges come within
1 ps of each other:

.. code-block:: text

   Startpoint: u_reset_ctrl.u_sync_dsp_mon.sync_meta$_DFF_P_ (clk_mon)
   Endpoint: u_tap_pipe.g_lane[7].west_data[6]$_DFF_P_ (clk_dsp)
                            908091.0   clock clk_dsp (rise edge)
                              -54.9   slack (VIOLATED)

A false path on the hop took it out in the flow (LC3), but the sign-off's
crossing check then found the hop unbounded, and its exception check found
the false path, written with ``-through`` the scan inputs, matching no path
(TC1). A bound with ``-through`` failed the exception check in the same way
(TC2). The bound that stands, ``set_max_delay 909 -ignore_clock_latency``
from ``clk_mon`` to every scan input with no hold check, passed both checks
(TC3).

LC3 also showed the gather's lane-ready paths to ``u_sc7`` and ``u_sc4`` at
-28.0 ps and -9.8 ps. The lane registers had been placed towards the middle
of the spine, up to 137 ps of buffers from the partition's ``res_ready`` pin.
Regions in front of each partition's result pins (commit 2036ebc) met them
(LC3 to LC4). A structure check after the chains' new ends (TC4) found six
nets with drivers that can fight: the stitch had left the old net from
``u_sc7`` with the scan output's name, beside the port's own net, and the
netlist showed both. The net is now renamed (commit 7ded0cc).

=====  =========  ======================================  ========  ========  ==================================
Run    Commit     Layout or check                         Setup     Hold      Result
=====  =========  ======================================  ========  ========  ==================================
LC2    ba26789    first layout, flow report               -54.9     -74.8     the scan hop between the clocks
LC3    worktree   false path on the hop, flow report      -28.0     +11.7     gather lane-ready to ``u_sc7``
LC4    2036ebc    gather lane regions, flow report        +12.5     +12.4     met
TC1    2036ebc    sign-off timing                         +33.3     +12.0     constrained and exceptions failed
TC2    worktree   sign-off constrained, exceptions        n/a       n/a       exceptions failed
TC3    5a361ad    sign-off constrained, exceptions        n/a       n/a       passed
TC4    worktree   sign-off structure, size, placement     n/a       n/a       structure failed
LC5    cbf4afa    final spares, flow report               +36.6     +4.2      met
TC5    cbf4afa    sign-off structure, slack, electrical   n/a       n/a       passed
=====  =========  ======================================  ========  ========  ==================================

3. The top's testbench runs
===========================

The top's first whole sign-off run (TC6) failed three checks in its first
11 minutes and was stopped. The ``bench`` and ``power`` checks found
``clk_mon`` at 1.824 ns against its 2.0 ns. The top testbench runs
``clk_mon`` at twice the ``clk_dsp`` period, ``mon_skew`` per mille slow,
which gave 2.006 ns at 1.0 GHz and gives 1.824 ns at 909 ps. The runs now
take ``+mon_skew=101`` (107 where stepping B's run takes 9), so that
``clk_mon`` runs at 2.0016 ns and 2.0125 ns. The testbench itself is
unchanged.

.. code-block:: text

   FAIL  bench        11 of 12 items passed, 546 s
           fail clock/clk_mon: period_ns is 2.0; the runs applied 1.824, 1.834 ns
   FAIL  gatesim      8 of 16 items passed, 660 s
           fail final/test=workload,seed=1: fails from seed3: %Error: cne_fft_engine.sv:383:
           Assertion failed in zorilla_cne_tb.dut.u_u_sc3.u_engine_error

The ``gatesim`` check failed in all eight runs on the final netlist from its
third random start, three cycles in, at the assertion that a transform bank
takes one access a cycle. The partitions run as RTL there. The assertion arms
at the first cycle with the module's reset low, and from a random start the
reset distribution can pulse that reset low for a cycle before the port's
reset arrives, while the module's state is still random. The same binary run
from twelve random starts failed from three (seeds 3, 10 and 12). Stepping
A's released top netlist, run in the same way from sixteen random starts,
failed from four (seeds 10, 12, 13 and 17), which its release runs did not
draw, so the weakness is the RTL assertions', not stepping C's layout.
Stepping C's own patch (``eco/stepping_c/assertions.patch``) arms the
assertions once the reset has been low for 16 cycles in a row. The
synthesized netlists of both levels are the same with and without it, so
the layouts did not change (final DEFs ``8a702083`` and ``88fa12b3``). The
partition's release run SC3, started before the patch, was stopped, and
the partition's figures were recorded again on the patched sources (SC4)
beside the top's whole run (TC7).

The whole record run of the top on the patched sources and the final
layouts (TC7, commit 3c870c4, 13:50 to 17:16 UTC with 6 threads) gave SIGNOFF
PASS with 29 checks passed, beside the partition's record run SC4 and its
release run SC5 (29 passed). Its figures are listed below.

=================================  ==========  ==========  ==========
Figure                             SC4         SC5         TC7
=================================  ==========  ==========  ==========
Setup slack, SS                    +26.8 ps    +26.8 ps    +45.8 ps
Hold slack, FF                     +6.5 ps     +6.5 ps     +10.2 ps
Power at the workload              68.65 mW    68.65 mW    553.7 mW
Static drop, VDD                   0.587%      0.587%      0.292%
Static drop, VSS                   n/r         n/r         0.296%
Clock slew at TT                   39.2 ps     39.2 ps     32.5 ps
Mutants caught, all and control    30, 19      30, 19      29, 16
Lines and branches covered         99.8%,      99.8%,      99.7%,
                                   99.6%       99.6%       99.6%
Verdict                            PASS, 28    PASS, 29    PASS, 29
=================================  ==========  ==========  ==========

TC7 recorded the top's figures in ``runs/signoff.csv``, so the top's release
run can follow. It has not run yet. The verdict lines of the three runs are
in ``c2_stepping_c_excerpts.txt``.

4. Stepping A and B
===================

The flow's common scripts changed for stepping C (the settings folder per
level, the constraint file per mode, the fixed outline, the chain ends and
the spare hook), each change guarded so that steppings A and B take their
old path. Both steppings were rebuilt from these scripts at commit cbf4afa
(run LAB1) and gave the released checksums of ``signoff/released.sha256``:
partition DEF ``a2f7261d``, top DEF ``010fa032``, GDS ``f4d83bc0``,
``ca4f3d69``, ``29540ac8`` and ``6688c175``. Their sign-off configurations,
constraints, patches, RTL, model and testbenches are unchanged since commit
d6021e9, so their release runs S13, SB4, S14 and TB6 still cover the same
layouts.
