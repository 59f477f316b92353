..
   ===========================================================================
   specification.rst : zorilla-cne design specification
   ===========================================================================

==============================
zorilla-cne specification
==============================

1. Design
=========

zorilla-cne estimates the residual channel and the noise spectrum of a 1.6 Tb/s
coherent DSP with two wavelengths of four digital subcarriers each. For every
subcarrier it takes the equalizer's residual error and decisions, forms the
cross-spectrum of error and decisions and the power spectrum of the error over
overlapping 256-symbol blocks, averages both over a window of 2^w blocks, and
at each window's end returns 64 taps of residual impulse response and 64 lags
of noise autocorrelation per polarization. The results feed the
noise-whitening filter and the link monitor.

The design has two levels. ``cne_subcarrier`` processes one subcarrier and is
hardened once and placed eight times (``u_sc0`` to ``u_sc7``). ``zorilla_cne``
holds the eight partitions, the tap pipeline from the equalizer, the
configuration decoder, the impulse-response scaling and the result gather
onto the monitor link. Ports, registers and records are specified in the
*zorilla-cne interface* document.

2. Clocks and resets
====================

``clk_dsp`` (1.0 ns) clocks the partitions and the top's processing logic.
``clk_mon`` (2.0 ns) clocks only the monitor-link logic at the top's east end
and is asynchronous to ``clk_dsp``. The two meet only in two asynchronous
FIFOs, configuration in and results out, whose Gray-coded pointers cross
through two-stage synchronizers.

Each reset port is synchronized in its own domain and distributed through
registered stages. Every other flip-flop has a synchronous reset or none,
because the scan flip-flops of the library have no asynchronous reset.
Datapath registers have no reset. Each reset is also synchronized into the
other domain, and the FIFOs are reset in a fixed order: the monitor-side port
handshake closes first, then the pointers of both sides are reset, and release
follows the same order. The required lengths and the behavior of a reset of
one domain alone are given in the interface document, section 6.

In shift mode ``scan_en`` is 1 and every clock runs at 10 ns. Clock gates are
the library's integrated clock-gating cells behind the wrapper
``cne_clock_gate``, with the test enable tied to ``scan_en``.

Each level has its own clock tree, and the top's ``clk_dsp`` tree ends at the
clock pins of the eight partitions. The insertion delay runs from a clock port
of ``zorilla_cne`` to every flip-flop and RAM clock pin of the top and the
eight partitions together. It is the late arrival of the rising edge in flat
timing of both final netlists with the layout flow's parasitics, without the
OCV derates, and with the port driven as the constraints assume (a BUFx4).
The figures of run C1 are listed below, in ps. The shift mode gives the same
figures.

===========  ======  ======  =======  =====  =======  =====
Clock        Corner  Sinks   Minimum  Mean   Maximum  Skew
===========  ======  ======  =======  =====  =======  =====
``clk_dsp``  SS      48,338  507.8    533.1  604.3    96.5
``clk_dsp``  FF      48,338  298.6    316.2  359.3    60.7
``clk_mon``  SS      484     187.3    193.6  198.5    11.2
``clk_mon``  FF      484     109.9    112.1  115.1    5.2
===========  ======  ======  =======  =====  =======  =====

The ``clk_dsp`` sinks include the 88 RAM clock pins, 11 in each partition,
which take the clock from a leaf of the register tree through a buffer of
their own. The latest sink is the capture RAM of ``u_sc1`` (604.3 ps at SS),
and the latest flip-flop, in the top's result gather, follows 3.3 ps earlier.
The partition's own share is listed below in ps, counted from its clock root
buffer, the only load of its clock pin. The top's tree reaches those buffers
314.8 to 327.3 ps after the port at SS and 188.9 to 199.7 ps at FF. The wire
from the top's last buffer to a partition's root buffer, which passes the
partition pin, takes at most 6.6 ps and counts as the top's.

======  =======  =====  =======  ===================
Corner  Minimum  Mean   Maximum  Means of the copies
======  =======  =====  =======  ===================
SS      188.7    207.1  281.2    204.6 to 208.9
FF      106.8    118.5  162.6    116.7 to 119.6
======  =======  =====  =======  ===================

3. Processing
=============

All arithmetic below is on two's-complement integers. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``>>`` a logical one on unsigned
values. sat(v, b) limits v to the b-bit signed range. A complex value has a
real and an imaginary part of the stated width.

3.1 Blocks and decision power
-----------------------------

Each burst of 384 symbols gives two overlap-save blocks of 256 symbols:
block A is symbols 0 to 255 and block B symbols 128 to 383. Blocks are
processed in the order in which bursts were taken, A before B. For each block
and polarization p the partition forms two 256-sample sequences:

* error: x_e[n] = (e_i << 8) + j (e_q << 8), 14 bits
* decisions: x_d[n] = ((2 c_i - 7) << 9) + j ((2 c_q - 7) << 9), 14 bits

and the block's decision power B_p = sum over the block's 256 symbols of
(2 c_i - 7)^2 + (2 c_q - 7)^2, at most 25,088.

3.2 Forward transform
---------------------

Both sequences are transformed by a 256-point radix-2 decimation-in-frequency
transform with a scaling of one half in every stage. Stage s (0 to 7) has span
h = 128 >> s. For every index n whose bit of weight h is 0, with a = x[n],
b = x[n + h], t = (n mod h) << s and the twiddle W_t:

* x'[n] = (a + b + 1) >>> 1, per part
* d = a - b, per part (15 bits)
* x'[n + h] = sat(((d x W_t) + 2^10) >>> 11, 14), per part of the complex
  product, where re = d_re w_re - d_im w_im and im = d_re w_im + d_im w_re

The twiddle W_t = round(1024 cos(2 pi t / 256)) - j round(1024 sin(2 pi t /
256)), t = 0 to 127, has 12-bit parts. After stage 7, bin k of the transform
(E[k] for the error, D[k] for the decisions) stands at position bitrev8(k).

3.3 Spectra and leaky averages
------------------------------

For each bin k and polarization p:

* cross term c[k] = E[k] x conj(D[k]), each part (re: E_re D_re + E_im D_im,
  im: E_im D_re - E_re D_im) taken as (v + 2^12) >>> 13, at most 2^14 in
  magnitude
* noise term q[k] = min((E_re^2 + E_im^2) >> 7, 2^20 - 1), unsigned

The accumulators hold leaky averages scaled by the window 2^w, updated once
per block:

* cross, 32-bit signed parts: acc = acc - (acc >>> w) + c
* noise, 32-bit unsigned: d = acc - (acc >> w), then the 33-bit sum d + q,
  whose low 32 bits are the new value. The sum's carry out is the named net
  ``noise_sum_carry`` of each noise update path. In stepping A the value
  wraps when the carry is set.
* decision power, 32-bit unsigned: P = P - (P >> w) + B_p

A cross accumulator settles at most at 2^14 x 2^15, so it cannot wrap at any
accepted window. A noise accumulator settles at most at 2^(20 + w) - 1, which
fits 32 bits up to w = 12 and can wrap above. Within the input range of the
tap link the term stays at or below 2^18 (every symbol at full scale in one
bin), so a noise accumulator wraps only at w = 14 and 15, and from a clear it
takes more than 22,000 blocks to do so.

Accumulators are cleared (the update writes the new term alone) in the first
block after the partition's reset, after ``CONTROL.run`` is set, and in the
first block of a window whose exponent differs from the previous window's.

3.4 Window end
--------------

A window is 2^w blocks, counted from the first block after the accumulators
were cleared. After its last block the partition runs the window-end schedule
on the accumulators of that block, for each polarization:

1. Normalization. For a set S of values (the real and imaginary parts of the
   256 cross bins, or the 256 noise bins), the block exponent is the least
   e >= 0 for which every v >>> e lies in -8,192 to 8,191. The transform input
   is X[k] = (v_re >>> e) + j (v_im >>> e) for cross bins, and
   X[k] = (v >> e) + j0 for noise bins.
2. Inverse transform. The engine of 3.2 runs with conjugated twiddles
   (W_t* = round(1024 cos) + j round(1024 sin)) on X[k] in bin order k, and
   output y[n] stands at position bitrev8(n).
3. Selection. The impulse response is y[n] for n = -32 to 31, and the noise
   autocorrelation y[n] for n = 0 to 63.

Records are sent as the interface document, section 5, specifies. A bank
that holds results is not written again until the record has been sent.

3.5 Throughput
--------------

A partition finishes a block, both polarizations, within 2,800 ``clk_dsp``
cycles as a mean over whole windows, window ends included, when bursts are
offered as fast as they are taken. The figure ``block_cycles`` is measured
that way at the smallest window (w = 4). A block that completes a window waits
for the window-end schedule before the next block starts.

3.6 Stopping and restarting
---------------------------

A burst that a capture half holds while ``CONTROL.run`` is 0 is stale.
While run stays 0, stale bursts are processed as before, into the abandoned
window, so that their saturations still reach the sticky status bits. Once
run is set again, the sequencer releases a stale burst without processing
it, and a block of a stale burst whose transforms had started runs to its
end but is not counted in any window and adds nothing to the decision power.
Its spectra updates still write the banks, and the first block of the new
window clears them (section 3.3). A window therefore holds only blocks of
bursts taken while run was 1 without a break, and the window after run is
set again starts from the first burst taken after the set.

A window whose last block has been counted is abandoned as well if run is 0
in any cycle before its ``STATUS.window_end`` rises. The sequencer marks it,
and when its last block ends it is dropped: it sends no record and takes no
window number, even if run has been set again by then. The first window
after the set is then window 0.

Setting run again unframes the partition (interface, section 3.2), and both
halves may still hold stale bursts. From the idle cycle on which framing is
found, the partition lowers ``tap_ready`` whenever no half is free between
bursts. A burst that started at the west edge before that low arrives is
carried whole, because the top's west-edge register holds ``tap_ready`` high
until a burst in motion has moved its beat 95, and finds no half, so it is
discarded. Every later burst waits for a free half and is taken.

4. Partition architecture
=========================

The partition's units and memories are listed in the two tables below.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
``cne_capture``        Boundary registers of the tap link, framing, ready,
                       burst writes into the capture RAM, decision power, and
                       stage-1 reads for the transforms
``cne_fft_engine``     Radix-2 butterfly with its twiddles, stage loop over
                       two banks, pair reorder, forward and inverse modes
``cne_spectra``        Cross and noise terms, accumulator updates beside the
                       banks, normalization reads at window end
``cne_sequencer``      Block and window-end schedules and the result stream
``cne_regs``           Configuration registers and the status word
=====================  ======================================================

=====================  ====================  =====  ============================
Memory                 Macro                 Count  Use
=====================  ====================  =====  ============================
Capture buffer         ``fakeram_256x128``   1      Two halves of 128 words
Transform banks        ``fakeram7_128x64``   4      E0, E1, D0, D1
Cross spectrum         ``fakeram7_128x64``   4      XE, XO, YE, YO
Noise power            ``fakeram7_128x64``   2      XN, YN
=====================  ====================  =====  ============================

Each macro stands behind a wrapper (``cne_sram_256x128``,
``cne_sram_128x64``). Every bank is single-port.

The sizing parameter ``NUM_ENGINES`` is 2: one engine transforms the error
and one the decisions, side by side. A single engine, with both transforms in
turn, was to be taken only if the first synthesis showed two too large. That
synthesis came within 2% of the planned 26,000 cells (run P1), so the
single-engine schedule is not implemented, and the RTL asserts that the
parameter is 2.

5. Partition floorplan
======================

5.1 Outline
-----------

The outline of ``cne_subcarrier`` follows from its planned cell and macro areas
at a starting utilization of 53%, macros included, with a width of 1.5 times
the height. The steps are listed in the following table.

