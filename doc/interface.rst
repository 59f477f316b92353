..
   ===========================================================================
   interface.rst : ports, registers and records of zorilla-cne
   ===========================================================================

==============================
zorilla-cne interface
==============================

This document specifies what is seen at the ports of ``zorilla_cne`` and of
its partition ``cne_subcarrier``, fully enough to verify the design from it.
The numerical processing behind the records is specified in the
*zorilla-cne specification*, section 3.

1. Top-level ports
==================

The top level has the ports listed in the following table. Bit 0 is the least
significant bit of every bus.

=================  =====  ====  =========  ===================================================
Port               Width  Dir   Clock      Function
=================  =====  ====  =========  ===================================================
``clk_dsp``        1      in               Processing clock, 1.0 GHz
``clk_mon``        1      in               Monitor-link clock, 500 MHz, asynchronous
``rst_dsp_n``      1      in    async      Reset of the ``clk_dsp`` domain, active low
``rst_mon_n``      1      in    async      Reset of the ``clk_mon`` domain, active low
``tap_data``       1024   in    clk_dsp    Subcarrier s on bits 128s+127 to 128s
``tap_valid``      8      in    clk_dsp    Bit s qualifies subcarrier s
``tap_ready``      8      out   clk_dsp    Bit s accepts subcarrier s
``mon_cfg_data``   32     in    clk_mon    Configuration word
``mon_cfg_valid``  1      in    clk_mon    Configuration word valid
``mon_cfg_last``   1      in    clk_mon    Last word of a configuration packet
``mon_cfg_ready``  1      out   clk_mon    Configuration word accepted
``mon_res_data``   64     out   clk_mon    Result beat
``mon_res_valid``  1      out   clk_mon    Result beat valid
``mon_res_last``   1      out   clk_mon    Last beat of a result record
``mon_res_ready``  1      in    clk_mon    Result beat accepted
``scan_en``        1      in    shift      Scan shift enable
``scan_in``        8      in    shift      Scan chain inputs
``scan_out``       8      out   shift      Scan chain outputs
=================  =====  ====  =========  ===================================================

Every link uses a valid/ready handshake. A word moves in a cycle in which
valid and ready are both high at the port. A source that raises valid keeps
the word and valid stable until the word moves.

2. Partition ports
==================

Each ``cne_subcarrier`` instance has the ports listed below. Every port is
registered at the partition boundary, so each input goes to a flip-flop and
each output comes from one.

=================  =====  ====  ===================================================
Port               Width  Dir   Function
=================  =====  ====  ===================================================
``clk_dsp``        1      in    Processing clock
``rst_dsp_n``      1      in    Reset, active low, synchronous to ``clk_dsp``
``tap_data``       128    in    Tap beat from the top's tap pipeline
``tap_valid``      1      in    Tap beat valid, already qualified by ready at the west edge
``tap_ready``      1      out   Partition can take bursts (see 3.3)
``cfg_write``      1      in    Register write strobe
``cfg_addr``       4      in    Register address
``cfg_data``       32     in    Register write data
``res_data``       32     out   Result beat
``res_valid``      1      out   Result beat valid
``res_last``       1      out   Last beat of a result record
``res_ready``      1      in    Result beat accepted
``status``         16     out   Status word (see 5.3)
``scan_en``        1      in    Scan shift enable
``scan_in``        8      in    Scan chain inputs
``scan_out``       8      out   Scan chain outputs
=================  =====  ====  ===================================================

The tap input of the partition is not a valid/ready link. The top forwards a
beat with ``tap_valid`` high exactly when the beat moved at the west edge, and
the partition takes every such beat. The partition's ``tap_ready`` is copied
to the west edge through the top's registers.

3. Tap link
===========

3.1 Beat format
---------------

The equalizer sends each subcarrier as bursts of 96 beats. A beat carries four
symbols of both polarizations, and a burst carries 384 contiguous symbols.
Symbol j of beat b is symbol 4b + j of the burst and occupies bits 32j+31 to
32j of the beat. The fields of one symbol are listed below.

=====  =========  ===================================================
Bits   Field      Meaning
=====  =========  ===================================================
4:0    ``xe_i``   X polarization residual error, in-phase, two's complement
9:5    ``xe_q``   X polarization residual error, quadrature
12:10  ``xd_i``   X polarization decision code, in-phase
15:13  ``xd_q``   X polarization decision code, quadrature
20:16  ``ye_i``   Y polarization residual error, in-phase
25:21  ``ye_q``   Y polarization residual error, quadrature
28:26  ``yd_i``   Y polarization decision code, in-phase
31:29  ``yd_q``   Y polarization decision code, quadrature
=====  =========  ===================================================

A decision code c (0 to 7) stands for the amplitude level 2c - 7 of the
PCS-64QAM constellation in that dimension.

