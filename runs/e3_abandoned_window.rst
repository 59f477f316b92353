..
   ===========================================================================
   e3_abandoned_window.rst : the abandoned window mended in every stepping
   ===========================================================================

=====================================================================
The abandoned window mended in every stepping
=====================================================================

The runs are RV2, LM8, LM9, SR2, WC2, S21, SB11, SC10, SD8, TB9, TD3, FZ7,
FZ8, CK7 to CK10, SK3 and HO1. All ran on a machine of 15 cores and 47 GB,
with 4 threads a job unless stated.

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

4. Tops (TB9, TD3)
==================

TB9 (stepping B's top) and TD3 (stepping D's top) started side by side at
08:03 UTC with ``--record`` and 5 threads each, once the partitions had
passed. The tops of steppings A and C have not run on LM9.

5. Other runs (FZ7, FZ8)
========================

FZ7 and FZ8 tried the frozen check of stepping B's and stepping D's top once
more with the base stepping's top DEF as start, in scratch configurations
with ``--only frozen``. Sign-off 1.6d still refuses both ("frozen.start is
the final layout itself"), so the pending rows stay.