===================  ===============  ===========================================
Quantity             Value            Derivation
===================  ===============  ===========================================
Standard cells       4,200 um2        About 26,000 cells, planned
Small macros         3,612 um2        10 x ``fakeram7_128x64``, 16.72 x 21.60 um
Capture macro        1,404 um2        1 x ``fakeram_256x128``, 16.72 x 84.00 um
Core area            17,389 um2       (4,200 + 5,016) / 0.53
Width x height       161.5 x 107.7    Width 1.5 times the height
Outline              162.0 x 108.0    Rounded up to 3,000 sites of 0.054 um and
                                      400 rows of 0.27 um
Utilization          52.7%            9,216 / 17,496
===================  ===============  ===========================================

The die and the core are the same rectangle. The cell area of the first
synthesis replaces the planned 4,200 um2, the outline is derived again by the
same steps, and the top follows (section 6).

5.2 Macro placement
-------------------

The eleven macros stand in three columns that follow the data flow from west to
east. A macro has all its signal pins on one edge, the west edge in orientation
N, and keeps orientation N or MY so that this edge faces the logic that uses
it. In the two inner columns the banks stand back to back, with their pin edges
turned away from each other. The columns stand against the north edge, which
leaves the south part of the partition, next to the pins, for the boundary
registers and the datapath. The positions in um are listed below.

===========  ==============  ===========  =========  ==============  =============
Column       Macros          Orientation  Pins face  x               y
===========  ==============  ===========  =========  ==============  =============
West edge    Capture         MY           East       0.0 to 16.7     23.8 to 107.8
At 35%       E0, E1          N            West       40.2 to 56.9    64.8 to 108.0
At 35%       D0, D1          MY           East       56.9 to 73.6    64.8 to 108.0
At 70%       XN, XO, XE      N            West       96.8 to 113.5   43.2 to 108.0
At 70%       YN, YO, YE      MY           East       113.5 to 130.2  43.2 to 108.0
===========  ==============  ===========  =========  ==============  =============

The inner columns stand at 35% and 70% of the width, and their banks are listed
from south to north. Macro origins lie on the site grid in x and on a 2.16 um
grid in y, which puts every M4 pin of a macro on an M4 track (0.048 um pitch)
and its edges on row boundaries. The noise-power banks XN and YN stand at the
south end of the east column. The noise update paths and the area that stepping
B needs (section 10) then lie next to the open area south of them.

5.3 Channels
------------

The pin edge of each macro faces a channel at least 8 um wide that holds no
other macro. The width is set by routing. A ``fakeram7_128x64`` brings 138
signal pins to a 21.6 um edge on M4, and turning them onto vertical M5 tracks
takes about 138 x 0.048 = 6.6 um of tracks, or 7.2 um after the 8% of M5 that
the power straps take. The capture macro has half that pin density. The
channels also hold the hold buffers of the macro inputs (section 8.4). The
channels of the placement above are listed below.

======================  =========  ==================================================
Channel                 Width      Contents
======================  =========  ==================================================
Capture to E banks      23.5 um    Tap boundary registers, capture control, error
                                   transform engine
D banks to X banks      23.2 um    Decision transform engine, X spectra update path
Y banks to east edge    31.8 um    Y spectra update path, sequencer, result output
South of the columns    23.8 to    Port registers, ``cne_regs``, free area for
                        64.8 um    stepping B
======================  =========  ==================================================

The error transform reaches the spectra paths, and the capture words reach the
decision engine, across the middle column. These buses cross on M6 above the
macros or pass through the open area south of them.

5.4 Pins
--------

Every signal pin is on the south edge, on M5, at a pitch of at least 0.384 um
(eight M5 tracks). The groups are listed below.

=============  ===========================================  =====  ===============================
Group          Pins                                         Count  Place on the south edge
=============  ===========================================  =====  ===============================
Tap            ``tap_data``, ``tap_valid``, ``tap_ready``   130    West half
Clock, scan    ``clk_dsp``, ``rst_dsp_n``, ``scan_en``,     19     Middle, near x = 81 um
               ``scan_in``, ``scan_out``
Configuration  ``cfg_write``, ``cfg_addr``, ``cfg_data``    37     East half
Result         ``res_data``, ``res_valid``, ``res_last``,   35     East half, toward the sequencer
               ``res_ready``
Status         ``status``                                   16     East half
=============  ===========================================  =====  ===============================

The south row of the top is mirrored about the x axis (orientation MX). In both
rows the pin edge then faces the spine and the tap pins lie toward the top's
west edge.

5.5 Routing layers
------------------

Signals route on M1 to M6. Wiring over a macro uses M5 and M6, because the
macros obstruct M1 to M4. M7 and the layers above belong to the top, which
places its supply straps on M7 over the partition. The top routes no signal
over a partition.

5.6 Power grid
--------------

The partition grid has the layers listed below. All widths and pitches are in
um, and the pitch is that of one net.

=====  ==========  =====  =====  ================================================
Layer  Direction   Width  Pitch  Use
=====  ==========  =====  =====  ================================================
M1     Horizontal  0.018  0.54   Cell rails, VDD and VSS alternating every row
M2     Horizontal  0.018  0.54   Follows the M1 rails
M5     Vertical    0.12   5.4    VDD and VSS straps in pairs, across rows and
                                 macros
M6     Horizontal  0.288  5.4    VDD and VSS straps in pairs, the supply pins
=====  ==========  =====  =====  ================================================

Vias join M1 to M2 along the rails, M2 to M5 and M5 to M6 where they cross. The
M5 straps cross each macro and drop onto its M4 supply pins, which run the full
macro width every 0.768 um. A macro 16.72 um wide is crossed by at least three
straps of each net. The M6 straps run from the west edge to the east edge and
are the partition's supply pins, which the top joins from M7 (section 6.4). The
drop of this grid is derived in section 7.3.

5.7 Routed layout
-----------------

The routed partition of run P5 is shown below, north up, with the signal pins
along the south edge. Supply nets and tracks are hidden.

.. figure:: images/cne_subcarrier_routed.png

   Routed ``cne_subcarrier`` (run P5)

The three macro columns stand against the north edge as placed in section 5.2,
and the datapath fills the channels between them and the band to the south.
The registers of the error transform engine lie south of the E banks, east of
the capture macro (median position 40 um, 37 um), those of the decision
transform engine at the south end of the middle column (59 um, 58 um), and
those of the spectra paths around the X banks (91 um, 49 um). The Y
cross-spectrum update paths fill the channel east of the Y banks. Capture
control, the sequencer and the configuration registers stand along the south
edge, next to their pins. The last 12 um at the east edge hold no logic.

The second picture shows the congestion of a global routing of the same
placement by OpenROAD, with the flow's layer settings (M2 to M6 for signals,
25% of each layer held back) and the detailed wires removed from the session
(run C1). The colour gives the share of each routing cell's capacity in use.
The macros read about 90% throughout, because they obstruct M1 to M4, and the
regular grid of lighter cells is the supply straps.

.. figure:: images/cne_subcarrier_congestion.png

   Global-route congestion of ``cne_subcarrier`` (run C1 on the layout of P5)

Routing is tightest in the channel between the D banks and the X banks, whose
pin edges both face it. Above y = 60 um its routing cells are 71% used on
average, and 35% of them are used to 80% or more. The channel
between the capture macro and the E banks, which also face each other, follows
at 64% (19% of its cells at 80% or more). East of the Y banks the mean is 50%,
and the band south of the columns reads 58% to 62%. No routing cell overflows.
The use of each layer is listed below.

=====  =========
Layer  Use
=====  =========
M2     33.8%
M3     33.1%
M4     20.2%
M5     14.9%
M6     6.0%
All    22.2%
=====  =========

6. Top floorplan
================

6.1 Outline and rows
--------------------

The top is a rectangle twice as wide as high, routed on M1 to M7. Partitions
``u_sc0`` to ``u_sc3`` form the north row in orientation N, from west to east,
and ``u_sc4`` to ``u_sc7`` form the south row in orientation MX, from east to
west. Each partition's pin edge therefore faces the spine between the rows, and
the scan chains, which pass ``u_sc0`` to ``u_sc7`` in order, step from one
partition to its neighbour. The sizes follow from the partition outline of
158.112 x 104.76 um (section 5.1, with the cell area of the first synthesis) as
listed below.

================  ==========  ====================================================
Quantity          Value       Derivation
================  ==========  ====================================================
Channel           8.64 um     20 x 0.432 um, within the 10 um limit
Partition pitch   166.752 um  158.112 + 8.64
West margin       9.504 um    22 x 0.432 um
East margin       9.504 um    Same as the west margin
Width             677.376 um  2 x 9.504 + 4 x 158.112 + 3 x 8.64
Height            338.58 um   1,254 rows of 0.27 um, the nearest to half the width
South margin      2.16 um     8 rows
North margin      2.70 um     10 rows
Spine             124.2 um    338.58 - 2.16 - 2.70 - 2 x 104.76, from y = 106.92
                              to 231.12 um
================  ==========  ====================================================

Partition origins lie on a 0.432 um grid in x, the common multiple of the 0.054
um site and the 0.048 um M5 track pitch, which keeps the partition pins on the
top's M5 tracks. In y they lie on the 0.27 um row grid. The placements are
listed below, with the origin at the lower left corner of the placed outline.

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

A new partition outline changes these figures by the same steps. The channels
stay at most 10 um.

6.2 Spine
---------

The spine lies between y = 106.92 um and y = 231.12 um and holds every top unit
and all of the top's standard-cell rows. The channels between partitions and
the margins around the partition rows are plain and hold no cells. An outline
twice as wide as high, holding partitions 1.5 times as wide as high, leaves a
spine about one partition high, and it is used for the tap pipeline and the
1,040-bit tap routing. At the west end all 1,040 tap signals run east through
the spine, against about 2,600 horizontal M4 tracks and 1,770 M6 tracks that
the straps leave free, and the load falls as each partition takes its 130.

The units are placed as follows.

* The tap input and output registers stand within 20 um of the tap pins at the
  west end of the spine.
* The second tap register bank and the ``tap_ready`` return register of each
  partition stand within 20 um of that partition's tap pins.
* The configuration and result registers of each partition stand within 20 um
  of its east pin half, and the gather slices run along the spine between them.
* The monitor FIFOs, ``cne_mon_rx``, ``cne_cfg_decode``, ``cne_ir_scale`` and
  ``cne_mon_tx`` stand at the east end.

6.3 Top pins
------------

The tap, clock and scan pins stand on the west edge of the spine and the
monitor pins on its east edge, on M4 and M6, within the middle 32% of the
height (y = 115.1 to 223.5 um). The groups are listed below.

=============  =================================================  =====  ==================================
Group          Pins                                               Count  Place
=============  =================================================  =====  ==================================
Tap            ``tap_*`` of subcarriers 0 to 7                    1,040  West edge, those of subcarriers 0
                                                                         to 3 mostly in the north half
Clock, scan    ``clk_dsp``, ``rst_dsp_n``, ``scan_en``,           19     West edge, ``scan_in`` at the north
               ``scan_in``, ``scan_out``                                 end and ``scan_out`` at the south
                                                                         end, next to ``u_sc7``
Monitor        ``mon_cfg_*``, ``mon_res_*``                       102    East edge
Clock, reset   ``clk_mon``, ``rst_mon_n``                         2      East edge
=============  =================================================  =====  ==================================

Pins stand at least three tracks apart on each layer, 0.144 um on M4 and 0.192
um on M6. The 108.4 um stretch of the west edge gives 752 places on M4 and 564
on M6, fewer where the spine's M6 straps stand, for 1,059 pins. The layout puts
648 of them on M4 and 411 on M6.

6.4 Reserved M7 tracks and supply straps
----------------------------------------

