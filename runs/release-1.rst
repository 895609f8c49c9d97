.. ===========================================================================
.. release-1.rst : clock balancing on the routed tree, stepping B's moved
..                 cell, and the whole runs of release 1.0
.. ===========================================================================

==============================================================
Record: Release 1.0 (balance-t1, b-fix-t1, route-q2-i, b-q2-i)
==============================================================

1. Clock Skew on the Routed Tree (balance-t1)
=============================================

Run route-q2-h left the sinks of ``clk`` between 2.365 and 2.883 ns at the
slow corner, 0.519 ns of skew by the project's clock report against the
target of 0.30 ns. A scratch session on its final database and extraction
(one corner, functional mode) listed every sink outside 2.42 to 2.60 ns
with the chain of tree cells back to the root:

=========================================  =====  ===============  ==========================================
Sinks                                      Count  Arrival (ns)     Ahead of them
=========================================  =====  ===============  ==========================================
``u_raw0``, ``u_raw1`` clock pins          2      2.826, 2.883     builder's delay buffers ``delaybuf_55`` to
                                                                   ``_61`` behind ``clkbuf_leaf_1_clk``
``u_linebuf`` capture clock 1              48     2.778 to 2.785   the same leaf, three of the tree stage's
                                                                   delay cells and five builder's buffers
``u_linebuf`` capture clock 0              48     2.634 to 2.643   the same chain as capture clock 1
``u_linebuf`` capture clock 4              48     2.664 to 2.679   builder's ``delaybuf_22`` to ``_27`` and
                                                                   one delay cell of the tree stage
``u_raw4`` clock pin                       1      2.714            builder's ``u_raw4/delaybuf_14`` to ``_21``
registers of the free tree (``clk_regs``)  28     2.601 to 2.655   builder's delay buffers up to ``delaybuf_86``
``u_qstat`` and ``u_solver_g`` pipelines   15     2.365 to 2.408   clock gates behind the tree stage's delay
                                                                   cells
=========================================  =====  ===============  ==========================================

Most branches of the tree run through chains of ``sg13g2_buf_16`` that
the builder adds to balance its subtrees, about 0.11 ns each at the slow
corner. The tree stage balanced the sinks on the placement estimate to
0.215 ns (route-q2-f), but it can only add delay, and on the extraction
of the routed tree some branches came out late. The first ECO session now
balances on the extraction (``flow/clock_routed.tcl``): the sinks' mean
arrival sets a window of 0.24 ns (``ECO_CLOCK_WINDOW``, 60 ps inside the
target for what the later sessions change); delay cells go ahead of early
subtrees with the tree stage's procedure; and a buffer of a chain (one
load, its driver within a tree wire's length of that load) is removed
ahead of a subtree that has a sink after the window, as long as the
subtree's earliest sink, less the buffer's delay in place, stays inside
it. ``remove_buffers`` stopped with GRT-0703 ("No segment was found in
the routing that connects to the pin position") on the routed nets during
the incremental global route, so the removal edits the netlist itself and
the incremental route takes the changed nets.

Trial balance-t1 ran the first ECO session with the balancing on
route-q2-h's routed database (4 threads), then its extraction and the
slow-corner figures of ``make timing-figures``:

==========================  =======================  =======================
Figure                      route-q2-h (final)       balance-t1 (session 1)
==========================  =======================  =======================
sinks of clk (ns)           2.365 to 2.883           2.381 to 2.636
skew, own clock report      0.519 ns                 0.254 ns
mean arrival                2.503 ns                 2.499 ns
``u_raw0`` / ``u_raw1``     2.826 / 2.883 ns         2.498 / 2.556 ns
``u_raw4``                  2.714 ns                 2.636 ns
cells of the balancing      -                        2 delay cells added,
                                                     5 chain buffers removed
setup / hold, func slow     +0.080 / +0.170 ns       +0.017 / +0.027 ns
                                                     (before sessions 2 to 5)
router violations           0                        0
==========================  =======================  =======================

The session routed all 1,644 clock nets again with no violation; 8 nets
over the antenna ratio were left for the last session, which repairs
antennas. The latest sink is now ``u_raw4``'s clock pin (2.636 ns) and the
earliest a ``u_qstat`` pipeline register (2.381 ns).

2. Stepping B's Moved Cell (b-fix-t1)
=====================================

Run b-q2-h failed frozen placement on one cell: the slow shift-mode
session resized ``u_qstat/fanout23541`` for the 0.8 ns transition limit,
and legalisation moved it by 0.48 um. A trial that marked every stepping A
cell dont_touch stopped with RSZ-3006. The ECO session now puts a moved
stepping A cell back to its size, place and orientation, marks only that
cell dont_touch, repairs the transitions again (its net is buffered), and
legalises the new cells with every stepping A cell locked; a cell that has
still moved stops the session (FLW-204).

Trial b-fix-t1 ran that session on b-q2-h's shift-mode input at the slow
corner (4 threads): the first repair resized ``u_qstat/fanout23541`` and
added one buffer, legalisation moved the resized cell, the session put it
back (FLW-205) and added one more buffer on its net. Result: 2 cells
added, 0 resized, 0 moved, 0 router violations, 0 nets over the antenna
ratio, 1,496 s of detailed route (all 1,651 clock nets routed again).
