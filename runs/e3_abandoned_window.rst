..
   ===========================================================================
   e3_abandoned_window.rst : the abandoned window mended in every stepping
   ===========================================================================

=====================================================================
The abandoned window mended in every stepping
=====================================================================

The runs are RV2, LM8, LM9, SR2, WC2, S21, SB11, SC10, SD8, TB9, TD3, S22,
TC11, FZ7, FZ8, CK7 to CK10, SK3, HO1, WL2, CI5, LM10, FZ9, FZ10, S23,
SC11, S24, TC12, CI6, RA1 and CI7. All ran on a machine of 15 cores and 47 GB, with 4 threads a job
unless stated.

A window whose last block had been counted (``window_closing``) was judged
by the level of run when that block ended. A clear of run followed by a set
before that moment left run at 1, so the sequencer sent the abandoned
window, and since the set had already restarted ``window_number``, it went
out as window 0 and the new run's first window became window 1. The
sequencer now sets ``window_abandoned`` in any cycle in which run is 0
while a window is closing and its ``window_end`` has not risen, and the
drain drops such a window whatever run is by then (commit 9b13293,
specification 3.6).

1. Testbench rounds (RV2)
=========================

The restart rounds at the end of the partition bench's framing run
(``eco/restart/tb.patch``) gained three rounds. Each takes seven bursts,
lets every block be processed, sends the window's last burst with the
partition idle, and clears and sets run 3,200 and 3,500, 3,480 and 3,780,
or 4,100 and 4,400 cycles after its beat 95, before ``window_end`` is due
(4,463 cycles). The window's last block is counted about 3,120 cycles after
that beat. RV2 ran the framing run in Verilator on the RTL before and after
the mend.

::

   RTL of commit 94178eb:
   BENCH restart round 8: cleared 200 and set 400 cycles after the last burst, 44 records
   ERROR cycle 525144: unexpected result beat 00010000 last 0
   BENCH FAIL
   RTL of commit 9b13293:
   BENCH restart round 11: cleared 4100 and set 4400 cycles after the last burst, 56 records
   BENCH cycles 704854 bursts 162 records 56 ready falls 136 (132 required) saturations 0
   BENCH PASS

The first version of the patch had a fourth round, cleared 2,800 cycles
after the last burst, before the last block is counted. It repeated the
stale-burst case, and the four rounds took the run past the bench's
watchdog of 600,000 cycles, which the patch now raises to 1,000,000. WC2
(``make test-window-count``) passed on the new RTL, 18 windows in 658,423
cycles.

2. Layouts (LM8, LM9, SR2)
==========================

LM8 made every layout from the new RTL but stepping D's, whose change
stopped twice. Stepping C's partition now has 5,421 flip-flops, and
``run_seen`` stands in a chain of 678, so the flag after it would have made
the chains differ by two. The change now takes a shortest chain in that
case, and its second try found no flip-flop of such a chain on
``run_seen``'s leaf. The flag therefore follows the flip-flop nearest to it
on an ungated leaf in a shortest chain, and takes that leaf and scan
enable (commit 12ebb73).

::

   Error: eco.tcl, 293 eco: chain lengths now differ by more than one
   Error: eco.tcl, 316 eco: no shortest chain holds a flip-flop on the leaf clknet_leaf_64_clk_dsp
   eco: the flag follows u_sequencer.power_x\[10\]$_DFFE_PP_ in chain 2, before u_spectra.power_acc_x\[11\]$_DFF_P_
   eco: 0 cells added, 0 removed, 0 resized, 0 moved, 12 spares used, 31 nets rerouted

LM9 then finished stepping D's partition and every top in 6 min 19 s.
Stepping B's ECO added 263 cells (101 of them fill) and removed 76 (74
fill). Stepping D's abstract differs from stepping C's in 68 obstruction
lines, and ``make check-top-band`` passed with the closest top shape
0.335 um from an added shape on M6, so stepping D's top was merged. The
tie cell of stepping A's reserved bit-12 flip-flop is now named
``..._1989``, which stepping B's frozen list names. SR2 is ``make
spare-report-d`` and ``make doc-picture-d`` on LM9, for the specification's
sections 14.4 and 14.5.

