# zorilla-cne

zorilla-cne is the channel and noise-spectrum estimator of a 1.6 Tb/s
coherent optical DSP, implemented on ASAP7 at 1.0 GHz and at 1.1 GHz. For each of eight
digital subcarriers it transforms the equalizer's residual error and
decisions over overlapping 256-symbol blocks, averages their cross-spectrum
and the error power spectrum over a window of 2^w blocks, and at each
window's end returns 64 taps of residual impulse response and 64 lags of
noise autocorrelation per polarization to the link monitor. The partition
`cne_subcarrier` (two transform engines, 11 SRAMs) is hardened once and
placed eight times under the top `zorilla_cne`. Four steppings are
delivered. Stepping A runs at 1.0 GHz. Stepping B saturates the noise
accumulators and reports it in status bit 12, and is built by an ECO on
stepping A's routed partition. Stepping C is stepping B's function laid out
again from synthesis for `clk_dsp` at 1.1 GHz (909 ps), in stepping A's
outlines and with spare cells for metal-only fixes. Stepping D is a
metal-only revision of stepping C that reports each window's saturation in
status bit 13 (`window_overflow`), built from 12 of stepping C's spare cells
in V0 and the metal and via layers above it.

Every stepping carries the mend of the run restart (specification, section
3.6): a burst that a capture half holds while `CONTROL.run` is 0 is still
processed while run stays 0 but never reaches the window that setting run
again opens, and once framed with no
capture half free a partition lowers `tap_ready`, which the top's
west-edge register holds high through a burst in motion. The RTL of every
stepping took it, and every stepping's layout was made again from it: A and
C from synthesis in their released outlines, B by the ECO on A's new
partition, and D by the change on C's new partition. Every stepping also
drops a window that a clear of run abandoned after its last block was
counted, even when run is set again before that block ends (specification,
section 3.6), and its layouts were made again for it (run LM9).

![Routed zorilla_cne top](doc/images/zorilla_cne_routed.png)

The routed top of stepping A with the run-restart mend (run LM3, picture by `make doc-picture`): eight partitions in
two rows facing the spine, which carries the tap pipeline from the west edge
and the configuration, gather and monitor logic toward the east edge. The
specification's floorplan section has pictures of the routed partition and
of its routing congestion (`make doc-pictures-partition`).

## Targets and measured results

The layouts of run LM9 (commits 12ebb73 and 70cf541) carry both mends of
the run restart (record `runs/e3_abandoned_window.rst`). Their figures are
below, each from its sign-off run with `--record` on those layouts, and
from the project's checks (CK7 to CK10) and `make shift-skew` (SK3) on them.
The tops of steppings A and C ran on run LM10 (commit 65e447f, whose build
inputs equal those of 70cf541), which made every layout again on a new
machine, and their runs S24 and TC12 are of commit 2fc7bd9. The partitions
of A and C passed again on LM10 (S23, SC11) with every recorded figure
equal to S21's and SC10's.

