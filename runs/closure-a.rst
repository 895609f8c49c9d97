.. ===========================================================================
.. closure-a.rst : closure of stepping A, trials and whole run
.. ===========================================================================

========================================================
Record: Closure of Stepping A (route-q2-f to route-q2-h)
========================================================

Run route-q2-e left three sign-off checks open: rtl, slack and clocks.
Each was traced to its cause in a trial of its own, on route-q2-e's
databases or on a trial placement, and the fixes were then taken together
through the whole flow from a clean checkout as run route-q2-f, which
stopped in the ECO stage. Runs route-q2-g and route-q2-h took the ECO
stage's fix through to sign-off (sections 6 to 8).

1. RTL Against Netlist (rtl-t1)
===============================

The rtl check of route-q2-e failed on outputs and registers:

.. code-block:: text

   OPEN  rtl  fail outputs: 6 of 95 outputs differ from the RTL: s_axil_rdata[18], ...
              fail registers: 529 of 5904 registers' next states differ from the RTL:
              u_in.output_started, u_in.row_colour_even, ...
              note: 374 registers of the RTL have no partner: u_wint.u_delay.data_stage[11][43], ...

The check's folder held no differing cycle (its ``abc.cases`` ends at
``# DONE``): the proof stopped at points it could not pair, and its random
runs never started. Two causes were found in synthesis, none in the RTL:

* slang turns each unpacked array without a reset into a memory, and
  ``memory_share`` joined the delay line's words into wide ones, so
  ``data_stage[11][43]`` came out as ``data_stage[0][...]``.
* ``opt_merge`` joined 57 flip-flops with equal inputs:
  ``u_in.row_index[0]`` into ``u_in.row_output_odd`` (both reset to 0 and
  load ``!start_row[0]`` on ``row_start``; ``sat -tempinduct`` proves them
  equal in every reachable state), and the ID bits 18, 19, 22, 25, 28 and
  30 into bit 16. The check took the lone bit for a recoded ``row_index``,
  and its 19 dependants were listed with it.

Synthesis now maps the memories to word registers before ``synth`` and
keeps flip-flops from merging. On a database of the new synthesis (scan
stage) the rtl check passed, 7 of 7 items in 138 s, with 106 of 21,443
points resting on the random runs. The cost is 57 flip-flops: 41,591 cells
against 41,595 (fewer buffers), the die unchanged at 53.09% starting
utilization.

2. Setup at the Slow Corner and the ECO Stage (eco-q2-e)
========================================================

Sign-off's worst path of route-q2-e:

