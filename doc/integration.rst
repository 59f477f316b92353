..
   ===========================================================================
   integration.rst : integration notes for the chip team
   ===========================================================================

==============================
zorilla-cne integration notes
==============================

1. Design
=========

zorilla-cne estimates the residual channel and the noise spectrum of the eight
subcarriers of the 1.6 Tb/s coherent DSP. It is delivered as one hardened
block, ``zorilla_cne``, of 677.376 um x 338.58 um on ASAP7, which holds eight
placements of the partition ``cne_subcarrier`` and the top logic. The block
takes the equalizer's tap link at its west edge and the monitor link at its
east edge. Its behavior at the ports is specified in the *zorilla-cne
interface* document, and its floorplan, power and timing in the *zorilla-cne
specification*.

Four steppings are delivered. Stepping A is the frozen design. Stepping B
saturates the noise-power accumulators and reports it in status bit 12, with
changes inside the partition only (specification, section 10). Stepping C is
stepping B's function for ``clk_dsp`` at 1.1 GHz, a new layout of both levels
from synthesis, in stepping A's outlines and with the top's ports in stepping
A's places, so that the chip floorplan takes it unchanged (specification,
section 13). Stepping C also carries spare cells for metal-only fixes.
Stepping D is a metal-only revision of stepping C that reports the noise
saturation of each window in status bit 13, built from stepping C's spare
cells (specification, section 14).

2. Deliverables
===============

Each stepping is delivered with the views listed below.

==================  ====================  ===============================================
View                Level                 Content
==================  ====================  ===============================================
GDS                 ``zorilla_cne``       Block layout with the eight partitions merged
LEF                 ``zorilla_cne``       Outline, signal pins, M7 supply straps as pins,
                                          obstructions, reserved M7 tracks left open
Liberty             ``zorilla_cne``       One per corner, SS (0.63 V, 100 C) and FF
                                          (0.77 V, 0 C)
Netlist             Both levels           Scan-stitched Verilog
SPEF                Both levels           Extracted parasitics, one per level: the kit
                                          has one set of extraction rules, and
                                          sign-off reads the same capacitance at SS,
                                          TT and FF
SDC                 Both levels           One per mode and corner
Scan description    Both levels           Chain order, lengths and inversion counts
Spare cells         Both levels           Steppings C and D: each spare cell's instance,
                                          cell, location and orientation. Stepping D's
                                          partition list holds only the free spares.
Used spares         ``cne_subcarrier``    Stepping D only: each used spare cell with its
                                          new function
Change list         ``cne_subcarrier``    Stepping D only: the nets and the layers that
                                          changed from stepping C
==================  ====================  ===============================================

Each stepping's hand-off holds one SDC file per level, mode and corner (for
example ``zorilla_cne.func.slow.sdc``). Each file is resolved on the
stepping's final netlist and parasitics with that corner's libraries alone.
The port budgets count from a named reference register, the one whose
clock arrives nearest the mean arrival at that corner, chosen as sign-off
chooses it. Sign-off extracts its own parasitics, and on them its register
arrives within 2.1 ps of the hand-off's. Every file reads in OpenSTA
without any other script.

The top is not touched in stepping B, and the partition's outline, pins and
supply straps are frozen. Stepping B's top netlist, LEF and SDC are therefore
the same as stepping A's, and ``make handoff`` stops if they differ. Its top
GDS, with stepping B's partition merged, and the partition's netlist, SPEF,
functional SDC and scan description are new. The top's Liberty views of
stepping B are stepping A's, written from the same top layout. The top's
ports are registered at the top, apart from the shift-mode paths to
``scan_out``, which end at chain flip-flops of ``u_sc7`` that stepping B does
not change.

The figures of steppings A and B that the chip team needs are listed below, from the sign-off
release runs named in the project's run table: S13 for stepping A's
partition and S14 for its top, SB4 for stepping B's partition and TB6 for
its top, the four release runs of one ``make signoff`` (run M1), which
gave SIGNOFF PASS at all four and the same figures as the earlier release
runs S11, S12, SB3 and TB3.

=================================  ==========================================  ==========================================
Figure                             Stepping A                                  Stepping B
=================================  ==========================================  ==========================================
Cells after synthesis              25,343 per partition, 12,898 at the top     25,632 per partition (the patched RTL),
                                                                               12,898 at the top; the ECO adds 162
                                                                               cells to stepping A's layout and removes
                                                                               2