| Target | Requirement | Stepping A | Stepping B | Stepping C | Stepping D |
|---|---|---|---|---|---|
| Partition size | about 26,000 cells, 11 SRAMs | 25,543 cells (S21) | 25,682 cells from the patched RTL; the ECO adds 162 cells and removes 2 (SB11) | 26,424 cells (SC10) | stepping C's layout, 12 spare cells rewired, 31 nets routed again (SD8) |
| Partition outline | 3:2 at 53%, at most 16,700 um2 | 158.1 x 104.8 um, 16,563.8 um2 | the same | the same | the same |
| Partition setup (SS) and hold (FF) | met at sign-off | +27.8 ps, +6.2 ps | +12.5 ps, +7.2 ps | +15.8 ps, +5.7 ps | +15.7 ps, +5.9 ps |
| Static IR drop, partition | at most 2.0% | 0.535% | 0.535% | 0.586% | 0.586% |
| Power at the workload, partition | (reported) | 62.58 mW | 62.59 mW | 68.66 mW | 68.67 mW |
| Clock slew at TT, partition | at most 60 ps | 43.9 ps | 43.9 ps | 51.4 ps | 51.4 ps |
| Block time, both polarizations | at most 2,800 cycles | 2,286 cycles (`FIGURE block_cycles`) | 2,286 cycles | 2,286 cycles | 2,286 cycles |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 30 and 19 | 30 and 19 | 30 and 19 | 29 and 19 |
| Sign-off, partition | SIGNOFF PASS | PASS, 28 passed (S21) | PASS, 29 passed (SB11) | PASS, 28 passed (SC10) | PASS, 29 passed (SD8) |
| Coverage, lines and branches | at least 90% | partition 99.8%, 99.6%; top 99.6%, 99.4% | partition 99.8%, 99.6%; top 99.6%, 99.4% | partition 99.8%, 99.6%; top 99.6%, 99.4% | partition 99.5%, 99.3%; top 99.6%, 99.4% |
| Sign-off, top | SIGNOFF PASS | PASS, 29 passed (S24, LM10): setup +76.5 ps, hold +10.1 ps, 504.75 mW, IR drop 0.339% (VDD) and 0.325% (VSS), clock slew 30.8 ps at TT, mutants 28 and 16 | PASS, 30 passed (TB9): setup +76.5 ps, hold +10.1 ps, 504.75 mW, IR drop 0.339% (VDD) and 0.325% (VSS), clock slew 30.8 ps at TT, mutants 28 and 16 | PASS, 29 passed (TC12, LM10): setup +47.8 ps, hold +10.0 ps, 553.96 mW, IR drop 0.301% (VDD) and 0.309% (VSS), clock slew 24.0 ps at TT, mutants 28 and 16 | PASS, 30 passed (TD3): setup +47.8 ps, hold +10.0 ps, 554.76 mW, IR drop 0.301% (VDD) and 0.309% (VSS), clock slew 24.0 ps at TT, mutants 28 and 16, eco_cells 0 |
| SLVT share | at most 35% of cells | 7.8% partition, 2.5% top (CK7) | 8.2% partition, 2.5% top (CK9) | 8.9% partition, 5.7% top (CK10) | 8.9% partition, 5.7% top (CK8) |
| Clock insertion at the block's port, clk_dsp, SS | (reported) | 507.0 to 627.8 ps, mean 538.2, skew 120.8 (CK7) | 507.1 to 627.9 ps, mean 538.3, skew 120.9 (CK9) | 550.2 to 673.0 ps, mean 579.1, skew 122.7 (CK10) | 550.3 to 673.0 ps, mean 579.1, skew 122.7 (CK8) |
| Shift-mode tolerance: how late `clk_dsp` may reach its pin after `clk_mon` | at least the 70 ps stated to the chip team | 106.0 ps (SK3) | 106.0 ps, stepping A's top (SK3) | 76.7 ps (SK3) | 76.7 ps, stepping C's top (SK3) |

The table below gives the figures of the layouts before both mends: those
of releases 1.0 and 1.1 and of stepping D's runs of commit 535790c. The
specification's results sections of steppings B, C and D, and the clock
insertion figures of the integration notes, are of those layouts too.

Each figure names its run. `runs/runs.rst` gives each run's commit, and a
record in `runs/` describes it. Release 1.0 is commit d6021e9: its sign-off
runs S13 and S14 (stepping A) and SB4 and TB6 (stepping B) are the four
configurations of one `make signoff SIGNOFF_FLAGS=--release`, run M1, made
from a clean clone of that commit with an empty build folder (record
`runs/r3_make_signoff.rst`). Stepping C's figures come from its sign-off
runs SC4 (partition, commit a248485), SC5 (partition) and TC7 (top, both
commit 3c870c4), on the layouts of commit 3c870c4 (record
`runs/c2_stepping_c.rst`). Release 1.1 is commit 485254b: one `make signoff
SIGNOFF_FLAGS=--release STEPPINGS="a b c" SIGNED=c`, run M2, from a clean
clone of that commit with an empty build folder, rebuilt all three
steppings, gave stepping C's release runs SC6 and TC8 with the figures of
SC5 and TC7 on the same layouts, and held steppings A and B to release 1.0's
checksums (record `runs/c4_release_1_1.rst`). Steppings A and B rebuild from
the present scripts to release 1.0's checksums (runs LAB2 and M2), so their
figures stand.

