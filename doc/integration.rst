.. ===========================================================================
.. integration.rst : rules for placing rmsc in the sensor chip
.. ===========================================================================

=======================
rmsc Integration Notes
=======================

1. Placement
============

rmsc is a rectangular hard block with its long side to the south. The column
readout abuts its south edge, and the CSI-2 output formatter sits below it
across a routing channel. The register interface, clock, resets and test
ports are on the north edge. Signals use Metal1 to Metal5 inside the block;
the block's supply grid uses Metal5 and TopMetal1, and TopMetal2 is left to
the chip.

2. South Edge Pin Order
=======================

The pixel input occupies the west half of the centre of the south edge and
the outputs the east half. Pins are placed in the order below, from west to
east, which is the readout's and the formatter's order.

======  ===================================================================
Group   Order from west to east
======  ===================================================================
input   pix_valid, pix_sof, pix_sol, pix_eol, pix_eof, pix_data[0] ..
        pix_data[23]
output  out_valid, out_sof, out_sol, out_eol, out_eof, out_bayer[0] ..
        out_bayer[23], out_white[0] .. out_white[23]
======  ===================================================================

3. Clocks
=========

``clk`` comes from the chip's clock tree; its budgets assume a driver no
weaker than ``sg13g2_buf_8``. The block divides it by two into the register
clock and forwards that clock at ``axil_clk``. The AXI4-Lite master must
launch and capture on ``axil_clk``: the port budgets of 9.7 ns each way count
from that pin.

``axil_clk`` runs whenever ``rst_n`` or ``axil_rst_n`` is released and stops
while both are low. A master that must configure the block before the pixel
path starts can release ``axil_rst_n`` alone, program CTRL and EPSILON and
release ``rst_n`` later.

4. Input Stream Rules
=====================

The readout must keep the rules of section 4.1 of *rmsc Specification*:

- ``pix_valid`` high on every clock of a line, with no gap;
- every line of a frame of the same width, a multiple of 8 in 32..1920;
- a height that is a multiple of 4 in 16..1280;
- at least 64 clocks of line blanking;
- the next ``pix_sof`` more than 6 line periods after the ``pix_sol`` of the
  frame's last line, which leaves the block time for its five flush rows.

A broken rule sets a STATUS bit, and the block closes its output frame and
waits for a later frame (section 4.3 of *rmsc Specification*).

5. Port Budgets
===============

The budgets below are the specification's, at the slow corner, counted from
the mean arrival of the block's clock at its port registers.

===============  ================  ===========================================
Ports            Budget            Outside
===============  ================  ===========================================
pix_*            input 3.9 ns      readout abuts; register at the pin
out_*            output 4.4 ns     formatter across a channel, 50 fF
s_axil_*         9.7 ns each way   against ``axil_clk``
scan ports       8 ns each way     tester, shift at 25 MHz
===============  ================  ===========================================

6. Power
========

The block's supply pins VDD and VSS are its TopMetal1 straps, which run
north to south. The chip's TopMetal2 straps, which run east to west, are
assumed to cross them at a pitch of 180 um and to feed the block only at
those crossings. The chip's VDD straps are taken 45 um above the core's
lower edge and every 180 um above it, and its VSS straps halfway between
them. Sign-off's IR-drop analysis is fed at exactly these crossings (541
feed points, generated from the power grid by ``make power-sources``).

The requirement allows 3% static IR drop per rail from the chip's supply to
any cell. It is split between the levels, because their drops add: 2% for
the block from its TopMetal1 pins to its cells, and 1% for the chip's
TopMetal2 grid up to the crossings.

7. Test
=======

Scan shift mode sets ``scan_en`` and ``test_mode`` high and runs ``clk`` at
25 MHz. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
``test_mode`` holds the register-clock gate on, holds the outputs of both
reset synchronisers released and disables every SRAM. The synchronisers' own
flip-flops are scan flip-flops on the chains and are cleared from the reset
pins, so ``rst_n`` and ``axil_rst_n`` must be held high during shift.
``test_mode`` must be low in functional operation.

8. Hand-off Views
=================

Both steppings are handed over as the same set of views. ``make views``
writes stepping A's into ``build/rmsc/views/`` and stepping B's into
``build/rmsc_b/views/``, under the same file names. Stepping B is a timing
ECO of stepping A, with the same outline, pins, macros, clock tree and cell
placement and with delay cells added for hold, so both steppings have the
same abstract and the same ports.

8.1 Views
---------

Each stepping's folder holds the views below.