3.2 Framing
-----------

A burst is 96 beats, numbered 0 to 95, that move in 96 consecutive cycles. The source leaves at
least one cycle between bursts in which ``tap_valid`` is low, and a burst
starts with the first beat that moves after such a cycle. The top has no start
or last bit.

The partition frames bursts as follows.

* After its reset, and after ``CONTROL.run`` is set, the partition is
  unframed. It keeps ``tap_ready`` high and discards beats until it sees a
  cycle in which ``tap_valid`` was low at the west edge while ``tap_ready``
  was high there. Only the next beat after that cycle can start a burst. A
  cycle in which the west edge held ``tap_valid`` low only because
  ``tap_ready`` was low does not count, so the rest of a burst that a reset
  cut is discarded.
* Once framed, the partition counts 96 beats as one burst. A beat that moves
  in the cycle after beat 95 of a burst breaks framing. The partition
  discards that beat, keeps the burst that it followed, sets
  ``STATUS.framing_error`` and is unframed again.
* While ``CONTROL.run`` is 0 the partition keeps ``tap_ready`` high and
  discards every beat.
* A burst that starts while no capture half is free is discarded. This can
  happen only in the first R cycles after framing is regained, because
  ``tap_ready`` cannot fall for a burst that the partition has not yet seen.

3.3 Ready
---------

R is the round trip from the partition's ready register to the west edge and
back to the partition's input register, in ``clk_dsp`` cycles. The top fixes
R at 6 for every partition.

The partition has two capture halves. While it is framed and ``CONTROL.run``
is 1, ``tap_ready`` at the west edge is high while a capture half is free for
the next burst. When a burst takes the last free half, ``tap_ready`` at the
west edge stays high through the cycle in which that burst's beat 95 moves and
is low in the next cycle. The partition's ready register therefore falls in
the cycle after beat 96 - R of that burst reaches its input register. A burst that has
started is never stalled.

When framing is regained with no half free, as when run is set again while
both halves still hold bursts, ``tap_ready`` at the west edge is low from R
cycles after the idle cycle on which framing was found. A burst that started
at the west edge within those R cycles keeps it high through the cycle in
which its beat 95 moves, and is discarded. The top's west-edge register holds
``tap_ready`` high while a burst is in motion, so that a fall from the
partition never stalls it.

During a reset of ``clk_dsp`` ``tap_ready`` is low at the west edge. At the
partition, ``tap_ready`` and ``res_valid`` are low from the third cycle after
the partition's ``rst_dsp_n`` falls until it rises.

4. Configuration link
=====================

4.1 Packets
-----------

The monitor writes registers with configuration packets on ``mon_cfg_*``. A
packet is a header word followed by data words, and its last word has
``mon_cfg_last`` high. The header is listed below.

======  ==========  ===================================================
Bits    Field       Meaning
======  ==========  ===================================================
31:28   opcode      1 for a register write. Any other value drops the packet.
27:24   target      0 to 7 for subcarrier s, 15 for all subcarriers. 8 to 14 drop the packet.
23:4    reserved    Ignored
3:0     address     Register address of the first data word
======  ==========  ===================================================

Data word i of the packet is written to address (address + i) modulo 16 of the
target partition, or of every partition for target 15. A packet that is only
a header writes nothing. A dropped packet is read and discarded up to its last
word. Writes from one packet reach a partition in packet order, and a
broadcast write reaches all eight partitions in the same ``clk_dsp`` cycle.
Packets are applied in the order in which they were sent, and a write
reaches its partition register within 32 ``clk_dsp`` cycles after the
packet's last word moved.

4.2 Partition registers
-----------------------

Each partition has the registers listed below. Addresses 2 to 15 are not
implemented, and a write to them has no effect. No register can be read over
the link. The configuration state reaches the monitor through the status word
in every result record.

=======  ============  ======  =============================================================
Address  Register      Reset   Fields
=======  ============  ======  =============================================================
0        ``CONTROL``   0       Bit 0 ``run``. Bit 1 ``clear_status``, a command that reads
                               as 0. Bits 31:2 are ignored.
1        ``WINDOW``    4       Bits 3:0 ``exponent`` w, the window of 2^w blocks
=======  ============  ======  =============================================================

``CONTROL.run`` starts and stops the partition. Setting it means a write that
changes it from 0 to 1. When it is cleared, no new burst is taken, captured
blocks are still processed, and a window in progress is abandoned without
results. A window whose ``STATUS.window_end`` has risen
is no longer in progress, and its four records are sent. When it is set again
the partition frames bursts anew (see 3.2) and starts a new window with
cleared accumulators. No block of a burst taken before run is set again
reaches the new window: a block still being processed is not counted, and
the blocks still waiting in the capture halves are discarded.