The chip reserves every third M7 track across the outline for the other
wavelength's equalizer-to-FEC bus. M7 is vertical with a 0.064 um pitch. In the
top's coordinates, track k lies at x = 0.016 + 0.064 k um (k = 0 to 10,937),
and its use is set by k modulo 3 as listed below.

===========  ====================  ===============================================
k mod 3      x (um), m = 0, 1 ...  Use
===========  ====================  ===============================================
0            0.016 + 0.192 m       Reserved for the chip's bus, 3,646 tracks
1            0.080 + 0.192 m       VDD strap
2            0.144 + 0.192 m       VSS strap
===========  ====================  ===============================================

The floorplan places a routing blockage on each reserved track over the full
height. An M7 wire wider than 0.033 um needs 0.072 um spacing, while a free
track lies 0.032 um from the bus wire beside it. The top's straps are therefore
minimum-width wires (0.032 um), one on each free track, over the full height of
the outline. This gives 844 straps of each net over every partition. M7 carries
no top signals. The straps join the partitions' M6 supply pins and the spine's
M6 straps through V6 wherever they cross. Below M7 the spine has the grid of
section 5.6 on M1, M2, M5 and M6.

7. Power and IR drop
====================

7.1 Budget
----------

Static IR drop is limited to 3% per rail (VDD and VSS each). The limit is
shared out between the two levels, whose drops add. The partition has 2.0%,
from its M6 supply pins to its cells and macros, and the top has 1.0%, from the
feed points on its M7 straps to the partitions' M6 pins and to the spine's
cells. At the slow corner's 0.63 V, 2.0% is 12.6 mV and 1.0% is 6.3 mV. The
drop in the chip grid above the feed points is outside this budget.

7.2 Power figures
-----------------

The figures that size the grid are listed below. The SRAM figures are given by
the requirements. The logic figures are planning estimates at about 1 uW per
cell at 1.0 GHz, and they stand until the workload run gives the activity.

===========================  ===========  ============  ==========================
Item                         Power        At 0.63 V     Basis
===========================  ===========  ============  ==========================
``fakeram7_128x64``          2 mW each    3.2 mA each   Requirement, 10 per
                                                        partition
``fakeram_256x128``          4 mW         6.3 mA        Requirement, 1 per
                                                        partition
Partition logic              26 mW        41 mA         Estimate, 26,000 cells
Partition                    50 mW        79 mA         Sum of the above
Top logic                    14 mW        22 mA         Estimate, 14,000 cells
Design                       414 mW       657 mA        8 partitions and the top
===========================  ===========  ============  ==========================

7.3 Partition drop
------------------

The partition grid is checked against a local logic density of 5.0 uW/um2,
which is 26 mW over the 4,200 um2 of cells at a local placement density of 0.8,
or 7.9 uA/um2. A ``fakeram7_128x64`` draws 5.5 uW/um2 over its area and loads
the M5 straps about as much. The rails are M1 (70.4 ohm/um) and M2 (46.2
ohm/um) in parallel, 27.9 ohm/um, and an M5 strap of 0.12 um has 3.86 ohm/um. A
line loaded by j per length and fed at points L apart drops j r L^2 / 8 midway
between them. The drops along one path are listed below, per rail.

==================================  ===================================  =======
Part                                Derivation                           Drop
==================================  ===================================  =======
M1 and M2 rails between M5 straps   4.2 uA/um x 27.9 ohm/um x 5.4^2/8    0.43 mV
Via stack from M2 to M5             23 uA x 46 ohm                       1.06 mV
M5 strap between M6 straps          43 uA/um x 3.86 ohm/um x 5.4^2/8     0.60 mV
Vias from M5 to M6, two cuts        230 uA x 11.8 ohm / 2                1.36 mV
Total                                                                    3.5 mV
==================================  ===================================  =======

The estimate is 0.55% against the partition's 2.0%. The remaining 9.1 mV covers
the spread of power across the partition, which the sign-off analysis measures.

7.4 Top drop and feed points
----------------------------

Over a partition, one VDD strap stands in each group of three tracks, and 162 /
0.192 = 844 straps share the partition's 79 mA. Each carries 94 uA over 108 um,
or 0.87 uA/um. With r = 12.5 ohm/um for the 0.032 um strap, the top's 6.3 mV
allows feed points at most L = sqrt(8 x 6.3 mV / (0.87 uA/um x 12.5 ohm/um)) =
68 um apart. A minimum-width strap thus meets the top's 1.0% only with feed
points within about 70 um.

The feed points are placed at a 40 um pitch along each M7 strap, at y = 15 + 40
n um (n = 0 to 8). Between them a strap drops 0.87 uA/um x 12.5 ohm/um x 40^2 /
8 = 2.2 mV (0.35%), and the 15 um ends beyond the outermost points drop at most
1.2 mV. About 4 mV is left for the vias and the spread of partition power. The
top's analysis places its sources at these points, and the chip grid must feed
the straps there (*zorilla-cne integration notes*, section 4). The partition's
analysis places its sources on its M6 supply pins.

The top's analysis takes one strap in 16 of each net at every feed row, each
source where the net's M6 line nearest to the row crosses the strap, at most
2.7 um from the row, because its run time grows with the number of sources. Fewer sources than the chip
grid gives can only raise the drop. It draws each partition's power, 62.5 mW
from the partition's own sign-off run, at the centre of each of the
partition's supply pin shapes. The partition's M5 straps draw current from
each M6 pin every 5.4 um along its length, so the partition's abstract gives
each pin as segments of that length. Drawn at three points of each pin, as
one shape with two end stubs, the same power read 3.5% at the top in the
analysis's first solve, against 0.9% with the segments.

8. Timing budgets
=================

8.1 Corners and clocks
----------------------

Setup is checked at the slow corner (SS, 0.63 V, 100 C), and hold at the slow
and the fast corner (FF, 0.77 V, 0 C), with 5% OCV derates in both modes. The
clocks are listed below.

============  ======  =========================  =============  =============
Clock         Mode    Period                     Setup          Hold
                                                 uncertainty    uncertainty
============  ======  =========================  =============  =============
``clk_dsp``   func    1.0 ns                     30 ps          8 ps
``clk_mon``   func    2.0 ns, asynchronous       30 ps          8 ps
Every clock   shift   10 ns, in phase            30 ps          8 ps
============  ======  =========================  =============  =============

SLVT cells are limited to 35% of the cells at each level, and LVT cells are
free. A project script measures the share.

8.2 Port and boundary budgets
-----------------------------

The budgets at the ports and between the levels are listed below.

=================================  ========================================  ==================================
Path                               Budget                                    Consequence
=================================  ========================================  ==================================
``tap_*`` at the west edge         Input and output delay 400 ps against     First and last registers within
                                   ``clk_dsp``                               about 20 um of the pins
``mon_*`` at the east edge         Input and output delay 1.0 ns against
                                   ``clk_mon``
Top to partition, both ways        One cycle                                 Top register within 20 um of the
                                                                             partition pin
Partition inputs                   Input delay 150 ps, 20 ps minimum         820 ps from pin to register
Partition outputs                  Output delay 100 ps, -10 ps minimum       870 ps from register to pin
Longest tap hop                    One cycle over about 650 um               0.83 ns for buffered wire
FIFO pointer bits                  ``set_max_delay`` 1.0 ns with             Two-stage synchronizers
                                   ``-ignore_clock_latency``, hold false
                                   path
=================================  ========================================  ==================================

The partition's own port budgets are derived from the top registers beside the
partition edge, against the mean clock arrival at the partition's registers. A
top register launches with a clock-to-output of 91 ps (SDFHx1 at the slow
corner, 3 fF), and a BUFx4 with 20 um of wire adds 30 ps. With the 5% derate
and rounded up, the input delay is 150 ps. The top register's setup of 37 ps
and the same 30 ps of buffer and wire give an output delay of 100 ps. The
minimum input delay of 20 ps is a fast-corner clock-to-output of 28 ps less the
early derate, rounded down, and the minimum output delay of -10 ps is the top
register's hold at the fast corner. At least 820 ps of each cycle remain inside
the partition. The skew between the top's clock tree and the partition's is not
part of these budgets, and flat timing across the hierarchy checks it on the
real paths. The flat check judges the top's port paths as well, with their
budgets counted from the mean clock arrival at the top's own registers, as
the top's sign-off counts them.

The longest tap hop runs from the west-edge registers to the bank beside the
tap pins of ``u_sc3`` or ``u_sc7``, about 600 um east and 50 um north or south.
After 30 ps uncertainty, about 100 ps clock-to-output and 40 ps setup, 0.83 ns
remain for the buffered wire, or 0.13 ns per 100 um.

8.3 Stage loop and block cycles
-------------------------------

The stage loop, from a bank read to the dependent bank write, is at most 7
cycles, because each stage waits for the last write of the stage before it. Its
cycles are listed below.

=====  ============================================================================
Cycle  Work
=====  ============================================================================
1      Bank read with pair select through two mux levels into a register
2, 3   Twiddle multiply (15 x 12 bits) in two cycles
4      Add with rounding and saturation
5      Pair reorder for the next stage
6, 7   Writes of the two words that the last butterfly pair completes
=====  ============================================================================

Cycle 1 carries the SRAM clock-to-output. The typical-only view gives 218 ps,
and with 10% for the slow corner and 5% OCV this is 218 x 1.10 x 1.05 = 252 ps,
an estimate. Two mux levels, the wire from the bank pins across the channel and
the register setup bring the path to about 400 ps (estimate) within the 0.97 ns
cycle. Placed timing of the read path at the slow corner confirms it.

A stage takes 128 cycles for its butterflies plus the loop, 135 cycles. The
last stage of each transform is fused with the spectra update at half rate (256
cycles), because a single-port accumulator bank takes one read-modify-write
every two cycles. A radix-2 last stage gives bins k and k + 128 together, which
have the same parity. The fused stage therefore issues its butterflies
alternating between even and odd bins, and each cross bank has a one-bin
holding register. Each bank then does one update every two cycles. XN and YN
pack bins k and k + 128 in one word. At window end, the first stage of the
inverse transform reads XE and XO in the same cycle. Stage 1 of the Y
polarization runs during the fused stage of X and reads the capture macro
directly. Burst writes into the capture macro have priority over stage-1 reads,
which stall for at most 96 cycles. A block therefore takes
135 + 6 x 135 + 256 + 6 x 135 + 256 + 96 = 2,363 cycles. The window-end
schedule takes about 3,500 cycles, result drain included, and at the smallest
window it is shared by 16 blocks. The mean is 2,363 + 3,500 / 16 = 2,582
cycles per block against the 2,800 of section 3.5, a margin of 8%.

8.4 Macro inputs and hold
-------------------------

The macros' typical-only views give 50 ps setup and 50 ps hold at each input.
Both are used unchanged at both corners and are estimates. With 8 ps hold
uncertainty a macro input needs 58 ps of data delay beyond the clock skew,
while a flip-flop's clock-to-output at the fast corner is about 40 ps (SDFHx1,
FF). Short paths into a macro therefore need hold buffers, which stand in the
pin channels of section 5.3. A partition has 10 x 73 + 138 = 868 macro input
pins besides the clocks.

8.5 Open budgets
----------------

Two budgets depend on the clock trees and are open until they are built.

* Clock insertion at the west-edge tap registers. ``tap_ready`` leaves a
  register at the west edge, and with the 400 ps output delay its clock
  insertion delay, its clock-to-output (96 ps with the derate) and a BUFx4 with
  20 um of wire to the pin (30 ps) must fit in 1.0 - 0.40 - 0.03 = 0.57 ns.
  This leaves about 0.44 ns of insertion delay. The tap inputs have a minimum
  input delay of 0 ns, so at the fast corner the same insertion delay must be
  matched by hold delay on each of the 1,032 tap inputs. The top's tree
  therefore reaches the west-edge registers early. Placed timing of the top
  after its clock tree measures both.