| Target | Requirement | Stepping A | Stepping B | Stepping C | Stepping D | Runs |
|---|---|---|---|---|---|---|
| Clock | clk_dsp 1.0 GHz (steppings C and D 1.1 GHz), clk_mon 500 MHz | 1.0 ns | 1.0 ns | 0.909 ns | 0.909 ns | |
| Block time, both polarizations | at most 2,800 cycles | 2,286 cycles (`FIGURE block_cycles`) | 2,286 cycles | 2,286 cycles | 2,286 cycles | S13, SB4, SC4, SD1 |
| Partition size | about 26,000 cells, 11 SRAMs | 25,343 cells, 11 SRAMs | 25,632 cells from the patched RTL; the ECO adds 162 cells to stepping A's layout and removes 2 | 26,185 cells, 11 SRAMs, and 288 spare cells | stepping C's layout, 12 of its 288 spare cells rewired | S13, SB4, SC4, ED1 |
| Top size | about 14,000 cells | 12,898 cells | 12,898 cells, the same netlist | 13,053 cells, and 55 spare cells | stepping C's layout and netlist | S14, TB6, TC7 |
| ECO cells added or moved per partition | at most 300 | n/a | 162 added, 0 moved | n/a | 0 added, removed, resized or moved, 30 nets rerouted | SB4, SD1 |
| Partition setup (SS) and hold (FF) | met at sign-off | +29.4 ps, +8.7 ps | +26.9 ps, +8.7 ps | +26.8 ps, +6.5 ps | +26.8 ps, +7.6 ps | S13, SB4, SC4, SD1 |
| Top setup (SS) and hold (FF), clk_dsp and clk_mon | met at sign-off | +46.8 ps, +11.0 ps | +46.8 ps, +11.0 ps | +45.8 ps, +10.2 ps | +45.8 ps, +10.2 ps | S14, TB6, TC7, TD1 |
| Partition outline | 3:2 at 53%, goal at most 16,700 um2 | 158.1 x 104.8 um, 16,563.8 um2 | the same | the same | the same | S13, SB4, SC4, SD1 |
| Top outline | 2:1, channels at most 10 um, goal at most 231,000 um2 | 677.4 x 338.6 um, 229,346 um2, 8.64 um channels | the same | the same, with stepping A's port places | stepping C's | S14, TB6, TC7 |
| SLVT share | at most 35% of cells | 5.8% partition, 3.7% top | 6.3% partition, 3.7% top | 7.3% partition, 7.0% top | 7.3% partition, 7.0% top | own checks, CK2, CK3, CK5 |
| Static IR drop, partition | at most 2.0% | 0.535% (estimate, typical-only RAM views) | 0.535% | 0.587% | 0.587% | S13, SB4, SC4, SD1 |
| Static IR drop, top | at most 1.0% | 0.365% (VDD; VSS 0.350%) | 0.365% (VDD; VSS 0.350%) | 0.292% (VDD; VSS 0.296%) | 0.292% (VDD; VSS 0.296%) | S14, TB6, TC7, TD1 |
| Power at the workload | (reported) | 62.52 mW partition, 504.6 mW top | 62.53 mW partition, 504.6 mW top | 68.65 mW partition, 553.7 mW top | 68.65 mW partition, 554.5 mW top | S13, SB4, SC4, S14, TB6, TC7, SD1, TD1 |
| Clock slew at TT | at most 60 ps | 34.3 ps partition, 31.6 ps top | 34.3 ps partition, 31.6 ps top | 39.2 ps partition, 32.5 ps top | 39.2 ps partition, 32.5 ps top | S13, SB4, SC4, S14, TB6, TC7, SD1, TD1 |
| Clock insertion at the block's port, clk_dsp, SS | (reported) | 507.8 to 604.3 ps, mean 533.1, skew 96.5 | not measured apart; the clock tree is frozen | 515.1 to 627.3 ps, mean 541.1, skew 112.2 | 515.5 to 627.3 ps, mean 541.1, skew 111.8 | C1, CK3, CK5 |
| Setup at the noise sums | at least 75 ps in stepping A | 98.6 ps | 22.2 ps left after the saturation | 42.0 ps (path groups) | not measured apart | own checks, CK2, PG5 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 and 19, top 29 and 16 | partition 30 and 19, top 29 and 16 | partition 30 and 19, top 29 and 16 | partition 29 and 19, top 29 and 16 | S13, SB4, S14, TB6, SC4, TC7, SD1, TD1 |
| Coverage, lines and branches | at least 90% | partition 99.8%, 99.6%; top 99.7%, 99.6% | partition 99.8%, 99.6%; top 99.7%, 99.6% | partition 99.8%, 99.6%; top 99.7%, 99.6% | partition 99.8%, 99.6%; top 99.7%, 99.6% | S13, SB4, S14, TB6, SC4, TC7, SD1, TD1 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with `--release`, in one `make signoff` (release 1.0) | SIGNOFF PASS at both levels, with `--release`, in the same `make signoff` (release 1.0) | SIGNOFF PASS at both levels with `--record` (SC4, TC7) and with `--release` in one `make signoff` (release 1.1: SC6, 29 passed; TC8, 30 passed) | SIGNOFF PASS for the partition with `--record` (SD1, 29 passed) and `--release` (SD2, 30 passed); for the top with `--record` (TD1, 30 passed) | S13, S14, SB4, TB6 (M1), SC4, TC7, SC6, TC8 (M2), SD1, SD2, TD1 |

