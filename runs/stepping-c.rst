.. ===========================================================================
.. stepping-c.rst : stepping C, the power-recovery revision
.. ===========================================================================

===============================================================
Record: Stepping C (tree-t1 to tree-t5, c-1 to c-3, ct-1, ct-2)
===============================================================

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

3. Run c-1 (stopped)
====================

Run c-1 routed tree-t4's tree. It was stopped during detailed routing,
after 55 minutes, once tree-t5 had shown the cause of tree-t4's skew, so
that its threads went to run c-2. It left no database past the tree
stage.

4. Run c-2
==========

Run c-2 is stepping C's flow on C's placed database (stepping A's
stitched database from run route-q2-i with C's placement stage) with
tree-t5's tree, routing, the five ECO sessions, fill and GDS, each stage
at 8 threads. Two things were done by hand on its databases and are not
in the flow:

- The tree stage of c-2 created the late gates' drivers by database
  calls, with instance and net names like ``u_wint/u_pipeline_gate/u_gate_driver_0``.
  The timer dropped the coupling nodes of those nets from the extraction
  (``STA-1652 ... pin u_wint_u_pipeline_gate_u_gate_driver_0:10 not
  found``), first because of the slashes and then because each net had
  its instance's name. The four instances and nets were renamed by a
  scratch script in the routed and ECO databases; the flow now makes the
  drivers with ``insert_buffer``, which names them itself.
- The first ECO session was started once before the renaming and stopped.

The tree stage, the routed database and the first ECO session gave:

==============================================  ==========================
Figure                                          c-2
==============================================  ==========================
registers after the tree stage, estimate        2.354 to 2.628 ns
port registers' mean after the tree stage       2.486 ns
router violations after routing                 0
leaves resized in the first ECO session         149
first session's balancing                       13 delay cells added, 4
                                                chain buffers removed;
                                                sinks 2.104 to 2.613 ns
                                                before, 2.190 to 2.533 ns
                                                after
root delay in the first session                 2 buffers added; port
                                                registers' mean 2.247 to
                                                2.436 ns
power recovery in the first session             cell area 2,473,872 to
                                                2,465,256 um2 (with the
                                                SRAMs)
clock-pin slew at typical after it              3 pins over 120 ps: 0.134 ns
                                                (``u_linebuf`` capture
                                                enable 4, ``u_raw1`` SRAM),
                                                0.124 ns (``u_qmean`` SRAM)
==============================================  ==========================

On the final database (``make check-clock-c``, slow corner, extraction
times 1.12):

::

    # clk at the registers of build/rmsc_c/final/rmsc.odb, slow corner, ns
    earliest              2.365
    latest                2.788
    mean                  2.513
    port_mean             2.446
    skew                  0.423
    port_difference      -0.024   limit 0.100

The port registers' mean insertion delay is within 0.024 ns of stepping
A's 2.470 ns. The skew grew from the first session's 0.34 ns to 0.42 ns:
every later session destroyed and routed again all clock nets, so the
tree balanced on the first session's extraction was not the tree that
was finally extracted.

Workload power (``make power-breakdown POWER_LEVEL=rmsc_c``, sign-off's
activity of c-2, typical corner) fell from 63.94 mW to 50.46 mW, and
sign-off's per-instance table sums to 50.71 mW, against the goal of
54.5 mW:

=============================  ==========  ==========  ===========
Class                          Stepping A  c-2         Change
=============================  ==========  ==========  ===========
clock tree and clock gates     20.47 mW    7.35 mW     -13.12 mW
flip-flops                     17.57 mW    17.34 mW    -0.23 mW
SRAMs                          15.17 mW    15.17 mW    0
logic, port and read buffers   10.73 mW    10.60 mW    -0.13 mW
total                          63.94 mW    50.46 mW    -13.48 mW
=============================  ==========  ==========  ===========

The tree has 1,642 cells and drives 26.23 pF of wire and 25.83 pF of pins
(stepping A: 2,263 cells, 31.35 and 51.90 pF). By master: 376
``sg13g2_buf_8`` take 3.04 mW, 1,024 ``sg13g2_buf_2`` 3.00 mW, 190
``sg13g2_buf_4`` 0.92 mW, 14 ``sg13g2_buf_16`` (wire buffers and the
late gates' drivers) 0.26 mW, 19 delay cells 0.06 mW and the 19 clock
gates 0.07 mW. The leaves sit on levels 14 to 17 from ``clk``; 548 cells
on level 14 take 1.88 mW.

Three of the project's checks and one of sign-off's failed on c-2:

- Electrical (sign-off): four SRAM data inputs over the macros' own
  slew limit of 0.595 ns at the slow corner, worst ``u_raw5/u_macro/A_DIN[1]``
  at 0.731 ns, in both modes. The power recovery of the first session
  had downsized their drivers after the transition repair.
- Port arcs (``make compare-models-c``): 388 of 508 arcs over 30 ps. The
  power recovery took 41 output port buffers down to ``sg13g2_buf_1``,
  and the forwarded clock's port was driven by an ``sg13g2_buf_4`` where
  stepping A has an ``sg13g2_buf_16``.
- Skew (``make check-clock-c``): 0.423 ns against 0.30 ns.
- Clock-pin slew at typical: 3 pins over 120 ps, because the balancing
  put ``sg13g2_buf_4`` cells ahead of early sinks after the leaves were
  sized.

The comparison of c-2's models with stepping A's (re-written) models
found more than the port buffers. With the arcs judged at A's index
points inside C's range:

======  ====================  ===========================================
Corner  Arcs over 30 ps       Largest differences on arcs not behind a
                              downsized port buffer
======  ====================  ===========================================
slow    388 of 508            ``out_eol`` 22 ps; ``pix_data`` setup and
                              hold 134 ps on average, up to 490 ps
typ     434 of 508            ``pix_data`` 116 ps on average, up to
                              353 ps
fast    495 of 508            ``out_eol``, ``out_sof``, ``out_sol`` 70 to
                              73 ps; ``pix_data`` 120 to 295 ps
======  ====================  ===========================================

The port registers' mean insertion delay matches A's at the slow corner,
but C's tree, of ``sg13g2_buf_2`` leaves and ``sg13g2_buf_8`` trunk,
scales with the corner otherwise than A's ``sg13g2_buf_16`` tree, so at
the fast corner every port arc moves by about 70 ps. The pixel inputs'
setup and hold arcs also carry the hold delay cells that C's 60 ps of
hold uncertainty put on those inputs (stepping B's models differ from
A's by up to 0.61 ns on ``pix_data[21]`` and ``pix_data[23]`` for the
same reason). Matching every arc within 30 ps at every corner needs the
port registers' branches built of the cells A used and the inputs'
hold delay held to A's; neither is in the flow.

The flow was changed for each: the power recovery leaves the port
buffers and port registers alone and is followed by a transition and
load repair; the forwarded clock's port keeps ``sg13g2_buf_16``; the
leaves are sized again after every balancing; and the ECO sessions hold
the clock wires they keep FIXED through the detailed route (*Record:
Corrections to Release 1.0*, section 2), so that the first session's
balance is what is extracted at the end. Run c-3 repeats the ECO stage
with these changes on c-2's routed database.

5. Run c-3
==========

Run c-3 repeats the ECO stage on c-2's routed database with the flow's
changes of section 4: port buffers and port registers kept out of the
power recovery, transitions and loads repaired after it, the leaves
sized again after the balancing, the forwarded clock's port on
``sg13g2_buf_16``, and the clock wires that a session keeps held FIXED
through its detailed route. The limits of the leaf table were still 90%
of the 100 ps load.

The first session gave the same clock figures as c-2's (149 leaves
resized, 13 delay cells added and 4 chain buffers removed, 2 root delay
buffers, port registers' mean 2.436 ns on the estimate); 7 buffers were
resized after the balancing, and the power recovery took the cell area
from 2,473,865 to 2,467,130 um2 (c-2: to 2,465,256 um2, with the port
buffers). It routed 470 clock nets again, those whose pins had changed,
instead of all 1,608, with no router violation. The second session's
detailed route, on 22 changed cells and no clock net, started with 101
violations and needed 25 iterations to clear the last 40 (1,965 s). Its
report lines:

::

    cells added, resized or moved          22
    clock nets routed again                 0
    router violations                       0
    detailed route, seconds              1965

The clock at the slow corner (``scripts/clock_compare.tcl`` on each
session's database and extraction) no longer moves from session to
session, but the first session's balancing did not reach the target:

==============================  ============  ============  ===========
Database                        Registers     Skew          Port mean
==============================  ============  ============  ===========
c-3 after the first session     2.358-2.725   0.367 ns      2.441 ns
c-3 after the third session     2.358-2.725   0.367 ns      2.441 ns
c-2 final                       2.365-2.788   0.423 ns      2.446 ns
==============================  ============  ============  ===========

The balancing works on the estimate of the nets it changes, and the
late registers (the line buffer's capture branches) sit in subtrees
whose own spread keeps their chain buffers in place. The clock-pin slew
at typical after the first session was again 0.134 ns on three pins (the
``u_raw1`` SRAM clock pin's ``sg13g2_buf_4`` drives 78 fF, under the
80 fF limit, behind a delay cell and at the far end of its wire); the
leaf table's limits are now 75% of the 100 ps load, with
``sg13g2_buf_16`` added.

Run c-3 was stopped in its fifth ECO session, before that session's
end. It has no final database, no views and no sign-off.

6. SRAM Input Slew (probe of c-2, trials ct-1 and ct-2)
=======================================================

The transition repair that c-3 runs after the power recovery does not
mend c-2's electrical failure. A scratch session on c-2's final database
(slow libraries, the views' slow extraction, C's functional constraints)
gives the four pins that sign-off reported, and shows why the resizer
left them:

=============================  ===========  ==========  ================
Pin                            Extraction   Estimate    Driver
=============================  ===========  ==========  ================
``u_raw5/u_macro/A_DIN[1]``    0.731 ns     0.387 ns    ``sg13g2_buf_1``
``u_raw5/u_macro/A_DIN[0]``    0.651 ns     0.392 ns    delay cell
``u_raw3/u_macro/A_DIN[8]``    0.625 ns     0.340 ns    ``sg13g2_buf_2``
``u_coef0/u_macro/A_DIN[53]``  0.613 ns     0.383 ns    ``sg13g2_buf_1``
=============================  ===========  ==========  ================

The estimate is ``estimate_parasitics -placement``, on which the resizer
works; it gives the net into ``A_DIN[1]`` 0.040 pF of wire where the
extraction gives 0.082 pF. ``repair_design`` with the ECO's settings
(0.7 ns, 20% margins) run in that session on the extraction left all four
pins as they were. Of the 2,551 SRAM input pins, 43 are over 0.30 ns on
the extraction and 30 on the estimate; none of the estimates is over
0.45 ns.

The slow ECO sessions therefore end their repairs with
``flow/macro_inputs.tcl``: each SRAM input pin over 0.30 ns (half the
SRAMs' own 0.595 ns limit) gets an ``sg13g2_buf_8`` after its net's
driver, at the driver's place. The driver is kept, so the path only gains
delay, since the hold repair has run before and the last session has no
fast session after it. A driver that is an ``sg13g2_buf_8`` or
``sg13g2_buf_16`` already is left, with a warning.

- On c-2's final database (scratch session, no routing) the procedure
  buffered 41 nets and left one, driven by an ``sg13g2_buf_8`` at
  0.360 ns. On the estimate the four pins then read 0.074, 0.072, 0.113
  and 0.077 ns.
- Trial ct-2: c-2's third ECO session (shift mode, slow corner, on c-2's
  second session's database and extraction) with the procedure buffered
  81 nets and left four, driven by ``sg13g2_buf_8`` at 0.325 to
  0.340 ns; the incremental global route accepted them. It was stopped
  in its detailed route, so its routed slews were not read.
- Trial ct-1: C's tree stage (``make cts-c``, 6 threads) on c-2's placed
  database, with the tree stage's scripts as they stand in this record's
  commit, ran through in 3 min
  53 s. It made the late gates' drivers by ``insert_buffer`` (4 drivers)
  and gave, on the estimate at the slow corner, registers from 2.393 to
  2.654 ns (skew 0.261 ns), port registers' mean 2.500 ns, and the
  worst SRAM clock-pin slew 0.139 ns (``u_raw5``), with hold met in both
  modes at both corners (worst +0.050 ns).

Whether the buffering clears sign-off's electrical check was not read:
build rel11 buffered 33 nets in its first ECO session but did not reach a
final database of C (*Record: Release 1.1 Build (rel11)*, section 3).

7. Clock Session (trial ct-3)
=============================

Build rel12's first ECO session of stepping C repeated rel11's exactly
(the same report lines as *Record: Release 1.1 Build (rel11)*, section 3).
On its extraction the registers arrive between 2.334 and 2.708 ns at the
slow corner (``scripts/clock_compare.tcl``): 0.373 ns of skew, port
registers' mean 2.467 ns. Two faults keep the first session's balancing
from the target.

- A net that ``insert_buffer`` splits reads without its extracted wire
  until the parasitics are refreshed, so the delay that the balancing
  measures right after an insertion is short, and most insertions are
  taken out again. The earliest sinks (the ``u_raw1`` SRAM clock pin at
  2.285 ns and the line buffer's ``capture[0]`` branch at 2.315 ns) stay
  where they are.
- The first session judges the nets it changes on placement estimates,
  which read short for wires into SRAM clock pins: the ``u_coef1`` clock
  pin's ``sg13g2_buf_4`` drives 78 fF on the extraction and leaves
  0.124 ns of slew at typical.

A register far from its leaf driver is a third fault: ``capture_enable[4]``
of the line buffer sits 565 um from an ``sg13g2_buf_16`` (0.144 ns).

Trial ct-3 ran on copies of rel12's routed database of stepping C, with
8 threads, beside the build. Each step's figures are from
``scripts/clock_compare.tcl`` and ``scripts/clock_slew.tcl`` on the
session's extraction.

- ct-3a: the first session with a second balancing pass whose window ends
  at the latest sink, by the balancing's own measured insertion. On the
  estimate the sinks spread from 2.221 to 2.530 ns; extracted, 2.308 to
  2.661 ns (0.353 ns), with the same two slew misses.
- ct-3b: a clock session on ct-3a's database: leaves resized on the
  extraction, far registers buffered, both balancing passes. Extracted,
  2.285 to 2.618 ns (0.334 ns), one slew miss: the balancing had taken out
  the buffer beside ``capture_enable[4]`` as a chain buffer.
- ct-3c: a clock session on ct-3a's database with the procedures that
  the flow now has: far registers buffered after the balancing about the
  mean, and the second pass inserting its delay cells by their estimated
  delay in one pass, then refreshing the parasitics. The flow runs the
  same procedures in the first session too; that first session was not
  run.

Its report lines and figures:

::

    leaf buffers resized: 22
    clock balance: window 2.353 to 2.593 ns; 0 delay cells added, 2 chain
      buffers removed; sinks from 2.343 to 2.680 ns, 2.308 to 2.661 ns before
    clock pins over 400 um from their leaf driver buffered: 5
    clock balance to the latest sink: window 2.414 to 2.654 ns; 17 delay
      cells added; sinks from 2.356 to 2.654 ns, 2.308 to 2.654 ns before
    root delay: 0 buffers added, 0 removed; port registers' mean arrival
      2.456 ns

The clock session then routed 77 clock nets again with no router
violation.

====================================  ==============  ==============
Figure (slow corner unless named)     rel12, first    ct-3c, clock
                                      session         session
====================================  ==============  ==============
registers' arrival                    2.334-2.708 ns  2.374-2.672 ns
skew                                  0.373 ns        0.298 ns
port registers' mean (A: 2.470 ns)    2.467 ns        2.465 ns
worst clock-pin slew, typical         0.144 ns        0.078 ns
clock pins over 120 ps, typical       2               0
====================================  ==============  ==============

Trial ct-4 then ran the first ECO session and the clock session as
commit 2f40b25 has them, on another copy of rel12's routed database. Its
first session buffered 5 far clock pins and added 24 delay cells in the
second balancing pass; its clock session resized 29 leaves, removed 2
chain buffers, added 4 delay cells and routed 65 clock nets again with
no router violation.

====================================  ==============  ==============
Figure (slow corner unless named)     ct-4, first     ct-4, clock
                                      session         session
====================================  ==============  ==============
registers' arrival                    2.331-2.605 ns  2.366-2.638 ns
skew                                  0.275 ns        0.272 ns
port registers' mean (A: 2.470 ns)    2.454 ns        2.471 ns
worst clock-pin slew, typical         0.124 ns        0.096 ns
clock pins over 120 ps, typical       1               0
====================================  ==============  ==============

The pin over 120 ps after ct-4's first session is the ``u_coef1`` SRAM
clock pin, whose driver that session sized on the estimate; the clock
session sized it on the extraction. Setup at the slow corner after the
clock session read -0.109 ns with its changed nets estimated; the last
session repairs setup, and the later sessions were not run on ct-3c or
ct-4, so the final figures are not known. The skew of
ct-3c is set by the ``u_in`` registers at 2.65 ns, behind an
``sg13g2_dlygate4sd1_1`` that the tree stage put in; a smaller delay cell
there is not tried. The flow now runs this session as the ECO stage's
second (``eco_clock``) and reads the clock-pin slew after it and after
the first.