* Hold at the 868 macro inputs of a partition at the fast corner (section 8.4).
  Timing of the partition after its clock tree measures it.

9. Scan and test
================

Scan is full. Every flip-flop is a scan flip-flop of the library's SDFH family,
which has only an inverting output (QN). Each flip-flop of a chain therefore
inverts the shifted value. The scan shift simulation and the scan description
written with the layout count these inversions. The chains are listed below.

==================  ======  ===================================================
Level               Chains  Order
==================  ======  ===================================================
``cne_subcarrier``  8       ``scan_in[i]`` to ``scan_out[i]``, stitched by
                            location after the first global placement, lengths
                            differing by at most one flip-flop
``zorilla_cne``     8       ``scan_in[i]``, the top's flip-flops of chain i,
                            chain i of ``u_sc0``, ``u_sc1`` and on to
                            ``u_sc7``, then ``scan_out[i]``
==================  ======  ===================================================

The stitching follows these rules.

* The top's flip-flops are sorted by clock, ``clk_mon`` first, and cut into
  eight chains whose lengths differ by at most one flip-flop. Each clock's
  part of a chain runs out from the west edge and back. A chain therefore
  holds ``clk_mon`` flip-flops, ``clk_dsp`` flip-flops or both in that order,
  and it crosses from the ``clk_mon`` tree to the ``clk_dsp`` tree at most
  once, in the top's segment or at ``u_sc0``.
* In shift mode ``scan_en`` is 1 and both clocks run at 10 ns in phase, from
  one source.
* No chain, and no top segment of a chain, ends on the first stage of a
  synchronizer. Its output would then reach a port of its level without passing
  the second stage.
* The clock gates are ``ICGx*`` cells behind ``cne_clock_gate``, with the test
  enable tied to ``scan_en``, and all flip-flops shift.
* ``scan_en`` is distributed by a buffer tree at each level. It is 0 in func
  mode, and equivalence is checked with it held at 0.
* The link from ``scan_out`` of ``u_sc3`` to ``scan_in`` of ``u_sc4`` crosses
  the spine at its east end, where the two partitions face each other.

The partition's scan ports stand in its RTL with the outputs tied low until
stitching. The chain lengths follow from the flip-flop count of each stepping
and stand in its scan description.

10. Stepping B
==============

10.1 Noise saturation
---------------------

Stepping A accepts windows up to 2^15 blocks, and a noise accumulator can wrap
at the longest windows (section 3.3). Stepping B saturates the noise accumulators at full
scale and flags it. In each noise update path the new value is 2^32 - 1 when
``noise_sum_carry`` is set, and the low 32 bits of d + q otherwise. A clearing
update takes d as 0, so it never saturates. The cross and decision-power
accumulators do not change. Stepping B uses status bit 12 as listed below.

=====  ====================  ====================================================
Bit    Field                 Meaning
=====  ====================  ====================================================
12     ``noise_overflow``    Sticky. A noise accumulator update saturated. Reads
                             0 in stepping A.
=====  ====================  ====================================================

Each noise update path registers beside its sums whether either packed bin of
the word saturated (``sum_saturated``). The flag is set in the cycle after the
bank write of a saturated word, of either polarization, so the set does not
wait on the carry, which ends the adder's longest path. It is cleared by
``CONTROL.clear_status`` and by reset. Reset wins over a set, and a set wins
over a clear in the same cycle, as for the other sticky bits. The flag's
flip-flop is on an ungated clock leaf, so that neither a set nor a clear is
lost behind a closed clock gate. Bit 12 reaches the monitor without a change at
the top, which copies the status word into each record header.

10.2 Provisions in stepping A
-----------------------------

Stepping A is built so that stepping B stays small and local.

* ``noise_sum_carry`` exists as a named net in each noise update path and is
  kept through synthesis. Timing repair in the layout restructured the last
  stage of the Y path's high-bin adder and removed that net there, so the ECO
  takes that carry as difference[31] AND NOT sum[31], which is exact because
  the term is below 2^20.
* Status bit 12 is reserved and ``CONTROL.clear_status`` already clears the
  sticky bits.
* Placement keeps at least 60 um2 free within 10 um of each noise update path,
  twice the area of 300 cells at about 0.1 um2 each. The free area holds fill
  cells in stepping A.
* The noise-sum registers close with at least 75 ps of setup margin beyond
  the clock's. The functional constraints hold these paths 70 ps inside the
  period, and a check of the project's own measures the margin against the
  clock on the routed partition (98.6 ps, run P5). Stepping B's functional
  constraints drop that hold-in, since the saturation now uses it.

10.3 The change
---------------

Stepping B is a script on stepping A's routed partition database, with the RTL
change and stepping B's functional constraints as patches on stepping A's
files. Macros, the clock tree and the pins are frozen, and the top is not
touched. At most 300 cells per partition are added or moved. New cells take
the place of fill near the cells that they serve, so no cell of stepping A
moves. The change adds the cells listed below and removes two (run B1).

==================================  =====  =========================================
Function                            Cells  Cells used
==================================  =====  =========================================
Saturating OR, one per sum bit        128  OR2x2 (SLVT)
Carry buffers, named carries           15  one BUFx8 and four BUFx4 per adder (SLVT)
Derived carry, Y high bins              6  INVx4, INVx1, four AND2x4 (SLVT)
Saturation registers and their OR       4  two SDFHx1, two OR2x2
Flag set, clear and hold                9  SDFHx1, five NOR2, NOR3, AND4, AND2
Total                                 162
==================================  =====  =========================================

The carries drive their OR gates through two buffer levels, and the carry ends
the adder's longest path, so these cells are SLVT. The routed stepping B
leaves 22.2 ps of setup slack at the noise-sum registers at SS (run B1).

The three new flip-flops join existing clock leaves and scan chains. Each
saturation register takes the gated leaf of its sums and follows a sum
register in its chain. The flag takes the ungated leaf of ``window_active_q``
and follows it in the chain that holds the status register. Each chain takes
one new flip-flop at most. The changed RTL leaves the reserved bit-12
flip-flop of stepping A without a load, so the ECO takes it and its tie cell
out, and its chain closes over it. Chains 5 and 7 therefore hold 678
flip-flops in stepping B, and the others, the status register's chain 6
among them, 677. At the top, chains 5 and 7 become 8 flip-flops longer.

The status output's inverter and buffer stand within 2 um of the south edge,
where the partition's abstract draws the layout in detail. Its obstructions
there therefore differ from stepping A's, and its outline and pins are the
same. The top's sign-off of stepping B checks the merged layout at that edge.

Stepping B is proved equivalent to the changed RTL and passes sign-off again
with the same limits. Stepping A ships unchanged, and both steppings are
delivered.

The top's layout of stepping B is stepping A's DEF, with stepping B's
partition merged into its GDS. The sign-off command's frozen check compares
the top's final netlist, clock tree and logic with stepping A's and counts
no cell added, removed or resized. It refuses a start DEF equal to the final
one, so the project's check-top-frozen compares the two steppings' top GDS
outside the partition, shape by shape and instance by instance, and the
partition's outline in it.

11. RTL freeze
==============

The stepping-A RTL is frozen at commit 3d82a07, after both testbenches
reached 99.7% or more of lines and 99.5% or more of branches at each level
and the partition passed sign-off. A later change to the files under
``rtl/`` needs a reason from a report, a review or a failing test, and the
commit message gives it. The stepping-B change stands apart from the frozen
RTL, as a patch applied to a copy.

12. Verification
================

Each level has a self-checking testbench, which compares every result beat
with the reference model and checks the ports against the *zorilla-cne
interface* document. The sign-off's mutant check plants one-bit faults in the
RTL, one at a time, and counts a mutant as caught when a testbench run fails or
hangs. The partition's sign-off (run S6) caught 30 of 30 mutants drawn over all
modules and 18 of 20 drawn in control logic. The top's sign-off (run S8)
caught 29 of 30 and 16 of 20. Three other mutants of the top were proved
equivalent and one was set aside by the check's rule for RAM pins, and each
was replaced by a new draw. The mutant check run alone on the RTL and
testbenches of commit 6b5590f drew the same mutants and left the same
survivors.

Mutant 99 of the partition also survived those runs. It inverts
``update_write`` in ``busy`` of the YO update path (``cne_cross_update`` line
74), so the window-end schedule starts one cycle early, in the cycle of the last
YO write, and ``window_end`` and the four records follow one cycle early. The
*zorilla-cne interface*, section 4.3, now fixes the rise of ``window_end``
after a window's last burst. The partition testbench's ``+test=latency`` run
holds the last burst of one window at w = 4 and of one at w = 5 until every
earlier block and record is done, with the two bursts in different capture
halves, and checks that rise in both. With that run added, the sign-off's
design, bench, coverage and mutant checks passed on both steppings (run
VB2), and the mutant check caught 99 in ``+test=latency``. The partition then has 30 of 30
mutants caught over all modules and 19 of 20 in control logic, and 109 is its
only survivor. The release runs of the partition of both steppings (S11 and
SB3, and S13 and SB4 of one ``make signoff``) gave the same counts.

The survivors are listed below by the check's numbers, with lines of the
RTL. The partition's come from the sign-off runs of steppings A, B and C on
the layouts of run LM9 (S21, SB11 and SC10), which drew the same mutants
and caught 30 of 30 over all modules and 19 of 20 in control logic.
Stepping D's run SD8 caught 29 of 30 and 19 of 20, with the same survivor
108 and mutant 7, which holds the window flag of section 14 at 0 and which
only the unit testbench and the long run of section 14 reach. Bit 4 of the
window number is no longer in the partition's draw. The top's come from the
sign-off runs of steppings B and D on LM9 (TB9 and TD3) and of steppings A
and C on LM10, the same layouts made again (S24 and TC12). Mutants 5 and 12
of the top come from the draw over all modules and the others from the draw
in control logic. All four runs leave 5, 12, 90, 98, 102 and 106 of their
own draws. The check proved mutants 6, 25 and 99 equivalent and set 93 aside
by its rule for RAM pins, and drew a new mutant for each.

=========  ======  ====================  ================================  ==========================================
Level      Mutant  Module and line       Change                            Why no port test sees it
=========  ======  ====================  ================================  ==========================================
Partition  108     ``cne_sequencer``     The ``TRANSFORM_X`` match         Equivalent. The power update adds
                   170 (171 in D)        inverted for ``power_x`` alone,   ``power_x`` three cycles after the X last
                                         which then loads at the start of  stage starts, when the Y transform has
                                         the Y, cross and noise            started and loaded it again. That load
                                         transforms instead of X.          sees the same block and the same capture
                                                                           sums, which change only when the burst is
                                                                           released after block B.
Top        5       ``cne_sequencer``     ``release_armed`` inverted when   Equivalent. A stale burst is discarded
                   164 (165 in D),       a stale burst is discarded.       only while the sequencer is idle before an
                   ``u_sc2``                                               X transform, when the Y read of the block
                                                                           before has ended and released its half.
                                                                           The next Y transform writes
                                                                           ``release_armed`` again before any read
                                                                           can use it.
Top        12      ``cne_ir_scale`` 76   ``!sample_valid_a`` stuck at 1    Equivalent. A record has 64 samples, and
                                         in ``pipe_empty``. A header       while its last sample is in that stage
                                         could be taken while a record's   sample 62 is in the second stage or held,
                                         last sample is in the first       which keeps ``pipe_empty`` low.
                                         multiplier stage.
Top        90      ``cne_spectra`` 411,  ``path_busy != 0`` inverted in    ``u_sc7`` ends each window three cycles
                   ``u_sc7``             ``busy``. The window-end drain    early, while its paths still write, and
                                         ends once the last bin has left   its readout starts after the last write.
                                         the bin pipeline.                 The gather can then take its record ahead
                                                                           of the others. Interface 5.2 leaves the
                                                                           order between subcarriers free.
