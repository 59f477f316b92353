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

The routed top (run T7, picture by `make doc-picture`): eight partitions in
two rows facing the spine, which carries the tap pipeline from the west edge
and the configuration, gather and monitor logic toward the east edge.

## Targets and measured results

The figures come from the runs named in the last column: the partition of
commit cd25cdf (run P5) and the top of commit 7dc6a37 (run T7). `runs/runs.rst` gives
each run's commit, and a record in `runs/` describes it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Block time, both polarizations | at most 2,800 cycles | 2,286 cycles (`FIGURE block_cycles`) | S6 |
| Partition size | about 26,000 cells, 11 SRAMs | 25,343 cells, 11 SRAMs | S6 |
| Top size | about 14,000 cells | 12,898 cells | S8 |
| clk_dsp, partition, SS setup and FF hold | met at sign-off | +29.4 ps, +8.7 ps | S6 |
| clk_dsp and clk_mon, top, SS setup and FF hold | met at sign-off | +46.8 ps, +11.0 ps | S8 |
| Partition outline | 3:2 at 53% | 158.1 x 104.8 um (1.509), 52.9% at the floorplan | P5 |
| Top outline | 2:1, channels at most 10 um | 677.4 x 338.6 um, 8.64 um channels | T7 |
| SLVT share | at most 35% of cells | 5.8% partition, 3.7% top | own check on P5, T7 |
| Static IR drop, partition | at most 2.0% | 0.535% (estimate, typical-only RAM views) | S6 |
| Static IR drop, top | at most 1.0% | 0.365% (VDD 0.36%, VSS 0.35%) | S8 |
| Clock slew at TT | at most 60 ps | 34.3 ps partition, 31.6 ps top | S6, S8 |
| Stepping-B setup margin at the noise sums | at least 75 ps | 98.6 ps | own check on P5 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 and 18, top 29 and 16 | S6, S8 |
| Coverage, lines and branches | at least 90% | partition 99.8%, 99.6%; top 99.7%, 99.6% | S6, S8 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, stepping A | S6, S8 |

## Status

Stepping A of both levels is laid out to GDS. The partition
`cne_subcarrier` is signed off (run S6, SIGNOFF PASS), and so is the top
`zorilla_cne` (run S8 on the layout of T7, SIGNOFF PASS, figures recorded
in `runs/signoff.csv`). Stepping A is therefore signed off at both levels.
Stepping B has not started.

Closed:

- Specification, interface document, design review and integration notes in
  `doc/`, a bit-exact reference model, and both testbenches checking every
  record against it. The RTL was frozen at commit 3d82a07.
- Both levels of stepping A from RTL through layout, GDS and their whole
  sign-off runs, with 98.6 ps of setup margin left at the noise sums for
  the stepping-B change.
- Constraints per mode, the layout flow of both levels, and the project's
  own checks (floorplan, SLVT share, scan shift through every chain,
  four-state simulation, flat timing, reserved M7 tracks, clock-path slew,
  stepping-B margin, IR-drop feed points), each seen to fail on a bad
  input. `make check-own` passed all eight on the layouts of P5 and T7.
- The partition abstract: its supply pins are written in segments of one
  strap pitch, which brought the first solve of the top's drop from 3.52%
  to under 0.9% (the check's figure is 0.365%, run S8), and
  its obstructions neither merge over the pins nor repeat the pins' own
  metal, which removed the router's 64 markers at the top and sign-off's
  1,216.

Open:

- Stepping B (the noise-accumulator saturation ECO) has not started.
- The flow's own final timing report of the top's functional mode lists
  paths of -3 ns from `scan_in` that the shift mode's input delays leave
  behind in the one session. Sign-off times each mode alone and passes.
- The top's IR-drop analysis takes one M7 strap in 16 of each net as a feed
  point, since its run time grows with the number of points. The chip grid
  feeds every strap, so the figure is pessimistic. Even so, a whole sign-off
  of the top took 3 hours 20 minutes (run S8), most of it in that check,
  which solves each net twice, about 70 minutes apart.
- Flat timing of the whole hierarchy passes between registers (setup 26.4
  ps, hold 8.8 ps). On the port paths, which each level's sign-off judges
  against its own budgets, it reads hold down to -15.9 ps at FF.

Items that the sign-off command reports as missed stand in
`signoff/pending` with their figures.

## Building and testing

The sign-off command `signoff` is a required tool, as are the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
lists, and OpenROAD, OpenSTA, Verilator and KLayout (ImageMagick for
`make doc-picture`).

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: both testbenches with mutants and coverage, the partition flow through placement with its checks and equivalence, the failing cases of the project's checks, and the early sign-off of both levels |
| `make cne_subcarrier-gds` | Partition from RTL to the routed, filled and streamed layout |
| `make cne_subcarrier-views` | Partition LEF and timing views for the top |
| `make zorilla_cne-gds` | Top from RTL to the finished layout, with the partition's GDS merged |
| `make check-own` | The project's own checks on the final layouts |
| `make signoff` | Every level from a clean checkout through the sign-off command and the project's checks |
| `make handoff` | The top's GDS, LEF, slow and fast Liberty, both netlists and SPEF files, SDC of each mode and scan chains in `build/handoff/` |
| `make feed-points` | The top's IR-drop sources in its sign-off configuration, from its final DEF |
| `make doc-picture` | The picture of the routed top in this README |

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
| `scripts/` | Generators of the twiddle ROM and of the top's IR-drop feed points |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Table of runs and their records |
