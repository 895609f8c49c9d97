.. ===========================================================================
.. place-early.rst : first placements at DIV_QBITS 3
.. ===========================================================================

================================
Record: First Placements (q3)
================================

Runs place-q3-a to place-q3-d placed the first full-size netlist at
DIV_QBITS = 3. The figures are from the placed timing and congestion reports
of each run.

1. Reset Recovery
=================

place-q3-a missed setup by 3.25 ns. Its worst paths were recovery checks on
the core reset, whose synchroniser output drove every control flip-flop
through a chain of single buffers left by fanout repair:

.. code-block:: text

   u_rst_core/stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)        0.362
   place10745/X (sg13g2_buf_2)                             1.386
   place10744/X (sg13g2_buf_2)                             1.928
   ...
   place10711/X (sg13g2_buf_1)                             4.801
   mark_d[45]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)         4.803

The flow then repaired the design twice, with timing repair between the two
passes and a wire length limit of 400 um, so that long nets are rebuffered
as trees. From place-q3-c on, no reset path is among the worst.

2. Channel Overflow
===================

place-q3-b overflowed by 3,354 global-route edges, 91 of them in the channel
of u_raw1 and 130 in that of u_raw2: placement had filled the channels at
the macros' pin edges with logic. The macro stage now sets a placement
blockage of 15% maximum density over each channel (``CHANNEL_DENSITY``),
which holds during global placement only, so that the read capture flops
can still sit at the pins. place-q3-c was down to 729 overflowed edges and
place-q3-d to none, with none in any channel since.

=====================  ==========  ==========  ==========
Figure                 q3-a        q3-b        q3-d
=====================  ==========  ==========  ==========
WNS (ns)               -3.253      -7.553      -0.040
TNS (ns)               -275.7      -327.4      -0.079
overflow, block        not read    3,354       0
=====================  ==========  ==========  ==========

Synthesis also changed in this period, from an ABC mapping script with
choices (50,347 cells at place-q3-a) to ABC's own delay script (42,790
cells at place-q3-e). The cell count of the runs between was not kept.
