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
follows the same order. The required lengths and the behaviour of a reset of
one domain alone are given in the interface document, section 6.

In shift mode ``scan_en`` is 1 and every clock runs at 10 ns. Clock gates are
the library's integrated clock-gating cells behind the wrapper
``cne_clock_gate``, with the test enable tied to ``scan_en``.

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
accepted window. A noise accumulator settles at most at (2^20 - 1) x 2^w,
which fits 32 bits up to w = 12 and can wrap above.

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
and one the decisions, side by side.