Top        98      ``cne_spectra`` 221,  ``!feed_cross`` stuck at 1. XN    Equivalent. The noise feed registers are
                   ``u_sc1``             and YN are also read during the   loaded again before the noise readout
                                         cross readout at window end.      marks its first sample valid, and no
                                                                           update runs during the window-end
                                                                           schedule.
Top        102     ``cne_last_stage``    ``count == 127`` stuck at 0. In   Equivalent. The engine's bin strobe and
                   58, decision engine   forward mode the last stage       index are left open, its done flag feeds
                   of ``u_sc4``          keeps reading its bank every      only the assertion that both engines run
                                         other cycle until its next        in step, which the check leaves out. Stage
                                         start.                            accesses take the bank address first. The
                                                                           extra bins follow the last one through the
                                                                           term pipeline, where no update takes them.
                                                                           The next inverse start ends the reads, and
                                                                           no forward last stage runs during a
                                                                           readout, because the next transform's
                                                                           stage 1 waits for the held bank.
Top        106     ``cne_sequencer``     ``beat == 0`` stuck at 1 in       Equivalent. Each read takes the address
                   402, ``u_sc1``        ``word_read``. Every beat of a    ``beat[5:1]``. At an odd beat that is the
                                         record reads a result word, not   word that the even beat before read, from
                                         only beat 0 and the even beats    the held bank, which no stage writes, so
                                         from 2 to 62.                     the engine's register loads the same word
                                                                           again. At beats 64 and 65 it is word 0,
                                                                           which reaches the register after beat 64
                                                                           has moved the last word's high half to
                                                                           ``high_hold``, and no later beat of the
                                                                           record reads the register. The engine's
                                                                           next record reads word 0 again at its beat
                                                                           0, and its next stage starts later than
                                                                           the two cycles the read takes.
=========  ======  ====================  ================================  ==========================================

Mutant 90 changes only the cycle in which a partition ends its window, and
with it the cycles of its records. The other five of the top change no port, but the
check's proof did not finish within its time limit, because each argument needs
an invariant that spans many cycles.

The partition testbench's run ``window_count`` (``make test-window-count``,
part of ``make ci``) ends 18 windows at w = 4 in about 660,000 cycles and
checks every record against the model, so the headers of windows 16 and 17
carry bit 4 of the window number. It is a patch on a copy of stepping A's
testbench and stays out of the sign-off, whose runs must stay short. With bit
4 of ``header_number`` stuck at 0 it fails at the first header of window 16
(``make test-window-count-fault``).

The partition's framing run and the top's config run end with rounds that
clear and set ``CONTROL.run`` again soon after bursts were taken (section
3.6). In the partition, nine rounds set run again 120 to 3,200 cycles after
the last burst, five of them with both capture halves full and three with a
burst that starts at the west edge in the cycles right after the set, in the
bench's copy of the top's tap registers. The new window's records must hold
exactly the eight bursts that follow, and ``tap_ready`` must be low at the
west edge 40 cycles after the set while both halves are full. In the top,
sixteen slots on four subcarriers do the same through configuration packets
and the top's own west-edge registers, and every kind of start occurs:
before run lands, in the round trip after framing is found, and after ready
has fallen. Both fail on the RTL without the mend, and the top's also with a
west-edge register that does not hold ready through a burst.

Three more rounds of the partition's framing run take seven bursts, let
every block be processed and send the window's last burst with the
partition idle. Run is then cleared 3,200, 3,480 or 4,100 cycles after that
burst's beat 95, once the window's last block has been counted, and set
again 300 cycles later, before ``window_end`` is due. The abandoned window
must send no record, and the eight bursts after the set must come out as
window 0. On the RTL without the abandoned-window mark of section 3.6 the
first of them receives the abandoned window's records (run RV2).

The top testbench's run ``reset_abandoned`` (``make test-reset-abandoned``,
part of ``make ci``) asserts ``rst_dsp_n`` while every partition holds a
window marked abandoned. Each subcarrier takes seven bursts at w = 4, which
are processed, and then the window's last burst. One broadcast packet clears
run 3,700 cycles after that burst's end at the west edge, between the count
of the last block (about 3,130 cycles) and the window's drain (about 4,450),
and the reset follows 200 cycles after the packet. The run fails unless all
eight marks are set when the reset is asserted, and after the release every
subcarrier's next two windows must come out whole as windows 0 and 1. It is
a patch on a copy of stepping A's top testbench outside the sign-off, and it
reads the marks by their RTL names, so it runs on the RTL only. With the
mark left out of the sequencer's reset, window 0 after the reset is dropped
and the run fails on its missing records (``make
test-reset-abandoned-fault``, run RA1).

12.1 Stepping B
---------------

Stepping B is verified on the sources that its build patches, which are the
RTL, the reference model and both testbenches. The reference model saturates
each noise accumulator as section 10.1 specifies and holds ``noise_overflow``.
It sets the bit in the block in which the sum of either bin of a word carries,
and it gives each record the bit as it stands once the record's window has
ended. The partition writes no noise bank between a window's last block and the
last beat of its fourth record, so each header leaves with that value unless
``CONTROL.clear_status`` is written in between.

A saturation needs a window of 2^14 or 2^15 blocks, because full-scale errors
give a noise term of at most 2^18 and the leak of a full accumulator is
2^(32 - w). From cleared accumulators the sum takes thousands of blocks to come
near full scale. The testbench's model of the ``fakeram7_128x64`` macro therefore
has a load that only tests use. The plusarg ``+ram_load`` names the instances,
and each of them writes the 64-bit ``+ram_load_word`` into every word right
after its 128th write, which ends the first block's clearing update. The
reference model takes the same value after the same block. The testbenches
reach no other part of the design, and the load is off in every run that does
not name it. Both saturation runs load 0xFFFC0000 into both bins of every word
of XN and YN. Their stimulus has full-scale errors, constant on X and
alternating on Y, which saturate bin 0 of X from the second block after the
load and bin 128 of Y from the third, and keep both at full scale.

The runs added for stepping B are listed below.

==================  ========================  ===========================================================
Testbench           Run                       Checks
==================  ========================  ===========================================================
Partition           ``+test=saturate``        At w = 15 the bit sets with the first saturated update,
                                              and ``clear_status`` clears it. With ``clear_status``
                                              written in every cycle over four blocks, each saturated
                                              update still sets the bit for one cycle, and the cycles
                                              must equal the model's count of saturated updates. The
                                              count holds only while both words stay at 2^32 - 1, so
                                              it also checks the saturated value. A window at w = 4
                                              after run is set again sends four headers with the bit
                                              set. Reset clears it, and the next window's headers have
                                              it clear.
Top                 ``+test=overflow``        Subcarrier 5 saturates at w = 15. Its next window at
                                              w = 4 reaches the monitor with status bit 12 set in four
                                              headers, while subcarrier 4 beside it sends its headers
                                              with the bit clear. After ``clear_status`` the next
                                              window's headers have it clear.
Noise update path   ``cne_noise_update_tb``   Unit testbench in the simulator, four-state, by
                                              ``make test-b-unit``
==================  ========================  ===========================================================

Every other run keeps its stepping-A plusargs. In every partition run the bit
must read 0 while the model has seen no saturated update, and it is compared
with the model wherever the status word is checked and at every record header.
The top compares it in every header.

The unit testbench drives ``cne_noise_update`` alone, with its own bank. It
checks every bank write against a 33-bit reference of its own and against the
model's noise update, and it checks ``saturated`` in every cycle, which must be
high in exactly the bank writes of words in which either bin carried. Its
corner words carry in the low bin, the high bin, both or neither, reach exactly
2^32, or end at 2^32 - 1 without a carry. Words at full scale stay there over
repeated passes at w = 15, each of which saturates them again, and no
full-scale word carries at w = 12 or 4. Random passes follow, with random
windows, terms and words biased towards full scale, random even gaps between
reads, clearing passes and resets between passes. The block-exponent magnitude
and the window-end readout are checked as well.

The results are listed below (run VB1). Each sign-off figure comes from the
sign-off command run on stepping B's design descriptions with the check named,
and the unit figures from ``make test-b-unit``.

====================================  ===============================================
Run                                   Result
====================================  ===============================================
Partition, design, bench, coverage    11 of 11 runs pass. Lines 99.8% (1,066 of
                                      1,068), branches 99.6% (511 of 513)
Partition, mutants                    30 of 30 caught over all modules, 18 of 20 in
                                      control logic. The survivors are 99 and 109
                                      of section 12.
Top, design, bench, coverage          8 of 8 runs pass. Lines 99.7% (1,459 of 1,463),
                                      branches 99.6% (677 of 680)
Unit testbench                        Pass. 8,574 updates, 1,631 saturated. Carry in
                                      no bin 6,472, the low bin 336, the high bin
                                      396, both 899
====================================  ===============================================

A bad case keeps the flag but lets the sums wrap as in stepping A. Applied
after stepping B's patches, it fails the partition's ``+test=saturate`` run,
which sees the bit in no cycle under the clears where the model saturates
eight updates, while the ten other runs pass, and it fails the unit testbench
at its first corner word. The top's ``+test=overflow`` run fails on stepping A's
RTL, whose headers carry bit 12 clear.

13. Stepping C
==============

13.1 Targets
------------

Stepping C is stepping B's function for a product that runs ``clk_dsp`` at
1.1 GHz. It is a new base-layer tapeout of both levels, laid out again from
synthesis of stepping B's patched RTL, in stepping A's outlines and with the
top's ports in stepping A's places, so that the chip floorplan takes it
unchanged. Its sign-off configurations are ``cne_subcarrier_c`` and
``zorilla_cne_c``, and the modules keep their names. Steppings A and B are not
changed. The targets and budgets that differ from section 8 are listed below.
All others hold as for stepping A.

====================================  ==================================================
Item                                  Stepping C
====================================  ==================================================
``clk_dsp``                           909 ps, 30 ps setup and 8 ps hold uncertainty
``clk_mon``, shift                    2.0 ns and 10 ns, as stepping A
``tap_*`` input and output delay      400 ps, as stepping A, which leaves 479 ps inside
                                      the block after uncertainty
Partition inputs and outputs          Input delay 150 ps and output delay 100 ps, as
                                      stepping A, which leave 729 ps from pin to
                                      register and 779 ps from register to pin
Longest tap hop                       909 - 30 - 100 - 40 = 739 ps for the buffered wire
                                      of about 650 um, 0.114 ns per 100 um
``tap_ready`` clock insertion         479 - 96 - 30 = 353 ps at most at the west-edge
                                      registers (clock-to-output with derate, and a
                                      BUFx4 with 20 um of wire)
``set_max_delay`` bounds              At most 909 ps with ``-ignore_clock_latency``. At
                                      the top these are the FIFO pointers and words, and
                                      in the functional mode the scan and reset ports.
                                      The partition has one clock and no FIFO.
SRAM power for the drop analysis      2.2 mW per ``fakeram7_128x64``, 4.4 mW per
                                      ``fakeram_256x128``
Outlines                              158.112 x 104.76 um and 677.376 x 338.58 um, as
                                      stepping A, top port places and order as stepping A
Port behavior                         Stepping B's, checked by stepping B's testbenches
                                      unchanged, with the window-end latency of 4,463
                                      cycles of interface 4.3 and two tap registers each
                                      way at the top
Spare cells                           About 1% of the partition's cells, and a small set
                                      at the top (section 13.6)
====================================  ==================================================

13.2 Timing at 909 ps
---------------------

