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

=====  ===========================================  ========  ==================================================  =============================================
Id     Failing case                                 Severity  Fix                                                 Covered by
=====  ===========================================  ========  ==================================================  =============================================
DR1    flat white 1000, colour 600, EPSILON > 0     serious   offset = (SC - g SW) / 2N in pixel units; eps       model unit tests (flat cases); bench run
       gave 1200: offset in two-pixel units, eps               scaled by 4N^2 (specification 3.4)                  ``numerics`` (flat_600, flat_4095)
       a quarter of its weight
DR2    only ``axil_rst_n`` released: ``aclk``       serious   third synchroniser on ``clk`` from ``rst_n`` OR     bench run ``axil_first``
       never starts, or starts with a runt                    ``axil_rst_n`` resets the divider alone
DR3    EPSILON 0, clipped flat white: divisor 0,    serious   g = 0 where D = 0 (specification 3.4)               model unit tests; bench run ``numerics``
       gain and offset saturate, out 4078                                                                          (clip_eps0)
DR4    ``axil_rst_n`` near the shadow load gives   minor     cross-domain registers reset synchronously; shadow  bench runs ``axil_reset``, ``core_reset``
       a mixed EPSILON for a frame                            load only while the register file is out of
                                                              reset; events cross as held levels
DR5    no DIV_QBITS value near 31,000 cells         serious   normalised divider operands (16-bit divisor);       per-unit cell counts of the first synthesis at
                                                              size decided by the first synthesis                 DIV_QBITS 2, 3, 4 (runs/)
DR6    outline from too small a cell area           serious   outline computed by the floorplan script from the   utilization script on the floorplan
                                                              synthesised area with scan flops and the macros
DR7    two macros on one 60 um channel overflow     serious   every macro faces south into a channel of its own   global-route congestion at placement; layout
                                                                                                                   picture (runs/)
DR8    whole 3% IR drop given to the block          minor     2% block, 1% chip TopMetal2 grid (integration       signoff ``ir`` with feed points at the stated
                                                              notes, section 6)                                   TopMetal2 crossings
DR9    SRAM read budget from optimistic figures     minor     capture flop at the macro pins; SRAM clocks may     placed and signed-off timing of the SRAM read
                                                              be advanced                                         paths (runs/)
=====  ===========================================  ========  ==================================================  =============================================

The second review's findings are listed with their cover.

=====  ===========================================  ========  ==================================================  =============================================
Id     Failing case                                 Severity  Fix                                                 Covered by
=====  ===========================================  ========  ==================================================  =============================================
R1     red edge: white 3900 / red 900 beside        serious   offset stored about white mid-scale:                model unit test (red edge); bench run
       3100 / 1700 gives g = -1 and offset 4800,              o = C mean - g (W mean - 2048), range -2048..6140   ``numerics`` (edge_red)
       saturated to 4092, 708 codes too dark
R2     asynchronously asserted reset used as a      serious   cross-domain registers and the shadow-load enable   bench runs ``axil_reset`` and ``core_reset``;
       synchronous reset changes at D near an                 take the synchroniser output delayed by two more    structure in ``rmsc_rst_sync``
       edge; partial shadow load                              flops; AXI readies low until it releases
R3     a one-``aclk`` STATUS clear seen at two      serious   the core acts on the clear only in the first of     bench run ``status_clear``: the error is swept
       ``clk`` edges erases an error set at the               the two ``clk`` cycles; a set in that cycle wins    across both edges of the clear, and an error
       first                                                                                                      of a pair sampled at the accepting edge must
                                                                                                                  stay set (fails on a clear taken in both
                                                                                                                  cycles)
=====  ===========================================  ========  ==================================================  =============================================