``WINDOW.exponent`` accepts 4 to 15, and bits 31:4 of the written word are
ignored. A write of any other value leaves the
register unchanged and sets ``STATUS.window_error``. A new value takes effect
at the next window boundary, and the accumulators are cleared before the first
block of that window. The exponent of a window is the value in force when the
update of its first block starts. A write that reaches the register before
beat 95 of the burst holding that block is sampled on ``tap_data`` applies to
that window. One that reaches it after beat 0 of the window's third burst is
sampled applies to the next window, and one in between can apply to either.
Two writes within one window leave the last one in force, and a write that
restores the value in force changes nothing.

Writing 1 to ``CONTROL.clear_status`` clears the sticky status bits. An event
that sets a sticky bit in the same cycle wins, and the bit stays set.

4.3 Status word
---------------

The partition drives its status word on ``status`` at all times. The top adds
it to the header of every result record that it sends for that partition.

=====  ====================  ================================================
Bits   Field                 Meaning
=====  ====================  ================================================
0      ``run``               ``CONTROL.run``
1      ``framing_error``     Sticky. A beat broke framing (see 3.2).
2      ``window_error``      Sticky. A write to ``WINDOW`` was out of range.
3      ``window_end``        High from the end of a window's last block
                             until the last beats of its fourth record are
                             in the output registers. It falls no earlier
                             than the cycle in which beat 64 of that record
                             is offered on ``res_*``. It is 1 in every
                             header of that window's four records.
7:4    ``window``            Exponent of the window in progress, or of the
                             last window that started until the update of
                             the next window's first block starts. 4 after
                             reset. A record header therefore carries its
                             own window's exponent.
11:8   reserved              0
12     ``noise_overflow``    0 in stepping A. Sticky in steppings B, C and
                             D: a noise accumulator saturated since the last
                             clear. Set in the cycle after the bank write of
                             a saturated word.
13     ``window_overflow``   0 in steppings A, B and C. In stepping D, a
                             noise accumulator saturated in a block of the
                             last window that ended. Changes at the edge at
                             which bit 3 rises and holds until the next
                             window's end. 0 after reset. Neither
                             ``CONTROL.clear_status`` nor an abandoned window
                             changes it.
15:14  reserved              0
=====  ====================  ================================================

When the partition takes the burst that holds a window's last block after it
has processed every earlier block and sent every earlier record,
``window_end`` rises a fixed time after that burst. If beat 95 of the burst is
sampled on ``tap_data`` with ``tap_valid`` high at rising edge n of
``clk_dsp``, ``window_end`` is first sampled high at edge n + 4,463. Otherwise
the rise can come later.

A record header carries the status word of the cycle in which the top forms
it. When the monitor link is busy the top forms the headers of a window's
records after the window ends, typically within about 2,200 ``clk_dsp``
cycles, and later for as long as the monitor holds ``mon_res_ready`` low.
Bit 12 in a header therefore covers every saturation from the last clear up
to that cycle.

Bit 13 in every header of a window is that window's, however long the
monitor holds ``mon_res_ready`` low. The partition starts no block of the
next window until the last beats of the window's fourth record are in its
output registers, and the top forms a record's header before the record can
finish. Every header of a window is therefore formed before the next window
ends.

The use of ``CONTROL.clear_status`` depends on the stepping. In steppings A,
B and C the monitor writes it only after it has received the fourth record
of a window, so that bit 12 tells which window saturated. In stepping D the
monitor may write it at any time and reads the saturation of each window
from bit 13 of that window's headers.

A saturation counts in bit 13 of the window that is open when its update is
written, and setting ``CONTROL.run`` opens a new window. A block still being
processed when run is set again reaches no window's accumulators, but a
saturation in its update counts in bit 13 of the new window and sets bit 12.
To keep the windows apart, the monitor leaves run low for at least 9,452
``clk_dsp`` cycles, the time of the four blocks that full capture halves can
hold, which are still processed while run is low.

5. Result link
==============

5.1 Partition records
---------------------

At the end of each window a partition sends four records on ``res_*`` in this
order: impulse response of X, impulse response of Y, noise autocorrelation of
X, noise autocorrelation of Y. A record is 66 beats of 32 bits, and its last
beat has ``res_last`` high.

====  ======================================================================
Beat  Contents
====  ======================================================================
0     Bits 31:28 kind (0 impulse response, 1 noise autocorrelation), bit 27
      polarization (0 X, 1 Y), bits 20:16 block exponent e, bits 15:0
      window number modulo 2^16, others 0
1     Decision power accumulator P of that polarization, 32 bits unsigned
2-65  Sample i - 2 as bits 15:0 real part and bits 31:16 imaginary part,
      each the 14-bit result sign-extended to 16 bits
====  ======================================================================

The window number counts windows from 0 after the partition's reset or after
``CONTROL.run`` is set. An impulse-response record holds the inverse-transform
outputs y[n] for n = -32 to 31 (n taken modulo 256), in that order. A noise
record holds y[n] for n = 0 to 63.

