# zorilla-cne

zorilla-cne is the channel and noise-spectrum estimator of a 1.6 Tb/s
coherent optical DSP, implemented on ASAP7 at 1.0 GHz. For each of eight
digital subcarriers it transforms the equalizer's residual error and
decisions over overlapping 256-symbol blocks, averages their cross-spectrum
and the error power spectrum over a window of 2^w blocks, and at each
window's end returns 64 taps of residual impulse response and 64 lags of
noise autocorrelation per polarization to the link monitor. The partition
`cne_subcarrier` (two transform engines, 11 SRAMs) is hardened once and
placed eight times under the top `zorilla_cne`. Two steppings are
delivered: stepping A, and stepping B, which saturates the noise
accumulators and reports it in status bit 12, built by an ECO on stepping
A's routed partition.

![Routed zorilla_cne top](doc/images/zorilla_cne_routed.png)

The routed top (run T7, picture by `make doc-picture`): eight partitions in
two rows facing the spine, which carries the tap pipeline from the west edge
and the configuration, gather and monitor logic toward the east edge. The
specification's floorplan section has pictures of the routed partition and
of its routing congestion (`make doc-pictures-partition`).

## Targets and measured results

Each figure names its run. `runs/runs.rst` gives each run's commit, and a
record in `runs/` describes it. Release 1.0 is commit d6021e9: its sign-off
runs S13 and S14 (stepping A) and SB4 and TB6 (stepping B) are the four
configurations of one `make signoff SIGNOFF_FLAGS=--release`, run M1, made
from a clean clone of that commit with an empty build folder (record
`runs/r3_make_signoff.rst`). Commits after d6021e9 change only documents and
run records. The figures equal those of the earlier release runs S11, SB3,
S12 and TB3 on the same layouts (record `runs/r2_release.rst`).

| Target | Requirement | Stepping A | Stepping B | Runs |
|---|---|---|---|---|
| Block time, both polarizations | at most 2,800 cycles | 2,286 cycles (`FIGURE block_cycles`) | 2,286 cycles | S13, SB4 |
| Partition size | about 26,000 cells, 11 SRAMs | 25,343 cells, 11 SRAMs | 25,632 cells from the patched RTL; the ECO adds 162 cells to stepping A's layout and removes 2 | S13, SB4 |
| Top size | about 14,000 cells | 12,898 cells | 12,898 cells, the same netlist | S14, TB6 |
| ECO cells added or moved per partition | at most 300 | n/a | 162 added, 0 moved | SB4 |
| Partition setup (SS) and hold (FF) | met at sign-off | +29.4 ps, +8.7 ps | +26.9 ps, +8.7 ps | S13, SB4 |
| Top setup (SS) and hold (FF), clk_dsp and clk_mon | met at sign-off | +46.8 ps, +11.0 ps | +46.8 ps, +11.0 ps | S14, TB6 |
| Partition outline | 3:2 at 53%, goal at most 16,700 um2 | 158.1 x 104.8 um, 16,563.8 um2 | the same | S13, SB4 |
| Top outline | 2:1, channels at most 10 um, goal at most 231,000 um2 | 677.4 x 338.6 um, 229,346 um2, 8.64 um channels | the same | S14, TB6 |
| SLVT share | at most 35% of cells | 5.8% partition, 3.7% top | 6.3% partition, 3.7% top | own checks, CK2 |
| Static IR drop, partition | at most 2.0% | 0.535% (estimate, typical-only RAM views) | 0.535% | S13, SB4 |
| Static IR drop, top | at most 1.0% | 0.365% (VDD; VSS 0.350%) | 0.365% (VDD; VSS 0.350%) | S14, TB6 |
| Power at the workload | (reported) | 62.52 mW partition, 504.6 mW top | 62.53 mW partition, 504.6 mW top | S13, SB4, S14, TB6 |
| Clock slew at TT | at most 60 ps | 34.3 ps partition, 31.6 ps top | 34.3 ps partition, 31.6 ps top | S13, SB4, S14, TB6 |
| Clock insertion at the block's port, clk_dsp, SS | (reported) | 507.8 to 604.3 ps, mean 533.1, skew 96.5 | not measured apart; the clock tree is frozen | C1 |
| Setup at the noise sums | at least 75 ps in stepping A | 98.6 ps | 22.2 ps left after the saturation | own checks, CK2 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 and 19, top 29 and 16 | partition 30 and 19, top 29 and 16 | S13, SB4, S14, TB6 |
| Coverage, lines and branches | at least 90% | partition 99.8%, 99.6%; top 99.7%, 99.6% | partition 99.8%, 99.6%; top 99.7%, 99.6% | S13, SB4, S14, TB6 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with `--release`, in one `make signoff` | SIGNOFF PASS at both levels, with `--release`, in the same `make signoff` | S13, S14, SB4, TB6 (M1) |