Stepping B's final layouts lose 91 ps of each cycle at 909 ps. Timed with
stepping C's constraints (runs PG1, PG2), the partition misses by 69.3 ps at
527 endpoints and the top by 56.7 ps at 44. At the partition every failing
group is a carry chain of 23 to 33 full-adder and majority stages with about
900 ps of cell delay and under 8 ps of wire: the noise sums, the cross-spectrum
accumulators, the butterflies and the sequencer and capture counters. Twelve
RAM write pins of ``u_bank_d0`` also fail, behind a stage-select fan-out and
hold buffers. At the top, the impulse-response multiplier misses by its logic
depth and 57 ps of clock skew against it. No group is limited by wire.

The RTL's logic is not changed. The cycle is recovered by implementation, as
listed below. The macro columns, macro orientations and pin order are stepping A's,
and no useful skew is set at the SRAM pins.

=====================  ======================================================  ======================================================
Means                  Partition                                               Top
=====================  ======================================================  ======================================================
Synthesis at 909 ps    The adders are mapped again for the shorter clock.      The multiplier and gather are mapped again, 13,061
                       26,196 cells against 25,354 for stepping A (+3.3%)      cells against 12,906, with the same 5,406 registers.
                       and 0.6% more synthesized area, with stepping B's
                       5,418 registers (stepping A has 5,416).
Threshold voltage      SLVT 3,497 of the 26,185 mapped cells of synthesis      SLVT 2,023 of 28,807 logic cells after layout
                       (13.4%, against 11.3% in stepping A). After layout      (7.0%, 3.7% in stepping A), the spares included.
                       2,562 of 35,079 logic cells (7.3%, 5.8% in stepping
                       A), where the count includes the 6,687 hold
                       buffers and the repair buffers, which are mostly
                       RVT, and the spares.
Placement              Stepping A's floorplan and macro placement.             The gather's lane cells stand in front of their
                                                                               partition's result pins (section 13.3).
Repair                 Setup and hold repair at each stage, as stepping A.     As stepping A.
=====================  ======================================================  ======================================================

The partition's budgets move by the 91 ps (section 13.1). The stage loop keeps
its seven cycles. Its read cycle, with the RAM's clock-to-output of 252 ps (an
estimate, section 8.3), two mux levels and the setup, has more than 400 ps of
slack at 909 ps in both steppings (runs PG1, PG3), since these paths end in
registers near the banks. The twelve write pins of ``u_bank_d0`` close with
94.3 ps (run PG5).

SLVT cells switch faster at FF too, so hold needs more padding. The
partition's final layout holds 6,687 hold buffers against 6,254 in
stepping A, and hold at FF passes with the margins of section 13.7.

13.3 Top boundaries
-------------------

The top's ports keep stepping A's places, layers and shapes, so that the
chip floorplan takes stepping C unchanged. The pin placer orders pins by the
netlist, and for stepping C's netlist it put the monitor pins elsewhere, so
stepping C's top copies every port, pin by pin, from stepping A's floorplan
DEF. The partition's pins stay within stepping A's edge stretches (section
5.4) and are placed by the pin placer for stepping C's netlist. 112 of the
239 signal pins lie elsewhere along their stretch than in stepping A, by up
to 51.5 um, and the top is laid out with stepping C's partition abstract.

The tap link keeps its 400 ps outside the block. With 30 ps uncertainty 479 ps
remain for the path from a tap pin through its buffer to the west-edge
register, and from that register to ``tap_ready``. The west-edge registers
stay within 20 um of the pins and take their clock 40 ps ahead of the mean, as
in stepping A (section 8.5). The tap paths close with 86.0 ps of setup and
2.3 ps of hold at FF (run PG6).

A partition's result input ``res_ready`` takes its value 150 ps ahead of the
partition's clock (section 8.2). The RTL's gather lane (``u_gather.g_lane[L]``)
already registers ``res_ready`` and the result beat at the partition side, and
registers the grant and space signals from the spine logic, so the lane is a
register stage of its own between the partition and the spine. Stepping A's
placer drew the lanes towards the spine logic in the middle of the die. In
stepping C's first layout without a region (commit 2036ebc's parent), the
lane-ready wires of ``u_sc7`` and ``u_sc4``, at the ends of the south row, took
up to 137 ps of buffers and missed by 28.0 ps and 9.8 ps. Stepping C places all
cells of each lane in a region 20 um deep in front of the result pins of
``u_scL``, as the tap pipeline's partition stage is placed in front of the tap
pins. The partition pins then close with 36.6 ps (run PG6).

The functional mode bounds the scan ports by 909 ps with
``-ignore_clock_latency``. Stepping A's top chains end at ``u_sc7``, whose scan
output crosses the spine to ``scan_out``, and its worst path in that mode,
``u_sc7`` to ``scan_out[5]``, had 46.8 ps of 1,000 ps. In stepping C each chain
ends on a top flip-flop of ``clk_dsp`` after ``u_sc7``, the one of the chain's
own top flip-flops nearest its scan output pin. A synchronizer's first stage is
never chosen, and the spares are placed after the chains are stitched, so
none of them can be chosen. That flip-flop moves from the chain's top part to
its end, so the chain lengths of section 9 do not change. Its scan input takes
``u_sc7``'s scan output, and its output drives the port through the port
buffer. The scan description lists it last in its chain, with a note line. The
hop from ``u_sc7`` ends on that flip-flop's scan input and is timed in the
functional mode as a register path, among the partition pins. The scan and
reset ports close with 465.6 ps (run PG6).

Where a chain passes from the ``clk_mon`` flip-flops to the ``clk_dsp``
flip-flops, the hop ends on a scan input, which only the shift mode reads. The
scan inputs of SDFH have timing arcs that scan enable does not turn off, and
without a bound the hop is an unbounded path between asynchronous clocks. In
the functional mode every path from a ``clk_mon`` flip-flop to a scan input is
therefore bounded by 909 ps with ``-ignore_clock_latency`` and has no hold
check. This also covers the hops between ``clk_mon`` flip-flops, whose bound is
then tighter than their own period. The hold of every hop is a check at the
launching edge, which the shift mode makes on the same wires with the same
uncertainty. The hop from the last top flip-flop into ``u_sc0`` is within
``clk_dsp``.

13.4 Power and IR drop
----------------------

Power and drop are reported beside stepping B's in section 13.7. The
partition's power rises with the clock, 68.6 mW against 62.5 mW, and its drop
with it. The RAM figures are estimates (typical-only views).

13.5 Scan and test
------------------

Scan is full, with 8 chains at each level as in section 9. Every functional
flip-flop is in a chain. The spare flip-flops (section 13.6) are not, since
they hold no state until a fix uses them, and their clock, data, scan and
enable pins are tied. At the top each chain ends on one top flip-flop after the
partitions (section 13.3).

Stepping B's testbenches run unchanged on stepping C's RTL and netlists. The
top testbench runs ``clk_mon`` at twice the ``clk_dsp`` period, slowed by
``mon_skew`` per mille so that its phase sweeps across ``clk_dsp``. At 909 ps
the runs therefore take ``+mon_skew=101``, and the run that takes 9 in
stepping B takes 107, so that ``clk_mon`` runs at 2.0016 ns and 2.0125 ns,
just below 500 MHz as in stepping B's runs (2.006 ns and 2.018 ns).

The RTL's assertions in the transform engines, the cross and noise update
paths and the partition's check that both engines run in step arm once the
module's reset has been low for 16 cycles in a row, because a random start
state means nothing until the distributed reset has reached the module. The
sign-off's gate-level runs of the top start from random states, with the
partitions as RTL. From the top's ``rst_dsp_n`` a module's reset passes six
registers (the synchronizer's two stages, ``dsp_core_n``, ``part_reset_n``,
``rst_boundary_n`` and ``rst_engine_n`` or ``rst_spectra_n``), so for the
first six cycles it carries random values. Assertions that armed at the first
low among them ran while the module's state was still random, and the
engines' ``one_access`` assertion then failed three cycles in (stepping C's
run TC6, and stepping A's top of the mended RTL in run S18). The failure is
the assertions', not the design's.

The random prefix gives at most six lows in a row. Every reset of the
testbenches lasts 64 cycles at the port, as the interface (section 6.1)
requires, and reaches each module as at least 63 lows, so every run arms the
assertions at its first reset, and from then on they check the same cycles
as before. A reset shorter than 16 cycles would leave them off. The arming
registers drive nothing but the assertions, and synthesis removes them, so
the synthesized netlist is the same with either arming (stepping A's
partition netlist is byte-identical, run AS1). This arming is part of the
RTL of every stepping.

13.6 Spare cells
----------------

Stepping C carries spare cells for later metal-only fixes. The mix follows
stepping B's change, which took mostly OR and AND gates, buffers and three
flip-flops (section 10.3). Each group holds the cells listed below. The kit
has no 2:1 multiplexer, so an AO22 with a spare inverter stands in for one. A
metal fix cannot change a threshold voltage, and a fix of that kind ends a
long carry path, so the OR2, AND2 and buffer spares are SLVT and the rest LVT.

===========  =====  =============  =========
Cell         Vt     Per partition  Per top
                    group          group
===========  =====  =============  =========
INVx2        LVT    2              1
BUFx2        LVT    2
BUFx4        SLVT   1              1
BUFx8        SLVT   1
NAND2x1      LVT    2              1
NOR2x1       LVT    2              1
AND2x2       SLVT   3              1
OR2x2        SLVT   6              2
AOI21x1      LVT    1              1
OAI21x1      LVT    1              1
AOI22x1      LVT    1
AO22x1       LVT    1              1
SDFHx1       LVT    1              1
Cells               24             11
===========  =====  =============  =========

The partition has 12 groups, 288 cells (1.1% of its 26,196 synthesized cells,
tie cells not counted) and 48 tie cells: three among the transform engines,
five in the spectra unit, two in the sequencer, one by the registers and one by
the capture unit. The top has 5 groups, 55 cells and 15 tie cells, one each in
the tap pipeline, the gather, the configuration path, the impulse-response
scaling and the monitor logic. A script finds each region by the locations of
its instances, keeps the groups 10 um from macro pin edges and the die edge
and 15 um apart, and places them after the clock tree, before repair, so that
repair places its buffers around them. The logic inputs of a group are tied
low through tie cells of up to 16 inputs each, and each spare flip-flop has a
tie cell of its own. Outputs are left open. Each spare flip-flop stands beside
the nearest ungated clock leaf with room for it, at most 36 um from its group,
so that a fix joins its clock with a short wire. A fix that needs a gated leaf
takes the gate's output instead. Spares are fixed in place and kept from
repair. The hand-off lists each spare cell with its cell and location
(``spare_cells.txt`` of each level).

The spares serve fixes of a few tens of gates in one unit. The spectra unit's
five groups hold 30 OR2, 15 AND2 and 10 buffers, so a change of stepping B's
size at the noise sums, 128 OR2 gates, would not fit in the spares and would
need a base-layer change.

13.7 Results
------------

The sign-off figures of stepping C are listed below beside stepping B's.
Setup is at SS and hold at FF, in the functional mode, which binds in both
levels. The partition's figures come from its record run SC4 and its
release run SC5, and the top's from run TC7 (record ``c2_stepping_c.rst``).
Release 1.1's runs SC6 and TC8, both with ``--release`` in one ``make
signoff`` from a clean checkout (run M2, record ``c4_release_1_1.rst``),
gave the same figures on the same layouts. Power and drop rest on the RAMs'
typical-only views and are estimates.

====================================  ===============  ===============  ==========
Figure                                Stepping B       Stepping C       Limit
====================================  ===============  ===============  ==========
Partition setup slack                 +26.9 ps (SB4)   +26.8 ps         met
Partition hold slack                  +8.7 ps (SB4)    +6.5 ps          met
Partition power at the workload       62.53 mW (SB4)   68.65 mW
Partition static drop                 0.535% (SB4)     0.587%           2.0%
Partition clock slew at TT            34.3 ps (SB4)    39.2 ps          60 ps
Top setup slack                       +46.8 ps (TB6)   +45.8 ps         met
Top hold slack                        +11.0 ps (TB6)   +10.2 ps         met
Top power at the workload             504.6 mW (TB6)   553.7 mW
Top static drop, VDD and VSS          0.365% and       0.292% and       1.0%
                                      0.350% (TB6)     0.296%
