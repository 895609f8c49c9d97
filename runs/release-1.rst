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

3. Whole Run of Stepping A (route-q2-i)
=======================================

Run route-q2-i was built in one build folder that started empty, on 8
threads. ``make final`` ran in it three times as the flow's commits
landed: synthesis to global placement at commit 6fed8d7; scan stitching,
placement, the clock tree and routing at e492081 (which moves the tree
stage's balancing procedures into a file of their own, with the same
result: the tree stage's database was byte for byte that of route-q2-g);
and the ECO stage, fill and GDS at 77e5c73. Each time make reused the
stages whose input hashes were unchanged, so every stage's inputs are
those of the later commits, which change no input of the flow. The
routed database was again byte for byte route-q2-g's. The recorded
sign-off run and the project's own checks ran at commit 0e1f118, as the
targets of ``make signoff`` started as parallel ``make`` calls and one
``signoff run --record``.

======================  ===========  ==========  ========  ===============
ECO session             Hold before  Hold after  Cells     Detailed route
======================  ===========  ==========  ========  ===============
1  func, slow           -0.286       +0.053      138       972 s
2  func, fast           -0.072       +0.050      49        849 s
3  shift, slow          +0.231       +0.231      0         none
4  shift, fast          +0.047       +0.050      2         837 s
5  func, slow           +0.170       +0.170      15        1,577 s
======================  ===========  ==========  ========  ===============

The first session's clock balancing did as in trial balance-t1: 2 delay
cells added and 5 chain buffers removed, sinks of clk predicted from 2.392
to 2.617 ns. Setup at the slow corner went from -0.163 ns before the first
session to +0.153 ns on its estimate; the last session started at
+0.019 ns and repaired to +0.109 ns on its estimate. Every session that
routed also routed the 1,644 or 1,648 clock nets again and ended with 0
router violations; the last one left 0 nets over the antenna ratio.

Sign-off of ``signoff/rmsc.toml`` (``signoff 1.6d``, recorded in
``runs/signoff.csv``): SIGNOFF PASS, 29 checks passed, none failed, and
frozen, rebuilt, levels, faults and record not applicable. The slack
figures and the ECO stage's own figures on the final database (``make
timing-figures``) agree within 1 ps:

=====  ======  ===============  ===============  ==============  ==============
Mode   Corner  Setup, sign-off  Setup, own       Hold, sign-off  Hold, own
=====  ======  ===============  ===============  ==============  ==============
func   slow    +0.0886          +0.089           +0.1698         +0.170
func   typ     +3.7540          +3.754           +0.1092         +0.109
func   fast    +4.5297          +4.530           +0.0300         +0.030
shift  slow    +28.616          +28.616          +0.2375         +0.238
shift  typ     +29.855          +29.855          +0.1266         +0.127
shift  fast    +30.546          +30.546          +0.0479         +0.048
=====  ======  ===============  ===============  ==============  ==============

