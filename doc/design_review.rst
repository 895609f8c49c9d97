.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

=====================
rmsc Design Review
=====================

1. Method
=========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a fault shown by a concrete
case. A second review of the plan added findings R1 to R3. Each row names
the fix and the test or run that covers it.

2. Findings
===========

The first review's findings are listed with their cover.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - flat white 1000, colour 600, EPSILON > 0 gave 1200: offset in two-pixel units, eps a quarter of its weight
     - serious
     - offset = (SC - g SW) / 2N in pixel units; eps scaled by 4N^2 (specification 3.4)
     - model unit tests (flat cases) pass; bench run ``numerics`` (flat_600, flat_4095) passes on the RTL and both netlists (sign-off run route-q2-e)
   * - DR2
     - only ``axil_rst_n`` released: ``aclk`` never starts, or starts with a runt
     - serious
     - third synchroniser on ``clk`` from ``rst_n`` OR ``axil_rst_n`` resets the divider alone
     - bench run ``axil_first`` passes on the RTL and both netlists (route-q2-e)
   * - DR3
     - EPSILON 0, clipped flat white: divisor 0, gain and offset saturate, out 4078
     - serious
     - g = 0 where D = 0 (specification 3.4)
     - model unit tests pass; bench run ``numerics`` (clip_eps0) passes (route-q2-e)
   * - DR4
     - ``axil_rst_n`` near the shadow load gives a mixed EPSILON for a frame
     - minor
     - cross-domain registers reset synchronously; shadow load only while the register file is out of reset; events cross as held levels
     - bench runs ``axil_reset``, ``core_reset`` pass (route-q2-e)
   * - DR5
     - no DIV_QBITS value near 31,000 cells
     - serious
     - normalised divider operands (16-bit divisor); size decided by the first synthesis
     - per-unit cell counts at DIV_QBITS 2, 3, 4: 41,503, 42,790, 44,893 (*Record: Cells by Divider Width*); DIV_QBITS 2 taken
   * - DR6
     - outline from too small a cell area
     - serious
     - outline sized from the synthesised area with scan flops and the macros, then fixed at the RTL freeze (the floorplan script takes DIE_WIDTH and DIE_HEIGHT)
     - utilization script on the floorplan: 52.99% at the start, 57.52% after routing (route-q2-e); 53.09% at the start after synthesis kept every register, 57.53% after routing (route-q2-h), 57.52% (route-q2-i); the mended RTL in the frozen outline: 53.12% at the start (rel14, and rel15 for the RTL of commit 69e76bb)
   * - DR7
     - two macros on one 60 um channel overflow
     - serious
     - every macro faces south into a channel of its own
     - global-route overflow at placement: 22 in the ``u_raw1`` channel on the placement of route-q2-d, from 400 nets leaving it against 307 tracks; with the capture registers at the pins, a capped channel mouth and the router's layer shares in the placer, 0 in every channel (place-t1, route-q2-f, route-q2-g); 0 router violations and DRC clean (route-q2-h); layout pictures in runs/
   * - DR8
     - whole 3% IR drop given to the block
     - minor
     - 2% block, 1% chip TopMetal2 grid (integration notes, section 6)
     - sign-off ``ir`` fed at the 541 TopMetal2 crossings passes: 0.13% worst rail (route-q2-e), 0.125% (route-q2-h), 0.126% (route-q2-i), limit 2%
   * - DR9
     - SRAM read budget from optimistic figures
     - minor
     - capture flop at the macro pins; SRAM clocks may be advanced
     - SRAM read slack per macro by ``make timing-figures``: +0.132 ns (``u_coef0``) to +1.931 ns at the slow corner with the capture flops up to 1,661 um away (route-q2-e); with the capture registers moved under their pins (within 24 um), +1.283 ns (``u_coef0``) to +2.189 ns on the placement estimate (route-q2-f), +1.017 ns (``u_coef1``) to +2.070 ns routed and extracted (route-q2-h, *Record: Closure of Stepping A (route-q2-f to route-q2-h)*), and +1.016 ns (``u_coef1``) to +2.047 ns (route-q2-i, *Record: Release 1.0*)