3. Sign-off of the partitions
=============================

The four partitions ran side by side with ``--record`` on commit 70cf541,
from 07:17 to 08:03 UTC, at 8.6 to 9.5 GiB each.

::

   SIGNOFF PASS cne_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are below, against those of LM7 (S19, SB10, SC9, SD7).

=========  =====  =============  ============  ==========  ======  ==========  =========
Stepping   Run    Setup SS (ps)  Hold FF (ps)  Power (mW)  IR (%)  Slew TT     Mutants
=========  =====  =============  ============  ==========  ======  ==========  =========
A          S21    +27.8 (+21.7)  +6.2 (+6.4)   62.58       0.535   43.9 ps     30, 19
B          SB11   +12.5 (+17.4)  +7.2 (+6.4)   62.59       0.535   43.9 ps     30, 19
C          SC10   +15.8 (+19.1)  +5.7 (+3.4)   68.66       0.586   51.4 ps     30, 19
D          SD8    +15.7 (+19.1)  +5.9 (+3.0)   68.67       0.586   51.4 ps     29, 19
=========  =====  =============  ============  ==========  ======  ==========  =========

The partition's clock slew at TT rose from 34.7 ps to 43.9 ps (A) and from
38.5 ps to 51.4 ps (C), within the 60 ps of the specification. Stepping B's
ECO added 162 cells and removed 2 (eco_cells 162), and stepping D's changed
none (eco_cells 0, eco_nets 32).

4. Tops (TB9, TD3, S22, TC11)
=============================

TB9 (stepping B's top) and TD3 (stepping D's top) ran side by side with
``--record`` and 5 threads each on commit 70cf541, each reading its
partition's report from SB11 or SD8. ``make check-own`` (CK7), ``make
shift-skew`` (SK3), ``make handoff`` (HO1), ``make check-own-d`` (CK8) and
``make check-own-b`` (CK9) ran one after another beside them. TB9 took
5 h 22 min (08:03 to 13:25 UTC, peak 19.7 GiB) and TD3 5 h 35 min (to
13:38, peak 21.0 GiB). The machine's use peaked at 39.6 GB of 47 GB, at
08:24 with both tops and CK7. The IR drop was the longest item, from about
2 h 30 min into each run to its end (19,286 s and 20,110 s).

::

   SIGNOFF PASS zorilla_cne_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS zorilla_cne_d: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures are below, against those of LM7 (S20 of stepping A's top
layout, TC10 and TD2).

========  =====  =============  =============  ==========  ==============  ==========  =========
Stepping  Run    Setup SS (ps)  Hold FF (ps)   Power (mW)  IR VDD/VSS (%)  Slew TT     Mutants
========  =====  =============  =============  ==========  ==============  ==========  =========
B         TB9    +76.5 (+58.0)  +10.1 (+6.5)   504.75      0.339 / 0.325   30.8 ps     28, 16
D         TD3    +47.8 (+44.1)  +10.0 (+10.9)  554.76      0.301 / 0.309   24.0 ps     28, 16
========  =====  =============  =============  ==========  ==============  ==========  =========

Both tops' mutant draws leave 5, 12, 90, 98, 102 and 106, with 6, 25 and
99 proved equivalent and 93 set aside and drawn again. Survivor 106 is new
to the tops' draws; the specification's verification section gives why no
port test sees it. The bench's runs took 73 s (B) and 116 s (D) in all,
against the 40 s that the sign-off asks for. Coverage was 99.6% of lines
and 99.4% of branches in both. TD3's frozen check found no change in the
top's ports, netlist, clock tree and logic, and its goals gave eco_cells 0.