The worst setup path runs from ``u_linebuf/stage3_odd`` to
``u_qstat/quad_white[2][11]`` (+0.089 ns). Clock tree of clk, own clock
report (sign-off's clock skew figure 0.253 ns at the slow corner):

======  ============================  ==========  ==========
Corner  Sinks min / mean / max (ns)   Skew (ns)   Slew (ns)
======  ============================  ==========  ==========
slow    2.382 / 2.498 / 2.636         0.253       0.207
typ     1.539 / 1.608 / 1.711         0.172       0.160
fast    1.056 / 1.108 / 1.213         0.157       0.129
======  ============================  ==========  ==========

The slew column is the worst at any sink of clk, the clock pin of
``u_raw1`` at each corner; the clocks check, which bounds clock-pin slew
at the typical corner, passed (16 of 16). Other figures: DRC, LVS, routing
and antenna clean with the decap cells; 0 nets over 0.8 ns of transition
(worst 0.799 ns); 953,456 um2 of cells, 57.52% utilization; IR drop
0.126%; 64.20 mW; rtl 7 of 7 with 105 of 21,443 points resting on random
runs, as the check notes; SRAM read slack +1.016 (``u_coef1``) to
+2.047 ns at the slow corner. The project's own checks passed: the
floorplan and scan check (and its failure on a rotated macro), the
four-state check (and its failure with no reset), and the scan flush (784
passed, 0 failed, and its failure on a broken chain).

4. Stepping B on route-q2-i (b-q2-i)
====================================

Run b-q2-i is stepping B's ECO stage (``make eco-b``), fill and GDS on
route-q2-i's final database, in the same build folder at commit 0e1f118,
then its recorded sign-off run, the hold-buffer area check, and the views
of both steppings with their checks (``make signoff-b hold-area-b
test-hold-area-b check-views test-check-views``).

======================  ==========  ======  ===========  ===============
ECO session             Hold after  Added   Put back     Detailed route
======================  ==========  ======  ===========  ===============
1  func, slow           +0.150      0       0            none
2  func, fast           +0.010      42      5            1,103 s
3  shift, fast          +0.050      0       0            none
4  shift, slow          +0.219      1       0            758 s
======================  ==========  ======  ===========  ===============

The hold figures are each session's own, on the estimate after repair,
with 60 ps of uncertainty. The fast functional session found five cells of
stepping A whose place or orientation had changed by the end of its
repair and legalisation (``u_raw4/_6__1``,
``u_raw4/sram_read_buffer_41520524`` and three decap cells; the legaliser
reports moving only the 42 new cells) and put them back (FLW-205); what
changed them was not found. The slow shift-mode session found the same
net over 0.8 ns as run b-q2-h (the loads of ``u_qstat/fanout23541``) and
buffered it this time; no cell was resized. Both routing
sessions routed the 1,648 clock nets again and ended with 0 router
violations and 0 nets over the antenna ratio.

Sign-off of ``signoff/rmsc_b.toml``: SIGNOFF PASS, 30 checks passed
(frozen 7 of 7 and goals 5 of 5 among them), none failed, and rebuilt,
levels, faults and record not applicable.

===============================  =======================================
Figure                           b-q2-i
===============================  =======================================
cells added                      43
cells resized, moved, removed    0, 0, 0
nets routed again                277
ECO size                         0.083% of stepping A's cells
hold-buffer area                 693.10 um2, 0.073% of 954,149.41 um2
                                 (``make hold-area-b``; limit 8%)
setup, func slow / typ / fast    +0.0879 / +3.7534 / +4.5297 ns
hold, func slow / typ / fast     +0.2058 / +0.1181 / +0.0465 ns
hold, shift slow / typ / fast    +0.2162 / +0.1239 / +0.0465 ns
clock skew, slow corner          0.252 ns (sign-off's figure)
transition                       electrical passes at 0.8 ns
DRC, LVS, routing, antenna       clean
IR drop                          0.126%
===============================  =======================================

The hold-area check's failure test (a limit of 0.001%) failed as it must.

5. Views and Release Runs
=========================

``make views`` wrote the views of both steppings, each Liberty model in a
session with its corner alone. ``make check-views`` compared each model
with its design: 227 of 227 port checks agreed within 20 ps for every
model, the largest differences being 9, 5 and 3 ps at the slow, typical
and fast corners in both steppings. The fast model of stepping A compared
at the slow corner failed as it must (227 of 227 checks over). The
models' clock tree delay of ``clk`` at the fast corner is 1.071 ns at the
shortest and 1.281 ns at the longest in both steppings.

``signoff run --release`` of ``signoff/rmsc.toml`` after its recorded run:
SIGNOFF PASS, 30 checks passed (record among them: the figures agree with
``runs/signoff.csv``). ``signoff run --release`` of
``signoff/rmsc_b.toml`` after its recorded run: SIGNOFF PASS, 31 checks
passed (record among them). Both release runs ran with ``-j 4`` in
folders of their own.
