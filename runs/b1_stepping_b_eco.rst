..
   ===========================================================================
   b1_stepping_b_eco.rst : stepping-B ECO on the routed partition
   ===========================================================================

===========================================
B1: the noise-saturation ECO on stepping A
===========================================

Stepping B is built by ``flow/stepping_b/eco.tcl`` on stepping A's final
partition database (the layout of P5, rebuilt unchanged as P6). The script
reads it, edits the netlist by query, puts each new cell in the place of fill
near the cells that it serves, routes the changed nets incrementally, fills
again and writes a new database in ``build/cne_subcarrier_b``. Stepping A's
database is only read, so every trial below ran on it as a copy. One run of
the script takes under a minute.

1. Trials
---------

The first trials followed the plan of specification 10.2, with the flag set
straight from the carries. The setup slack of the functional mode at SS,
from the ECO's own final report, moved as listed below.

=====  ====================================================================  ========  =========================================
Trial  Change                                                                WNS (ps)  Worst path
=====  ====================================================================  ========  =========================================
1      RVT OR2, BUFx4 root and four leaves per carry, flag from the carries  -100.5    Y high bins, through the derived carry
2      SLVT cells, four leaf buffers on each carry                            -83.8    the flag's set path across the partition
3      Saturation registered beside the sums; carry from the sum's top bit    -25.1    top sum bit's AOI21 driving four gates
4      A BUFx4 on the top sum bit                                             -13.7    ``sum_saturated`` of X
5      A BUFx8 on the top sum bit                                              -5.5    ``sum_saturated`` of X
6      Named carries through BUFx8 and four BUFx4; derived carry for Y high    +2.0    Y high bins
7      Trial 6 with the derived carry made once for every four bits            -5.8    Y high bins, NOR2 output slew 121 ps
8      Trial 6 with the derived carry as INVx4 and an AND2x4 per eight bits   +21.7    a stepping-A path; noise sums +22.2
=====  ====================================================================  ========  =========================================

Trial 2 showed the fault that the review of the change had found (DR-16):
the flag's set path starts at the carry, which ends the adder's longest
path, and crosses the partition to the status register. The RTL change now
registers each polarization's saturation beside its sums, and the flag is
set from that register in the cycle after the bank write. Trial 1 found
that ``noise_sum_carry`` of the Y path's high bins is gone from the layout:
timing repair restructured that adder's last stage (``remap7759``). The
term is below 2^20, so the carry there is taken as difference[31] AND NOT
sum[31].

Four more faults were found and mended before the ECO was written out in
full:

* Each new net had the name of the cell that drives it. Sign-off's reader
  then found 156 nets without parasitics, and its equivalence check refused
  the netlist. The nets are now named after their driver with ``_out``.
* The status output's cells stand within 2 um of the south edge. The first
  versions moved the flag next to them, on the status register's clock leaf,
  and rerouted that leaf and the scan enable, which changed 550 lines of
  the abstract. The flag now follows the nearest flip-flop of the status
  register's chain clear of that band (``window_active_q[0]``), and the
  clock leaf and scan enable keep their wires.
* The changed RTL leaves the reserved bit-12 flip-flop without a load. Kept
  in the layout, it had no partner in the RTL, and the project's equivalence
  job ended undecided after 8 minutes with both sets of hints. The ECO takes
  it and its tie cell out, and the job then proved the netlist equal.
* The abstract's outline and pins are the same as stepping A's. Its
  obstructions differ in 247 lines, all within the band along the south edge
  where the status output was rewired, which the top's sign-off of stepping B
  checks in the merged layout (specification 10.3).

2. Result
---------

The script reports:

.. code-block:: text

   eco: u_spectra.u_noise_y.noise_sum_carry[1] was removed by timing repair
   eco: 260 cells added (98 of them fill), 0 moved, 72 removed (70 of them fill), 307 nets rerouted

Sign-off's frozen check (a piece run on this layout) counts 162 cells added,
none moved or resized and 2 removed, and the goal of at most 300 cells added
or moved passes at 162. The routed layout has no router marker.

======================================  ===========  ===========
Figure                                  Stepping A   Stepping B
======================================  ===========  ===========
Setup slack, functional, SS (flow)      +21.7 ps     +21.7 ps
Setup slack at the noise sums, SS       +28.6 ps     +22.2 ps
Hold slack, FF (flow)                   +8.9 ps      +8.8 ps
Design area (flow)                      9,925 um2    9,941 um2
Cells added or moved                    n/a          162
Scan chains                             8 x 677      6 x 677, 2 x 678
======================================  ===========  ===========

Stepping A's noise-sum slack is under its own constraints, which hold these
registers 70 ps inside the period; against the clock it is 98.6 ps. The
project's margin check measures 22.5 ps on stepping B against the clock.

3. Checks run
-------------

* ``make cne_subcarrier_b-equiv``: the ECO's netlist equals the patched RTL.
* Sign-off pieces on this layout (frozen, equivalence, structure, placement,
  routing, grid, macros, timing, goals): all passed but the frozen check's
  own list, whose fill entry matched nothing and was dropped.
* ``make check-own-b``: scan shift through every chain (678 flip-flops at
  most in the partition, 6,100 at the top), four-state simulation of both
  levels' RTL and netlists, SLVT share (6.3%), flat timing and the clock
  figures with stepping B's partition.
* A clean clone of commit 2abfd8f rebuilt both steppings to the same final
  DEFs and the same partition GDS checksums as the main build.
