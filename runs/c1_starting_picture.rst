..
   ===========================================================================
   c1_starting_picture.rst : stepping C's starting timing by path group
   ===========================================================================

======================================================
PG1 to PG4: stepping C's starting timing by path group
======================================================

Stepping C implements stepping B's function with ``clk_dsp`` at 909 ps. To
see where that period bites, stepping B's final layouts of both levels were
timed with stepping C's functional constraints, and stepping C's current
layouts were timed in the same way for comparison. Every timing endpoint
was put into one path group, and each group's worst slack, TNS and failing
endpoints were read for setup at SS and for hold at FF. PG1 and PG2 are
stepping B's partition and top, PG3 and PG4 stepping C's.

1. Method
=========

The report script ``flow/stepping_c/path_groups.tcl`` loads a level's
final database and parasitics, reads the given SDC after the parasitics (so
that ``at_mean_arrival`` sees the extracted clock tree) and propagates the
clocks. It takes the worst path of every endpoint, over all clocks and
exceptions, and places the endpoint in the first group whose rule takes the
endpoint pin or the startpoint of its worst setup path at SS. Endpoints that
no rule takes go to ``other``. The groups, in order of precedence, are
listed below.

==============  ================  ================================================================
Level           Group             Endpoints taken
==============  ================  ================================================================
Partition       sram_writes       input pins of the ``u_bank_*`` and ``u_capture_ram`` macros
Partition       sram_reads        worst path starts at a pin of those macros (clock to output)
Partition       ports             worst path starts at an input port, or the endpoint is an output
Partition       noise_sums        ``u_spectra.u_noise_*``
Partition       cross_spectra     ``u_spectra.u_cross_*``
Partition       butterflies       ``u_engine_*.u_butterfly*``
Top             scan_reset        from ``scan_in*`` or ``rst_*``, or to ``scan_out*``
Top             monitor_ports     from or to the ``mon_*`` ports
Top             crossings         the ``sync_meta*/D`` pins of both FIFOs, and FIFO words to ``read_data``
Top             partition_pins    to or from a pin of ``u_sc0`` to ``u_sc7``
Top             tap_hops          to or from ``u_tap_pipe``, or the ``tap_*`` ports
Top             gather            ``u_gather*``
Top             configuration     ``u_cfg_*`` and ``u_mon_rx*``
Top             ir_scale          ``u_ir_scale*``
==============  ================  ================================================================

The order puts a path that a RAM's clock to output, a port budget, a
crossing bound or a partition's view sets into that group, ahead of the
module that holds its endpoint. It moves 384 accumulator endpoints of the
partition whose worst path starts at a RAM read into ``sram_reads``, and
at stepping B's top 1,039 tap-pipeline and 302 gather endpoints whose
worst path crosses a partition pin into ``partition_pins``. Each report
lists these counts.