5.2 Top records
---------------

The top gathers complete partition records round-robin, starting after reset
with subcarrier 0 and moving to the next subcarrier that has a record ready
after each record. Records of one subcarrier keep their order. The order
between subcarriers depends on when each record becomes ready, so it is
free, except that it is strictly cyclic while every subcarrier has a record
waiting (for example while ``mon_res_ready`` is held low). It converts each record into 34 beats of 64 bits on
``mon_res_*``, with ``mon_res_last`` high on beat 33.

====  ======================================================================
Beat  Contents
====  ======================================================================
0     Bits 63:60 kind, bits 59:57 subcarrier, bit 56 polarization,
      bits 52:48 block exponent e, bits 47:32 status word of the subcarrier
      when the header was formed, bits 15:0 window number, others 0
1     Bits 31:0 decision power P, bits 47:32 reciprocal R, bits 52:48
      shift s, others 0. R and s are 0 in noise records.
2-33  Sample 2(b - 2) in bits 31:0 and sample 2(b - 2) + 1 in bits 63:32,
      each as bits 15:0 real and bits 31:16 imaginary
====  ======================================================================

In an impulse-response record every sample component v is scaled as
sat16((v x R + 2^14) >>> 15), where s is the count of leading zeros of the
32-bit P, R = min(floor(2^47 / (P << s)), 65535), and sat16 limits to the
16-bit signed range. If P is 0, s and R are 0 and every sample is 0. Noise
samples pass unscaled.

5.3 Aborted records
-------------------

A record that a reset of ``clk_dsp`` cuts short on the monitor side is closed
by one beat with ``mon_res_last`` high and ``mon_res_data`` equal to
``64'h8000_8000_8000_8000``. The beat is offered once the reset sequence has
ended, before any new record. No header or sample beat can take this value,
because a scaled sample component lies within -16,384 to 16,383 and a noise
sample within 14 bits, so a receiver recognizes the aborted beat by its value
alone. No other record is shortened.

6. Resets
=========

6.1 Lengths and order
---------------------

Each reset port is synchronized into its own clock domain and also into the
other one. Each must be held low for at least 64 cycles of ``clk_dsp`` and 32
cycles of ``clk_mon``, with both clocks running, and may then be released at
any time. Both may be asserted together or apart in any order.

A reset port is synchronized before it acts, so each port below closes
within 8 cycles of its own clock after the reset port falls. From then on,
while ``rst_dsp_n`` is low, ``tap_ready`` is low. While either reset is low,
and until both FIFOs are empty and both their sides idle again,
``mon_cfg_ready`` and ``mon_res_valid`` are low. Either reset empties both
FIFOs that cross between the clocks, so complete packets and records still
in them are lost.

6.2 Reset of ``clk_dsp`` alone
------------------------------

* The partitions and all top logic on ``clk_dsp`` return to their reset state.
  Register values, accumulators and records in progress are lost.
* A configuration packet that the monitor had started is discarded up to its
  last word after the reset, because its header was lost.
* A result record of which at least one beat had moved on ``mon_res_*`` is
  closed as aborted (see 5.3), unless ``rst_mon_n`` was also asserted before
  the record was closed. Records not yet started are lost.
* After release, the first configuration packet that the monitor starts is
  taken in full, and the first record sent is complete.

6.3 Reset of ``clk_mon`` alone
------------------------------

* The monitor-link logic returns to its reset state. The monitor itself
  abandons any packet that it was sending and starts a new packet after the
  reset.
* The configuration decoder drops a partial packet during the reset, and after
  release takes the next word as a header. Data words of that packet that
  reached the decoder before the reset may already have been written, and the
  others are lost.
* On the ``clk_dsp`` side, a record that was being sent into the result FIFO
  is discarded up to its last beat. Later records are sent whole. Only the
  beats held in the result FIFO (8 deep) and the record in flight are lost.
* Partition processing is not disturbed.

7. Scan
=======

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz, driven in
phase from one tester clock. Chain 0 passes from the top's ``clk_mon``
flip-flops straight to its ``clk_dsp`` flip-flops, without a lock-up latch.
``clk_dsp`` may reach its pin at most 70 ps after ``clk_mon``, and
``clk_mon`` at most 9 ns after ``clk_dsp``, which the final layout of every
stepping meets with margin. The top has
eight chains. Chain i enters at ``scan_in[i]``, passes through the top's own
flip-flops of that chain, then through chain i of ``u_sc0``, ``u_sc1`` and on
to ``u_sc7``, and leaves at ``scan_out[i]``. Scan flip-flops have only an
inverting output, so a chain inverts at every flip-flop, and the number of
inversions along each chain is part of the scan description written with the
layout.