## Status

The run restart is mended in every stepping (commits e2368f7 to 05c19e7),
and so is the abandoned window (commits 9b13293 to 70cf541). The partition
testbench's framing run and the top testbench's config run end with rounds
that set `CONTROL.run` again soon after bursts were taken
(`eco/restart/tb.patch`, applied to copies of every stepping's benches).
They fail on the RTL before each mend and pass after it (runs RV1, TV1 and
RV2), and the top's rounds also fail with a west-edge register that does
not hold ready through a burst. The layouts of all four steppings were made
again (LM9), and the four partitions passed sign-off with `--record` (S21,
SB11, SC10, SD8). The tops of steppings B and D passed sign-off with
`--record` on LM9 (TB9, TD3), and those of steppings A and C on LM10, the
same layouts made again on a new machine (S24, TC12). No release holds the
mended layouts. `make
handoff` wrote the hand-off folders of all four steppings from LM9 and
passed its check of the 32 resolved SDC files (HO1), and `make
shift-skew` measured the shift-mode tolerance of both top layouts (SK3):
`clk_dsp` may reach its pin 106.0 ps (A, B) and 76.7 ps (C, D) after
`clk_mon`, against the 70 ps that the interface states.

The rest of this section is about the releases, whose layouts the mend
replaces. Releases 1.0 and 1.1 stay at their commits, and `make
check-released` holds a build folder of those commits to their checksums.

Release 1.0 (commit d6021e9) holds steppings A and B, and both are signed
off at both levels. One `make signoff SIGNOFF_FLAGS=--release` from a clean
clone of that commit (run M1, 3 h 51 min on 15 cores and 47 GB) rebuilt
both from RTL to GDS and gave SIGNOFF PASS in all four release runs: S13
(stepping A's partition, 29 passed), SB4 (stepping B's partition, 30
passed), S14 (stepping A's top, 30 passed) and TB6 (stepping B's top, 31
passed), and the project's checks of both passed in it (CK2). Both rebuild
from the present scripts to release 1.0's checksums (runs LAB2 and M2,
`make check-released`), and their sign-off configurations, constraints, patches,
RTL, model and testbenches are unchanged since d6021e9, so those runs still
cover them.

Release 1.1 (commit 485254b) adds stepping C, signed off at both levels.
One `make signoff SIGNOFF_FLAGS=--release STEPPINGS="a b c" SIGNED=c
NUM_THREADS=4` from a clean clone of that commit with an empty build folder
(run M2, 4 h 27 min on 15 cores and 47 GB) rebuilt all three steppings
from RTL to GDS, held steppings A and B to release 1.0's checksums, gave
SIGNOFF PASS in stepping C's release runs SC6 (partition, 29 passed) and
TC8 (top, 30 passed), and passed the project's checks of all three
steppings (CK4): "signoff: all 11 jobs passed". Stepping C's partition and
top had passed with `--record` before (SC4, TC7), on the same layouts.