Each corner was timed in a session of its own. The RAM macros have a single
view for both corners, so at FF their paths are the worst at more endpoints
(640 against 567 in stepping B's partition), and the fast session reads the
grouping that the slow session wrote, so that both checks use the same
groups. In every session the groups' TNS added up to the timer's own TNS.

Stepping B's partition is ``build/cne_subcarrier_b`` (GDS ``ca4f3d69``).
Stepping B's top is stepping A's layout ``build/zorilla_cne`` (DEF
``010fa032``, GDS ``29540ac8``), timed with stepping B's partition views
from ``build/cne_subcarrier_b/views`` in place of stepping A's. Stepping C's
layouts were those of ``build/cne_subcarrier_c`` and ``build/zorilla_cne_c``
as built from 11:56 to 11:58 UTC (DEF ``5c2a1ac0`` and ``f281b07d``, GDS
``1bc465ce`` and ``e6df4bd5``), and their checksums were the same after the
runs. By the files' times, the work tree they were built from held the
flow, settings and constraints of commit 2036ebc, and the spare-cell
settings that it holds now came after them.

2. Partition
============

The partition's groups are listed below, stepping B at 909 ps before the
slash and stepping C's current layout after it. Slacks and TNS are in ps,
setup at SS and hold at FF.

==============  ===============  =========  ===============  ==============  =============
Group           Endpoints        Failing    Worst setup      Setup TNS       Worst hold
==============  ===============  =========  ===============  ==============  =============
sram_writes     836 / 836        12 / 0     -20.1 / +70.0    -134.9 / 0      +23.0 / +23.0
sram_reads      567 / 568        0 / 0      +400.0 / +412.6  0 / 0           +32.6 / +37.3
ports           226 / 238        0 / 0      +170.4 / +128.2  0 / 0           +12.8 / +6.4
noise_sums      1,031 / 1,031    157 / 0    -68.8 / +20.8    -7,705.3 / 0    +11.8 / +11.1
cross_spectra   2,528 / 2,528    110 / 0    -69.3 / +17.1    -3,715.8 / 0    +8.8 / +9.6
butterflies     1,364 / 1,364    128 / 0    -64.7 / +22.6    -5,103.4 / 0    +9.6 / +11.3
other           5,231 / 5,218    120 / 0    -64.5 / +20.7    -4,030.2 / 0    +9.1 / +9.1
All groups      11,783 / 11,783  527 / 0    -69.3 / +17.1    -20,689.6 / 0   +8.8 / +6.4
==============  ===============  =========  ===============  ==============  =============

Stepping B's partition misses 909 ps by 69.3 ps, which is its slack of
+21.7 ps at 1.0 GHz less the 91 ps that the period loses. No hold fails in
either stepping. Of the 11,889 endpoints of stepping B (11,842 of stepping
C), 106 (59) have no timed path. They are unloaded outputs, the ``CON`` and
``SN`` pins of full adders and 32 ``rd_out`` bits of the ``u_bank_d*`` and
``u_bank_e*`` macros.

3. Top
======

The top's groups are listed below in the same way.

==============  ===============  =========  ===============  ==============  =============
Group           Endpoints        Failing    Worst setup      Setup TNS       Worst hold
==============  ===============  =========  ===============  ==============  =============
scan_reset      20 / 20          0 / 0      +299.1 / +469.7  0 / 0           none / none
monitor_ports   245 / 213        0 / 0      +518.5 / +566.1  0 / 0           +13.9 / +11.9
crossings       16 / 48          0 / 0      +717.2 / +560.8  0 / 0           none / +54.6
partition_pins  1,614 / 1,622    0 / 0      +6.6 / +62.6     0 / 0           +39.3 / +42.8
tap_hops        4,200 / 4,193    0 / 0      +116.4 / +87.0   0 / 0           +10.9 / +12.4
gather          2,014 / 2,006    0 / 0      +67.7 / +72.6    0 / 0           +12.8 / +12.6
configuration   1,472 / 1,480    0 / 0      +201.3 / +173.2  0 / 0           +13.2 / +12.9
ir_scale        830 / 830        44 / 0     -56.7 / +12.5    -971.2 / 0      +14.1 / +13.6
other           1,723 / 1,722    0 / 0      +250.3 / +315.4  0 / 0           +11.6 / +13.2
All groups      12,134 / 12,134  44 / 0     -56.7 / +12.5    -971.2 / 0      +10.9 / +11.9
==============  ===============  =========  ===============  ==============  =============

The scan and reset paths and the FIFO pointers have no hold check in the
functional mode (``none``). In stepping C 32 of the 48 crossing endpoints
are FIFO word paths, which stepping B's layout leaves to other groups by
their worst path. The nearest group to failing in stepping B's top is
``partition_pins`` at +6.6 ps, from ``u_gather.g_lane[4].lane_ready`` to
``u_sc4/res_ready``. Stepping C's gather lane registers in front of the
result pins give that path +62.6 ps.

4. What limits stepping B at 909 ps
===================================

The worst path of each failing group was read in full, and its figures are
listed below. The stages and cell delay count from the launching
register's clock pin, and the wire delay is the rest of the data path.

========================  ======  ==========  =========  =====================================
Group (worst endpoint)    Stages  Cells (ps)  Wire (ps)  Capture clock against launch (ps)
========================  ======  ==========  =========  =====================================
sram_writes (d0 wd_in)    16      873.9       17.2       36.3 later
noise_sums (y sum_high)   29      886.2       7.7        25.7 earlier, 5.7 back by pessimism
cross_spectra (yo diff)   23      896.4       2.3        35.1 earlier, 18.7 back
butterflies (re_cos)      25      899.8       5.6        31.9 earlier, 24.9 back
other (power_acc_x)       33      899.8       3.2        28.6 earlier, 11.3 back
ir_scale (top, product)   22      839.4       3.8        84.3 earlier, 27.8 back
========================  ======  ==========  =========  =====================================

Ten of the 12 failing RAM write pins are on ``u_bank_d0``, and 11 are
reached from ``u_engine_*.stage[0]``. The stage select fans out through
four inverter and buffer stages with fan-outs of 10 to 19 (279 ps), and six
hold buffers in front of ``u_bank_d0.u_macro/wd_in[4]`` add 274 ps before
the RAM's 50 ps setup. Fan-out and hold padding limit ``sram_writes``
rather than logic depth.

The worst noise-sum path, from ``u_spectra.u_terms.noise_term[0]`` to
``u_spectra.u_noise_y.sum_high[6]``, ripples the carry through both halves
of the sum in full adders and majority cells. Stepping B's saturation (the
sign inverter, the carry AND with fan-out 9 and the saturating OR) takes
the last 74 ps. Logic depth limits ``noise_sums``, and its miss is the
22.2 ps that the noise-sum margin check leaves stepping B at 1.0 GHz, less
91 ps.

The worst cross-spectrum path runs from ``u_cross_yo.acc_im[23]`` to
``u_cross_yo.difference_im[23]``. The accumulator output drives five loads
at 81 ps of slew (115 ps from the clock), and the 32-bit difference then
passes a chain of AO32 and AO21 carry cells and full adders. Logic depth
limits ``cross_spectra``, with 16 ps of net clock skew against it.

