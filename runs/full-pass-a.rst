.. ===========================================================================
.. full-pass-a.rst : first pass to GDS and the first whole sign-off run
.. ===========================================================================

==========================================
Record: First Pass to GDS (route-q2-a)
==========================================

Run route-q2-a took the placed database of place-q2 through the clock tree,
global and detailed routing, antenna repair and fill to GDS (``make final``),
and ``signoff run`` judged a copy of that database and GDS with a
configuration that differs from *signoff/rmsc.toml* only in its file paths.
It is the first pass: it shows where the flow stands, not a result to keep.

1. Flow Figures
===============

The flow's own reports gave these figures (slow corner, estimated
parasitics before extraction):

==============================  ======================================
Figure                          Value
==============================  ======================================
clock tree, clk                 insertion 2.78 to 3.20 ns at the slow
                                corner, skew 0.42 ns, 6,172 registers
clock tree, aclk                insertion 2.30 ns, skew 0.01 ns, 52
                                registers
setup after global route        WNS -1.357 ns, TNS -142.0 ns
setup after repair on routes    WNS -1.230 ns, TNS -6.39 ns
hold after repair on routes     WNS -0.062 ns (slow), -0.049 ns (fast)
router violations               0
detailed route time             969 s on 8 threads
==============================  ======================================

2. Sign-off Verdicts
====================

The run took 45 minutes on 5 cores. lock, design, size, bench, coverage,
mutants, crossings, placement, macros, grid, routing, parasitics, corners,
clocks, sdc, constrained, exceptions, lvs, drc and goals passed (20 checks;
the kit's SRAMs are black boxes in DRC and LVS, and density was not
checked). The others failed:

.. code-block:: text

   FAIL  structure  fail loop: 1 combinational loops not listed ...:
                    (clkbuf_0_axil_clk, clkbuf_2_3_0_axil_clk, clkbuf_3_7__f_axil_clk)
                    fail drivers: 1 nets with drivers that can fight ...: axil_clk
   FAIL  equiv      fail loops: only in the final netlist: the loop through axil_clk ...
   ERROR gatesim    error final/build: ... Wire inputs its own output, creating circular logic
   ERROR power      error run: the workload test=workload fails on the final netlist
   FAIL  antenna    fail nets: 8 nets break an antenna rule: ... (ratio 222.36, at most 200.00)
   FAIL  electrical fail slew/func/slow_1p08V_125C: 71 pins over; worst
                    u_qmean/u_macro/A_ADDR[1] 2.586 ns (at most 0.5952)
   FAIL  slack      fail setup/func/slow_1p08V_125C: -1.204 ns ...
                    fail hold/func/slow_1p08V_125C: -0.31085 ns ... to u_coef1/u_macro/A_DIN[15]
   ERROR record     error run: runs/signoff.csv has no row for rmsc

The structure check also listed unread register inputs and constant
register outputs; those are now under ``[[allow]]`` with their reasons.

3. Diagnosis
============

Most failures have one cause. The clock-tree stage moves the output port
``axil_clk`` from the root of the register clock's branch to one of its
leaves, so that the forwarded clock leaves at the registers' latency. The
root net keeps the name ``axil_clk``, which is also the port's name, so the
written netlist ties root and leaf together. That loop breaks equivalence,
the gate simulation of the final netlist and with it the power and IR
checks. The fix is to rename the root net when the port moves; it has not
been run yet.

The SRAM pin limits (slew on address and data inputs, load on ``A_DOUT``)
are not repaired by the flow, and the read capture flops still sit away
from the macro pins (see *Record: Placement at DIV_QBITS 2*), which also
costs the setup slack. Antenna repair needs a ratio margin, since the
router's check passed the eight nets that sign-off rejects.

The open items stand in ``signoff/pending`` with these causes.