Top clock slew at TT                  31.6 ps (TB6)    32.5 ps          60 ps
====================================  ===============  ===============  ==========

.. figure:: images/cne_subcarrier_c_routed.png

   Routed ``cne_subcarrier_c``, the layout that SC5 and SC6 signed off
   (``make doc-pictures-c``)

.. figure:: images/zorilla_cne_c_routed.png

   Routed ``zorilla_cne_c``, the layout that TC7 and TC8 signed off
   (``make doc-pictures-c``)

The partition's macros stand where stepping A's do (section 5.2), and the
top keeps stepping A's eight partitions in two rows facing the spine.

14. Stepping D
==============

14.1 Window overflow
--------------------

Stepping D is a metal-only revision of stepping C that reports the noise
saturation of each window. Its sign-off configurations are
``cne_subcarrier_d`` and ``zorilla_cne_d``, and the modules keep their names.
Status bit 13 is listed below for each stepping.

=========  =====================  ====================================================
Stepping   Bit 13                 Meaning
=========  =====================  ====================================================
A, B, C    Reserved               Reads 0
D          ``window_overflow``    A noise accumulator update saturated in a block of
                                  the last window that ended
=========  =====================  ====================================================

At the end of each window bit 13 takes whether a noise accumulator saturated
in any block of that window, the updates of the last block included. It
changes at the clock edge at which status bit 3 (``window_end``) rises, holds
its value until the next window's end and is 0 after the partition's reset.
``CONTROL.clear_status`` does not change it. A window that is abandoned
because ``CONTROL.run`` was cleared has no end and does not change it
either.

A saturation counts in the window that is open when its update is written,
and a rising ``CONTROL.run`` opens a new window. Blocks of bursts taken
before run is set again never reach the new window: those not yet started at
the set are discarded, and the updates of a block still being processed are
cleared by the new window's first block (section 3.6). A saturation in such an
update still counts in bit 13 of the new window and sets bit 12. Firmware
that must keep the two windows apart leaves ``CONTROL.run`` low until the
blocks already taken are done, which is at most four blocks of section 8.3
(9,452 cycles) with both capture halves full.

Bit 12 keeps its meaning of section 10.1. It is sticky, is set by the same
saturated updates and is cleared by ``CONTROL.clear_status``.

14.2 Bit 13 in the record headers
---------------------------------

The top copies the status word into a record header in the cycle in which it
forms the header, which can come long after the window's end. The figure of
about 2,200 cycles in the interface document (section 4.3) is typical and is
not a bound, because the monitor may hold ``mon_res_ready`` low for any time.
Bit 13 is still correct in every header of a window, however long the link
stalls, for the two reasons below.

* The sequencer starts no block of the next window until the last beats of
  the current window's fourth record are in the partition's output
  registers. While ``window_closing`` is set it holds the first transform of
  the next block.
* The top takes a record's header before the partition can finish that
  record.

Every header of a window is therefore formed before the next window's first
block starts, and so before the next window's end, which is the first cycle
in which bit 13 can change again.

Bit 12 in a header still covers every saturation from the last clear up to
the cycle in which the top forms the header. In stepping D the firmware may
therefore write ``CONTROL.clear_status`` at any time and read the saturation
of each window from bit 13 of that window's headers. In steppings A, B and C
the rule of the interface document (section 4.3) stands, and status is
cleared only after the fourth record of a window has been received.

14.3 Logic
----------

The RTL change, a patch on stepping C's RTL, passes two signals of the
sequencer to ``cne_regs``. ``window_start`` is the sequencer's one-cycle
pulse in the cycle in which ``window_end`` rises, given only for a window
that is sent and not for one that run abandoned (section 3.6). ``run_rise`` is ``run`` and not ``run_seen``,
with which a rising ``CONTROL.run`` restarts the window. The flag is held in
the two registers listed below. Both are reset to 0 by the partition's reset
(``rst_boundary_n``).

=====================  =====================================================
Register               Next value
=====================  =====================================================
``window_saturated``   ``noise_saturated`` or (``window_saturated`` and not
                       (``window_start`` or ``run_rise``))
``reserved_q[5]``      ``window_saturated`` when ``window_start`` is high,
                       otherwise held. Drives status bit 13.
=====================  =====================================================

``noise_saturated`` is ``update_write`` and ``sum_saturated`` of either noise
update path, X or Y, the event that sets bit 12. A saturation in the cycle of
``window_start`` counts for the next window. The sequencer raises
``window_start`` only when no update path is busy, so the last block's
updates have all reached ``window_saturated`` by then.

Bit 13 is held in stepping C's reserved flip-flop of that bit,
``u_regs.reserved_q[5]``, on the ungated leaf ``clknet_leaf_67_clk_dsp``.
Its D input leaves its tie, and its QN also feeds the multiplexer of section
14.4. The register, its clock arrival, the inverter to the ``status[13]`` pin
and the pins of the partition's abstract therefore stay as in stepping C, and
the equivalence check finds a partner for the register in the synthesized
netlist. The feedback branch (37.5 um) loads the QN, so the clock-to-output
arc of ``status[13]`` in the partition's slow view grows from 337 ps to
385 ps (178 ps to 199 ps in the fast view), at the smallest slew and load of
its tables, in the views of run LM9. The top's sign-off times this arc.
Only the window flag takes a spare flip-flop, whose register the equivalence
check matches by its function, since the spare keeps its name.

14.4 Spare cells used
---------------------

The change is made on stepping C's layout of run LM9 (commits 12ebb73 and
70cf541). It takes 11 gates of groups 10 and 9 and the spare flip-flop of
group 9, and touches 31 nets. The partition's abstract then differs from
stepping C's in 68 obstruction lines on M3, M4 and M5. Every change lies
within 2.0 um of the south edge, between 78.2 um and 103.1 um from the west
edge, where the net to the D pin of ``reserved_q[5]`` and the feedback branch
from its QN run to group 9. The shapes that the change adds to the layout
reach V1 to M6. The build lists the changed lines in
``abstract_changes.txt``, and ``make check-top-band`` holds every shape of
stepping C's top against every shape that stepping D's partition adds, in
all eight instances, at the minimum spacing of the technology LEF. In run
LM9 it passed, and the closest top shape is 0.335 um from an added shape on
M6. The top is merged only after that check passes.

The logic takes 12 of the partition's 288 spare cells, 11 gates and one
flip-flop, from group 10 beside the noise update paths and group 9 in the
sequencer. They are listed below from ``make spare-report-d`` (run SR2). The
location is the cell's lower-left corner, and each length, in um, is the
routed length of the whole net. A QN net carries the complement of its
register.

======================  ====================  =====  ================  ==================================================  ==============================
Instance                Cell                  Group  Location (um)     Nets                                                Function
======================  ====================  =====  ================  ==================================================  ==============================
``spare_10_8_NOR2x1``   NOR2x1_ASAP7_75t_L    10     113.238, 23.220   A takes the QN of                                   ``update_write`` and
                                                                       ``u_spectra.u_noise_x.update_write`` (23.8) and B   ``sum_saturated`` of X
                                                                       that of ``u_spectra.u_noise_x.sum_saturated``
                                                                       (4.0). Y drives ``window_saturated_x`` (1.5).
``spare_10_9_NOR2x1``   NOR2x1_ASAP7_75t_L    10     114.480, 23.490   A takes the QN of                                   ``update_write`` and
                                                                       ``u_spectra.u_noise_y.update_write`` (44.1) and B   ``sum_saturated`` of Y
                                                                       that of ``u_spectra.u_noise_y.sum_saturated``
                                                                       (5.2). Y drives ``window_saturated_y`` (1.0).
``spare_10_13_OR2x2``   OR2x2_ASAP7_75t_SL    10     114.210, 24.030   A takes ``window_saturated_x`` (1.5) and B          ``noise_saturated``
                                                                       ``window_saturated_y`` (1.0). Y drives
                                                                       ``window_noise_saturated`` (49.4).
``spare_9_23_SDFHx1``   SDFHx1_ASAP7_75t_L    9      73.926, 13.770    CLK takes ``clknet_leaf_54_clk_dsp`` (46.2), D      ``window_saturated`` register
                                                                       ``window_saturated_next`` (7.7), SE ``net26``
                                                                       from ``rebuffer26``, the scan enable net of
                                                                       ``u_sequencer.power_x[10]`` (43.7), and SI the QN
                                                                       of ``u_sequencer.power_x[10]`` (23.6). QN drives
                                                                       ``window_saturated_n`` (26.9).
``spare_9_0_INVx2``     INVx2_ASAP7_75t_L     9      76.734, 9.450     A takes the QN of ``u_sequencer.window_start``      ``window_start``
                                                                       (47.3). Y drives ``window_start`` (3.8).
``spare_9_6_NAND2x1``   NAND2x1_ASAP7_75t_L   9      78.732, 9.990     A takes ``run``, the output of the inverter on the  Not ``run_rise``
                                                                       QN of ``u_regs.run`` (59.3), and B the QN of
                                                                       ``run_seen`` (13.8). Y drives
                                                                       ``window_run_rise_n`` (1.1).
``spare_9_7_NAND2x1``   NAND2x1_ASAP7_75t_L   9      79.920, 9.990     A takes the QN of ``window_start`` (47.3) and B     ``window_start`` or
                                                                       ``window_run_rise_n`` (1.1). Y drives               ``run_rise``
                                                                       ``window_restart`` (3.8).
``spare_9_8_NOR2x1``    NOR2x1_ASAP7_75t_L    9      76.734, 10.530    A takes ``window_saturated_n`` (26.9) and B         ``window_saturated`` and not
                                                                       ``window_restart`` (3.8). Y drives                  the restart
                                                                       ``window_keep`` (1.3).
``spare_9_13_OR2x2``    OR2x2_ASAP7_75t_SL    9      77.706, 11.340    A takes ``window_noise_saturated`` (49.4) and B     ``noise_saturated`` or
                                                                       ``window_keep`` (1.3). Y drives                     ``window_keep``
                                                                       ``window_collect`` (1.4).
``spare_9_10_AND2x2``   AND2x2_ASAP7_75t_SL   9      78.894, 10.800    A takes ``window_collect`` (1.4) and B the true     Next value of
                                                                       value of ``rst_boundary_n``, the inverter on its    ``window_saturated``
                                                                       QN (73.0). Y drives ``window_saturated_next``
                                                                       (7.7).
``spare_9_21_AOI22x1``  AOI22x1_ASAP7_75t_L   9      77.706, 12.150    A1 takes ``window_start`` (3.8), A2                 ``window_start`` ?
                                                                       ``window_saturated_n`` (26.9), B1 the QN of         ``window_saturated`` :
                                                                       ``window_start`` (47.3) and B2 the QN of            ``reserved_q[5]``
                                                                       ``u_regs.reserved_q[5]`` (37.5). Y drives
                                                                       ``window_overflow_select`` (3.4).
``spare_9_11_AND2x2``   AND2x2_ASAP7_75t_SL   9      79.866, 10.530    A takes ``window_overflow_select`` (3.4) and B      Next value of
                                                                       the true value of ``rst_boundary_n`` (73.0). Y      ``reserved_q[5]``
                                                                       drives ``window_overflow_next`` (31.5) to
                                                                       ``u_regs.reserved_q[5]``/D.
======================  ====================  =====  ================  ==================================================  ==============================