.. code-block:: text

   0.4921    3.0080 ^ u_qstat/quad_white[1][3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   0.7336    3.7417 ^ hold28702/X (sg13g2_dlygate4sd3_1)
   ...
   0.5348   11.5040 v u_qstat/_11964_/Y (sg13g2_nand4_1)
                    -0.1818   slack (VIOLATED)

The delay cell ``hold28702`` was added by the ECO stage's first fast-corner
session (it is absent from ``eco_slow.odb`` and present in
``eco_fast.odb``). That session loads the fast corner alone, so its hold
repair could not see that the operand's net is 0.5 ns short of setup at
the slow corner. The next slow session cannot take a delay cell out again.
The ECO sessions also timed every net they changed with no wire at all
(``[WARNING EST-0027] no estimated parasitics. Using wire load models.``),
so their figures after repair were optimistic.

A first attempt loaded the slow and fast corners in one session. It read
313 hold misses of up to -1.321 ns at the fast corner where the sessions
of one corner read -0.091 ns: the divided register clock takes the slow
corner's latency at the fast corner too. It was dropped. The stage now:

* writes, in the slow session, the nets of every path with less than
  0.5 ns of setup slack, which the fast session then holds untouched
  (474 nets on route-q2-e);
* estimates changed nets from their placement and keeps the extraction for
  the rest (estimates from the global routes stopped with RSZ-0074 on nets
  that an earlier session had rerouted);
* repairs shift-mode hold at the slow and fast corners;
* locks every cell that a session leaves unchanged during legalisation;
* repairs antennas once, in the last session (each detailed route spent
  4 to 7 minutes on pin access however few nets it routed).

Run eco-q2-e is the new stage on route-q2-e's routed database, 3 to 6
threads:

=====================  ===========  ============  ===========  =======
Session                Setup WNS    Hold WNS      Cells        Route
                       before (ns)  before (ns)   changed      (s)
=====================  ===========  ============  ===========  =======
func, slow             -0.006       -0.436        604          630
func, fast             (4.498)      -0.114        211          740
shift, slow            (28.697)     -0.091        1            421
shift, fast            (30.563)     +0.048        (none)       -
func, slow, again      -0.102       +0.145        43           772
=====================  ===========  ============  ===========  =======

Sessions 1 to 4 estimated the changed nets from their global routes; the
fifth stopped on that with RSZ-0074 (no global route to one of a net's
pins, on a net that an earlier session had rerouted) and was repeated with
the placement estimate, as the stage now stands. The last session read
+0.103 ns after its repair on the estimate. On the
routed result ``make timing-figures`` read +0.053 ns of setup at the slow
corner and +0.040 ns of hold at the fast corner, and sign-off's slack check
(``signoff run --only slack,clocks`` on the same database) passed 39 of 39
items with +0.0528 and +0.0401 ns, so the stage's final figures and
sign-off's agree within 1 ps.

3. Clock Tree (cts-t1, cts-t2)
==============================

Trial cts-t1 on route-q2-e's placement found the late tail of the tree in
the 291 free registers, spread over the whole die and given only a
four-level tree: one tap drove ``u_coefbuf``'s address registers in the
south-east corner over about 2 mm (0.36 pF, 0.74 ns of slew, arrival
3.26 ns at the slow corner). With trunk buffers 100 um apart every free
register sat 22 or 23 buffers deep, and the builder padded the gated
branches and SRAM pins to that depth with delay chains. Trunk buffers
300 um apart, long clock wires buffered and a double width and spacing
rule brought the slow corner's insertion from 2.50..3.29 ns to
1.72..2.51 ns on the estimate, with the skew unchanged (0.79 ns).
``-balance_levels``, ``-obstruction_aware``, macro clustering and smaller
clusters did not lower the skew; buffering clock wires at 250 um raised it
to 1.3 to 1.5 ns.

The builder balances the branches' mean arrivals but not their spread.
Trial cts-t2, on the trial placement place-t1, adds delay cells ahead of
every subtree that is more than 0.20 ns early, from the root down:

======  =========================  =========================  =========  ==============
Corner  Registers (ns)             Skew (ns)                  Slew (ps)  Setup/hold
        min / mean / max           balanced / builder alone   balanced   WNS (ns)
======  =========================  =========================  =========  ==============
slow    2.44 / 2.55 / 2.65         0.22 / 0.61                115        0.387 / 0.065
typ     1.60 / 1.69 / 1.79         0.19 / 0.41                 92        3.636 / 0.069
fast    1.12 / 1.21 / 1.31         0.19 / 0.32                 82        4.498 / 0.051
======  =========================  =========================  =========  ==============

These figures are on the placement estimate. The balancing costs 0.30 ns
of mean insertion delay and about 110 cells. A trunk of its own on the
upper layers was planned and not built (*rmsc Specification*, section 5.3).

4. SRAM Port Registers and Channels (place-t1)
==============================================

The read capture registers stood up to 1,661 um from their macros, behind
a read buffer and repeater chains, and the line buffer's logic sat at the
east end of ``u_raw1``'s channel: 400 nets had to leave that channel
against 307 horizontal tracks at the placer's adjustments. After global
placement the capture registers are now moved under their pins, the
density cap of each channel reaches 60 um into the centre column, and the
placer keeps back the router's layer shares (*rmsc Specification*,
section 9.2). No write-side register qualified: the raw rows' address and
write data serve all six macros, and ``u_qmean``'s come from logic.