The second review's findings are listed with their cover.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - red edge: white 3900 / red 900 beside 3100 / 1700 gives g = -1 and offset 4800, saturated to 4092, 708 codes too dark
     - serious
     - offset stored about white mid-scale: o = C mean - g (W mean - 2048), range -2048..6140
     - model unit test (red edge) passes; bench run ``numerics`` (edge_red) passes (route-q2-e)
   * - R2
     - asynchronously asserted reset used as a synchronous reset changes at D near an edge; partial shadow load
     - serious
     - cross-domain registers and the shadow-load enable take the synchroniser output delayed by two more flops; AXI readies low until it releases; the load enables and data of those registers come only from flip-flops without an asynchronous reset (copies of the write flags in the register file, two event stages in the core; commit 0453b21); the STATUS clear and the shadow-load enable are gated by the register synchroniser's output sampled at each ``aclk`` edge, so a write that the port refuses in the edges before the delayed reset reaches neither (commit 69e76bb)
     - bench runs ``axil_reset`` and ``core_reset`` pass; structure in ``rmsc_rst_sync``; the gate simulation of route-q2-c found that the delayed reset can stay released over a clock stop, fixed in the register file and tested at the end of ``axil_first``; the four-state simulation of the synthesised netlist (``make xcheck-edge``) drives each reset unknown across the accepting edge of a CTRL or EPSILON write and across the edge at which FRAME_COUNT steps, and fails on the RTL before commit 0453b21; the unit bench of the register file refuses writes by an assertion between their first sample and their accepting edge, and fails on the RTL before commit 69e76bb (``make test-unit-regs``)
   * - R3
     - a one-``aclk`` STATUS clear seen at two ``clk`` edges erases an error set at the first
     - serious
     - the core acts on the clear only in the first of the two ``clk`` cycles; a set in that cycle wins
     - bench run ``status_clear`` passes (route-q2-e): the error is swept across both edges of the clear, and an error of a pair sampled at the accepting edge must stay set (fails on a clear taken in both cycles)

The review of the stepping C plan (specification, sections 5.4 and 14)
found the faults below. Its cover names the run that measured each one.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DC1
     - a tree about 0.7 ns shorter than stepping A's moves every port register earlier, so the formatter's hold can go negative and ``pix_*`` loses setup, while sign-off times ports from C's own mean arrival and the frozen check compares only geometry
     - serious
     - C keeps A's mean insertion delay at the port registers within 0.10 ns, the difference put at the root; C's timing models' port arcs within 30 ps of A's at each corner
     - ``make check-clock-c`` and ``make compare-models-c`` on C's final database and views (*Record: Stepping C*). Run c-2: port registers' mean 2.446 ns against A's 2.470 ns (met); 388, 434 and 495 of 508 port arcs over 30 ps at slow, typical and fast (not met). Trial ct-4, clock session: port registers' mean 2.471 ns. Open
   * - DC2
     - with a fanout of 8 a branch's depth follows its sink count, so branches differ by 0.4 to 0.6 ns without balancing cells
     - serious
     - depth from the sink count by the builder; branches padded by ``sg13g2_buf_2`` or delay cells, never ``sg13g2_buf_16``; late gates given a driver of their own
     - skew at the slow corner by ``make check-clock-c``, at most 0.30 ns (*Record: Stepping C*). Run c-2: 0.423 ns; run c-3: 0.367 ns; build rel12 after the first ECO session: 0.373 ns; trial ct-4 after the clock session: 0.272 ns, not yet on a final database. Open
   * - DC3
     - leaves sized to the 150 ps limit have no margin after routing, and ``sg13g2_buf_1``'s delay slope spreads skew by about 110 ps
     - serious
     - leaves sized for 100 ps at typical with ``sg13g2_buf_2`` the smallest; the first ECO session resizes them by their extracted load, the clock session resizes them again on the first session's extraction and buffers clock pins over 400 um from their leaf driver, and the ECO stage then reads every clock pin's slew at typical, at most 120 ps
     - ``scripts/clock_slew.tcl`` in the ECO stage (its report ``clock_slew.rpt``), ``make check-clock-slew-c``, and sign-off's clocks check. Builds rel11 and rel12 after the first ECO session: 2 pins over, worst 0.144 ns; trial ct-4 after the clock session: worst 0.096 ns, none over. Open until a final database of C is read
   * - DC4
     - clock gating in synthesis would shrink the derived outline, so pins and TopMetal1 straps move and C no longer fits A's slot
     - serious
     - C starts from A's stitched database (die, core, rows, macros, pins and grid are A's); no synthesis clock gating; ``[frozen]`` keeps ports, pins, pin order, outline and TopMetal1 against A's final database
     - sign-off's frozen check on C: passed in run c-2 (5 of 5)
   * - DC5
     - the power split by class came from an older run's decap derivation, and 1,507 ungated ``sg13g2_buf_16`` alone would exceed the clock class
     - minor
     - the split measured by class with the workload's activity on A's release database: tree 20.47 mW (``sg13g2_buf_16`` 19.47 mW), flip-flops 17.57, SRAMs 15.17, logic 10.73, total 63.94 mW
     - ``make power-breakdown`` on A's and C's final databases (*Record: Stepping C*, section 1): A in build rel11 63.94 mW, C in run c-2 50.46 mW (tree 7.35 mW)
