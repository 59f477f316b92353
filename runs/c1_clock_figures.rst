..
   ===========================================================================
   c1_clock_figures.rst : clock insertion delay across the hierarchy
   ===========================================================================

==============================================
C1: clock insertion delay across the hierarchy
==============================================

The sign-off command reports clock figures for one level at a time, over that
level's own registers. The chip team needs the insertion delay of the whole
block at its ``clk_dsp`` and ``clk_mon`` ports, and the specification needs
the share of each partition. A new check of the project's own measures both
on the final layouts. It loads the two final netlists, the top's parasitics
and the partition's on each of the eight copies, and the top's constraints, in
the same way as the flat timing check, one session for each mode and corner.
It reads the late arrival of each clock's rising edge at every flip-flop and
RAM clock pin, without the OCV derates, and subtracts the arrival at the
clock port. The check fails on a sink that no clock reaches, on a clock
without sinks, on a partition copy without sinks, on drivers without
parasitics and on any report line that it cannot read. It sets no limit on
the figures.

Two points of the method are not obvious. OpenSTA puts the delay of the
port's driving cell on the arc from the port to its first load and reports 0
at the port itself, so the port's arrival is read from the port line of a
launch clock path. A partition's clock pin lies inside a wire that OpenSTA
times as one arc, from the top's last buffer to the partition's clock root
buffer, so the partition's figures count from that root buffer and the wire,
at most 6.6 ps, is reported apart.

The check ran on copies of the final netlists and parasitics of P5 and T7 in
a scratch build folder, whose checksums equal those of the hand-off. The
table it printed:

.. code-block:: text

   mode   corner  clock    sinks  min_ps  mean_ps  max_ps  skew_ps  copies  partition_min_ps  partition_mean_ps  partition_max_ps  boundary_wire_ps
   func   slow    clk_dsp  48338  507.8   533.1    604.3   96.5     8       188.7             207.1              281.2             6.6
   func   slow    clk_mon  484    187.3   193.6    198.5   11.2     0       n/a               n/a                n/a               n/a
   func   fast    clk_dsp  48338  298.6   316.2    359.3   60.7     8       106.8             118.5              162.6             6.3
   func   fast    clk_mon  484    109.9   112.1    115.1   5.2      0       n/a               n/a                n/a               n/a
   shift  slow    clk_dsp  48338  507.8   533.1    604.3   96.5     8       188.7             207.1              281.2             6.6
   shift  slow    clk_mon  484    187.3   193.6    198.5   11.2     0       n/a               n/a                n/a               n/a
   shift  fast    clk_dsp  48338  298.6   316.2    359.3   60.7     8       106.8             118.5              162.6             6.3
   shift  fast    clk_mon  484    109.9   112.1    115.1   5.2      0       n/a               n/a                n/a               n/a

The shift mode gives the functional figures, because the library copies that
both flat checks read drop the enable condition of the clock gates, so that
the clock passes every gate in either mode. Among the
report lines of the functional mode at SS:

.. code-block:: text

   clock figures func slow: clk_dsp, 48338 sinks (88 macro clock pins), insertion 507.8 to 604.3 ps (mean 533.1), skew 96.5 ps, earliest u_sc6/u_spectra.u_noise_y.update_track$_DFF_P_/CLK, latest u_sc1/u_capture.u_capture_ram.u_macro/clk
   clock figures func slow: clk_dsp, latest register u_gather.u_buffer.g_word[7].word_data[7]$_DFF_P_/CLK at 601.0 ps
   clock figures func slow: clk_dsp, own insertion of the 8 partition copies 188.7 to 281.2 ps (mean 207.1), wire across the boundary up to 6.6 ps
   PASS: clock figures func slow

The top's tree reaches the partitions' root buffers 314.8 to 327.3 ps after
the port at SS, and the mean of the partition's own share differs by at most
4.3 ps between the copies. The figures are in the clocking section of the
specification and in the integration notes.

The same run made the specification's pictures of the routed partition. The
router's global routing is not kept in the DEF, so OpenROAD's global router
routed the final placement of P5 again with the flow's layer settings, after
the detailed wires had been removed from its session. It left no overflow:

.. code-block:: text

   M2              277598         93848           33.81%             0 /  0 /  0
   M6              266616         15886            5.96%             0 /  0 /  0
   Total          1587933        353092           22.24%             0 /  0 /  0

The bad input of the check, the second partition copy of the flat timing
case with its clock pin left open at the top, failed as it should:

.. code-block:: text

   clock-figures: fails on its bad input: FAIL: clock figures func slow: 1 of 3 sinks reached by no clock, such as u_part1/u_flop/CLK, listed in build/checks_clock/checks/faults/clock/unreached.txt

Not done: the figures rest on the flow's single extraction at both corners,
and the sign-off's parasitics of each corner (``FLAT_PARASITICS=signoff``)
were not read. The typical corner was not measured. The arrival at a
partition's clock pin itself is not timed (above). The flat timing check was
not run again after its loading moved into the file that both checks share,
and ``make check-own`` was not run as a whole.