The figures below compare the placed database of route-q2-d (before) with
that of trial place-t1 (after), both at the slow corner on the placement
estimate. The SRAM slacks of route-q2-d were measured on its placed
database with the same query as the placement stage's new SRAM port
report.

==================================  =================  ==================
Trial place-t1 against route-q2-d   Before             After
==================================  =================  ==================
overflow, whole block               73                 0
overflow, ``u_raw1`` channel        22                 0
overflow, the eight other channels  0                  0
global route at placement           207 s              20 s
setup WNS / TNS, slow (ns)          -0.077 / -0.104    -0.009 / -0.009
farthest capture register           1,661 um           23.9 um
==================================  =================  ==================

The worst read and write slack of each macro is listed below, in ns.

===========  =================  =================
Macro        Before             After
===========  =================  =================
``u_raw0``   +1.869 / +5.656    +2.189 / +6.128
``u_raw1``   +1.831 / +5.856    +2.185 / +6.314
``u_raw2``   +1.512 / +5.652    +2.183 / +5.677
``u_raw3``   +1.250 / +5.315    +2.178 / +5.776
``u_raw4``   +2.069 / +5.226    +2.186 / +5.592
``u_raw5``   +2.118 / +4.985    +2.178 / +5.376
``u_qmean``  +1.831 / +1.368    +2.183 / +1.670
``u_coef0``  +0.086 / +5.793    +1.283 / +5.554
``u_coef1``  +1.183 / +6.421    +1.289 / +6.438
===========  =================  =================

The worst path left (-0.009 ns) is a 13 x 13 product in ``u_qstat``
(``quad_white`` to ``product_white_white``). A chain of 23 single rebuffer
cells from the placement stage's first timing repair had cost 2.3 ns on
it, so that stage now removes such chains, as the clock-tree stage already
did.

5. Decoupling Capacitance (route-t1)
====================================

Decap cells are placed by the routing stage after antenna repair and ahead
of detailed routing: 40,108 by ``insert_decap`` where the static drop is
largest, 1,524 beside clock drivers and 612 beside the SRAMs' supply pins,
42,244 cells and 1.40 nF (*rmsc Specification*, section 9.3). The first
detailed route of trial route-t1 ended with no violation. The same trial
read -1.007 ns of setup at the slow corner after the route stage's repair
on the global routes (-0.608 ns before it), against -0.084 ns in
route-q2-e; its cause was not found in the trial, which used the clock
tree script while it was being changed.

6. Whole Run (route-q2-f)
=========================

Run route-q2-f took the fixes above from a clean checkout (commit 67820e2,
``make -k signoff`` on 8 threads). It is not a sign-off run: it stopped in
the ECO stage.

=========================================  ==================================
Stage                                      route-q2-f
=========================================  ==================================
synthesis                                  41,591 cells, 6,272 flip-flops
floorplan                                  2,596.80 x 1,731.24 um, 53.09%
placement: overflow, setup WNS (slow)      0 in every channel, -0.009 ns
SRAM read slack at placement               +1.283 ns (``u_coef0``) to
                                           +2.189 ns
clock tree, slow corner, estimate          2.438 / 2.545 / 2.653 ns,
                                           skew 0.215 ns, slew 115 ps
global route, setup WNS (slow)             -0.600 ns
after repair on the global routes          -1.027 ns
detailed route                             0 violations, 0 antenna nets,
                                           1,938 s; 42,239 decap cells
ECO session 1 (func, slow)                 -0.538 ns before, 230 cells
                                           changed, 0 violations
ECO session 2 (func, fast)                 stopped, DRT-0206
=========================================  ==================================