Stepping D is built by make as a metal-only change of stepping C (run ED1,
commit 535790c): the script on stepping C's final partition database
rewires 12 spare cells, adds, removes, resizes and moves no cell, and routes
30 nets again. A clean clone of commit 2af638c rebuilt steppings C and D from RTL to GDS in 5 min 22 s, with stepping C at release 1.1's checksums and stepping D at those of ED1 (run LD1). Its partition GDS equals stepping C's on every
layer other than V0 and the metal and via layers above it, and its top GDS
equals stepping C's outside the partitions and on their base layers (CK5).
Its partition abstract equals stepping C's on those layouts. The partition passed sign-off
with `--record` (SD1, 29 passed, commit 535790c) and with `--release` (SD2,
30 passed, its record check within 2% of SD1's figures). The top passed sign-off with `--record` (TD1, 30 passed, commit 535790c), with levels read from SD1's report. Release 1.2 has not
been made: its one `make signoff SIGNOFF_FLAGS=--release STEPPINGS="a b c
d" SIGNED=d` from a clean checkout has not run.

Closed:

- Specification (stepping C in section 13), interface document, design
  review (DR-1 to DR-27, and DR-C1 to DR-C16 for stepping C) and
  integration notes in `doc/`, a bit-exact reference model of steppings A
  and B, and both levels' testbenches checking every record against it.
  Stepping A's RTL was frozen at commit 3d82a07.
- Stepping A of both levels from RTL through layout and GDS. A rebuild
  from a clean clone gives the same final DEFs and GDS checksums (runs L1,
  M1 and LAB2).
- Stepping B: the saturating noise accumulators and the sticky
  `noise_overflow` flag (status bit 12) as patches in `eco/`, and a
  scripted ECO on stepping A's final partition database that adds 162
  cells, moves none and removes the reserved flip-flop and its tie cell,
  proved equal to the patched RTL. The top's layout is stepping A's, with
  stepping B's partition merged into its GDS.
- Stepping C: stepping B's patched RTL, synthesized and laid out again at 909 ps in stepping A's outlines, with the top's
  ports copied from stepping A's floorplan, the gather lanes placed in
  front of their partitions, each top scan chain ending beside its scan
  output, and 288 spare cells per partition and 55 at the top. The
  starting picture (runs PG1 to PG4) and the runs that decided each change
  are in `runs/c1_starting_picture.rst` and `runs/c2_stepping_c.rst`.
- Stepping D: status bit 13 `window_overflow` as an RTL patch on stepping
  C's (`eco/stepping_d`), with patches of the model and testbenches that
  check bits 12 and 13 of every header, four new top runs and a unit
  testbench of the status bits. The script on stepping C's final partition
  database takes 11 spare gates and one spare flip-flop, cuts their ties and
  the tie of `reserved_q[5]`, joins the flip-flop to an ungated clock leaf
  and to scan chain 4, and routes 30 nets again (ED1). The top is stepping
  C's layout with stepping D's partition merged into its GDS. Design review
  DR-D1 to DR-D15.
- The project's own checks: `make check-own` (nine checks, stepping A),
  `make check-own-b` (ten, stepping B), `make check-own-c` (ten, stepping
  C, with check-outline-a, which holds both outlines and every top port to
  stepping A's) and `make check-own-d` (twelve, stepping D, with the GDS
  comparisons of both levels against stepping C's). Each fails on its bad
  input in `make ci`.
- `make signoff` takes `STEPPINGS` (default `a b c`) and `SIGNED` (the
  steppings whose sign-off configurations run, default all chosen), runs
  the partitions side by side, the project's checks one after another and
  the tops two at a time, and logs each job's peak memory
  (`build/signoff_memory.txt`). Measured peaks (runs MS1, MS3 and MS5):
  3.2 to 3.3 GiB for the layouts of all three steppings from RTL (5 to 6
  minutes), 8.1 to 10.4 GiB for a partition sign-off, 12.7 to 13.2 GiB for
  each of `check-own`, `check-own-b` and `check-own-c`, and 18.1 GiB (TC8)
  and 20.2 GiB (TB7) for a top sign-off, measured whole. Release 1.1's run
  M2 peaked at 18.1 GiB (MS5). Two tops side by side, as the schedule runs
  them, took at most 37.5 GiB of the machine's 47 GiB (MS6), so the
  schedule fits with about 9 GiB to spare. A run of all six configurations
  takes about 8 hours and has not run whole (record
  `runs/c3_signoff_memory.rst`).
- `make handoff` writes `build/handoff/a`, `b`, `c` and `d`, stepping C's
  with both levels' spare-cell lists, and stepping D's with the free spares
  only, the used spares with their function and the change list (run on
  M2's build folder for a, b and c, and on LM9 for all four, run HO1).
- Pictures of stepping C's routed partition and top in the specification's
  section 13 (`make doc-pictures-c`), and of the nets that stepping D routed
  again in section 14 (`make doc-picture-d`).
- A reset of `clk_dsp` while windows are marked abandoned. The top run
  `reset_abandoned` (`make test-reset-abandoned`, in `make ci`) clears run
  on every subcarrier after its window's last block is counted, asserts
  `rst_dsp_n` while all eight marks are set, and finds windows 0 and 1
  whole after the release. It fails on the RTL without the mark's reset
  (`make test-reset-abandoned-fault`), at window 0's missing records (run
  RA1, commit 001e6cd).
- The locked limits of all three steppings are copied unchanged, and
  stepping D includes stepping C's. `make check-released` holds steppings
  A, B and C to the checksums of releases 1.0 and 1.1.

Open:

- No configuration of the mended layouts has run with `--release`, and no
  release holds them.
- The top run `reset_abandoned` is a patch on a copy of stepping A's top
  testbench and runs in `make ci` only. The sign-off's top testbench, of
  runs S24, TB9, TC12 and TD3, does not hold it, and it has not run on the
  RTL of steppings B, C and D. It reads the marks by their RTL names, so it
  does not run on a netlist.
- `.ci/run` reads `PYTHON_EXE` from the machine's environment. With it
  unset, the GDS step runs the stream script as a program and fails, as
  the first try of run CI6 did from an emptied environment. With only
  `HOME` emptied, run CI7 passed 21 of 21 steps on a clean clone of commit
  001e6cd in 30 min.
- The shift-mode tolerance of the top of steppings C and D is 76.7 ps
  (SK3), 6.7 ps above the 70 ps that the interface states. A later layout
  can move it, so `make shift-skew` must run on every new layout.
- Stepping D on LM9: its partition's abstract differs from stepping C's in
  68 obstruction lines near the south edge, beside `u_regs.reserved_q[5]`,
  whose D input the change takes from a spare gate. Stepping C's top was
  routed against stepping C's abstract. `make check-top-band` passes: no
  shape of stepping C's top overlaps or comes within the technology LEF's
  spacing of a shape that stepping D's partition adds (closest 0.335 um on
  M6, run CK8). The check does not judge end-of-line or corner rules.
- Release 1.2 (stepping D on the layouts before both mends) was not made;
  stepping D's top passed with `--record` (TD1) only.
- The hand-off constraints were checked against the working constraints
  on the same parasitics (HO1). On the layouts of LM7, sign-off's own
  extraction picked a reference register that arrives up to 2.1 ps away
  from the hand-off file's (stepping A's top, `clk_dsp` at FF); this was
  not measured again on LM9.