## Status

Release 1.0 holds both steppings, and both are signed off at both levels.
One `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
d6021e9 (run M1) rebuilt both steppings from RTL to GDS and gave SIGNOFF
PASS in all four release runs: S13 (stepping A's partition, 29 passed),
SB4 (stepping B's partition, 30 passed), S14 (stepping A's top, 30
passed) and TB6 (stepping B's top, 31 passed). The project's checks of
both steppings passed in the same command (CK2). `signoff/pending` is not
empty: it holds four tool items of stepping B's top frozen check (below),
under which nothing fails.

M1 took 3 h 51 min (02:28:55 to 06:20:11 UTC) on a machine of 15 cores
and 47 GB: the layouts 3.6 minutes, both partitions 15 minutes side by
side, then both tops side by side, 3 h 26 min and 3 h 32 min, most of it
in the top's IR-drop check. Each sign-off run used 4 threads (record
`runs/r3_make_signoff.rst`).

Closed:

- Specification, interface document, design review (DR-1 to DR-27) and
  integration notes in `doc/`, a bit-exact reference model of both
  steppings, and both levels' testbenches checking every record against it.
  Stepping A's RTL was frozen at commit 3d82a07.
- Stepping A of both levels from RTL through layout and GDS. A rebuild from
  a clean clone gives the same final DEFs and the same GDS checksums, on
  either machine that ran it (runs L1 and M1).
- Stepping B: the saturating noise accumulators and the sticky
  `noise_overflow` flag (status bit 12) as patches in `eco/`, and a scripted
  ECO on stepping A's final partition database that adds 162 cells, moves
  none and removes the reserved flip-flop and its tie cell, proved equal to
  the patched RTL by the sign-off command and by the project's own
  equivalence job. The top's layout is stepping A's, with stepping B's
  partition merged into its GDS.
- The project's own checks on both steppings: `make check-own` passed its nine
  checks on stepping A and `make check-own-b` its ten on stepping B (runs
  CK1 and CK2): floorplan, SLVT share, scan shift through every chain, four-state
  simulation, flat timing across the hierarchy between registers and at the
  ports, clock figures, clock-path slew guard, reserved M7 tracks, IR-drop
  feed points and, for stepping B, check-top-frozen, which compares its top
  layout with stepping A's outside the partition. Each fails on its bad
  input in `make ci`.
- `make handoff` writes `build/handoff/a` and `build/handoff/b`, and stops if
  stepping B's top netlist, LEF or SDC differ from stepping A's.
- Sign-off of both steppings at both levels by one clean-checkout
  `make signoff SIGNOFF_FLAGS=--release` (run M1, above).
- The locked limits are copied unchanged, and their outline goals pass at
  both levels.

Open:

- Stepping B's top: the sign-off command's frozen check refuses a start DEF
  that equals the final one, and stepping B's top DEF is stepping A's. The
  check judges the top's ports, netlist, clock tree and logic from stepping
  A's final netlist; placement, pins, pin order and outline stand in
  `signoff/pending` as tool items, and check-top-frozen stands in for them.
  The check was tried again with the present sign-off command (1.6d, run
  FZ2) and stops as before. TB6 notes that nothing fails under these rows;
  they stay, since the four items are not judged at all.
- Review finding DR-25: a record header can show a saturation of the next
  window, or miss one that a clear took away, since the top forms headers
  up to about 2,200 cycles after a window ends. The interface document
  (section 4.3) states it; no testbench run clears status between a
  window's end and its headers.
- Mutant survivors: 109 of the partition and 12, 90, 97, 101 and 105 of the
  top, each with its reason in the specification's verification section.
  Mutant 90 changes only the order of records between subcarriers, which
  the interface document (section 5.2) leaves free.
- The top's IR-drop analysis takes one M7 strap in 16 of each net as a feed
  point, since its run time grows with the number of points. The chip grid
  feeds every strap, so the figure is pessimistic.
- The SRAM macros have typical views only: RAM paths, power and drop are
  estimates.
- The top's DRC at sign-off runs the deck on a sample of 463 of the die's
  2,312 windows each run, and leaves 132,493 (stepping A) and 132,524
  (stepping B) markers of 11 rules that stock blocks break too unjudged
  (S14, TB6).
- Stepping B's partition abstract differs from stepping A's in its
  obstructions within 2 um of the south edge, where the status output was
  rewired; its outline and pins are the same, and the top's routing, DRC
  and LVS checks of stepping B read the merged layout.

## Building and testing

The sign-off command `signoff` is a required tool, and it alone decides
what is signed off. So are the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` lists, and OpenROAD, OpenSTA,
Verilator and KLayout (ImageMagick for the pictures).

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the testbenches of both steppings with mutants and coverage (the stepping-B top without mutants), the unit testbench of the noise update path, the partition flow through placement with its checks and equivalence, the failing cases of the project's checks, and the early sign-off of both levels |
| `make cne_subcarrier-gds`, `make zorilla_cne-gds` | Stepping A's partition and top from RTL to the streamed layout |
| `make cne_subcarrier_b-eco` | Stepping B: the patches of `eco/` applied to a copy, and the ECO on stepping A's final partition database |
| `make cne_subcarrier_b-gds`, `make zorilla_cne_b-gds` | Stepping B's partition layout, and the top's layout with it merged |
| `make cne_subcarrier_b-equiv` | Stepping B's netlist proved equal to the patched RTL |
| `make check-own`, `make check-own-b` | The project's own checks on the final layouts of stepping A and of stepping B |
| `make signoff` | The steppings named in `STEPPINGS` (default `a b c`) from a clean checkout to GDS, then their partitions' sign-off side by side, the project's checks, and the tops' sign-off two at a time; the peak memory of each job and of the whole run goes to `build/signoff_memory.txt`; `SIGNOFF_FLAGS` takes `--record` or `--release` |
| `make check-released` | Stepping A's and B's final DEF and GDS files against the checksums of release 1.0 |
| `make handoff` | `build/handoff/a`, `b` and `c`: the top's GDS, LEF, slow and fast Liberty, both levels' netlists and SPEF files, SDC of each mode and scan descriptions, and for stepping C both levels' spare-cell lists, with checksums; it stops if stepping B's top netlist, LEF or SDC differ from stepping A's |
| `make feed-points` | The top's IR-drop sources, from its final DEF |

`build/` holds every generated file and can be a link to a folder outside
the checkout. A stage reruns when the content of its inputs changes, and
both levels rebuild to the same DEF and GDS checksums.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Stepping A's RTL: `common/` wrappers and package, `partition/`, `top/` |
| `eco/` | Stepping B as patches on stepping A's RTL, model, testbenches and functional constraints |
| `model/` | Bit-exact reference model |
| `tb/` | Testbenches and simulation models of the RAMs and the clock gate |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout flow: setup, floorplan, power grid, placement, clock tree, routing, finish, reports, views; `stepping_b/` holds the ECO |
| `tools/` | Tool commands, synthesis script, equivalence job |
| `checks/`, `tests/` | The project's own checks, their benches and their bad inputs |
| `scripts/` | Generators of the twiddle ROM and of the top's IR-drop feed points |
| `signoff/` | Sign-off configurations of both steppings, locked limits and pending items |
| `runs/` | Table of runs and their records, and the recorded sign-off figures |