The repair on the global routes strung 32 rebuffer cells in a row on one
``u_solver_b`` path, which took that path from -0.600 to -1.027 ns (the
stage's repair was repeated on a copy of the clock tree's database to read
the path); after the first ECO session the path still ran through 11
rebuffer cells. The route stage now
repairs setup by sizing alone. On route-q2-f's databases from the clock
tree on, that change gave -0.173 ns after the repair on the global routes
in place of -1.027 ns, and a detailed route with no violation (trial
route-t2, stopped after routing).

The second ECO session stopped after its detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1655.
   Error: clknet_0_solver_clock_blue 5 pin not visited #guides = 30
   Error: net26996 2 pin not visited #guides = 25
   ...
   [ERROR DRT-0206] checkConnectivity error.

The router left 181 nets unconnected, all of them nets of the clock tree
(trunk nets on the ``clock_trunk`` rule, leaves and the balancing cells'
nets). These repeats, each on 6 to 14 threads, narrowed it down:

==========================================================  ==============================
Repeat                                                      Result
==========================================================  ==============================
session 2, slow-critical nets marked outside the            1,655 violations, DRT-0206
incremental global route
session 2, the non-default rule taken off every net         722 violations, DRT-0206,
first                                                       132 clock nets
session 2 straight on the routed database (rule taken off)  0 violations, passes
shift-mode session (slow) after session 1 (rule taken off)  DRT-0206
route-t2: session 1, then session 2, on the route stage     session 1 passes (150 cells,
repaired by sizing alone                                    0 violations); session 2
                                                            1,501 violations, DRT-0206
route-t2 again, the rule taken off in both sessions         session 1 passes; session 2
                                                            283 violations, DRT-0206
==========================================================  ==============================

So every detailed route after the first ECO session fails, whatever that
session repaired and whether or not the trunk nets keep their rule, and a
first one does not. Session 1 added cells and
resized others (three flip-flops among them) but moved no clock-tree cell
and changed no clock net's connections or rule (both databases compared
cell by cell and net by net). On route-q2-e's tree, without the
``clock_trunk`` rule, the balancing cells and the decap cells, five
sessions in a row routed clean (eco-q2-e). The cause was not found, and
the ECO stage does not yet run through on the new tree.

Sign-off's slack and clocks checks were run on the database of the first
ECO session (``signoff run --only slack,clocks`` on a scratch
configuration). The clocks check passed, 16 of 16 items, with the new tree
routed and extracted: the clock-pin slew at the typical corner, which
failed on route-q2-e (250 ps), is within 150 ps. Setup read -0.234 ns at
the slow corner on the path through the 11 remaining rebuffer cells, and
hold at the fast corner -0.110 ns, which the second session would have
repaired.

Two more trials on route-t2's routed database found the fix. The router
leaves out two steps between sessions: it writes no guide updates
(``DRT-0245 skipped writing guide updates``), and the wires it writes for
the clock nets read back in pieces (``checkConnectivity break``, ``Objs not
visited: frPathSeg ...``, on clock nets that neither session changed).

==========================================================  ==============================
Trial                                                       Result
==========================================================  ==============================
eco-t2: ``detailed_route -save_guide_updates`` in both      session 1 (func, fast) passes,
sessions                                                    182 cells, 0 violations,
                                                            990 s; session 2 (shift, fast)
                                                            1,349 violations, DRT-0206,
                                                            382 messages on clock nets
eco-t3: session 2 (shift, fast) on route-t2's first         29 cells, 58 nets and
session, with the wires of every clock net destroyed and    1,651 clock nets routed
routed again from their guides                              again, 0 violations, 535 s
eco-t4: a third session (func, slow, with setup and         18 cells, 44 nets and
antenna repair) on eco-t3's database, clock nets routed     1,651 clock nets routed
again                                                       again, 0 violations, 0
                                                            antenna nets, 1,187 s
==========================================================  ==============================