The kit has no 2:1 multiplexer, and the AOI22 of the two complements gives
the multiplexer of bit 13 directly, without the inverter that section 13.6
pairs with an AO22. The flag flip-flop takes the ungated leaf
``clknet_leaf_54_clk_dsp`` and the scan enable net of
``u_sequencer.power_x[10]``, which stands about 17 um west of the flag and
which the flag follows in scan chain 2. The leaf must be ungated so that no
window end is lost behind a closed clock gate. The flag no longer takes the leaf of
``run_seen``, whose chain is one of the longest, because only a shortest
chain keeps the chain lengths within one (section 14.7).
``u_regs.reserved_q[5]`` stands by the south edge at 102.492, 1.620 um, on
the ungated leaf ``clknet_leaf_67_clk_dsp``. The longest new net is
``window_noise_saturated`` (49.4 um), from group 10 to group 9.

14.5 The change
---------------

Stepping D is a script on stepping C's final partition database. It takes
the spare group nearest to the four noise registers and the one nearest to
``run_seen``, takes the cells of each kind in index order, moves their used
inputs off the tie nets onto the nets of section 14.4 and gives each output a
new net. The tie cell of the D input of ``reserved_q[5]`` stays, with its
output left without a load. The flag joins the scan chain of the flip-flop
whose clock leaf it takes (section 14.7). No cell is added, removed, resized
or moved, and the fill stays.

The change touches 31 nets and takes 12 spares. The clock leaf and the scan
enable net keep their wires, and the router only adds the flag's pins to
them. The other 29 nets are routed again by incremental global and detailed
routing, with no violation in detailed routing.

The partition's outline and pins are stepping C's, so the top keeps stepping
C's layout (section 14.8). The build of the views stops on any difference of
pins or outline and lists the obstructions that differ (section 14.4). That
the change gives the same DEF with 4 and with 8 threads and in a clean clone
was shown on an earlier layout (run LD1), and has not been repeated on the
layout of run LM9.

.. figure:: images/cne_subcarrier_d_change.png

   The nets of the change, selected over stepping C's routed partition, with
   the clock leaf left out (``make doc-picture-d``, layout of run LM9). The
   flag's logic stands in group 9 at the bottom centre and the saturation
   gates in group 10 to its upper right, below the right-hand RAMs. The nets
   that reach west are the flag's scan links and scan enable net, to
   ``power_x[10]``, and the reset and ``run`` inputs of group 9. The nets to
   ``reserved_q[5]`` run down to the south edge.

14.6 Timing at 909 ps
---------------------

The window logic is timed with stepping C's constraints on stepping D's final
layout and its extracted parasitics, in the flow's report of run LM9
(``6_final_window_paths.txt``). Its worst paths are listed below, in ps.

==========  =============================  =============================  =======  =======
Check       Endpoint                       Worst path from                SS       FF
==========  =============================  =============================  =======  =======
Setup       Flag flip-flop, D              ``u_sequencer.window_start``   +563.3   +718.7
                                           (SS), and
                                           ``u_noise_y.update_write``
                                           through
                                           ``window_noise_saturated``
                                           (FF)
Setup       ``u_regs.reserved_q[5]``, D    ``rst_boundary_n``             +569.6   +731.5
Hold        Flag flip-flop, D              The flag itself (SS),          +131.1   +57.2
                                           ``run_seen`` (FF)
Hold        ``u_regs.reserved_q[5]``, D    The flag                       +96.2    +46.6
==========  =============================  =============================  =======  =======

At SS both hold rows start at the flag flip-flop, through ``window_keep``
back into its own D input and through the multiplexer into
``reserved_q[5]``. At FF the flag's own hold path starts at ``run_seen``,
through ``window_run_rise_n`` and ``window_restart``. The scan links on both
sides of the flag are timed in the same report. The link into the flag, from
``u_sequencer.power_x[10]``, has +104.1 ps of hold at SS and +43.3 ps at FF,
and the link after it, to ``u_spectra.power_acc_x[11]``/SI, has +58.1 ps
and +25.2 ps. The partition's worst paths in the flow's final report of run
LM9 are the same as stepping C's, with +8.98 ps of setup and +5.00 ps of
hold against stepping C's +9.04 ps and +4.81 ps. The sign-off figures are
listed in section 14.9.

14.7 Scan
---------

The flag flip-flop follows ``run_seen`` while that keeps the chain lengths
within one. Otherwise it follows the flip-flop nearest to it on an ungated
leaf in one of the shortest chains, excluding the last flip-flop of a chain,
and takes that flip-flop's clock leaf and scan enable net. In stepping C's
layout of run LM9 the chain of ``run_seen``, chain 3, holds 678 flip-flops,
and chains 0, 2 and 5 hold 677. The flag therefore joins chain 2 right after
``u_sequencer.power_x[10]``, which shares its clock leaf. Its scan input
takes the QN of ``power_x[10]``, and its QN drives the scan input of
``u_spectra.power_acc_x[11]``, which followed ``power_x[10]`` in stepping C.
Chain 2 grows from 677 to 678 flip-flops. Chains 0 and 5 then hold 677 and
the others 678, so the lengths still differ by one at most. The top's chain
2 becomes eight flip-flops longer, one in each partition.

Only the partition's scan description changes. The top's description stays
as stepping C's, because its figures count the top's own flip-flops of each
chain, to which the chains of the eight partitions are added. The
partition's chains hold 677 to 678 flip-flops and the top's 6,098 to 6,107,
where chain 2 holds 6,107 against stepping C's 6,099. The scan shift
simulation runs through every chain at both levels. It passed on the
layouts of run LM9 (run CK8), with 256 bits compared on every chain and no
mismatch.

14.8 Masks and hand-off
-----------------------

The base layers, which are all mask layers other than V0 and the metal and
via layers above it, are stepping C's. The project's GDS comparison checks
this at the partition and at the top, in run
CK8.
The layers that differ from stepping C are
V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6
at the partition and
the same layers inside the partition cell and none outside it
at the top.

The sign-off of ``cne_subcarrier_d`` checks the layout against stepping C's
final DEF. Its frozen table keeps the base layers, ports, pins, pin order,
outline and clock tree, the tree apart from the spare flip-flop that joins
the leaf. Its goals are no cell added, removed, resized or moved, and it
reports the nets rerouted. Its equivalence check proves the final netlist
equal to the synthesized stepping-D RTL, and passed in run
SD8.

The top's layout is stepping C's DEF, netlist, abstract, constraints and scan
description, with stepping D's partition merged into the GDS. The frozen
check of ``zorilla_cne_d`` starts from stepping C's final top netlist and
keeps its ports, netlist, clock tree and logic. The sign-off command refuses
a start DEF equal to the final one, so it does not judge the top's
placement, pins, pin order, outline or base layers. The project's GDS
comparison of stepping D's top with stepping C's covers them. The top's
analysis draws each partition's power as stepping D's partition figure
rounded up, which is
68.7 mW, an estimate on the RAMs' typical-only views.

Stepping D's hand-off folder holds the same views as stepping C's. The top's
netlist, abstract, Liberty views, parasitics, constraints and scan
description are stepping C's, and the hand-off stops if they differ. The
partition's constraints are stepping C's as well. The top GDS and the
partition's netlist, parasitics and scan description are stepping D's. The
partition's spare list holds only the free spares. A second list gives each
used spare with its new function, and a change list gives the nets and the
layers that changed.

14.9 Results
------------

The sign-off figures of stepping D on the layouts of run LM9 are listed
below beside stepping C's. The partitions' come from runs SC10 and SD8, and
the tops' from runs TC12 and TD3. TC12 ran on run LM10, which made the
same layouts again on a new machine, where stepping C's partition gave
SC10's figures again (SC11). Setup is at SS and hold at FF, in the
functional mode. Power and drop rest on the RAMs' typical-only views and are
estimates.

====================================  ===============  ===============  ==========
Figure                                Stepping C       Stepping D       Limit
====================================  ===============  ===============  ==========
Partition setup slack                 +15.8 ps         +15.7 ps         met
Partition hold slack                  +5.7 ps          +5.9 ps          met
Partition power at the workload       68.66 mW         68.67 mW
Partition static drop                 0.586%           0.586%           2.0%
Partition clock slew at TT            51.4 ps          51.4 ps          60 ps
Top setup slack                       +47.8 ps         +47.8 ps         met
Top hold slack                        +10.0 ps         +10.0 ps         met
Top power at the workload             553.96 mW        554.76 mW
Top static drop, VDD and VSS          0.301% and       0.301% and       1.0%
                                      0.309%           0.309%
Top clock slew at TT                  24.0 ps          24.0 ps          60 ps
====================================  ===============  ===============  ==========

The checks of the change are listed below.

==================================  ====================================================================================
Check                               Result
==================================  ====================================================================================
Cells changed and nets rerouted     0 cells added, removed, resized or moved. The change connects 31 nets, and the
                                    router also moved the wires of ``_27085_``, whose pins stay as they were, so the
                                    final DEFs of steppings C and D differ in 32 nets. The sign-off's frozen check
                                    finds no change on its frozen items and its goals count 0 cells and 32 nets (SD8)
Partition equivalence               Passed, the final netlist against the synthesized stepping-D RTL
                                    (SD8)
Scan shift simulation               Passed at both levels (CK8), every chain over 256 bits
GDS comparison with stepping C      Passed at the partition and the top (CK8)
Testbenches                         Partition 12 of 12 runs passed (SD8), top 12 of 12 (TD3), unit testbench passed (CI5)
==================================  ====================================================================================

Stepping D's model and testbench patches, applied after stepping B's to
copies, check bits 12 and 13 of every record header against the model. The
partition testbench also fails if bit 13 changes in any cycle other than the
one at which bit 3 rises. A header's bit 12 is taken at the window's end
unless a ``CONTROL.clear_status`` reaches the partition before the top forms
the header, so the top testbench accepts for each header the window-end
status or one left by a later write, in order. Every stepping-C run passes
on stepping D, and the top has the four runs listed below.

=========================  ===================================================================
Top run                    Case
=========================  ===================================================================
``+test=status_clear``     DR-25's case. A window saturates and is abandoned, and in the next
                           window, with ``mon_res_ready`` held low, one write packet carries
                           ``clear_status`` and an out-of-range ``WINDOW`` write after the first
                           header has left. Bit 2 of each header shows on which side of the
                           clear it was formed, which fixes its bit 12.
``+test=window_flag``      A saturation in the last block of a window that run abandons, then a
                           clean window, and the reverse order on a second subcarrier
``+test=window_hold``      Records held for 45,000 cycles, longer than a 16-block window, with
                           saturations in the windows before and after the held one
``+test=window_restart``   ``CONTROL.run`` cleared and set again in mid-window, then
                           ``rst_dsp_n`` alone while a subcarrier saturates
=========================  ===================================================================

A noise accumulator saturates only while a window of w = 14 or 15 is in
force, since below that the leak of a full accumulator exceeds any term. The
shortest window that can end with a saturation therefore lasts 2^14 blocks,
about 35 million cycles, beyond the time of a sign-off run. No sign-off run
of either level shows bit 13 set in a header, so those runs catch a flag
that follows bit 12 or never clears, but not one that never sets. Two runs
outside the sign-off cover it. The partition testbench's run
``window_long`` (``make test-d-window-long``) loads the noise banks at full
scale, ends a window at w = 14 and finds bit 13 set in all four headers,
then clears status and finds it clear after the next window at w = 4. It
took 2 min 21 s for 35,068,800 cycles (run WL1), and passed again on the
RTL of run LM9 (run WL2). The unit testbench of
``cne_regs`` (``make test-d-unit``) drives the status registers directly
through 4,000 windows of five kinds and checks bits 12 and 13 after every
edge. Both fail on a flag that never sets (``make test-d-window-long-fault``
and ``make test-d-unit-fault``), which is the one mutant of the new logic
that survives the sign-off's runs. The final netlist is proved equal to the
synthesized RTL.
