..
   ===========================================================================
   design_review.rst : failing cases found in the plan and their fixes
   ===========================================================================

==============================
zorilla-cne design review
==============================

1. Findings
===========

Before design work the plan was reviewed by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and kept only faults that they could show. Two budgets
could not be recomputed without a clock tree and stay open (OB-1, OB-2). A
second reading of the plan added DR-11 to DR-14. Stepping B's change
(specification 10) was read again, by a reader who had no part in it and had
the requirements and the sections that it cites, which added DR-15 to DR-26.
DR-27 was found when the change was first tried on the routed layout. The fixes stand in the
*zorilla-cne specification* and the *zorilla-cne interface* document, cited as
specification and interface with their sections. A covering test or run is
marked planned until it has run, and otherwise names the run or commit at
which it passed. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two bursts arrive back to back with both capture halves free. If
       ``tap_ready`` fell on the first beat of the burst that takes the last
       half, a source that obeys ready on every beat would hold beat 6 for
       thousands of cycles. Counting 96 beats, the partition would then mix two
       bursts and shift every later one.
     - Serious
     - ``tap_ready`` stays high until beat 96 - R of the burst that takes the
       last free half, with R = 6 the round trip. The west-edge register takes
       a beat only on valid and ready, and an idle cycle between bursts frames
       them (interface 3.2, 3.3).
     - Partition testbench run ``+test=workload``, with bursts offered as fast
       as they are taken, and top testbench run ``+test=workload``, in which
       each burst after the first takes the last free half (both passed, run S3)
   * - DR-2
     - The last stage gives bins k and k + 128 together, which have the same
       parity and so go to the same cross bank. That bank then needs two
       read-modify-writes in two cycles, the fused stage grows to 512 cycles
       and a block to about 2,875 cycles.
     - Moderate
     - The fused stage alternates between even and odd bins, with a one-bin
       holding register before each cross bank. XN and YN pack bins k and
       k + 128 in one word, and the first inverse stage reads XE and XO
       together (specification 8.3).
     - Model comparison in every partition run, and ``block_cycles`` from the
       partition testbench run ``+test=workload`` (passed, 2,286 cycles, run S3)
   * - DR-3
     - At window end the gather takes about 1,024 cycles to drain 128 result
       beats per engine, but the next inverse transform would write the same
       bank about 135 cycles later.
     - Minor
     - A bank that holds results is not written again until its record has
       been sent (specification 3.4).
     - Partition testbench run ``+test=stall``, with the result sink held
       across a window end (passed, run S3)
   * - DR-4
     - ``rst_dsp_n`` alone, with the result FIFO idle at pointer 6. The
       ``clk_dsp`` side resets its write pointer before the ``clk_mon`` side is
       in reset, so the read side sees a non-empty FIFO and offers a stale
       word. The configuration FIFO keeps ``mon_cfg_ready`` high for one or two
       cycles after the decoder has entered reset.
     - Serious
     - Each FIFO is reset in order. The port side closes first, then the
       pointers of both sides are reset, and release follows the same order
       (specification 2, interface 6.1).
     - Top testbench runs ``+test=reset_dsp`` and ``+test=reset_mon``, each reset
       alone in mid-traffic at its minimum length, checking that no port moves
       a word during reset and that the first access after it is correct
       (passed at commit ae96ed7)
   * - DR-5
     - A reset of one side breaks framing. ``rst_dsp_n`` in mid-packet makes
       the decoder take a data word as a header, ``rst_mon_n`` in mid-record
       sends the rest of a record without its header, and a short
       ``rst_dsp_n`` in mid-burst makes capture take a late beat as beat 0.
     - Serious
     - The side not in reset drops the rest of a packet or record up to its
       last flag, and a cut record ends with a last beat marked aborted
       (interface 5.3, 6.2, 6.3). Capture discards beats after its reset until
       a genuine idle cycle (DR-11).
     - Top testbench run ``+test=reset_sweep``, placing resets across
       packets, records and bursts, and partition testbench run
       ``+test=reset`` (passed at commit ae96ed7)
   * - DR-6
     - A window of 2^0 to 2^2 blocks pauses block processing for 2,400 to
       3,500 cycles at every window end, so the mean block period is 4,779
       cycles at w = 0 and 2,967 at w = 2, against 2,800.
     - Serious
     - Throughput is held as a mean over whole windows, window ends included.
       The window field accepts 4 to 15, and a block that meets a window end
       waits for its schedule (specification 3.5, interface 4.2).
     - Partition testbench run ``+test=workload`` at w = 4, printing
       ``FIGURE block_cycles`` against the locked goal, and partition run
       ``+test=window`` with out-of-range writes (passed, run S3)
   * - DR-7
     - Without a 33-bit sum, a carry taken from a partial sum that adds the
       new term before subtracting acc >> w flags a false overflow at w = 12.
       Detecting the real overflow in stepping B would then cost 120 to 420
       cells and could pass the 300-cell limit.
     - Moderate
     - Stepping A forms d = acc - (acc >> w) and then the 33-bit sum d + q,
       whose carry is the named net ``noise_sum_carry`` (specification 3.3).
       The sticky flip-flop joins an ungated clock leaf (specification 10.1).
     - Stepping-B equivalence and cell count (162 of 300, run B1), and the
       stepping-B partition testbench run ``+test=saturate`` at w = 15, which
       fails with the sums wrapping as in stepping A (passed, run VB1)
   * - DR-8
     - Read, select, two multiplies, add, reorder and write in separate cycles
       put the last write of a stage 8 cycles after its last read, against the
       7-cycle limit.
     - Moderate
     - Pair select folds into the read cycle (about 400 ps), and the two writes
       of the last butterfly pair land in cycles 6 and 7 (specification 8.3).
     - The transform engine's assertion on the stage loop length in every
       partition run, and timing of the read path at the slow corner in the
       partition's sign-off (both passed, run S3)
   * - DR-9
     - With every third M7 track reserved, a strap wider than 0.033 um needs
       0.072 um spacing, so the top's straps can only be 0.032 um wide
       (12.5 ohm/um). The top's 1.0% share then holds only with feed points
       within about 70 um.
     - Moderate
     - Minimum-width M7 straps on both free tracks of every group, sources at
       a 40 um pitch, and that pitch required of the chip grid (specification
       6.4, 7.4, integration notes 4).
     - Static IR drop in the top's sign-off with those sources (passed,
       0.365%, run S8), and the project's check of the reserved tracks in
       the top layout (passed on run T7)
   * - DR-10
     - A partition of 165 um x 110 um gives 50.8% utilization instead of 53%,
       and the top was sized from it.
     - Minor
     - The outline is derived at 53% (162 um x 108 um) and again from the
       first synthesis, and the top follows (677.376 um x 338.58 um,
       specification 5.1, 6.1).
     - Floorplan check of utilization and aspect ratio in CI (passed, 53.0% and
       1.493, run P3)
   * - OB-1
     - Open budget. The clock insertion delay at the west-edge tap registers
       must fit the 400 ps output delay of ``tap_ready``, and the same delay
       must be matched by hold delay on the tap inputs.
     - Open
     - About 0.44 ns of insertion delay at those registers, which the top's
       tree reaches early (specification 8.5).
     - The top's sign-off slack and clock checks, which hold the port
       registers within 50 ps of the mean arrival (passed, run S8)
   * - OB-2
     - Open budget. Hold at the 868 macro inputs of a partition at the fast
       corner, against 50 ps hold from the typical-only views (an estimate).
     - Open
     - Hold buffers in the 8 um pin channels (specification 5.3, 8.4).
     - Hold of the partition at FF in its sign-off (passed by 8.7 ps, an
       estimate, run S6)
   * - DR-11
     - A reset in mid-burst. The source, which obeys ready on every beat,
       sends the rest of the burst after the reset, and the partition would
       take it as a new burst.
     - Serious
     - After reset, and after ``CONTROL.run`` is set, the partition keeps
       ``tap_ready`` high and discards beats until a genuine idle cycle, one
       whose west-edge sample was taken while ``tap_ready`` was high
       (interface 3.2).
     - Partition testbench runs ``+test=reset``, with a reset after beat 40 of
       a burst, and ``+test=framing`` (passed, run S3)
   * - DR-12
     - ``rst_mon_n`` alone. The configuration FIFO is emptied and the monitor
       restarts, so the decoder loses the packet boundaries and can take a
       data word as a header.
     - Serious
     - The monitor abandons its packet at ``rst_mon_n`` and starts a new one
       after reset. The decoder drops its partial packet during the reset and
       takes the next word as a header (interface 6.3).
     - Top testbench runs ``+test=reset_mon``, with the reset in the middle of
       a packet, and ``+test=reset_sweep`` (passed at commit ae96ed7)
   * - DR-13
     - Stepping A keeps area for the saturation logic but no timing margin,
       so the OR cells and the buffers on the carry can fail setup on a routed
       database whose clock tree is frozen.
     - Moderate
     - Stepping A's constraints hold the noise-sum registers 70 ps inside the
       period, the routed partition must show at least 75 ps of margin there, and the change is tried on a trial stepping-A
       database before stepping A is frozen (specification 10.2).
     - The project's noise-sum margin check, which failed on the layout of
       run S3 (23.6 ps) and passes on runs P4 (91.8 ps) and P5 (98.6 ps).
       The change on the frozen layout leaves 22.2 ps (run B1).
   * - DR-14
     - A write of a new window exponent in mid-window would leave the
       accumulators at the old scale, and the next results would be wrong by
       the ratio of the windows.
     - Serious
     - A new exponent takes effect only at a window boundary, and the
       accumulators are cleared before its first block (interface 4.2,
       specification 3.3).
     - Partition testbench run ``+test=window``, with the exponent changed in
       mid-window (passed, run S3)
   * - DR-15
     - Stepping A holds the noise-sum registers 70 ps inside the period. With
       98.6 ps against the clock that leaves 28.6 ps, and the saturation
       adds 60 to 90 ps, so stepping B fails setup under stepping A's
       constraints.
     - Serious
     - Stepping B's functional constraints are stepping A's without that
       hold-in, as a patch in ``eco/`` (specification 10.2).
     - Setup at the noise sums of stepping B, +22.2 ps (run B1), and the
       sign-off of stepping B (runs SB1, SB2, SB3)
   * - DR-16
     - The flag's set path starts at the carry, which ends the adder's
       longest path, and crosses at least 33 um to the status register,
       about 110 to 150 ps where less than 99 ps is left.
     - Serious
     - Each polarization registers beside its sums whether its word
       saturated, and the flag is set from that register in the cycle after
       the bank write (specification 10.1).
     - Trial 2 of the ECO failed on this path (-83.8 ps); the change as built
       meets it (run B1)
   * - DR-17
     - A set taken from the bare carry repeats in every cycle while the
       adder's operands hold, so a clear during the window end is lost, and
       after power-up the flag is unknown.
     - Moderate
     - The set is qualified by the bank write, whose register is reset, and
       reset wins over a set (specification 10.1).
     - Unit testbench, ``saturated`` in exactly the saturated bank writes,
       partition run ``+test=saturate`` with clears in every cycle (passed,
       run VB1), and the four-state check of stepping B (``make check-own-b``)
   * - DR-18
     - A clearing update (first block after reset, after ``CONTROL.run`` or
       at a new window) must write the term alone, but a word at full scale
       plus a term of 2^17 carries.
     - Moderate
     - The clearing update takes d as 0 ahead of the adder, so it never
       carries (specification 10.1).
     - Clearing passes of the unit testbench on words at full scale (passed,
       run VB1)
   * - DR-19
     - The set and clear cycles are not tied to the ports, so two correct
       designs can differ for a whole block at ``status`` and in headers.
     - Moderate
     - The flag sets in the cycle after the bank write of a saturated word,
       and a set wins over a clear in the same cycle (specification 10.1,
       interface 4.3).
     - Unit testbench cycle by cycle, and the partition's status checks
       against the model (passed, run VB1)
   * - DR-20
     - A status register on a gated leaf loses a set as well as a clear
       while its gate is closed.
     - Moderate
     - The ECO script follows the flag's clock leaf back to the root and
       stops unless it meets buffers alone.
     - The ECO run (run B1)
   * - DR-21
     - The chain that gains the flag may break the rule that chain lengths
       differ by one at most, and the reserved bit-12 flip-flop may stay,
       go or be reused, with other lengths and equivalence each time.
     - Moderate
     - Each chain takes one new flip-flop at most. The reserved flip-flop,
       which the changed RTL leaves without a load, is taken out. Chains 5
       and 7 hold 678 flip-flops and the others 677 (specification 10.3).
     - Scan shift through every chain of stepping B at both levels
       (``make check-own-b``) and the project's equivalence job (run B1)
   * - DR-22
     - The top is not touched, yet both steppings must pass at the top, and
       the top's chains and the partition's status arc change.
     - Moderate
     - The top has its own stepping-B configuration with stepping B's
       partition views and GDS. The top's testbench checks that bit 12
       reaches a record header.
     - Top run ``+test=overflow`` (passed, run VB1) and the top's sign-off of
       stepping B (runs TB3 and TB6; TB6 gave SIGNOFF PASS)
   * - DR-23
     - 75 ps of margin fits the plan's own upper estimate with nothing to
       spare, and RVT cells or BUFx4 trees need more.
     - Moderate
     - The saturation uses SLVT cells and two buffer levels per carry
       (specification 10.3).
     - Setup at the noise sums, +22.2 ps (run B1)
   * - DR-24
     - Within the tap link's input range the noise term stays at or below
       2^18, so a noise accumulator wraps only at w = 14 and 15, after more
       than 22,000 blocks, which no sign-off testbench run reaches.
     - Moderate
     - Specification 3.3 gives the bound. The testbench's RAM model loads the
       noise banks near full scale after the first block, as a test-only
       load (specification 12.1).
     - Partition run ``+test=saturate`` and top run ``+test=overflow``
       (passed, run VB1)
   * - DR-25
     - The top forms a record's header up to about 2,200 cycles after its
       window ends, so bit 12 in a header can show a saturation of the next
       window or miss one that a clear took away.
     - Moderate
     - Interface 4.3 states what bit 12 in a header covers, and that the
       monitor clears status only after the fourth record of a window.
     - Open in steppings A, B and C, whose layouts stay as released.
       Stepping D reports each window's saturation in status bit 13, which
       holds in every header of the window (specification 14.1, 14.2),
       covered by stepping D's partition and top testbench runs that clear
       status between a window's end and its headers (runs SD1 and TD1).
   * - DR-26
     - The cell and flip-flop counts of section 10.3 were out of date.
     - Minor
     - Section 10.3 lists the cells as built.
     - The frozen check's cell count in the sign-off of stepping B (runs
       SB1, SB2, SB3)
   * - DR-27
     - Timing repair restructured the last stage of the Y path's high-bin
       adder and removed its ``noise_sum_carry`` net, which the plan kept
       for the change.
     - Moderate
     - The ECO takes that carry as difference[31] AND NOT sum[31], exact
       because the term is below 2^20 (specification 10.2).
     - The project's equivalence job and the sign-off's equivalence check of
       stepping B (run B1)