Worst setup slack, SS              +29.4 ps partition, +46.8 ps top            +26.9 ps partition, +46.8 ps top
Worst hold slack, FF               +8.7 ps partition, +11.0 ps top             +8.7 ps partition, +11.0 ps top
Static IR drop                     0.535% partition, 0.365% top                0.535% partition, 0.365% top
Power at the workload              62.5 mW per partition, 504.6 mW at the      62.5 mW per partition, 504.6 mW at the
                                   top with all eight                          top with all eight
Scan chain lengths                 Chain i: 675 or 676 at the top and 677 in   Chains 5 and 7 hold 8 flip-flops more
                                   each partition                              than in stepping A, 678 in each
                                                                               partition
Status bit 12                      Always 0                                    ``noise_overflow``, sticky
=================================  ==========================================  ==========================================

Stepping C's figures are listed below beside stepping B's, from its
partition's record run SC4 and its top's run TC7 (record
``c2_stepping_c.rst``). Release 1.1's runs SC6 and TC8 gave the same
figures on the same layouts (record ``c4_release_1_1.rst``). The RAM figures are estimates (typical-only views).

=================================  ==========================================  ==========================================
Figure                             Stepping B                                  Stepping C
=================================  ==========================================  ==========================================
``clk_dsp``                        1.0 GHz                                     1.1 GHz (909 ps)
Cells after synthesis              25,632 per partition, 12,898 at the top     26,185 per partition, 13,053 at the top
Spare cells                        none                                        288 per partition and 55 at the top,
                                                                               with 48 and 15 tie cells
Worst setup slack, SS              +26.9 ps partition, +46.8 ps top            +26.8 ps partition, +45.8 ps top
Worst hold slack, FF               +8.7 ps partition, +11.0 ps top             +6.5 ps partition, +10.2 ps top
Static IR drop                     0.535% partition, 0.365% top                0.587% partition, 0.292% (VDD; VSS 0.296%) top
Power at the workload              62.5 mW per partition, 504.6 mW at the      68.6 mW per partition, 553.7 mW at
                                   top with all eight                          the top with all eight
Scan chain lengths                 Chains 5 and 7 hold 8 flip-flops more       The same lengths as stepping B. Each top
                                   than in stepping A, 678 in each             chain ends on a top flip-flop beside its
                                   partition                                   ``scan_out`` pin
Status bit 12                      ``noise_overflow``, sticky                  ``noise_overflow``, sticky
=================================  ==========================================  ==========================================

Stepping C's timing views differ from stepping A's and B's, since its
partition and top are new layouts at the faster clock. Its top netlist, SPEF,
Liberty, GDS and functional SDC are its own. The LEF has stepping A's outline,
pins and supply straps. The partition's pins are in stepping A's places.

Stepping D changes the partition alone, in V0 and the metal and via layers
above it. Its figures are listed below beside stepping C's, from its
partition's run SD1 and its top's run TD1.

=================================  ==========================================  ==========================================================================
Figure                             Stepping C                                  Stepping D
=================================  ==========================================  ==========================================================================
``clk_dsp``                        1.1 GHz (909 ps)                            1.1 GHz (909 ps)
Spare cells                        288 per partition and 55 at the top,        12 of each partition's 288 used for the window flag (11 gates and one
                                   with 48 and 15 tie cells                    flip-flop), the top's 55 as in stepping C
Change from stepping C                                                         30 nets of the partition routed again. No cell added, removed, resized or
                                                                               moved, and the top's layout unchanged.
Layers changed                                                                 V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 at the partition,
                                                                               the same layers inside the partition cell and none outside it
                                                                               at the top
Worst setup slack, SS              +26.8 ps partition, +45.8 ps top            +26.8 ps partition, +45.8 ps top
Worst hold slack, FF               +6.5 ps partition, +10.2 ps top             +7.6 ps partition, +10.2 ps top
Static IR drop                     0.587% partition, 0.292% (VDD; VSS 0.296%)  0.587% partition, 0.292% (VDD; VSS 0.296%) top
                                   top
Power at the workload              68.6 mW per partition, 553.7 mW at          68.65 mW per partition, 554.5 mW at the top
                                   the top with all eight
Partition abstract                 Stepping A's outline, pins in stepping      Byte-identical to stepping C's, with the same outline, pins and
                                   A's edge stretches                          obstructions
Scan chain lengths                 The same lengths as stepping B. Each top    Chain 4 holds one flip-flop more in each partition, 678, and eight more
                                   chain ends on a top flip-flop beside its    in the block
                                   ``scan_out`` pin
Status bit 12                      ``noise_overflow``, sticky                  ``noise_overflow``, sticky
Status bit 13                      0                                           ``window_overflow``, the saturation of the last window that ended
=================================  ==========================================  ==========================================================================

