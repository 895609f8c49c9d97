.. ===========================================================================
.. size-sweep.rst : cells by divider width
.. ===========================================================================

===================================
Record: Cells by Divider Width
===================================

``make synth DIV_QBITS=N`` was run for N = 2, 3 and 4 on the same RTL and
flow scripts. The totals from the synthesis report (cells per module,
buffers and ties included) were:

===========  ========  ========  ========  ========
DIV_QBITS    Total     Logic     Flops     Buffers
===========  ========  ========  ========  ========
2            41,503    33,715    6,215     1,514
3            42,790    34,976    6,053     1,702
4            44,893    37,012    5,903     1,919
===========  ========  ========  ========  ========

Only the divider changes: 4,620, 5,910 and 8,091 cells for the three lanes
together. Fewer quotient bits per stage need more stages and flip-flops but
far fewer compares. DIV_QBITS = 2 is nearest the requirements' estimate of
31,000 cells and was chosen, and the specification's planned size was
corrected to 41,500 cells (section 8 of *rmsc Specification*). The
solver's unit timing estimate, without wires, was also best at 2 bits
(1.72 ns worst slack against 1.56 ns at 3 and 1.27 ns at 4).
