.. ===========================================================================
.. full-pass-b.rst : second pass to GDS, single-corner repairs and ECO
.. ===========================================================================

===========================================
Record: Second Pass to GDS (route-q2-c)
===========================================

Run route-q2-c took the RTL of commit 7a3a6f2 through the flow of commit
c15fe2b to GDS (``make final``), and a whole ``signoff run`` with
``--record`` judged it (45 minutes on 10 cores). It is the first run with
port and SRAM read buffers, hold repair by mode and corner, and the ECO
stage on extracted parasitics.

1. Changes Against route-q2-a
=============================

The changes below each answer a line of the earlier reports.

* The clock-tree stage renames the forwarded clock's root net when it moves
  port ``axil_clk`` to a tree leaf (route-q2-a: loop through
  ``clkbuf_0_axil_clk``; drivers of ``axil_clk``).
* Every switching port gets a buffer, and each SRAM data output a buffer
  just outside the pin edge (route-q2-b: 73 ports without buffer;
  ``A_DOUT`` loads up to 98 fF against 64 fF).
* Repairs run with one corner loaded. With the slow and fast corners in one
  session, the divided register clock took its source latency from the
  other corner: its registers read 1.652 ns at the slow corner in the flow
  against 2.25 ns in sign-off, and the hold repair strung delay cells on
  the AXI4-Lite input paths.
* Setup repair after the clock tree removes rebuffer chains (a chain of 60
  ``sg13g2_buf_1`` on one ``u_qstat`` path took the stage from -0.260 to
  -0.598 ns) and repairs again by sizing.
* Hold is repaired after the tree in ``func`` and ``shift`` at the slow and
  the fast corner, each in a session of its own (route-q2-b: -0.127 ns into
  SRAM data inputs, -0.307 ns from ``scan_in``).
* An ECO stage repairs setup, slew and hold at the slow corner and hold at
  the fast corner on parasitics extracted from the routed wires, and routes
  the changed nets again.

2. Flow Figures
===============

The flow's own reports gave these figures (slow corner unless named).

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
setup after the tree and repair        +0.182 ns (placement estimate)
hold after repair, func slow / fast    +0.025 / +0.051 ns
hold after repair, shift slow / fast   +0.053 / +0.051 ns
setup after global route               -0.762 ns, repaired to -0.573 ns
router violations, antenna nets        0, 0 (detailed route 595 s)
extracted, before the ECO              setup +0.079 ns, hold -0.397 ns
ECO at slow / fast                     244 / 259 cells added, resized or
                                       moved; 450 / 416 s of routing
=====================================  =====================================

3. Sign-off Verdicts
====================

Twenty-one checks passed, among them DRC and LVS (the kit's SRAMs as black
boxes; density not checked), antenna, clocks, crossings, power and IR. The
structure, equiv, power, IR and record checks failed only because their
pending rows no longer had anything to hold. These stayed open:

.. code-block:: text

   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.1766 ns ...
                     u_linebuf/stage3_odd$_DFF_P_/Q to u_qstat/quad_white[2][10]$_DFF_P_/D;
                     10 of 13008 endpoints miss, by 0.6635 ns in all
   OPEN  electrical  fail slew/func/slow_1p08V_125C: 4 pins over; worst
                     u_raw5/u_macro/A_DIN[4] 0.6768 ns (at most 0.5952)
   OPEN  gatesim     fail final/test=axil_first: fails from seed3: BENCH FAIL at clock 59:
                     RVALID with no read accepted
   OPEN  rtl         fail outputs: 6 of 95 outputs differ from the RTL: s_axil_rdata[18] ...
                     fail registers: 530 of 5902 registers' next states differ from the RTL

Every hold check passed: the worst was +0.012 ns (func, fast). Power was
64.31 mW at the typical corner on the workload, and the static drop 1.51 mV
on VDD and 1.84 mV on VSS (0.15% of 1.2 V, against 2%), fed at the 541
TopMetal2 crossings.

4. Diagnosis
============

The setup misses are the ten endpoints behind ``u_linebuf/stage3_odd``, a
select of the line buffer's column multiplexer that reaches the adder
inputs of ``u_qstat`` across the block. The flow's extraction is nominal,
while sign-off takes the slow corner at 1.12 times its capacitance; the
flow read +0.079 ns where sign-off read -0.177 ns. The same margin covers
the four SRAM data inputs over their slew limit. The ECO stage now keeps
0.25 ns of setup margin and 20% below the slew and load limits.

The gate simulation found a fault in the RTL. ``aclk`` stops while both
resets are low, so the register file's delayed reset, whose two flip-flops
have no asynchronous reset, can keep its released value over the stop. At
the second edge after ``axil_rst_n`` is released ``reset_n`` rises while
the response flag still holds its old value, and RVALID is driven without a
read. From seed 3 the flip-flops started in that state. The handshake
flip-flops now reset asynchronously from the synchroniser output, and a
transfer is taken only when its ready is driven at the port. The bench run
``axil_first`` now ends with both resets asserted while a response waits for
RREADY; on the old RTL it fails with "RVALID with no read accepted", on the
new one it passes.

The rtl check cannot pair 510 of the RTL's registers with the netlist's
(for example, synthesis writes the delay line's stages
``u_wint.u_delay.data_stage[11][43]`` as ``data_stage[0][...]``), and 235
are undecided. Its random runs then differ on 20 registers of ``u_in`` and
on six ID bits of ``s_axil_rdata`` that synthesis merged into one
flip-flop. The equivalence of the final and the synthesised netlist is
proved, and the gate simulation of both passes the bench, but the cause of
the ``u_in`` differences has not been found.
