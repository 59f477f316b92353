..
   ===========================================================================
   e1_run_restart.rst : the run restart mended in every stepping
   ===========================================================================

=====================================================================
The run restart mended in every stepping
=====================================================================

The runs are RV1, TV1, LM1 to LM7, S15 to S17, SB6 to SB9, SC7 to SC9,
SD3 to SD7, TC9, EC1, SK1, SK2, BC1, BC2 and CI1 to CI3.

Two defects met firmware that clears ``CONTROL.run``, rewrites the
configuration and sets run again at once. Blocks of bursts taken before the
set were assigned to a window only when their update started, so they opened
the new window. And a partition that regained framing with both capture
halves full kept ``tap_ready`` high, so the first new burst moved whole and
was dropped. The mend (specification, section 3.6) marks a burst held while
run is 0 as stale, releases stale bursts unprocessed, counts no block of
one, and lowers the partition's ready once framed whenever no half is free
between bursts. A burst that started at the west edge in the R cycles before
that low arrives would then stall, so the top's west-edge register holds
ready high until a burst in motion has moved beat 95. All runs below ran on
a machine of 15 cores and 47 GB, with 4 threads a job unless stated.

1. Testbench rounds (RV1, TV1)
==============================

The rounds are in ``eco/restart/tb.patch``. The partition's framing run ends
with nine rounds, and the top's config run with sixteen slots on four
subcarriers. RV1 ran the partition bench in Verilator, and TV1 the top bench.

::

   RTL before the mend, partition framing run:
   ERROR cycle 171868: record 8 beat 1: expected 0001ccb4 last 0, got 0001db5c last 0
   BENCH FAIL
   Mended RTL:
   BENCH restart round 8: cleared 200 and set 400 cycles after the last burst, 44 records
   BENCH cycles 488432 bursts 114 records 44 ready falls 96 (93 required) saturations 0
   BENCH PASS

   RTL before the mend, top config run:
   slot 0: tap_ready[1] high 40 cycles after run was set with both capture halves full
   Mended partition with the west-edge register that does not hold ready:
   tap_ready[6] fell without a burst end
   burst on subcarrier 6 stalled at beat 5
   Mended RTL, seeds 6 and 16:
   BENCH restart starts: 4 before run landed, 5 in the blind window, 5 waited, 2 slots without
   BENCH PASS

The sign-off limits a bench to twelve runs, and steppings B, C and D have
twelve, so the rounds end existing runs rather than adding new ones.

2. Layouts (LM1 to LM5)
=======================

=====  ==========================================================================
Run    Result
=====  ==========================================================================
LM1    All steppings from the mended RTL. Stepping D's views stopped: its
       abstract differs from stepping C's in 51 obstruction lines.
LM2    Stepping C's top stopped in global routing (GRT-0209, ``clk_mon``
       outside the die). Stepping A's partition outline follows its cell
       area, which the mend changed to 3,761.9 um2, and came out 157.248 x
       105.300 um. Stepping A's top grew to 679.104 x 339.660 um, and
       stepping C's top copies stepping A's port places into its own
       677.376 x 338.580 um.
LM3    Stepping A's settings fix the released outline, 158.112 x 104.760 um.
       Every layout but stepping D's views and top, in 5 min 55 s. Stepping
       B's ECO added 272 cells (111 fill) and removed 76 (74 fill), and
       stepping D's change took 12 spares and routed 30 nets again.
LM4    Stepping C's partition with a slew repair on the routed, extracted
       layout (``routed_slew_repair``), after SC7. The repair found 2
       violations and inserted 6 buffers.
LM5    Stepping C's top, routed again against stepping C's new views.
=====  ==========================================================================

On stepping C's new layout the change of stepping D takes groups 10 and 5
and the spare flip-flop of group 5. The flag's output register
``u_regs.reserved_q[5]`` stands at 108.324, 0.810 um, in the band that the
abstract draws exactly, and the net from the spare multiplexer to its D pin
changes 51 obstruction lines of the abstract. Stepping C's top was routed
against stepping C's abstract, so the views now list such lines and the top
is merged only after ``make check-top-band`` holds stepping C's top wiring
against every shape that stepping D's partition adds (BC1). The added shapes
reach V1 to M6, and no top shape overlaps one or comes within the technology
LEF's spacing.