S22 (stepping A's top) and TC11 (stepping C's top) started side by side at
15:56 UTC with ``--record`` and 5 threads each, beside ``make check-own-c``
(CK10). Both were in their IR drop item when the machine was replaced,
and neither finished; section 7 gives the runs that replace them.

5. Project checks, shift skew and hand-off (CK7 to CK10, SK3, HO1, WL2)
=======================================================================

``make check-own`` (CK7, 66 min), ``make check-own-d`` (CK8, 63 min) and
``make check-own-b`` (CK9, 58 min) passed every check on LM9. ``make
check-own-c`` was stopped with the machine after 1 min at 14:01, and ran
again from 15:56 to 17:21 beside S22 and TC11 (CK10, 85 min), passing all
ten checks. The scan shift simulation compared 256 bits on every
chain of both levels in each, with no mismatch.

================  =============  =============  =============  =============
Figure            A (CK7)        B (CK9)        C (CK10)       D (CK8)
================  =============  =============  =============  =============
SLVT, partition   7.8%           8.2%           8.9%           8.9%
SLVT, top         2.5%           2.5%           5.7%           5.7%
clk_dsp SS (ps)   507.0 to       507.1 to       550.2 to       550.3 to
                  627.8, mean    627.9, mean    673.0, mean    673.0, mean
                  538.2          538.3          579.1          579.1
clk_mon SS (ps)   191.8 to       191.8 to       216.5 to       216.5 to
                  200.5          200.5          226.2          226.2
================  =============  =============  =============  =============

CK8's comparison of stepping D's GDS with stepping C's found the base
layers equal at the partition and at the top, with V1 to M6 changed inside
the partition cell only, and ``check-top-band`` found the closest top shape
0.335 um from a shape that stepping D's partition adds, on M6. The final
DEFs of steppings C and D differ in 32 nets: the 31 that the change
connects, and ``_27085_``, whose pins are unchanged and whose wires the
router moved. The sign-off's goals count the same 32 (SD8).

SK3, ``make shift-skew SHIFT_SKEW_STEPPINGS="a b c d"`` (10:20 to 11:10
UTC), found the hop of scan chain 0 from ``u_res_fifo`` (``clk_mon``) to
the west-edge tap registers (``clk_dsp``) the limit in every stepping:

::

   A, B: clk_dsp late 106.0 ps (fast hold), clk_mon late 9439.5 ps (slow setup)
   C, D: clk_dsp late 76.7 ps (fast hold), clk_mon late 9500.1 ps (slow setup)
   fast, clk_dsp late: limit 76.7 ps (hold clk_mon to clk_dsp), worst slack 0.0 ps at +76.7 ps and -1.0 ps at +77.7 ps

On LM7 (SK2) the figures were 144.1 ps and 74.2 ps for ``clk_dsp``. The
interface's 70 ps holds, with 6.7 ps to spare in steppings C and D.

HO1, ``make handoff`` (11:10 to 11:59 UTC), wrote the hand-off folders of
all four steppings from LM9. Its check of the resolved constraints passed
for all 32 SDC files, each read alone with its corner's libraries and
compared with the working constraints on every port and register input
within 0.05 ps. It also found stepping B's top netlist, LEF and SDC files
equal to stepping A's and stepping D's top netlist, LEF, SPEF, scan
description and SDC files equal to stepping C's.

WL2 ran stepping D's long partition run ``window_long`` and its failing
case on the RTL of LM9 in a build folder of its own (15:59 to 16:12 UTC,
beside S22, TC11 and CK10). The run passed in 282 s for 35,068,800 cycles,
with bit 13 set in the four headers of the saturated window and clear in
the next window's, and the failing case stopped as it should:

::

   BENCH window_overflow set in 4 record headers
   BENCH PASS
   test-d-window-long: fails on stepping_d_flag_stuck: ERROR cycle 35030469: record 0 header: STATUS.window_overflow 0, expected 1

