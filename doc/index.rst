..
   ===========================================================================
   index.rst : contents of the zorilla-cne documents
   ===========================================================================

==============================
zorilla-cne documents
==============================

zorilla-cne is the channel and noise-spectrum estimator of the 1.6 Tb/s
coherent DSP, built on ASAP7 at 1.0 GHz and, from stepping C on, at 1.1 GHz.
Its documents are listed below.

=====================================  =====================================================
Document                               Contents
=====================================  =====================================================
*zorilla-cne specification*            Processing, partition architecture, floorplans,
                                       power, timing budgets, scan, and steppings B, C
                                       and D
*zorilla-cne interface*                Ports, registers, links, records, resets and scan
                                       order, as seen from outside
*zorilla-cne integration notes*        Deliverables, placement, supply, clocks, link
                                       obligations and known limitations
*zorilla-cne design review*            Failing cases found in the plan, their fixes and
                                       the tests or runs that cover them
=====================================  =====================================================