Stepping D's top netlist, LEF, Liberty, SPEF, SDC and scan description are
stepping C's, and ``make handoff`` stops if they differ. Its top GDS, with
stepping D's partition merged, and the partition's netlist, SPEF and scan
description are new. In the functional mode the window logic has more than
550 ps of setup slack at SS and more than 40 ps of hold slack at FF, and the
partition's worst slacks in the flow's report are stepping C's
(specification, section 14.6).

The steppings are told apart at the ports in two ways. A scan shift
through chain 5 or 7 takes 8 more clocks in stepping B, and a window that
saturates a noise accumulator sets status bit 12 in stepping B only.
Stepping D is told apart from stepping C by chain 4, whose shift takes 8
more clocks, and by status bit 13, which is set in the headers of a window
in which a noise accumulator saturated. The checksums of each stepping's
files stand in its hand-off folder.

3. Placement and orientation
============================

The block is placed in orientation N, with the tap pins on the west edge toward
the equalizer and the monitor pins on the east edge. Orientation MX keeps both
edges, the M7 track phase and the feed rows, and can also be used. Other
orientations move the tap and monitor edges and are not supported. The x origin
of the block must also meet the track rule of section 5.

Inside the block the partitions stand in two rows on either side of a
horizontal spine that holds the top logic. Their placement in block coordinates
is listed below, with the origin at the lower left corner of each placed
outline of 158.112 um x 104.76 um.

===========  =====  ===========  ===========  ===========
Instance     Row    Orientation  x (um)       y (um)
===========  =====  ===========  ===========  ===========
``u_sc0``    North  N            9.504        231.120
``u_sc1``    North  N            176.256      231.120
``u_sc2``    North  N            343.008      231.120
``u_sc3``    North  N            509.760      231.120
``u_sc4``    South  MX           509.760      2.160
``u_sc5``    South  MX           343.008      2.160
``u_sc6``    South  MX           176.256      2.160
``u_sc7``    South  MX           9.504        2.160
===========  =====  ===========  ===========  ===========

4. Supply
=========

The block has two supply nets, VDD and VSS. Its supply pins are M7 straps of
0.032 um on the two free tracks of each group of three M7 tracks, VDD on the
first and VSS on the second, over the full height of the block (specification,
section 6.4).

The chip grid must feed every strap at points no more than 40 um apart along
it. The block's IR analysis places its sources at y = 15 + 40 n um (n = 0 to 8)
in block coordinates, and the chip grid must land at those rows, for example
with horizontal M8 straps whose vias drop onto every M7 strap that they cross.
Minimum-width straps keep the top level's 1.0% share of the drop only with feed
points within about 70 um (specification, section 7.4).

Static IR drop within the block is limited to 3% per rail, starting at the feed
points. The drop in the chip grid above them is the chip's own. The planned
power is about 414 mW, or 657 mA per rail at 0.63 V, an estimate until the
workload run gives the activity (specification, section 7.2).

5. Reserved M7 tracks
=====================

The block keeps every third M7 track free for the chip's equalizer-to-FEC bus.
In block coordinates these are the tracks at x = 0.016 + 0.192 m um (m = 0 to
3,645). With the chip's M7 tracks at X0 + 0.064 K and the bus on tracks K whose
remainder modulo 3 is p, the block origin must lie at
x = X0 - 0.016 + 0.064 p + 0.192 j for some whole j.

The chip may route over the block on M7 only on these tracks. The block has no
M7 signal wiring, and every other M7 track over it carries supply. The layers
above M7 are free for the chip apart from the supply feed.

6. Clocks and resets
====================

The clocks are listed below.

============  =============  ================================================
Clock         Frequency      Notes
============  =============  ================================================
``clk_dsp``   1.0 GHz        Partitions and most top logic
``clk_mon``   500 MHz        Monitor link only, asynchronous to ``clk_dsp``
Shift mode    100 MHz        Both clocks in phase from one source, with
                             ``scan_en`` at 1
============  =============  ================================================

In shift mode chain 0 passes from the top's ``clk_mon`` flip-flops straight
to ``clk_dsp`` flip-flops, with no lock-up latch, so the chip's tester clock
must reach the two pins close together. The table below gives how late each
clock may arrive at its pin against the other before that hop fails, in ps,
from the final layouts by ``make shift-skew`` (run SK3). The hop's hold at
FF sets the limit for ``clk_dsp`` and its setup at the 10 ns shift period
the one for ``clk_mon``. Steppings B and D share the top layouts of A and
C. The chip's tree must keep ``clk_dsp`` within 70 ps after ``clk_mon``,
which leaves 6.7 ps to the tolerance of steppings C and D.