- The top testbench's runs took 73 s (stepping B, TB9, 5 threads) and
  116 s (D, TD3, 5 threads) together in the sign-off, over the 40 s that it
  asks for, since the config run ends with the restart rounds. They took
  31.7 s (A, S24) and 37.3 s (C, TC12) with 7 threads a run on the new
  machine; B and D were not run again there.
- No sign-off testbench run shows bit 13 set in a header. A noise
  accumulator saturates only in windows of 2^14 blocks or more, which no run
  within the sign-off's time can reach. The partition testbench's long run
  `window_long` (`make test-d-window-long`, 35 million cycles in 2 min 21 s,
  run WL1) ends such a window with bit 13 set in all four headers, and with
  the unit testbench it catches a flag that never sets, which the sign-off's
  runs and mutants miss (partition mutant 7 of SD8). The long run is
  outside `make ci` and the sign-off. On LM9's RTL it passed again and its
  failing case failed (WL2).
- Review finding DR-D7: a block still being processed when `CONTROL.run` is
  set again can count its saturation in the new window. The specification
  states how long firmware keeps run low to avoid it, and no run tests it.
- Stepping D's top: the frozen check refuses a start DEF that equals the
  final one, so placement, pins, pin order, outline and base layers stand in
  `signoff/pending` as tool items (runs FZ4, FZ5, FZ8 and FZ10), and
  check-top-base-layers stands in for them.