The ECO stage therefore routes every clock net again from its guides in
each session after the first (``flow/clock_wires.tcl``), and so does each
stepping B session that changes a cell, since stepping A's clock wires come
from an ECO session too. The first session reads the route stage's wires,
which read back whole. The cause inside the router was not found. The
detailed route of such a session took 535 s (eco-t3, 7 threads) and
1,187 s (eco-t4, 6 threads, with antenna repair).

The picture ``route-q2-f_routed.png`` shows the routed database of
route-q2-f ahead of its ECO stage (``scripts/pictures.tcl`` on
``routed.odb``): the capture registers in the channels under each macro's
pin edge, and the clock and signal wiring of the centre column.

7. Whole Run with Rerouted Clock Nets (route-q2-g)
==================================================

Run route-q2-g started from an empty build folder at commit 53c8e2c, ran
``make route``, and went on from the ECO stage at commit 8741307, which
changes only the ECO stage's files (the stages up to routing kept their
stamps). It ran ``make final`` on 8 threads, then the recorded sign-off of
``signoff/rmsc.toml``.

=========================================  ==================================
Stage                                      route-q2-g
=========================================  ==================================
route, after repair on the global routes   -0.173 ns (as route-t2)
route, detailed                            0 violations, 0 antenna nets
ECO 1, func, slow                          -0.163 to +0.153 ns setup
                                           (estimate); 150 cells, 888 s
ECO 2, func, fast                          hold -0.078 to +0.051 ns; 270
                                           cells, 1,651 clock nets again
ECO 3, shift, slow                         no change; clock nets again
ECO 4, shift, fast                         hold -0.010 to +0.050 ns; 11 cells
ECO 5, func, slow                          +0.034 ns setup before; 17 cells;
                                           0 violations, 0 antenna nets
=========================================  ==================================

Sign-off (``signoff 1.6d``): SIGNOFF FAIL, 26 checks passed. rtl (7 of 7
items) and clocks (16 of 16) passed, and failed only on the pending rows
still listed for them. drc passed with the decap cells placed before
routing (3 of 3, 2,626 s), and lvs, routing and antenna passed. Setup at
the slow corner was +0.0875 ns. slack stayed open on two endpoints:

.. code-block:: text

   OPEN  slack  fail hold/func/fast_1p32V_m40C: -0.023043 ns (at least 0),
                u_in/slot_pair$_DFF_PN0_/Q to u_raw1/u_macro/A_REN;
                2 of 13114 endpoints miss, by 0.03849 ns in all

The fast-corner session had left +0.051 ns on that path. The same path,
timed at the fast corner on each session's database and extraction
(``report_checks`` in a scratch session):

==============================  ===========  ================  =========
Database                        A_CLK (ns)   launch CLK (ns)   A_REN
==============================  ===========  ================  =========
after ECO 1 (input of ECO 2)    1.146        1.076             +0.089
after ECO 2                     1.342        1.169             -0.019
after ECO 4                     1.342        1.169             -0.018
==============================  ===========  ================  =========

The clock arrived 0.196 ns later at the SRAM and 0.092 ns later at the
launching flip-flop once ECO 2 had routed the clock nets again. The
extracted capacitance of the clock nets was 28.5 pF after the route stage,
26.7 pF after ECO 1 and 28.5 pF after every later session: the first
session, which did not route the clock nets itself, wrote them with
pieces missing. That is the same fault that stopped route-q2-f's second
session with DRT-0206, and it also made ECO 2 repair hold against early
clocks. So every session that routes now routes the clock nets again, the
first one too (commit 22c9d3e), and the pending rows of rtl and clocks are
removed.

8. Whole Run to Sign-off (route-q2-h)
=====================================

Run route-q2-h is route-q2-g's build folder up to the routed database
(copied with its stamps: the inputs of those stages are the same at both
commits), taken on through the ECO stage, fill and GDS at commit 22c9d3e
on 8 threads (``make final``). The recorded sign-off run and the project's
own checks ran at commit 941b1d5, which removes the pending rows and
changes no input of the flow; they are the targets of ``make signoff``,
started as parallel ``make`` calls and one ``signoff run --record``.

