.. ===========================================================================
.. place-q2.rst : placed database at DIV_QBITS 2
.. ===========================================================================

==================================
Record: Placement at DIV_QBITS 2
==================================

Run place-q2 is the current placed database (``make place`` after DIV_QBITS
was set to 2). Its figures, from the flow's reports, are:

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
cells after synthesis                  41,503
starting utilization                   52.97%
utilization after repair               55%
worst setup slack, func, slow corner   -0.087 ns (limit -0.485 ns)
total negative slack                   -0.257 ns
global-route overflow                  0 in the block and in every
                                       macro channel
scan chains                            8, of 777 flip-flops at most
=====================================  ==============================

1. Worst Ten Paths by Unit
==========================

The worst ten setup paths are listed by start and end unit.

==========  =============================================  ============
Slack (ns)  Path                                           Unit
==========  =============================================  ============
-0.087      partial_sum_white to moment_divisor            solver R
-0.082      quad_white to product_white_colour             qstat
-0.049      quad_white to product_white_white              qstat
-0.032      quad_white to product_white_white              qstat
-0.004      u_coef0 read to capture[0]                     coefbuf
-0.004      u_coef0 read to capture[1]                     coefbuf
+0.019      partial_sum_color to moment_covariance         solver B
+0.030      stage_flags to blue_white_colour               qstat
+0.040      stage_flags to blue_white_colour               qstat
+0.045      u_coef0 read to capture[2]                     coefbuf
==========  =============================================  ============

2. Findings for the Next Run
============================

The worst path, in solver R, carries fourteen single buffers in series that
timing repair left on it (about 1.4 ns):

.. code-block:: text

   u_solver_r/_6355_/Y (sg13g2_o21ai_1)         7.426
   u_solver_r/rebuffer25707/X (sg13g2_buf_1)    7.643
   ...
   u_solver_r/rebuffer25672/X (sg13g2_buf_1)    8.995
   u_solver_r/moment_divisor[27]$_DFF_P_/D      9.145

The SRAM read paths of u_coef0 (DR9 of *rmsc Design Review*) arrive through
five repeaters of about 0.26 ns each, because the capture flip-flops were
placed about 1 mm from the macro pins instead of at them:

.. code-block:: text

   u_coef0/u_macro/A_DOUT[0] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   7.732
   u_coefbuf/wire24454/X (sg13g2_buf_4)                           7.974
   ...
   u_coefbuf/wire24450/X (sg13g2_buf_4)                           9.032
   u_coefbuf/capture[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)              9.054

Both are flow faults, not RTL ones: the capture flip-flops must be placed
in the channel at their macro's pins, and the repeated buffers removed
before timing repair. Neither has been tried yet.