In the butterflies the partial-product AND after
``u_engine_decision.u_butterfly.cosine_m1[7]`` drives 26 loads (68 ps),
and the carry then ripples through full adders and ten majority cells into
``re_cos_high[21]``. Logic depth limits ``butterflies``. A second family,
from ``inverse_mode`` to ``bottom_out``, misses by up to 60.8 ps.

The worst endpoints of ``other`` are the 32-bit power accumulators and
differences of ``u_spectra`` and the products of ``u_terms``
(``rr_high[19]``, -57.7 ps). The path from ``u_sequencer.power_x[0]`` to
``u_spectra.power_acc_x[31]`` is a ripple carry of alternating full adders
and inverters, with fan-out of at most 4, so logic depth limits it.

At the top, the path from ``u_ir_scale.factor[3]`` to
``u_multiplier_imaginary.product_low[22]`` passes the partial-product
select (an XNOR with fan-out 8 and an inverter with fan-out 19), full
adders and a carry chain. The launching register takes ``clk_dsp`` at
653.5 ps and the capturing one at 569.2 ps, so the top's clock tree costs
56.5 ps net of pessimism removal, about the whole miss. Logic depth and
this skew limit ``ir_scale``. A second family runs from
``u_gather.u_buffer.read_data[0]`` into ``product_high`` (-51.8 ps).

No group is limited by wire. RAM clock to output leaves ``sram_reads`` at
+400 ps, and the port budgets leave stepping B at least +116 ps at both
levels.

5. One session against two
==========================

Both steppings were timed once more with both corners in one session
(``GROUP_CORNERS=both``). Every group that does not start or end at a
port gave the same figures to 0.1 ps. The port groups moved, because
``at_mean_arrival`` takes the register nearest the mean at all of a
session's corners, and each session chose another reference register
(each report names it). The differences are listed below, in ps.

================================  ==================  ==================
Figure                            One corner          Both corners
================================  ==================  ==================
Stepping B partition, ports       +170.4, +12.8       +170.6, +12.7
Stepping B top, monitor_ports     +518.5, +13.9       +517.0, +13.1
Stepping B top, tap_hops setup    +116.4              +117.0
Stepping C partition, ports       +128.2, +6.4        +126.4, +6.1
Stepping C top, monitor_ports     +566.1, +11.9       +566.4, +12.7
Stepping C top, tap_hops setup    +87.0               +86.6
================================  ==================  ==================

Pairs give setup, then hold. The two-corner figures of stepping C equal
the flow's final reports (worst hold +6.1 ps in the partition and +12.4 ps
at the top), which are sessions of both corners.

6. Findings and what was not timed
==================================

Every SDC command of both constraint files found its objects, and no
command was refused. Besides 10 (stepping C 12) unloaded adder outputs,
the top has 224 partition input pins without a check (``cfg_data[31:4]``
of each copy, which the partition leaves unconnected) and one scan input of
a tap register, the scan hop from ``clk_mon`` to ``clk_dsp`` that the
functional constraints leave untimed. Every top session warns that the
partition's timing model cannot know that two of ``u_sc0``'s input pins
switch together (``rst_dsp_n`` and ``scan_in[3]`` in stepping B,
``cfg_addr[1]`` and ``scan_in[3]`` in stepping C). This was not followed
up.

After these runs the top's constraints in the work tree bound that scan
hop by ``set_max_delay 909`` instead of leaving it untimed. A trial with
that file, at SS only, gave the hop +154.5 ps in stepping B's top and
-18.9 ps in stepping C's, where the path from
``u_reset_ctrl.u_sync_dsp_mon.sync_meta`` to
``u_tap_pipe.g_lane[5].west_data[62]/SI`` passes 12 hold buffers and 5
other buffers and arrives at 916.1 ps. The hop joined ``tap_hops`` in both,
and every other setup figure stayed as listed.

The stage signatures of stepping C count every Tcl file in
``flow/stepping_c``, the report script among them, so a change of the
script starts a rebuild of stepping C's layouts.

Not timed: the shift mode, the typical corner and the sign-off's own
extraction at each corner (the flow's single extraction served both
corners). The partition's inside was timed only in the partition's own
runs, and the top saw the partitions through their Liberty views, stepping
B's written with stepping B's own constraints. No sign-off run was made.

7. Commands
===========

The runs were made at commit 2036ebc with the make include
``mk/path_groups.mk`` read after the Makefile, each session with 2 threads:

.. code-block:: text

   make -f Makefile -f mk/path_groups.mk path-groups-b
   make -f Makefile -f mk/path_groups.mk path-groups-c
   make -f Makefile -f mk/path_groups.mk path-groups-b path-groups-c GROUP_CORNERS=both

Each target writes ``reports/path_groups_c.slow.txt``,
``path_groups_c.fast.txt`` and their concatenation ``path_groups_c.txt``
into each level's build folder, with the grouping in
``path_groups_c.members.txt``. A report holds the summary, the endpoints
without a timed path, the ten worst endpoints of each group and the full
worst path of each failing group. The last command wrote
``path_groups_c.both.txt``. Each target took under 10 s.