6. Other runs (FZ7, FZ8, CI5)
=============================

FZ7 and FZ8 tried the frozen check of stepping B's and stepping D's top once
more with the base stepping's top DEF as start, in scratch configurations
with ``--only frozen``. Sign-off 1.6d still refuses both ("frozen.start is
the final layout itself"), so the pending rows stay.

CI5 ran ``.ci/run`` on a clean clone of commit 56e2087: 19 passed, 0
failed, in 66 min.

7. A new machine (LM10, FZ9, FZ10, S23, SC11, S24, TC12, CI6)
=============================================================

The machine was replaced while S22 and TC11 ran, and its build folder was
lost with it; neither run finished. On the new machine, one ``make
signoff-layouts STEPPINGS="a b c d" NUM_THREADS=4`` on commit 65e447f,
whose build inputs equal those of commit 70cf541, made every layout of the
four steppings again from RTL into an empty build folder (LM10, 20:08 to
20:17 UTC, 8 min 58 s, peak 3.4 GiB). The changes of steppings B and D
gave the lines that LM9 gave:

::

   eco: 263 cells added (101 of them fill), 0 moved, 76 removed (74 of them fill), 307 nets rerouted
   eco: 0 cells added, 0 removed, 0 resized, 0 moved, 12 spares used, 31 nets rerouted

LM9's final files were not kept by checksum, so LM10 is compared with LM9
through the partitions' sign-off figures. The final DEF and GDS
files of LM10 (first 16 hex digits of SHA-256):

::

   cne_subcarrier    DEF bffa031ccfb37bd7  GDS 7403dd716fb3172a
   cne_subcarrier_b  DEF e45ea1152497c92e  GDS 47b17b6101f10b63
   cne_subcarrier_c  DEF 3fa3db0d3503bdb2  GDS 0db3e487889165ff
   cne_subcarrier_d  DEF f183ebbc416859b4  GDS ccf0e8c73569d033
   zorilla_cne       DEF 4b492f4e91cb34d9  GDS 0751866c5db4a5ce
   zorilla_cne_b     DEF 4b492f4e91cb34d9  GDS bcf19144507daf86
   zorilla_cne_c     DEF fbca57a7e002e0bf  GDS 045c43e9f7d9ce4d
   zorilla_cne_d     DEF fbca57a7e002e0bf  GDS 467ddefc1c300a42

FZ9 and FZ10 tried the frozen check of stepping B's and stepping D's top
once more on LM10, as FZ7 and FZ8 did, with placement, pins, pin order and
outline (and base layers for D) kept from the base stepping's final top
DEF. Sign-off 1.6d refused both in 10 s:

::

   ERROR frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself

S23 (stepping A's partition) and SC11 (stepping C's partition) ran side by
side with ``--record`` and 7 threads each on commit 65e447f, from 20:17 to
20:30 UTC (peaks 10.0 and 8.8 GiB):

::

   SIGNOFF PASS cne_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that they wrote to ``runs/signoff.csv`` (cells, areas, wire
length, power, slacks, timed endpoints, exceptions) equals S21's and
SC10's, and so do the IR drop (0.535% and 0.586%), clock slew (43.9 ps and
51.4 ps), mutants (30 and 19 in both, survivor 108) and coverage (99.8% of
lines, 99.6% of branches).

S24 (stepping A's top) and TC12 (stepping C's top) then ran side by side
with ``--record`` and 7 threads each on commit 2fc7bd9, each reading its
partition's report from S23 or SC11. TC12 took 4 h 4 min (20:30 to 00:34
UTC, peak 22.1 GiB) and S24 4 h 21 min (to 00:51, peak 21.2 GiB). The IR
drop was again the longest item (14,649 s and 15,668 s from the runs'
start). Its drop analyses wrote their results at 20:43 (VDD) and at 22:48
and 22:56 (VSS), and each run's process took about one core from 21:40,
when the machine's process list was read, to its end.

