..
   ===========================================================================
   t3_top_constraints.rst : top constraints by mode and shift hold repair
   ===========================================================================

==================================================
T3: constraints by mode and hold in the shift mode
==================================================

The layout of T2 was timed by the sign-off command (slack, electrical,
clocks, sdc, constrained, exceptions, parasitics and corners). The
partition has no typical timing view, which these checks need at the top
(``a macro's lib has no entry for TT``), so the runs below used a typical
view written for them outside the source tree and a copy of the
configuration that names it. Their figures are provisional.

Timing passed (setup +56.5 ps, hold +1.0 ps), and three checks failed on the
constraints:

.. code-block:: text

   FAIL sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
                     load/shift: tap_ready[0] ... 5 fF (above 0 and at least 10)
   FAIL constrained  port_hold: rst_dsp_n, rst_mon_n timed for setup, with hold cut
   FAIL exceptions   reasons: zorilla_cne.shift.sdc:79 has no reason

The functional SDC gave the scan ports the tap budget, which the limits do
not grant in that mode. They now carry a one-cycle bound, as the resets do,
and their hold is timed in the shift mode. The shift SDC loads every output
with 10 fF. In the shift mode scan enable holds the crossing flops on their
scan inputs, but the library keeps one hold arc on D that scan enable does
not turn off, and the crossings were timed against the other tree (hold
-357 ps). They keep the functional hold exceptions, now on the crossing
synchronizers' inputs rather than on the reset ports.

With the scan ports untimed in the functional mode, the flow no longer
repaired their hold, and the shift mode missed by 11.6 ps at four scan
inputs that enter west-edge registers. Repair had also taken out the buffer
of ``mon_cfg_valid`` (``port_buffers``). ``route.tcl`` now reads every mode
that a level lists in ``hold_modes`` as a mode of its own, at both corners,
before the hold repair at global route, and buffers again any switching
port that meets logic without one. The partition lists no hold mode and had
no such port: ``make cne_subcarrier-finish`` rerouted it with 0 markers and
wrote the same DEF and netlist as before (setup +15.8 ps, hold +2.6 ps).

The results of the functional and shift modes are listed below.

=============================  ===================  ===================
Figure                         T2 layout            T3
=============================  ===================  ===================
Synthesized cells              12,887               13,001
Setup, hold at global route    +30.4 ps, +11.4 ps   +12.6 ps, +7.6 ps
Hold buffers in the layout     8,413                5,469
Detailed routing markers       16                   16
Sign-off setup, hold           +56.5 ps, +1.0 ps    +31.9 ps, +3.3 ps
Shift hold, scan inputs        not timed            met
Failing timing checks          sdc, constrained,    constrained,
                               exceptions           exceptions
Area                           136,694 um2          136,411 um2
=============================  ===================  ===================

The two checks still failing in T3 asked for a constraint on every port:
with no delay on the scan ports, ``constrained`` found eight inputs and
eight outputs unconstrained in the functional mode, and the false paths on
them matched no path. The one-cycle bound described above replaced those
false paths for run T4.