==================  ======================  =======  ==============================================  =========================================
File                Corner                  Mode     Holds                                           Leaves out
==================  ======================  =======  ==============================================  =========================================
``rmsc.gds``        (none)                  (none)   the whole layout: cells, SRAMs, routing, fill   the chip's TopMetal2, seal ring, metal
                                                     and the supply grid up to TopMetal1             density fill
``rmsc.lef``        (none)                  (none)   outline 2,596.80 x 1,731.24 um, signal pins     the block's wiring, antenna figures of
                                                     on Metal2 at the south and north edges as       the pins
                                                     placed, VDD and VSS as TopMetal1 straps,
                                                     obstructions on Metal1 to TopMetal1 over the
                                                     macros and the routed core
``rmsc_slow.lib``   slow, 1.08 V, 125 C     func     setup and hold of each input at ``clk``,        derates, uncertainty, the shift mode, the
                                                     clock-to-output of each output against load,    shortest clock-to-output
                                                     the clock tree's shortest and longest delay,
                                                     pin capacitance
``rmsc_typ.lib``    typical, 1.20 V, 25 C   func     as the slow model                               as the slow model
``rmsc_fast.lib``   fast, 1.32 V, -40 C     func     as the slow model                               as the slow model
``rmsc.v``          (none)                  both     the final netlist with scan chains and hold     fill cells, supply connections
                                                     buffers
``rmsc.spef``       typical                 (none)   resistance and capacitance of every routed      the macros' inner wiring
                                                     net from the kit's extraction rules
``rmsc_slow.spef``  slow                    (none)   as ``rmsc.spef``, capacitance times 1.12        as ``rmsc.spef``
``rmsc_fast.spef``  fast                    (none)   as ``rmsc.spef``, capacitance times 0.88        as ``rmsc.spef``
``rmsc_func.sdc``   (none)                  func     clocks, case analysis, margins, drivers,        (nothing)
                                                     loads, port budgets and exceptions
``rmsc_shift.sdc``  (none)                  shift    as ``rmsc_func.sdc`` for scan shift at 25 MHz   (nothing)
==================  ======================  =======  ==============================================  =========================================

The fast SRAM views are characterised at -55 C, the cells' at -40 C. The
constraints of the two steppings differ only in their margins, which are
listed below.

============================  ==========  ==========
Margin                        Stepping A  Stepping B
============================  ==========  ==========
hold uncertainty              40 ps       60 ps
setup uncertainty             300 ps      300 ps
maximum transition            1.2 ns      0.8 ns
derates, early and late       5%          5%
============================  ==========  ==========

8.2 How the Views Are Built
---------------------------

Stepping A's views come from its final database. Stepping B's come from the
database of its ECO, which starts from stepping A's final database, adds
delay cells where hold at 60 ps uncertainty is short and buffers where a
transition exceeds 0.8 ns, moves no cell of stepping A, and routes again
the nets that it touched and every clock net (their cells, places and
sinks stay as in stepping A).

* The GDS is streamed by KLayout from the final DEF with the kit's cell and
  SRAM layouts.
* The abstract is written by OpenROAD from the final database, with every
  layer that the block uses blocked over the block.
* The netlist is written at the finish stage, without fill.
* The parasitics are extracted at the finish stage with the kit's rules.
  The slow and fast files scale the capacitance by 1.12 and 0.88, as
  sign-off does.
* The constraints are written by the timer after it has read each mode's
  constraints on the final database, with each port delay's reference
  register resolved on the slow corner's parasitics, as in sign-off.
* Each timing model is written by OpenROAD in a session that loads one
  corner alone, with the functional mode's constraints read without
  their driving cells, propagated clocks and that corner's parasitics
  (``rmsc_slow.spef``, ``rmsc.spef`` or ``rmsc_fast.spef``).
  With several corners loaded, the fast model would take the slow
  corner's clock-to-output. The register clock and the forwarded clock
  are removed before the model is written, so that every arc is related
  to ``clk``.

``make check-views`` compares each model with the full design at its
corner. Both are timed with a zero delay from ``clk`` on every input and
output that has a budget (``pix_*``, ``out_*`` and ``s_axil_*``), a 50 fF
load on the outputs, the final extraction scaled to the corner as
sign-off takes it, and no derates or uncertainty. The setup and hold of
every input and the clock-to-output of every output must agree within
20 ps. The arcs of ``rst_n``, ``axil_rst_n`` and the scan ports follow from
their bounds in the functional constraints and are not compared. The
largest differences are given below, from the views of build rel15.
All 227 checks of each model agree within 20 ps. The check's own failure test, which compares the
fast model at the slow corner, writes its reports to a folder of its own.

