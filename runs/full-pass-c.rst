.. ===========================================================================
.. full-pass-c.rst : third pass to GDS with the reset fix, final sign-off
.. ===========================================================================

==========================================
Record: Third Pass to GDS (route-q2-e)
==========================================

Run route-q2-d took the frozen RTL (commit 8fcbfa0) through the whole flow.
Its placement left 22 global-route overflows in the ``u_raw1`` channel at
the placement estimate, and the route stage's global route overflowed 943
times in the west SRAM channels with layer adjustments of 0.65, 0.5 and
0.15. On the same database 0.40, 0.30 and 0.10 gave none, and detailed
routing then ended with no violation in 1,326 s. Run route-q2-e is the same
routed database through the ECO stage as it now stands, then fill and GDS.

1. ECO Stage
============

A sign-off run on route-q2-d (stopped before DRC) showed what the first ECO
stage left:

.. code-block:: text

   FAIL  electrical  fail slew/func/slow_1p08V_125C: 38 pins over; worst
                     u_linebuf/u_pipeline_gate/u_gate/SCE 1.59 ns (at most 1.2)
                     fail slew/func/typ_1p20V_25C: 1 pins over; worst
                     u_raw1/u_macro/A_DIN[13] 0.5501 ns (at most 0.476)
   FAIL  slack       fail setup/func/slow_1p08V_125C: -0.26291 ns ...
                     u_qstat/quad_white[1][3]$_DFF_P_/Q to u_qstat/product_white_colour[1][25]$_DFF_P_/D
                     fail hold/func/slow_1p08V_125C: -0.07986 ns ..., pix_sof to u_in/port_sof$_DFF_PN0_/D
   PASS  gatesim     22 of 22 items passed
   PASS  lvs, power, ir, equiv, structure, crossings, antenna, mutants

Four causes were found and fixed in the ECO stage:

* The flow's extraction is nominal, and sign-off takes the slow and fast
  corners at its capacitance times 1.12 and 0.88. The ECO stage now scales
  each extraction so (``scripts/scale_spef.py``). On the routed database
  the scaled parasitics read -0.006 ns of setup where the nominal ones read
  +0.166 ns.
* The constraints were read ahead of the parasitics, so the port delays
  counted from a mean clock arrival without wires. They are now read after.
* Hold buffers placed in a session with the fast corner alone cost setup
  at the slow corner, which that session cannot see (after the first fast
  session, -0.267 ns at the slow corner). The stage now repairs slow and
  fast twice in turn.
* The fanout trees of scan enable and test mode are constant in both modes,
  so repair skipped them. Their case analysis is lifted for the slew
  repair, as at placement.

2. Sign-off Verdicts
====================

The whole ``signoff run`` with ``--record`` on route-q2-e took 39
minutes on 12 cores. 26 checks passed, among them bench (14 of 14),
gate simulation of both netlists (22 of 22, with the register file's reset
fix), equiv, structure, crossings, electrical, antenna, power, IR, DRC and
LVS (the kit's SRAMs as black boxes; density not checked). Three stayed
open, each under its row in ``signoff/pending``:

.. code-block:: text

   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.18182 ns ...
                 u_qstat/quad_white[1][3]$_DFF_P_/Q to u_qstat/product_white_colour[1][25]$_DFF_P_/D;
                 1 of 13008 endpoints miss
                 fail hold/shift/fast_1p32V_m40C: -0.10245 ns ..., scan_in[0] to
                 u_in/discard_count[7]$_DFFE_PN0P_/SCD; 1 of 12431 endpoints miss
   OPEN  clocks  fail slew/func/typ_1p20V_25C: 250.47 ps (at most 150),
                 u_linebuf/capture[111]$_DFF_P_/CLK; 7 of 6215 pins over
   OPEN  rtl     fail outputs: 6 of 95 outputs differ from the RTL ...
                 fail registers: 529 of 5904 registers' next states differ from the RTL

3. Figures
==========

The table gives sign-off's figures of route-q2-e; the stepping B counts
come from ``make timing-figures`` on the same database, which reads the
parasitics as sign-off does and gives the same worst slacks.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
setup, func, slow / typical / fast          -0.182 / +3.528 / +4.497 ns
hold, func, slow / typical / fast           +0.153 / +0.104 / +0.049 ns
hold, shift, slow / typical / fast          -0.094 / -0.083 / -0.102 ns
clock latency, clk (mean, slow corner)      2.48 ns, skew 0.82 ns
clock-pin slew, typical corner              250 ps on 7 of 6,215 pins
cells, synthesised                          41,595 (33,796 logic, 6,215 flip-flops, 1,525 buffers)
cells, routed (fill and taps aside)         52,074 and 79 antenna diodes
cell area, routed                           953,758 um2
utilization (utilization script)            52.99% at the start, 57.52% routed
die, core                                   2,596.80 x 1,731.24 um, 2,576.64 x 1,708.56 um
wire length                                 3,522,900 um
router violations, antenna nets             0, 0
DRC, LVS                                    clean (0 violations), clean
power (typical corner, workload)            64.62 mW
static IR drop, VDD / VSS                   1.54 / 1.56 mV (0.13% of 1.2 V)
stepping B: nets over 0.8 ns                0 at every corner, both modes
stepping B: hold endpoints under 60 ps      func 0 / 0 / 26, shift 1 / 1 / 22 (slow / typ / fast)
stepping B: cells an ECO would touch        26, 0.05% of 52,153 (limit 4%)
==========================================  ==================================

4. Open Items
=============

The one setup miss is a bit of the 13 x 13 product in ``u_qstat``, which
the last ECO session could not mend by sizing ("makeBufferedNet failed" on
its drivers; it read -0.081 ns where sign-off reads -0.182 ns). The shift
hold miss is on the path from ``scan_in[0]`` through its port buffer and
one repeater to the first flip-flop of chain 0, with no delay cell on it.
The flow repairs shift-mode hold only after the clock tree, on the
placement estimate, and the ECO stage repairs the functional mode only, so
a shift-mode miss that appears later is not repaired; why this path lost
its margin has not been traced. The clock-pin slew at the typical corner is on
one leaf net of the line buffer's capture registers; the flow repairs no
clock net after the tree, and the cause on that leaf is not yet analysed.
The rtl check is described under route-q2-c.