::

   SIGNOFF PASS zorilla_cne: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS zorilla_cne_c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are below, against those of LM7 (S20, TC10). Stepping A's top
gives TB9's figures, since stepping B's top layout is stepping A's, and
stepping C's gives TD3's but for power.

========  =====  =============  =============  ==========  ==============  ==========  =========
Stepping  Run    Setup SS (ps)  Hold FF (ps)   Power (mW)  IR VDD/VSS (%)  Slew TT     Mutants
========  =====  =============  =============  ==========  ==============  ==========  =========
A         S24    +76.5 (+58.0)  +10.1 (+6.5)   504.75      0.339 / 0.325   30.8 ps     28, 16
C         TC12   +47.8 (+44.1)  +10.0 (+10.9)  553.96      0.301 / 0.309   24.0 ps     28, 16
========  =====  =============  =============  ==========  ==============  ==========  =========

Both draws leave 5, 12, 90, 98, 102 and 106, as TB9's and TD3's do, with 6,
25 and 99 proved equivalent and 93 set aside and drawn again. Coverage was
99.6% of lines and 99.4% of branches. The bench's runs took 31.7 s (A) and
37.3 s (C) in all.

CI6 ran ``.ci/run`` on a clean clone of commit fd28d4e with an empty
``HOME``: 19 passed, 0 failed, in 30 min 13 s (23:49 to 00:20 UTC, beside
S24 and TC12). A first try from an environment emptied of every variable
stopped in ``check-own-faults``: without the machine's ``PYTHON_EXE`` the
GDS step ran the stream script as a program, which is not executable
(``def2gds.py: Permission denied``). ``.ci/run`` therefore needs
``PYTHON_EXE`` from the machine's environment.

8. A reset while windows are abandoned (RA1, CI7)
=================================================

The sequencer's reset of ``window_abandoned`` could be removed without any
test of ``make ci`` failing, because no run reset a partition while the mark
was set. Without that reset a mark outlives a reset of ``clk_dsp``, and the
first window after the release is dropped.

The top testbench's run ``reset_abandoned`` (``eco/reset_abandoned/tb.patch``,
on a copy of stepping A's top testbench) covers it. Every subcarrier takes
seven bursts at w = 4, which are processed, and then the window's last
burst. A first build of the run that printed the sequencer's state showed
the last block counted 3,127 cycles after that burst's end at the west
edge, and a later window drained 1,326 cycles after its count. One
broadcast packet therefore clears run 3,700 cycles after the burst, and
``rst_dsp_n`` follows 200 cycles after the packet. The set-up fails unless
all eight marks are set at the reset. In two copies of the run with the
packet moved to 2,000 cycles, before the count, and to 5,000 cycles, after
the drain, it failed with marks ``00000000``.

RA1 is ``make test-reset-abandoned test-reset-abandoned-fault`` on commit
001e6cd, 50 s in all::

   BENCH reset_abandoned: packet clearing run done 3705 cycles after the last burst, reset at 3905, marks 11111111
   BENCH reset_abandoned: window 0 after the reset, 32 records
   BENCH reset_abandoned: window 1 after the reset, 32 records
   BENCH PASS
   test-reset-abandoned: fails on window_abandoned_no_reset: dsp cycle 120214, mon cycle 59927: 32 expected records or beats missing on mon_res

The run stays outside the sign-off, so the recorded top runs keep their
bench. It ran on stepping A's RTL only. Its patch does not apply to the top
testbenches of steppings B and D, whose run lists differ.

CI7 ran ``.ci/run`` on a clean clone of commit 001e6cd with an empty
``HOME`` and the machine's ``PYTHON_EXE``: 21 passed, 0 failed, in 30 min
28 s (14:40 to 15:11 UTC). ``test-reset-abandoned`` took 23 s and
``test-reset-abandoned-fault`` 25 s.