- Stepping B's top: the sign-off command's frozen check refuses a start DEF
  that equals the final one, and stepping B's top DEF is stepping A's.
  Placement, pins, pin order and outline stand in `signoff/pending` as tool
  items, and check-top-frozen stands in for them (runs FZ2, FZ3, FZ6, FZ7
  and FZ9 tried again).
- No `make signoff` of all six configurations of the three steppings has
  run whole (about 8 hours). Its phases have run: the layouts and checks of
  all three (MS4, M2), the partitions (M1, M2) and two tops side by side
  (M1, MS6).
- Review finding DR-25 in steppings A, B and C: a record header can show a
  saturation of the next window, or miss one that a clear took away
  (interface, section 4.3). Stepping D's bit 13 answers it, and its top run
  `status_clear` clears status between a window's end and its headers.
- The RTL assertions of releases 1.0 and 1.1's steppings A and B arm at
  the first low reset cycle, and their top's gate-level runs fail from some
  random start states (stepping A's released top netlist from 4 of 16
  tried, and a later one from the third, run S18). Their release runs
  drew starts that passed. From commit 30dba06 every stepping's RTL arms
  them after 16 reset cycles in a row.
- Mutant survivors on LM9's RTL: 108 of the partition (and 7 in stepping
  D), and 5, 12, 90, 98, 102 and 106 of the tops of all four steppings,
  each with its reason in the specification's verification section. The
  window number's bit 4 is no longer in the partition's draw; the run
  `window_count` (`make test-window-count`, in `make ci`) still fails with
  it stuck at 0.
- The top's IR-drop analysis takes one M7 strap in 16 of each net as a feed
  point, so the figure is pessimistic. The SRAM macros have typical views
  only: RAM paths, power and drop are estimates.
- The top's DRC at sign-off runs the deck on a sample of the die's windows
  each run and leaves markers of rules that stock blocks break too
  unjudged.
- Stepping B's partition abstract differs from stepping A's in its
  obstructions within 2 um of the south edge. Stepping C's partition pins
  lie within stepping A's edge stretches but 112 of 239 in other places.

## Building and testing