==========  ==================  ==================
Steppings   ``clk_dsp`` late    ``clk_mon`` late
==========  ==================  ==================
A, B        106.0               9,439.5
C, D        76.7                9,500.1
==========  ==================  ==================

Each clock port starts a tree of the block's own. ``clk_dsp`` enters at the
west end of the spine and reaches the tap registers at the west edge, the top's
processing logic and all eight partitions. ``clk_mon`` reaches only the monitor
logic at the east edge. To balance the chip's tree, each port can be taken as a
sink whose latency is the block's insertion delay listed below, in ps. The
figures run from the port to every flip-flop and RAM clock pin of the block,
partitions included, as the late arrival without OCV derates, with a BUFx4
driving the port (run CK7, ``make check-own`` on stepping A's layouts of
run LM9). The shift mode gives the same figures, and the chip's own OCV
margins apply on top of them. Stepping B's figures are within 0.1 ps of
these (run CK9).

===========  ======  =======  =====  =======  =====
Clock        Corner  Minimum  Mean   Maximum  Skew
===========  ======  =======  =====  =======  =====
``clk_dsp``  SS      507.0    538.2  627.8    120.8
``clk_dsp``  FF      304.2    321.0  374.5    70.3
``clk_mon``  SS      191.8    198.5  200.5    8.7
``clk_mon``  FF      111.9    115.4  119.6    7.7
===========  ======  =======  =====  =======  =====

Steppings C and D run ``clk_dsp`` at 1.1 GHz (909 ps). Stepping C's block has
a clock tree of its own, and its insertion delays are listed below in the
same way, in ps (run CK10, ``make check-own-c`` on stepping C's layouts of
run LM9). Stepping D's tree is stepping
C's, apart from the window flag of each partition, which joins an ungated
leaf, and its figures are within 0.1 ps of these (run CK8).

===========  ======  =======  =====  =======  =====
Clock        Corner  Minimum  Mean   Maximum  Skew
===========  ======  =======  =====  =======  =====
``clk_dsp``  SS      550.2    579.1  673.0    122.7
``clk_dsp``  FF      327.2    344.8  395.0    67.7
``clk_mon``  SS      216.5    222.5  226.2    9.6
``clk_mon``  FF      127.0    129.9  132.5    5.5
===========  ======  =======  =====  =======  =====

``rst_dsp_n`` and ``rst_mon_n`` are active low and asynchronous, and each is
synchronized inside the block. Each must be held low for at least 64 cycles of
``clk_dsp`` and 32 cycles of ``clk_mon`` with both clocks running, and may be
released at any time after that. They may be asserted together or apart in any
order (interface, section 6.1). No port moves a word while the logic behind it
is in reset. A reset of ``clk_dsp`` clears all processing state and closes a
result record in flight as aborted. A reset of ``clk_mon`` drops the
configuration packet in progress and leaves processing undisturbed (interface,
sections 6.2 and 6.3).

7. Tap link
===========

The tap link carries the eight subcarriers on ``tap_data``, ``tap_valid`` and
``tap_ready`` (interface, section 3). ``tap_ready`` leaves a register at the
west edge, and ``tap_data`` and ``tap_valid`` enter registers there. The
block's timing assumes 400 ps input and output delay against ``clk_dsp`` at its
pins, a BUFx4 driving each input and 5 fF on each output.

The round trip from a partition's ready register to the west edge and back to
the partition's input register is R = 6 cycles. While a partition is framed
with ``CONTROL.run`` at 1, ``tap_ready`` at the west edge is high while a
capture half is free for the next burst, and never falls while a burst is in
motion (interface, section 3.3). It falls in the cycle after the last beat of
the burst that fills the last free half. When framing is regained with no half
free, as when run is set again while both halves hold bursts, it is low from
R cycles after the idle cycle on which framing was found, and a burst that
started in those cycles is taken whole and discarded. During a reset of
``clk_dsp`` it is low. The equalizer must meet the following obligations.

* Each subcarrier is sent in bursts of 96 beats that move in 96 consecutive
  cycles.
* At least one cycle with ``tap_valid`` low separates two bursts.
* Ready is obeyed on every beat. A beat moves only in a cycle in which valid
  and ready are both high at the pins, and the source holds the beat and valid
  until it moves.

After a reset of ``clk_dsp``, and after ``CONTROL.run`` is set, a partition
discards beats until it sees an idle cycle taken while ``tap_ready`` was high
(interface, section 3.2). The rest of a burst that a reset cut is therefore
lost, and the next whole burst is taken.

