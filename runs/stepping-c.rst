.. ===========================================================================
.. stepping-c.rst : stepping C, the power-recovery revision
.. ===========================================================================

=================================================
Record: Stepping C (tree-t1 to tree-t5, c-1, c-2)
=================================================

1. Power Baseline
=================

``make power-breakdown`` on stepping A's release database (run
route-q2-i, sign-off's workload activity, typical corner) gave the split
below. Sign-off's per-instance table of the same run sums to 64.20 mW; the
script reads 0.26 mW less, all of it on the SRAM read paths, whose
typical SRAM model has a clock-to-output arc that the timer does not carry
activity across (specification, section 14.3).

=============================  =======  ========  =====
Class                          Cells    Power     Share
=============================  =======  ========  =====
clock tree and clock gates       2,263  20.47 mW  32%
flip-flops                       6,272  17.57 mW  27%
SRAMs                                9  15.17 mW  24%
logic, port and read buffers    42,668  10.73 mW  17%
total                                   63.94 mW
=============================  =======  ========  =====

By master, the tree's 1,694 ``sg13g2_buf_16`` take 19.47 mW, its 82
``sg13g2_buf_8`` 0.41 mW, 82 ``sg13g2_buf_2`` 0.26 mW, 45 ``sg13g2_buf_4``
0.13 mW and the 19 clock gates 0.08 mW. The tree is 22 levels deep; 1,580
of its cells sit on levels 15 to 17, which drive the sinks. It drives
31.3 pF of wire and 51.9 pF of pins (29.4 pF of ``sg13g2_buf_16`` inputs,
18.7 pF of clock pins). The goal of 54.5 mW needs the tree at 10.8 mW or
less.

2. Tree Trials on the Placement Estimate
========================================

Each trial ran C's tree stage on C's placed database (stepping A's
stitched database with C's placement stage) and was judged by the stage's
own lines at the slow corner on the placement estimate.

=========  ===============================================  ==================  =============
Trial      Change                                           Registers (ns)      Port mean
=========  ===============================================  ==================  =============
tree-t1    builder with buf_2 leaves and its delay          3.035 to 3.290      3.149 ns
           buffers, leaves sized by load
tree-t2    every tree buffer sized by the leaf rule         3.569 to 4.578      3.990 ns
tree-t3    builder's delay buffers removed, buf_2 leaves    2.590 to 3.073      2.759 ns
tree-t4    the builder's own buffer for the clusters that   2.461 to 3.073      2.557 ns
           drive the clock gates
tree-t5    late clock gates given a driver of their own     2.354 to 2.628      2.486 ns
=========  ===============================================  ==================  =============

In tree-t1 the builder strung up to 17 of its buffers (``delaybuf_94`` to
``_110``) ahead of the register clock's gate, which then arrived 0.7 ns
after the bulk of the sinks, and the balancing padded every other branch
up to it. Sizing the trunk by the leaf rule (tree-t2) made every stage
slower at the slow corner and added 1.3 ns of insertion delay. With the
delay buffers removed (tree-t3) the clusters that drive the clock gates,
on ``sg13g2_buf_2``, took 0.37 ns into a long wire and a wire buffer
behind it another 0.27 ns. With ``sg13g2_buf_8`` there (tree-t4) one
branch remained late: the red solver lane's gate hung below three wire
buffers, and its 820 registers arrived at 2.87 ns on average against 2.53
to 2.69 ns for every other unit::

    3.087 u_solver_r/valid_pipe[3] ... clkbuf_1_1_0_clk wire27225 wire27224
          clkbuf_leaf_3_clk u_solver_gate_r/wire27220 u_solver_gate_r/u_gate ...

Sizing its trunk buffers up gained only 0.1 ns, since a stage's delay at
the slow corner is mostly intrinsic (0.20 ns for ``sg13g2_buf_8`` at
80 fF, 0.18 ns for ``sg13g2_buf_16``). Tree-t5 gives such a gate a
``sg13g2_buf_16`` of its own, driven from an earlier tree net, and removes
the wire buffers left without loads (specification, section 5.4, step 6).
With the balancing window re-centred in every round, the gates oscillated
between early and late; against one window, four gates were given a
driver and the second pass found none late.