The sign-off command `signoff` is a required tool, and it alone decides
what is signed off. So are the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` lists, and OpenROAD, OpenSTA,
Verilator and KLayout (ImageMagick for the pictures).

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the testbenches of steppings A and B with mutants and coverage (the stepping-B top without mutants), stepping D's testbenches without them, the unit testbenches of the noise update path and of stepping D's status bits with their failing cases, the partition run past window number 15 with its failing case, the top run with a reset during abandoned windows with its failing case, the partition flow through placement with its checks and equivalence, the failing cases of the project's checks, and the early sign-off of both levels |
| `make cne_subcarrier-gds`, `make zorilla_cne-gds` | Stepping A's partition and top from RTL to the streamed layout |
| `make cne_subcarrier_b-eco` | Stepping B: the patches of `eco/` applied to a copy, and the ECO on stepping A's final partition database |
| `make cne_subcarrier_b-gds`, `make zorilla_cne_b-gds` | Stepping B's partition layout, and the top's layout with it merged |
| `make cne_subcarrier_b-equiv` | Stepping B's netlist proved equal to the patched RTL |
| `make check-own`, `make check-own-b`, `make check-own-c` | The project's own checks on the final layouts of stepping A, B and C |
| `make cne_subcarrier_c-gds`, `make zorilla_cne_c-gds`, `make spare-lists` | Stepping C's layouts at 909 ps, and the lists of its spare cells |
| `make cne_subcarrier_d-eco`, `make cne_subcarrier_d-gds`, `make zorilla_cne_d-gds` | Stepping D: the patches of `eco/stepping_d` applied to a copy, the change on stepping C's final partition database, and the top's layout with it merged |
| `make check-own-d`, `make test-d-unit` | The project's checks of stepping D with both GDS comparisons, and the unit testbench of its status bits |
| `make test-d-window-long`, `make test-d-window-long-fault` | Stepping D's partition testbench through a saturated window of 2^14 blocks in Verilator, about 2.5 minutes and outside `make ci`, and the same run failing on a window flag that never sets |
| `make test-window-count`, `make test-window-count-fault` | The partition testbench of stepping A through 18 windows at w = 4 in Verilator (about 660,000 cycles), so that the headers' window numbers pass 15, and the same run failing with bit 4 of the window number stuck at 0 (partition mutant 28); both in `make ci` |
| `make test-reset-abandoned`, `make test-reset-abandoned-fault` | The top testbench of stepping A in Verilator with `rst_dsp_n` asserted while every partition holds a window marked abandoned, then windows 0 and 1 checked at the top's ports (about 120,000 cycles), and the same run failing on a sequencer whose reset leaves the mark set; both in `make ci` |
| `make spare-report-d` | The spares that stepping D's change takes, with their places and the routed length of each net, for the specification's table |
| `make path-groups-b`, `make path-groups-c` | Stepping B's and C's final layouts timed at 909 ps by path group |
| `make feed-points-c` | Stepping C's top IR-drop sources, from its final DEF |
| `make signoff` | The steppings named in `STEPPINGS` (default `a b c`) from a clean checkout to GDS, then their partitions' sign-off side by side, the project's checks, and the tops' sign-off two at a time; the peak memory of each job and of the whole run goes to `build/signoff_memory.txt`; `SIGNOFF_FLAGS` takes `--record` or `--release` |
| `make check-released` | Stepping A's, B's and C's final DEF and GDS files against the checksums of releases 1.0 and 1.1, for a build folder of those commits |
| `make handoff` | `build/handoff/a`, `b`, `c` and `d`: the top's GDS, LEF, slow and fast Liberty, both levels' netlists and SPEF files, an SDC file for each level, mode and corner (`zorilla_cne.func.slow.sdc`, `cne_subcarrier.shift.fast.sdc` and so on) and scan descriptions, and for stepping C both levels' spare-cell lists, with checksums; it stops if stepping B's top netlist, LEF or SDC files differ from stepping A's, or stepping D's top netlist, LEF, SPEF, scan description or SDC files from stepping C's. Each SDC file is the working constraints resolved by OpenROAD on the stepping's final netlist and parasitics in a session that loads only its corner, as sign-off times each corner (`make handoff-sdc`, into `build/handoff_sdc`), with every port budget, reference pin and exception written out, so that it reads in OpenSTA without the sign-off helper. The hand-off also stops unless `make handoff-sdc-check` passes, which reads each file alone in OpenSTA with its corner's libraries, requires the reference pin that the helper picks at that corner, and compares every port and register input, and each clock's worst setup and hold, with the working constraints within 0.05 ps (`make handoff-sdc-check-fault` shows it failing on a copy without one port's input delays). The top's files are resolved with the partition views of the same stepping at the same corner, and both the check and the hand-off stop and name any of these views that is missing |
| `make feed-points` | The top's IR-drop sources, from its final DEF |
| `make shift-skew` | How late `clk_dsp` and `clk_mon` may reach their pins against each other in shift mode before a scan hop between them fails, from the final tops of steppings A and C (`SHIFT_SKEW_STEPPINGS` takes others), into `build/shift_skew` |

`build/` holds every generated file and can be a link to a folder outside
the checkout. A stage reruns when the content of its inputs changes, and
both levels rebuild to the same DEF and GDS checksums.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Stepping A's RTL: `common/` wrappers and package, `partition/`, `top/` |
| `eco/` | Stepping B as patches on stepping A's RTL, model, testbenches and functional constraints, in `eco/stepping_d` stepping D's, and in `eco/restart` the testbench rounds of the run restart that every stepping's benches take, in `eco/window_count` the partition run past window number 15, and in `eco/reset_abandoned` the top run with a reset during abandoned windows |
| `model/` | Bit-exact reference model |
| `tb/` | Testbenches and simulation models of the RAMs and the clock gate |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout flow: setup, floorplan, power grid, placement, clock tree, routing, finish, reports, views; settings per level, `LEVEL_c` for stepping C; `stepping_b/` holds the ECO, `stepping_c/` the spare cells and the path-group report, `stepping_d/` stepping D's change |
| `tools/` | Tool commands, synthesis script, equivalence job |
| `checks/`, `tests/` | The project's own checks, their benches and their bad inputs |
| `scripts/` | Generators of the twiddle ROM and of the top's IR-drop feed points |
| `signoff/` | Sign-off configurations of the four steppings, locked limits, the released checksums and pending items |
| `runs/` | Table of runs and their records, and the recorded sign-off figures |