8. Monitor link
===============

The monitor link carries configuration packets in on ``mon_cfg_*`` and result
records out on ``mon_res_*`` (interface, sections 4 and 5). The block's timing
assumes 1.0 ns input and output delay against ``clk_mon``, a BUFx4 driving each
input and 10 fF on each output. The monitor must abandon a packet that it is
sending when ``rst_mon_n`` is asserted and start a new packet after the reset.
It must recognize an aborted record, which ends early with one beat that has
``mon_res_last`` high and ``mon_res_data`` equal to
``64'h8000_8000_8000_8000`` (interface, section 5.3).

9. Scan
=======

The block has eight scan chains. Chain i enters at ``scan_in[i]``, passes
through the top's flip-flops of that chain, then through chain i of ``u_sc0``,
``u_sc1`` and on to ``u_sc7``, and leaves at ``scan_out[i]``. The scan
flip-flops have only an inverting output, so a chain inverts at every
flip-flop, and the scan description of each stepping gives the length and the
inversion count of every chain. ``scan_en`` must be 0 in functional operation.

Stepping B adds three flip-flops to each partition and removes one. Chains 5
and 7 of the block are eight flip-flops longer in stepping B, and the
partition's scan description of stepping B gives the order.

In stepping C each chain leaves ``u_sc7`` for one top flip-flop beside its
``scan_out`` pin, which drives the pin. That flip-flop is one of the chain's
own top flip-flops, so the chain lengths are stepping B's. The scan
description lists it last in its chain, with a note line. Stepping C's spare
flip-flops are in no chain.

In stepping D the window flag of each partition joins chain 4 after
``u_sequencer.run_seen``, so chain 4 of the block is eight flip-flops longer
than in stepping C. The partition's scan description of stepping D gives the
order. The top's scan description is stepping C's, because its figures count
only the top's own flip-flops of each chain. The free spare flip-flops of
stepping D are in no chain.

10. Known limitations
=====================

The known limitations are listed below.

* In stepping A the window register accepts up to 2^15 blocks, but a noise
  accumulator can wrap at 2^14 and 2^15 on a noisy link of high power.
  Firmware for stepping A must keep the window at 2^13 or below. Stepping B
  saturates the accumulator and sets status bit 12, which covers every
  saturation since the last clear (interface, section 4.3). Stepping D also
  reports each window's saturation in status bit 13 of that window's
  headers, so its firmware may clear the status at any time.
* Stepping D's partition passed sign-off with ``--record`` (SD1) and
  ``--release`` (SD2). The top passed with ``--record`` (TD1). Its top DEF is stepping C's, so the sign-off command's frozen check judges
  only the top's netlist, ports, clock tree and logic. The project's GDS
  comparison of the two steppings' tops covers placement, pins, pin order,
  outline and base layers, and passed at the partition and the top (CK5).
* The SRAM macros have abstract views only, with timing at the typical corner.
  Their timing at the slow and fast corners is derated from it, and the figures
  that rest on it are estimates (specification, sections 8.3 and 8.4). The kit
  has no layout of the macros, so the GDS cannot contain their contents.
* No register can be read back. The configuration state is seen only in the
  status word of each result record.
* A reset of either clock loses the packets and records described in the
  interface document, section 6.
* The power figures come from one simulated workload (the testbench's
  ``test=workload`` run at TT), with the RAMs' typical views; other traffic
  draws other power.
* Both steppings are signed off at both levels by the release runs of one
  ``make signoff`` (runs S13, S14, SB4 and TB6, SIGNOFF PASS at all four).
  That stepping B's top keeps stepping A's placement, pins, pin order and
  outline is not judged by the sign-off command, whose frozen check refuses
  a start layout equal to the final one; the project's own check-top-frozen
  compares the two steppings' top GDS outside the partition instead, and
  finds them equal.
* The top's DRC at sign-off runs the deck on a sample of 463 of the die's
  2,312 windows in each run.
* Stepping C's spare cells serve metal-only fixes of a few tens of gates in
  one unit. Their inputs are tied low through tie cells, which a fix must cut
  away from the inputs that it uses, and each spare flip-flop's clock pin is
  tied and must be joined to the clock leaf beside it (specification, section
  13.6). Stepping D uses 12 spares of each partition for the window flag, and
  its spare list of the partition holds only the free ones.
* In steppings C and D the partition's pins lie within stepping A's edge
  stretches but not all in stepping A's places, which matters only to a top
  that reads the partition's abstract. The block's own ports are in stepping
  A's places.
