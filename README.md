# zorilla-cne

zorilla-cne is the channel and noise-spectrum estimator of a 1.6 Tb/s
coherent optical DSP, implemented on ASAP7 at 1.0 GHz. For each of eight
digital subcarriers it transforms the equalizer's residual error and
decisions over overlapping 256-symbol blocks, averages their cross-spectrum
and the error power spectrum over a window of 2^w blocks, and at each
window's end returns 64 taps of residual impulse response and 64 lags of
noise autocorrelation per polarization to the link monitor. The partition
`cne_subcarrier` (two transform engines, 11 SRAMs) is hardened once and
placed eight times under the top `zorilla_cne`.

![Routed zorilla_cne top](doc/images/zorilla_cne_routed.png)

The routed top (run T4): eight partitions in two rows facing the spine,
which carries the tap pipeline from the west edge and the configuration,
gather and monitor logic toward the east edge.

## Targets and measured results

The figures come from the runs named in the last column. `runs/runs.rst`
gives each run's commit, and a record in `runs/` describes it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Block time, both polarizations | at most 2,800 cycles | 2,286 cycles (`FIGURE block_cycles`) | S4 |
| Partition size | about 26,000 cells, 11 SRAMs | 25,343 cells, 11 SRAMs | S4 |
| Top size | about 14,000 cells | 12,989 cells | T4 |
| clk_dsp, partition, SS setup and FF hold | met at sign-off | +22.2 ps, +6.7 ps | S4 |
| clk_dsp and clk_mon, top | met at sign-off | +56.1 ps, +9.0 ps (sign-off piece) | TS4 |
| Partition outline | 3:2 at 53% | 157.2 x 105.3 um, 53.0% at the floorplan | P3 |
| Top outline | 2:1, channels at most 10 um | 677.4 x 338.6 um, 8.64 um channels | T4 |
| SLVT share | at most 35% of cells | 6.8% partition, 3.3% top | own check, T4 |
| Static IR drop, partition | at most 2.0% | 0.535% (estimate, typical-only RAM views) | S4 |
| Static IR drop, top | at most 1.0% | VDD 2.11 to 3.52% with the partitions' power: fails | TS5 |
| Clock slew at TT | at most 60 ps | 38.0 ps partition, 30.7 ps top | S4, TS4 |
| Stepping-B setup margin at the noise sums | at least 75 ps | 91.8 ps | P4 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 and 18, top 29 and 16 | S4, verification runs |
| Coverage, lines and branches | at least 90% | partition 99.8%, 99.6%; top 99.7%, 99.6% | S4, verification runs |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (S4); top: IR drop fails, record open, the rest passed or was fixed | S4, S5, TS5 |

## Status

The partition `cne_subcarrier` of stepping A is signed off (run S4, SIGNOFF
PASS). The top `zorilla_cne` is routed, finished and streamed to GDS with
the partition merged. Its first whole sign-off run (S5) passed timing,
clocks, crossings, gate-level simulation, routing, power, DRC, LVS,
coverage and mutants. Its equivalence checks failed on the partition's scan
inputs, which the configuration now holds at 0 in shift-only use, and both
passed when run again alone. Its IR-drop check fails (VDD 2.11 to 3.52% against
1.0%, run TS5), and the top has no recorded figures yet, so the top is not
signed off, and the design as a whole is not signed off.

Closed:

- Specification, interface document, design review and integration notes in
  `doc/`, a bit-exact reference model, and both testbenches checking every
  record against it. The RTL was frozen at commit 3d82a07.
- Partition from RTL to a signed-off layout, with 91.8 ps of setup margin
  left for the stepping-B change.
- Constraints per mode, the layout flow of both levels, the floorplan check,
  and the project's own checks (SLVT share, scan shift through every chain,
  four-state simulation, flat timing, reserved M7 tracks, stepping-B
  margin), each seen to fail on a bad input.

Open:

- The top's IR drop (VDD 2.11 to 3.52% against 1.0%): the partition's current
  model or the feed plan must change.
- A whole sign-off run of the top on the committed configuration, with
  `--record`.
- The partition abstract merges each pin group in its M5 obstructions, which
  gives the 64 router markers; regenerating it clears them.
- The router's own checker still flags 64 markers at the partition pins of
  the top, which the sign-off routing check does not count.
- The single-engine partition (`NUM_ENGINES` = 1) is not built, so its cell
  count for the sizing comparison is missing.
- Stepping B (the noise-accumulator saturation ECO) has not started.

Items that the sign-off command reports as missed stand in
`signoff/pending` with their figures.

## Building and testing

The sign-off command `signoff` is a required tool, as are the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
lists, and OpenROAD, OpenSTA, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: both testbenches with mutants and coverage, the partition flow through placement with its checks and equivalence, the failing cases of the project's checks, and the early sign-off of both levels |
| `make cne_subcarrier-gds` | Partition from RTL to the routed, filled and streamed layout |
| `make cne_subcarrier-views` | Partition LEF and timing views for the top |
| `make zorilla_cne-gds` | Top from RTL to the finished layout, with the partition's GDS merged |
| `make check-own` | The project's own checks on the final layouts |
| `make signoff` | Every level from a clean checkout through the sign-off command and the project's checks |

`build/` holds every generated file and can be a link to a folder outside
the checkout. A stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | RTL: `common/` wrappers and package, `partition/`, `top/` |
| `model/` | Bit-exact reference model |
| `tb/` | Testbenches and simulation models of the RAMs and the clock gate |
| `constraints/` | SDC per level and mode |
| `flow/` | Layout flow: setup, floorplan, power grid, placement, clock tree, routing, finish, views |
| `tools/` | Tool commands, synthesis script, equivalence job |
| `checks/`, `tests/` | The project's own checks, their benches and their bad inputs |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Table of runs and their records |
