..
   ===========================================================================
   s4_noise_margin.rst : setup margin for stepping B, and sign-off again
   ===========================================================================

==================================================
P4 and S4: setup margin for stepping B, signed off
==================================================

Stepping B will saturate each noise sum on its carry. That puts an OR gate
in front of every noise-sum register and gives the carry a fan-out of 32
through about two buffer levels, 60 to 75 ps at the slow corner
(estimate). The new check of the noise-sum margin measures the setup slack
at those 128 registers against the clock, at SS with the flow's
extraction. On the signed-off layout of run S3 it failed:

.. code-block:: text

   noise-sum margin: worst setup slack 23.6 ps at u_spectra.u_noise_y.sum_low[31]$_DFF_P_/D, margin 70 ps
   FAIL: noise-sum margin: 23.6 ps is under the margin of 70 ps

The functional SDC now holds those paths to 930 ps, so that synthesis and
repair leave them 70 ps inside the period. The rebuilt partition (run P4)
routed with no violation, and the check reads:

.. code-block:: text

   noise-sum margin: worst setup slack 91.8 ps at u_spectra.u_noise_y.sum_low[23]$_DFF_P_/D, margin 75 ps
   PASS: noise-sum margin

The whole sign-off then passed again (run S4, recorded in
``runs/signoff.csv``).

=======================  ==========  ==========
Figure                   Run S3      Run S4
=======================  ==========  ==========
Noise-sum margin         23.6 ps     91.8 ps
Setup slack, SS          +22.6 ps    +22.2 ps
Hold slack, FF           +1.5 ps     +6.7 ps
Clock slew at TT         40.1 ps     38.0 ps
Static IR drop           0.556 %     0.535 %
Cells (synthesis)        25,540      25,343
Power (workload)         62.5 mW     62.5 mW
=======================  ==========  ==========

Not done yet: the trial of the stepping-B change on this database, which is
what the margin is for. The margin rests on one extraction used at both
corners and on the typical-only RAM views.