2. Stepping C
=============

The stepping-C targets (specification 13.1) were read by one reader who had no
part in them, with the requirements, the plan and the sign-off command's
documentation, and two findings changed the targets before they were issued
(DR-C1, DR-C2). Section 13 of the specification was then read by another
reader who had no part in it and had the requirements and that section, who
worked cases through it and recomputed its budgets (DR-C6 onward). The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-C1
     - The top's bound of 909 ps also covers the functional mode's bounds on
       the scan and reset ports, which stepping A sets at 1,000 ps. Stepping
       A's worst top path, ``u_sc7`` to ``scan_out[5]``, has 46.8 ps of
       1,000 ps and would miss by about 44 ps at 909 ps.
     - Serious
     - The bound stays, because the Gray pointers launched by ``clk_dsp``
       need it. Each top chain ends on a top flip-flop beside its scan
       output (specification 13.3).
     - Stepping C's top sign-off, checks ``sdc``, ``constrained`` and
       ``slack``
   * - DR-C2
     - A tap link budget of 40% of the period would give 364 ps outside the
       block, 36 ps less than the equalizer's launch, drive and wire need,
       which do not speed up with the clock.
     - Moderate
     - The tap budgets stay at 400 ps, which leaves 479 ps inside
       (specification 13.1, 13.3).
     - Stepping C's top sign-off, port budgets in check ``slack``
   * - DR-C3
     - The testbenches fix the window-end latency (4,463 cycles) and two tap
       registers each way at the top, so a third tap register on the longest
       hop would fail them although the top's ports behave the same.
     - Moderate
     - Stepping C keeps stepping B's port behavior. A path that could close
       only with a latency change is recorded and not closed by that change,
       since the testbench would have to change first.
     - Stepping B's testbenches on stepping C's RTL and netlists, in both
       sign-off runs of stepping C
   * - DR-C4
     - A pending row may list any item of any level, so a pending row on
       stepping A or B, after a shared constraint or flow edit made for
       stepping C, would pass the lock check while their verdict turns open.
     - Moderate
     - Steppings A and B rebuild to their released checksums and keep their
       sign-off configurations and constraints, so their release runs still
       cover the same layouts.
     - The released-checksum check in ``make signoff``, and a release run of
       every stepping
   * - DR-C5
     - The partition's stepping-C targets set no bound, so stepping A's
       ``set_max_delay 930`` on the noise sums, carried into a 909 ps clock,
       would time 128 endpoints 21 ps past the cycle and still pass.
     - Moderate
     - The partition's targets bound every delay by 909 ps, and stepping C's
       constraints carry no bound on the noise sums, as stepping B's.
     - Stepping C's partition sign-off, check ``sdc``
   * - DR-C6
     - Section 13 cited a results section that did not exist and gave no
       timing figure of stepping C at 909 ps, so neither closure nor the top's
       drop on both rails could be checked.
     - Serious
     - Section 13.7 gives the final setup and hold of both levels in every
       mode and corner, and power and drop on both rails beside stepping B's.
     - Stepping C's sign-off runs of both levels (section 13.7)
   * - DR-C7
     - The spares were LVT with the reason that a fix near the limit needs
       the faster cell, which is SLVT. A fix like stepping B's ends a carry
       path and used SLVT cells.
     - Moderate
     - The OR2, AND2 and buffer spares are SLVT, the rest LVT
       (specification 13.6).
     - SLVT share at both levels in stepping C's sign-off and the project's
       checks
   * - DR-C8
     - A change of stepping B's size needs 128 OR2 gates at the noise sums,
       and the first mix held 48 OR2 in the whole partition, 16 of them in
       the spectra unit, and no BUFx8.
     - Moderate
     - Six OR2 and a BUFx8 in each group and five groups in the spectra
       unit. Section 13.6 states that the spares serve fixes of a few tens of
       gates in one unit, and that a change of stepping B's size would need
       a base-layer change.
     - The spare-cell list of the hand-off
   * - DR-C9
     - The hop from ``u_sc7`` to the chain's last flip-flop is timed as a
       register path of ``clk_dsp`` in the functional mode, and stepping A's
       hop to ``scan_out`` took about 953 ps.
     - Moderate
     - The last flip-flop is the chain's own flip-flop nearest the scan
       output, and repair buffers the hop. Section 13.3 gives the slack of
       the partition pins, which hold the hop.
     - Path groups of stepping C's final top (run PG6) and its sign-off
   * - DR-C10
     - The rule that picks a chain's last flip-flop did not exclude a
       synchronizer's first stage or a spare, or say what happens to the
       chain lengths.
     - Moderate
     - Section 13.3 states that a synchronizer's first stage is never
       chosen, that the spares are placed after the stitch, and that the
       flip-flop moves within its own chain, so the lengths do not change.
     - The project's scan shift check of stepping C
   * - DR-C11
     - Section 8's tap-hop budget (0.83 ns) and ``tap_ready`` insertion
       (0.44 ns) would carry over unchanged at 909 ps.
     - Moderate
     - Section 13.1 gives 739 ps for the longest hop and 353 ps of insertion
       at most.
     - Stepping C's top sign-off, check ``slack``, and the tap paths in the
       path groups (run PG6)
   * - DR-C12
     - The 909 ps bound covers every scan and reset port, not only
       ``scan_out``, and only the ``scan_out`` path was given.
     - Moderate
     - Section 13.3 gives the slack of the scan and reset ports together.
     - Path groups of stepping C's final top (run PG6) and its sign-off
   * - DR-C13
     - The gather lane's register stage read as new, which would change the
       port behavior, and the 28 ps miss could not be traced.
     - Moderate
     - Section 13.3 names the RTL's existing lane registers and the layout
       in which the lane-ready wires missed by 28.0 ps and 9.8 ps.
     - Path groups of stepping C's final top (run PG6)
   * - DR-C14
     - Register counts, SLVT shares and the spare percentage mixed
       denominators (stepping A has 5,416 registers, stepping B 5,418, and
       the layout's count includes hold buffers), the tie-cell rule was
       unstated, and the spare flip-flops seemed to break full scan.
     - Minor
     - Section 13.2 gives the counts with their denominators, and section
       13.5 and 13.6 state that spare flip-flops stand outside the chains
       with every pin tied and that each has a tie cell of its own.
     - The project's SLVT and scan checks of stepping C
   * - DR-C15
     - The crossing bound on the scan hops was worded as covering only the
       hop into ``clk_dsp``, and the hop into ``u_sc0`` was not placed.
     - Minor
     - Section 13.3 states that the bound covers every path from a
       ``clk_mon`` flip-flop to a scan input, with ``-ignore_clock_latency``,
       and that the hop into ``u_sc0`` is within ``clk_dsp``.
     - Stepping C's top sign-off, checks ``constrained`` and ``exceptions``
   * - DR-C16
     - Stepping C's patch of the RTL assertions arms them after 16 cycles of
       reset in a row. A run whose first reset lasted under 16 cycles at a
       module would run with every assertion off, and nothing would report
       it. The description gave no depth for the random prefix, left the
       failing assertion and seeds unclear, and did not say why steppings A
       and B stand.
     - Moderate
     - Section 13.5 gives the six-register depth, the 64-cycle resets of
       every testbench run that arm the assertions and the failing
       assertion. The arming is part of the RTL of every stepping. A check
       that the assertions armed in each run is not added, since the
       testbenches are shared by every stepping.
     - Stepping C's top sign-off, check ``gatesim`` from three random
       starts (run TC7)

3. Stepping D
=============

The plan of stepping D was read by one reader who had no part in it, with
the requirements and the plan, and five findings changed the plan before
work started (DR-D1 to DR-D5). Section 14 of the specification was then read
by another reader who had no part in it and had the requirements and that
section with the sections it cites, who worked cases through it, including
the Boolean function of every gate of the spare map (DR-D6 onward). The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-D1
     - Stepping C keeps every reserved status bit in a flip-flop. An RTL
       change that drives bit 13 from new logic leaves ``reserved_q[5]``
       without a load, which a metal-only change cannot remove, so the
       layout would keep a flip-flop with no partner and equivalence would
       end undecided. A spare flip-flop as the output register would also
       rewire the status output near the south edge and change the abstract.
     - Serious
     - The bit-13 output register is ``u_regs.reserved_q[5]``, whose D input
       leaves its tie. Only the window flag takes a spare flip-flop
       (specification 14.3).
     - Stepping D's partition sign-off, checks ``equiv`` and ``frozen``
       (run SD1), and the abstract compared with stepping C's (equal, run
       ED1)
   * - DR-D2
     - The reason for bit 13 being right in every header leaned on the
       interface's figure of about 2,200 cycles, which is no bound, since the
       monitor can hold ``mon_res_ready`` low for any time.
     - Minor
     - The sequencer starts no block of the next window before the fourth
       record is pushed, and the top takes that header before the record can
       finish (specification 14.2).
     - A top testbench run that holds ``mon_res_ready`` low for longer than
       a 16-block window, with saturations in both windows (run TD1)
   * - DR-D3
     - The top's scan description counts only the top's own flip-flops, and
       the scan check adds eight partition chains, so a top description
       lengthened by eight would count the new flip-flops twice.
     - Minor
     - Only the partition's scan description grows, by one flip-flop
       (specification 14.7).
     - The project's scan shift simulation of stepping D at both levels
       (run CK5)
   * - DR-D4
     - The spare list takes every instance named as a spare, and stepping D
       keeps those names, so the hand-off would offer the used spares as free.
     - Minor
     - Stepping D's list gives only the free spares, and the used ones are
       listed apart with their new function (specification 14.8).
     - make handoff of stepping D, against stepping C's lists
   * - DR-D5
     - A top frozen against stepping A's netlist, as stepping B's is, would
       compare stepping D with a netlist from which stepping C's resynthesized
       top already differs.
     - Minor
     - The top's frozen start is stepping C's final top netlist, and the
       project's GDS comparison is against stepping C's top.
     - Stepping D's top sign-off, check ``frozen`` (run TD1), and the
       project's top comparison (run CK5)
   * - DR-D6
     - Section 14 named no testbench run for bit 13. Stepping B's testbenches
       saturate the noise sums, so on stepping D they would either fail on
       bit 13 or leave it unchecked.
     - Serious
     - Stepping D's model and testbench patches check bits 12 and 13 of
       every header against the model, with runs for DR-25's case, a
       saturation in the last block of a window, a long stall of the monitor,
       a reset alone and run cleared and set in mid-window
       (specification 14.9).
     - Stepping D's partition and top testbench runs (runs SD1 and TD1),
       the partition's long run ``window_long``, the only one that ends a
       saturated window (run WL1), and the unit testbench of the status bits
   * - DR-D7
     - A block still being processed when ``CONTROL.run`` is set again can
       write a saturated update after the rising run, which then counts in
       the new window although the block belongs to the abandoned one.
     - Moderate
     - Section 14.1 states the rule and how long firmware keeps run low to
       keep the windows apart. A metal-only change has no spare state that
       could mark each update with its window, so the behavior stays.
     - None. It is stated, not tested.
   * - DR-D8
     - The abstract was said to be equal to stepping C's without a check,
       and ``reserved_q[5]`` lies in the band along the south edge that the
       abstract draws in detail.
     - Moderate
     - Stepping D's views stop unless its pins and outline equal stepping
       C's, on which stepping C's top is routed, and list any obstruction
       that differs. The top is merged only after ``make check-top-band``
       holds stepping C's top wiring against every shape that stepping D's
       partition adds.
     - make of stepping D's views (run ED1, equal abstract), and
       ``make check-top-band`` on the mended layouts (run BC2, 37
       obstruction lines differ, no top shape within spacing)
   * - DR-D9
     - The status output path was said to stay as stepping C's, but the
       multiplexer's feedback branch loads the QN of ``reserved_q[5]``.
     - Minor
     - Section 14.3 gives the clock-to-output arcs of ``status[13]`` in both
       views, which the top's sign-off times.
     - Stepping D's top sign-off, check ``slack`` (run TD1)
   * - DR-D10
     - The cycle in which bit 13 changes was left open against bit 3.
     - Minor
     - Section 14.1 states that bit 13 changes at the edge at which bit 3
       rises.
     - Stepping D's testbench runs, which compare every header with the
       model (runs SD1 and TD1)
   * - DR-D11
     - The clock leaf of ``reserved_q[5]`` was not stated to be ungated,
       though a closed gate at a window's end would lose the flag.
     - Minor
     - Section 14.3 names the leaf, and the change stops if it is gated.
     - The change script (run ED1)
   * - DR-D12
     - The register map of the equivalence was not stated for the spare
       flip-flop, which keeps its spare name.
     - Minor
     - Section 14.3 states that the check matches it by its function.
       Sign-off's ``rtl`` check compares the final netlist with the RTL as
       well.
     - Stepping D's partition sign-off, checks ``equiv`` and ``rtl`` (run
       SD1)
   * - DR-D13
     - The hold of the scan link into the flag was not given, and a
       metal-only change cannot add a hold buffer.
     - Minor
     - Section 14.6 gives the hold of both scan links and the start of each
       hold row.
     - The flow's report of stepping D's window paths (run ED1) and the
       sign-off's ``slack`` check in the shift mode (run SD1)
   * - DR-D14
     - The partition power that the top's drop analysis draws was left open,
       though the analysis needs it.
     - Minor
     - Section 14.8 gives it, rounded up from stepping D's partition run.
     - Stepping D's top sign-off, check ``ir`` (run TD1)
   * - DR-D15
     - The figure of 100,000 cycles read as a limit of the monitor.
     - Minor
     - Section 14.2 states that the stall has no bound.
     - None needed

