..
   ===========================================================================
   s1_partition_signoff.rst : first whole sign-off run of the partition
   ===========================================================================

=========================================
S1: first whole sign-off of the partition
=========================================

The sign-off command ran every check on the layout of run P2. Timing held:
slack passed in both modes at both corners, with the paths into the RAMs
marked as estimates because their views are typical only. Routing, grid,
placement, macros, LVS by tracing, crossings, sdc, constrained, exceptions,
electrical, coverage and bench passed. These items failed:

.. code-block:: text

   FAIL  structure  constant_output: status[10], status[11], ... (8)
                    unread_input: cfg_data[10], cfg_data[11], ... (28)
   FAIL  equiv      macros: 11 of 879 macro inputs differ from the synthesised
                    netlist: u_capture.u_capture_ram.u_macro/clk, ...
   FAIL  gatesim    final/test=workload,seed=1: ERROR cycle 35686: record 0
                    beat 2: expected fff60002, got 00000000 (every run)
   FAIL  clocks     slew/func/TT: 132.12 ps (at most 60),
                    u_engine_error.u_last.result_write_word[24]/CLK; 37 pins over
   ERROR power, ir  the workload fails on the final netlist

The equivalence, gate-level and power failures have one cause. The clock
step takes the RAM clock pins off the clock net while the tree is built and
then joins each to the nearest leaf of the register tree. The nearest leaf
was often behind a clock gate, so the RAMs were clocked only while that
gate was open, and the gate-level simulation read zeros from them. The
same leaf then carried a RAM clock pin and its wire, and its edge slowed to
132 ps at the typical corner.

The fix joins every RAM to an ungated leaf, found by climbing from each
tree buffer to the clock port, through a clock buffer of its own placed at
the RAM's clock pin. The structure failures were fixed in the RTL and the
configuration: the reserved status bits now leave from registers, and the
unread upper bits of ``cfg_data`` are listed with their reason.

=====================  ==============  ===================
Item                   Run S1          After the fix
=====================  ==============  ===================
RAM clocks gated       11              see the next run
Clock slew at TT       132 ps          see the next run
Constant outputs       8               0 (RTL change)
=====================  ==============  ===================
