..
   ===========================================================================
   f1_flat_ports.rst : flat timing judged at the top's ports
   ===========================================================================

=========================================
F1: flat timing judged at the top's ports
=========================================

The project's flat timing check times both final netlists together, with
the partition's parasitics on each of the eight copies. On the final
layouts of P5 and T7 it passed between registers, and it printed the port
paths for the record only, with hold down to -15.9 ps at FF:

.. code-block:: text

   flat timing func fast: 8 partition copies, setup WNS 436.4 ps, hold WNS 8.8 ps between registers
   flat timing func fast: with the port paths, which each level's sign-off judges, setup 408.4 ps, hold -15.9 ps

The top's port budgets count from the mean clock arrival at the registers,
through the sign-off helper ``at_mean_arrival``, which takes the register
nearest that mean as the reference pin. The top's own sign-off sees the
partition as a block and averages the top's registers alone. The flat
session averaged every register of the hierarchy, and the 43,328 partition
registers take ``clk_dsp`` 32.0 ps earlier than the top's 4,922 (mean
323.1 ps against 355.1 ps at FF, the same 355.1 ps as the top alone). The
reference therefore moved to a partition register 27.6 ps earlier in the
tree, and every input path of ``clk_dsp`` lost that much hold.

The worst path is the same at both references, from ``tap_data[407]`` to
``u_tap_pipe.g_lane[3].west_data[23]`` at FF. Its figures are listed below.

==============================  ==============================================  ==========================================
Figure                          Mean of all registers (before)                  Mean of the top's registers (after)
==============================  ==============================================  ==========================================
Reference pin                   ``u_sc1/u_engine_error.u_last.input_top[23]``   ``u_tap_pipe.g_lane[0].part_data[104]``
Mean arrival of ``clk_dsp``     326.5 ps                                        355.1 ps
Early arrival at the pin        305.5 ps                                        333.1 ps
Hold slack                      -15.9 ps                                        +11.6 ps
==============================  ==============================================  ==========================================

The -15.9 ps was the reference alone, and no real miss remains. At SS the
worst port hold moved from -1.1 ps (``tap_data[489]``, reference at
517.0 ps) to +40.0 ps, and that path now reads +46.5 ps.

The check now runs the top alone first, with the partition's LEF and
Liberty views as in the top's sign-off, and writes the reference pin and
mean that ``at_mean_arrival`` gives for each clock. The flat session reads
the top's constraints from a run-time copy in which ``at_mean_arrival``
returns that pin. It fails on any negative slack of the port paths, in
setup or hold, in each mode and at each corner, as it does between
registers. On the netlist and parasitics of S8 the top-alone step chose the
same reference pins as S8's timing (``u_tap_pipe.g_lane[0].part_data[25]``
and ``u_cfg_fifo.g_word[0].word_data[21]`` at FF) and read the same worst
hold, +11.0 ps. The flow's parasitics, which the check uses, give
``part_data[104]`` instead.

The four runs of ``make check-flat-timing`` before and after the change
are listed below, in ps. Before the change the port figure was the worst
of all paths, registers included.

==========  =================  =================  =================  =================
Run         Registers, setup   Registers, hold    Ports, setup       Ports, hold
            before / after     before / after     before / after     before / after
==========  =================  =================  =================  =================
func SS     26.4 / 26.4        25.4 / 25.4        26.4 / 205.8       -1.1 / 40.0
func FF     436.4 / 436.4      8.8 / 8.8          408.4 / 378.8      -15.9 / 11.6
shift SS    9026.4 / 9026.4    25.4 / 25.4        6168.4 / 6116.1    -1.1 / 40.0
shift FF    9436.4 / 9436.4    8.8 / 8.8          6537.5 / 6507.9    -15.9 / 11.6
==========  =================  =================  =================  =================

The input paths gain in hold what they lose in setup. ``clk_mon`` reaches
only the top's registers, so its reference is the same both ways (120.5 ps
at FF, 209.7 ps at SS). At SS the two means of ``clk_dsp`` are 602.9 ps
(the top's registers) and 552.9 ps (all registers).

Hold between registers is no worse flat than at each level alone. The
check now gives it by the level of the start and end register. The table
below compares it at FF in the functional mode with a one-off session of
each level alone on the same flow parasitics, in which the top times the
crossings through the partition's Liberty view.

==================  ===========  ============  ==============================
Hold at FF          Level alone  Flat (F1)     Sign-off of the level
==================  ===========  ============  ==============================
Partition           +8.8 ps      +8.8 ps       +8.7 ps (S6)
Top                 +10.9 ps     +10.9 ps      +11.0 ps (S8), a port path
Top to partition    +90.5 ps     +90.6 ps
Partition to top    +42.1 ps     +42.1 ps
==================  ===========  ============  ==============================

The partition's worst hold path is the same alone and flat, from
``u_spectra.odd_address_pipe[0][3]`` to ``u_spectra.u_cross_xo.difference_re[3]``,
so flat timing takes none of the 8.7 ps that the partition's sign-off
leaves. At its own ports the partition alone reads +12.0 ps of hold at the
inputs (minimum input delay 0 ps) and +37.9 ps at the outputs (minimum
output delay -10 ps). Flat, the worst paths across the boundary read
+90.6 ps into the partition and +42.1 ps out of it. The 32 ps by which the
top's registers take the clock later adds to the hold into the partition,
and the top's hold buffers cover it on the way out.

Both bad inputs of the check fail, the clock too fast between registers and
a new case whose output hold is missed (``tests/cases/flat_bad_ports.sdc``):

.. code-block:: text

   flat-timing: fails on its bad input: FAIL: flat timing func slow: negative slack between registers (setup -221.6 ps, hold 227.0 ps), ...
   flat-timing-ports: fails on its bad input: FAIL: flat timing func slow: negative slack on port paths (setup 919.5 ps, hold -20.4 ps), ...

What was not run: the check on the sign-off parasitics
(``FLAT_PARASITICS=signoff``), the typical corner, and the whole of
``make check-own``. The bad cases do not use ``at_mean_arrival``, so the
run-time copy of the constraints is exercised only on the design. The
level-alone figures and the mean arrivals by level came from one-off
sessions that are not part of the check.