======================  ===========  ==========  ========  ===============
ECO session             Hold before  Hold after  Cells     Detailed route
======================  ===========  ==========  ========  ===============
1  func, slow           -0.286       +0.056      150       746 s
2  func, fast           -0.085       +0.050      169       909 s
3  shift, slow          +0.237       +0.237      0         none
4  shift, fast          +0.049       +0.051      1         829 s
5  func, slow           +0.170       +0.170      18        1,613 s
======================  ===========  ==========  ========  ===============

Setup at the slow corner went from -0.163 ns before the first session to
+0.153 ns on its estimate, and the last session started at +0.024 ns and
repaired to +0.110 ns on its estimate. Every session that routed also
routed the 1,650 or 1,651 clock nets again, ended with 0 router violations,
and the last one left 0 nets over the antenna ratio. The clock nets'
extracted capacitance was 28.5 pF after the first session, 28.6 pF after
the second and 28.5 pF on the final database.

Sign-off of ``signoff/rmsc.toml`` (``signoff 1.6d``, recorded in
``runs/signoff.csv``): SIGNOFF PASS, 29 checks passed, none failed, and
frozen, rebuilt, levels, faults and record not applicable. The slack
figures, and the ECO stage's own timing figures on the
final database (``make timing-figures``, one mode and one corner in each
session), agree within 1 ps:

=====  ======  ===============  ===============  ==============  ==============
Mode   Corner  Setup, sign-off  Setup, own       Hold, sign-off  Hold, own
=====  ======  ===============  ===============  ==============  ==============
func   slow    +0.0803          +0.080           +0.1696         +0.170
func   typ     +3.7458          +3.746           +0.0975         +0.098
func   fast    +4.5312          +4.531           +0.0380         +0.038
shift  slow    +28.616          +28.616          +0.2276         +0.228
shift  typ     +29.855          +29.855          +0.1243         +0.124
shift  fast    +30.546          +30.546          +0.0428         +0.043
=====  ======  ===============  ===============  ==============  ==============

The worst setup path runs from ``u_linebuf/stage3_odd`` to
``u_qstat/quad_white[2][11]`` (+0.080 ns). The worst hold is at the fast
corner from ``u_solver_b/gain[1]`` into ``u_coef0``'s write data
(+0.038 ns), and in shift mode from ``pix_data[20]`` (+0.043 ns). Other figures of the run: DRC,
LVS, routing and antenna clean with the decap cells; 0 nets over 0.8 ns of
transition (worst 0.799 ns); 954,068 um2 of cells, 57.53% utilization;
IR drop 0.125%; 64.27 mW; rtl 7 of 7 with 105 of 21,443 points resting on
random runs, as the check notes.

The project's own checks passed: the floorplan and scan check (and its
failure on a rotated macro), the four-state check (and its failure with no
reset), and the scan flush (784 passed, 0 failed, and its failure on a
broken chain).

Clock tree at the slow corner, routed: sign-off's clock skew figure is
0.420 ns and the clock report of ``make timing-figures`` reads 0.519 ns
(arrivals 2.365 to 2.883 ns, mean 2.503 ns, slew 0.207 ns at worst). The
latest sinks are the clock pins of ``u_raw1`` (2.883 ns) and ``u_raw0``
(2.826 ns), which the last of seven delay buffers that the tree builder
put in their branch (``delaybuf_55_clk`` to ``delaybuf_61_clk``) drives
over a long wire (157 fF, 0.207 ns of slew). On the placement estimate
the whole tree had 0.215 ns of skew (route-q2-f). The target of 0.30 ns is missed; the
clocks check passes (16 of 16). A buffer at each macro's clock pin,
balanced on the routed tree, is the fix not yet made.