::

   stepping D's abstract: 51 obstruction lines differ from stepping C's
   M4     0.024       SPACING                         50       17  0.5040  u_sc0: top (114.181,231.024;114.221,231.048) no net in VIA_VIA34, added (104.2
   M5     0.024       SPACING                         33       12  0.4035  u_sc0: top (113.664,231.024;113.688,231.144) net _07293_ in zorilla_cne, added
   M6     0.032       SPACING                         15        7  0.0730  u_sc0: top (124.149,258.489;124.203,258.777) no net in VIA_via6_7_32_288_3_1_3
   PASS: top band: no top shape of build/zorilla_cne_c/6_final.gds overlaps or comes within the minimum spacing of a shape that build/cne_subcarrier_d/6_

The M6 gap is 1 nm over the 0.072 um that the LEF's spacing table asks of
wide wires. The check does not judge end-of-line or corner rules.

3. Sign-off of the partitions
=============================

Every run used ``--record``.

=====  =================  ==============================================================
Run    Level              Result
=====  =================  ==============================================================
S15    cne_subcarrier     SIGNOFF PASS, 28 passed
SB6    cne_subcarrier_b   frozen failed: the tie cell of the reserved bit-12 flip-flop
                          is named ``..._2035`` in the new layout. Stopped
SB7    cne_subcarrier_b   SIGNOFF PASS, 29 passed, eco_cells 161
SC7    cne_subcarrier_c   electrical failed, 11 scan-enable pins over 0.32 ns at SS.
                          Stopped
EC1    cne_subcarrier_c   ``--only electrical`` on LM4: 13 of 13 passed
SC8    cne_subcarrier_c   SIGNOFF PASS, 28 passed
SD3    cne_subcarrier_d   frozen failed: the change took the spare flip-flop of group 5.
                          Stopped
SD4    cne_subcarrier_d   stopped when stepping C's partition changed (LM4)
SD5    cne_subcarrier_d   SIGNOFF PASS, 29 passed, eco_cells 0, eco_nets 33
=====  =================  ==============================================================

::

   fail slew/func/SS: 11 pins over; worst u_spectra.u_cross_xo.u_feed_gate.u_cell/SE 0.4027 ns (at most 0.32)
   SIGNOFF PASS cne_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures, against those of the layouts before the mend, are below.

=========  ======================  ======================  ==========  ======  =======
Stepping   Setup SS (ps)           Hold FF (ps)            Power (mW)  IR (%)  Mutants
=========  ======================  ======================  ==========  ======  =======
A          +29.4 to +19.0          +8.7 to +6.4            62.52       0.535   29, 19
B          +26.9 to +14.6          +8.7 to +5.8            62.48       0.535   29, 19
C          +26.8 to +25.5          +6.5 to +5.8            68.55       0.586   29, 19
D          +26.8 to +25.5          +7.6 to +5.8            68.55       0.586   28, 19
=========  ======================  ======================  ==========  ======  =======

Peak memory was 9.0 to 10.5 GiB a partition run, four side by side.

4. Shift-mode skew (SK1)
========================

``make shift-skew`` timed the final tops of steppings A (LM3) and C (LM5)
flat with their partitions. Chain 0's hop from ``clk_mon`` to ``clk_dsp``
is the only scan path between the clocks.

::

   a: clk_dsp late, sign-off corners (hold fast, setup slow): 82.8 ps
   a: clk_mon late, sign-off corners (hold fast, setup slow): 9495.4 ps
   c: clk_dsp late, sign-off corners (hold fast, setup slow): 76.5 ps
   c: clk_mon late, sign-off corners (hold fast, setup slow): 9496.1 ps
   fast, clk_dsp late: limit 76.5 ps (hold clk_mon to clk_dsp), worst slack 0.0 ps at +76.5 ps and -1.0 ps at +77.5 ps

5. Stale bursts while run is low (CI2, LM6, LM7)
================================================

The first mend discarded a stale burst as soon as run was low. CI2 ran
stepping D's top bench on it, and ``window_flag``, which clears run once its
overflow bursts are captured so that the window's last blocks saturate with
run low, failed: the discarded blocks never saturated, and bit 12 stayed
clear in the next header.

::

   fail run/test=window_flag,seed=10,...: BENCH FAIL, after: dsp cycle 90372, mon cycle 41078:
   subcarrier 1 impulse X window 0 beat 0: expected 0202104100000000 with status 1041, got 0202004900000000

The interface gives that captured blocks are still processed when run is
cleared, so the RTL of commit ae3540b processes stale bursts while run stays
low and discards them only once run is set again. All twelve runs of
stepping D's top bench then passed in Verilator, and the tops S16 and TC9,
which ran on the first mend, were stopped.

LM6 stopped in stepping C's clock-tree stage: the spare group of the
registers' region found no open cell 15 um clear of the groups before it.
Such a group now takes the open cell farthest from them, 8.2 um on this
layout. LM7 made every layout in 7 min 51 s. Stepping B's ECO added 292
cells (131 fill) and removed 85 (83 fill). Stepping D's change took groups
10 and 9 and routed 31 nets, its abstract differs from stepping C's in 37
obstruction lines, and ``make check-top-band`` passed with the closest top
shape 0.623 um away on M6 (BC2), so stepping D's top was merged.

The four partitions passed sign-off with ``--record`` on LM7. SB8 and SD6
stopped at frozen names of the new layout (stepping A's tie cell is
``..._1801``, and stepping D's change takes the flip-flop of group 9 again),
and SB9 and SD7 ran with them.

::

   SIGNOFF PASS cne_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cne_subcarrier_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========  ==========  =======  =======  ==========  ======  =========  =======
Stepping   Run         Setup    Hold     Power (mW)  IR (%)  Slew (ps)  Mutants
=========  ==========  =======  =======  ==========  ======  =========  =======
A          S17         +21.7    +6.4     62.45       0.535   34.7       29, 19
B          SB9         +17.4    +6.4     62.46       0.535   34.7       29, 19
C          SC9         +19.1    +3.4     68.59       0.586   38.5       29, 19
D          SD7         +19.1    +3.0     68.59       0.586   38.5       28, 19
=========  ==========  =======  =======  ==========  ======  =========  =======

Setup is at SS and hold at FF, in ps. Stepping B's ECO added 161 cells
(eco_cells), and stepping D's change added, removed, resized and moved none
and routed 31 nets again. The figures are in ``runs/signoff.csv``. The
earlier partition runs S15, SB7, SC8 and SD5 ran on the first form of the
mend and no longer describe the layouts.

CI1 was stopped for a newer commit, and a process of it that outlived the
stop wrote into CI2's folder of the top bench, which then failed to start.
CI2's other failure is the ``window_flag`` run above. CI3 ran on commit
05c19e7.

SK2 ran ``make shift-skew`` on LM7.

::

   a: clk_dsp late, sign-off corners (hold fast, setup slow): 144.1 ps (fast hold, clk_mon to clk_dsp, ...)
   a: clk_mon late, sign-off corners (hold fast, setup slow): 9322.9 ps (slow setup, clk_mon to clk_dsp, ...)
   c: clk_dsp late, sign-off corners (hold fast, setup slow): 74.2 ps (fast hold, clk_mon to clk_dsp, ...)
   c: clk_mon late, sign-off corners (hold fast, setup slow): 9529.7 ps (slow setup, clk_mon to clk_dsp, ...)

The interface states 70 ps. CI3, ``.ci/run`` on a clean clone of 05c19e7,
passed 17 steps in 59 min 43 s, beside the partitions' sign-off.

6. Not run
==========

No top of the layouts of 05c19e7 has run sign-off. S16 (stepping A's top)
and TC9 (stepping C's top) ran on the first form of the mend and were
stopped when it changed, after every check but routing, IR drop and DRC had
passed in S16. Stepping B's and D's tops, the project's checks (``make
check-own`` and the others) and the release runs have not run on these
layouts.