==========  ==========  ==========  ==========
Stepping    slow        typical     fast
==========  ==========  ==========  ==========
A (rel15)   11 ps       7 ps        5 ps
B (rel15)   11 ps       7 ps        5 ps
==========  ==========  ==========  ==========

8.3 Model Limits
----------------

The following points must be kept in mind when the models are used. The
figures below were read by ``make check-views`` on the views and final
databases of build rel15.

* The register clock is made inside the block, so the model relates the
  AXI4-Lite ports to ``clk``. At chip level these arcs need a multicycle
  of two ``clk`` periods for setup, or the AXI4-Lite ports must be timed
  against ``axil_clk`` from the flat netlist and parasitics instead.
* The model's arcs from ``clk`` to ``axil_clk`` include two of the wrong
  sense (negative delays). The forwarded clock's latency is the positive
  arc of each edge.
* Each output arc holds the longest clock-to-output of each edge. On the
  AXI4-Lite handshake outputs the design's shortest clock-to-output is
  shorter than the model's by the amounts below, as ``make check-views``
  shows them for stepping A. Stepping B's agree within 1 ps. Hold on these outputs
  must be checked from the flat netlist and parasitics.

==================  ==========  ==========  ==========
Output              slow        typical     fast
==================  ==========  ==========  ==========
``s_axil_awready``  1.060 ns    0.609 ns    0.376 ns
``s_axil_wready``   1.060 ns    0.609 ns    0.376 ns
``s_axil_arready``  0.797 ns    0.460 ns    0.290 ns
``s_axil_bvalid``   0.692 ns    0.381 ns    0.226 ns
``s_axil_rvalid``   0.719 ns    0.413 ns    0.260 ns
==================  ==========  ==========  ==========

* Input hold includes the block's clock insertion delay, which the chip's
  clock tree must cover. The models give it as the clock tree delay of
  ``clk``, which is 1.039 ns at the shortest and 1.256 ns at the longest
  at the fast corner (1.257 ns in stepping B).
* The models carry no derates or uncertainty.

8.4 What the Chip Must Provide
------------------------------

The chip must provide the following for either stepping.

* Supply. VDD and VSS straps on TopMetal2, running east to west at a pitch
  of 180 um for each rail, across the block's TopMetal1 straps (section 6).
  Their drop up to the crossings must stay within the chip's 1% share.
* Clock. ``clk`` from the chip's clock tree, driven no weaker than
  ``sg13g2_buf_8``, with a tree that allows for the block's insertion delay
  given in the models. The block's hold was closed with 40 ps (stepping A)
  and 60 ps (stepping B) of uncertainty.
* Port budgets. The budgets of section 5, with inputs driven no weaker
  than ``sg13g2_buf_2`` and outputs loaded with at most 20 fF, and 50 fF on
  ``out_*``. ``test_mode`` must be low and ``scan_en`` low in functional
  operation.
* Metal fill. The block's GDS holds no metal density fill, and sign-off's
  DRC run did not check density. The chip adds the fill over the block
  and checks density on the whole chip.
* Keep-outs. The chip places no cell over the block and routes over it on
  TopMetal2 only. The column readout abuts the south edge, and the
  formatter's channel leaves the south pins reachable in the order of
  section 2. The north pins are reached from the north.

9. Stepping C
=============

Stepping C is a full-layer revision for power that drops into stepping
A's place: the same outline, pins and pin order, and the same TopMetal1
straps and feed points, which sign-off's frozen check compares with
stepping A's final database. Its constraints are stepping A's with
stepping B's hold uncertainty (60 ps) and transition limit (0.8 ns), in
``constraints/rmsc_c_func.sdc`` and ``constraints/rmsc_c_shift.sdc``. Its
views are built by ``make views-c`` into ``build/rmsc_c/views/`` in the
same files and the same way as the other steppings' (section 8).

The chip's clock tree is balanced to stepping A's insertion delay. The
mean arrival of ``clk`` at C's port registers is held within 0.10 ns of
stepping A's at the slow corner, and C's port arcs are compared with A's
at each corner (``make check-clock-c``, ``make compare-models-c``). The
figures of the last run are in *rmsc Runs*, *Record: Stepping C*: in run
c-2 the port registers' mean was 2.446 ns against A's 2.470 ns, but its
output port buffers had been downsized and its port arcs were not within
30 ps of A's, so c-2's views are not a drop-in replacement for A's.
Builds rel11 and rel12 did not reach a final database of stepping C,
so no later views of C exist. Until a run of
stepping C passes that comparison, the chip must time stepping C from
its own views.
