.. ===========================================================================
.. release-1-2-rel13.rst : the release 1.2 build
.. ===========================================================================

=================================
Record: Release 1.2 Build (rel13)
=================================

1. The Build
============

Build rel13 implements the RTL of commit 0453b21, which mends two defects
found in every stepping (*rmsc Specification*, section 11):

- the discard after an error ended 6 clocks before 6 line periods, because
  ``rmsc_in`` took the line period less one for the period;
- an assertion of ``axil_rst_n`` or ``rst_n`` reached the load enables and
  data of the registers that the other clock domain reads (CTRL, EPSILON
  and the STATUS clear in the register file; STATUS, BUSY and FRAME_COUNT
  in the core).

The RTL change gives a new synthesis, so steppings A and B were built
again from it by the flow, not patched by an ECO. The build is ``make -k
-j2 signoff-a signoff-b hold-area-b test-hold-area-b check-views
test-check-views`` on a clean clone of commit f2c6504, with an empty
build folder and an empty HOME, at 8 threads a job. Commit f2c6504 also
makes stepping B's sign-off include stepping B's locked limits (60 ps of
hold uncertainty on every clock and 0.8 ns transitions), where it had
read stepping A's 40 ps and 1.2 ns.

Stepping C's stages ran beside them at the lowest scheduling priority,
from stepping A's stitched database. Its routing stage stopped in the
repair on the global routes with GRT-0229 (a vertical edge usage of 65535
against a limit of 2800, an underflow of the global router's count) after
the repair had removed 59 buffers and resized 666 cells. Commit f84a25a
routes C without buffer removal in that repair (``flow/route_c.tcl``), and
trial ct-5 ran C's routing stage with it on rel13's database of C's tree.

The make was restarted once by hand with ``-j4`` in place of ``-j2`` when
stepping A's finish stage began (05:46), so that stepping A's sign-off,
stepping B's ECO and the views could run side by side. The finish stage
ran again from its unchanged input; no other stage was redone.

2. Tests of the Mended RTL
==========================

Each defect has a test that fails on the RTL before commit 0453b21 and
passes on it. CI runs both.

=======================================  ======================  ======================
Test                                     RTL before 0453b21      RTL of 0453b21
=======================================  ======================  ======================
``rmsc_in`` unit bench, unit-tests       77 passed, 8 failed     85 passed, 0 failed
four-state netlist check, xcheck-edge    177 passed, 112 failed  289 passed, 0 failed
=======================================  ======================  ======================

The unit bench's eight failures are the frames 618 to 623 clocks after a
gap error, a FLUSH error and a first-line error, which the old RTL took.
The netlist check's failures are CTRL, EPSILON, the shadow copy,
FRAME_COUNT and BUSY unknown at the edge of the assertion. ``make
test-xcheck-edge`` shows the netlist check failing one edge later, where
the delayed reset itself is unknown, and on a netlist whose load request
flag is put back on the asynchronous reset and whose FRAME_COUNT takes the
unstaged step. The locked top-level bench passed 14 of 14 on the new RTL,
coverage passed its three items (99.8% of lines, 98.1% of branches) and the
mutants check caught 26 of 30 and 19 of 20, with the same five survivors
as before (*Record: Surviving Mutants*).

STATUS, BUSY and FRAME_COUNT now follow their events by three ``clk``
cycles, and a read at the ``aclk`` edge after a STATUS clear still
returns the bits before it (*rmsc Interface*, sections 2 and 3).

3. Stepping A
=============

The stages of stepping A ran as in release 1.1 on the new synthesis
(41,569 cells, against 41,591 before the mend). The figures below are the
project's own (``make timing-figures`` on the final database with the
corner-scaled extraction, *rmsc Runs*, ``runs/timing_figures.txt``),
beside build rel12's.

=====================================  ===================  ===================
Figure (own)                           rel12 (old RTL)      rel13
=====================================  ===================  ===================
setup, func, slow corner               +0.120 ns            +0.138 ns
hold, func, slow / typical / fast      +0.168 / +0.107 /    +0.178 / +0.117 /
                                       +0.032 ns            +0.047 ns
hold, shift, slow / typical / fast     +0.231 / +0.121 /    +0.221 / +0.117 /
                                       +0.049 ns            +0.058 ns
skew of ``clk``, slow corner           0.259 ns             0.266 ns
nets over 0.8 ns at slow               1 (0.807 ns)         0 (worst 0.794 ns)
=====================================  ===================  ===================

The recorded sign-off run failed on the clocks check alone, in both
modes:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 368 s
           fail slew/func/typ_1p20V_25C: 223.99 ps (at most 150),
           u_linebuf/capture_enable[4]$_DFF_PN0_/CLK; 2 of 6296 pins over

The two pins are the clock pins of ``u_linebuf/capture_enable[4]``
(224 ps) and ``u_linebuf/capture_enable[3]`` (185 ps), the capture
enables of two SRAMs of the east stack. One leaf,
``u_linebuf/clock_leaf26596`` (``sg13g2_buf_4``), drives both: it stands
beside ``capture_enable[3]`` and about 80 um east and 223 um north of
``capture_enable[4]``. A timing probe on the final database and
extraction at the typical corner, with the leaf replaced by a larger
cell and the wires left as they are, gave these slews:

==================  ==============  ==============  ==============
Leaf                capture_enable  capture_enable  leaf input
                    [4]             [3]
==================  ==============  ==============  ==============
``sg13g2_buf_4``    224 ps          185 ps          30 ps
``sg13g2_buf_8``    159 ps          96 ps           32 ps
``sg13g2_buf_16``   128 ps          44 ps           36 ps
==================  ==============  ==============  ==============

So an ECO that resizes the leaf to ``sg13g2_buf_16`` is expected to clear
the check. It has not been run, and neither has the sign-off of A and B
after it. The release 1.1 layout (rel12) had no pin over 150 ps (worst
68.8 ps); the new synthesis moved the registers and the tree builder
grouped these two into one leaf. Why the builder took a pair 300 um apart
into one leaf was not traced.

The run also failed the goals check on the die area:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/max: 4.5155e+06 (at most 4.5e+06)
   SIGNOFF FAIL rmsc (not signed off): 27 passed; failed: clocks, goals

The floorplan stage sizes the die from the synthesised cell area at 53%
starting utilisation, and the mended RTL's synthesis gave a die of
2,602.56 x 1,735.02 um, where the outline is fixed at the RTL freeze
(2,596.80 x 1,731.24 um, 4.4957e6 um2). The floorplan must keep the
frozen outline, which stepping C's slot needs as well. That change has not
been made. The 27 other checks passed (DRC clean, power 63.95 mW, setup
+0.1383 ns, hold +0.0466 ns), and the run wrote its figures to
``runs/signoff.csv``. Its DRC was still running.

4. Stepping B
=============

Stepping B's ECO ran on rel13's stepping A and its recorded sign-off with
stepping B's locked limits started at 06:30. By the time this record was
written, every check that had ended passed except clocks, which fails on
the same two pins as stepping A's, since stepping B keeps A's clock tree:
lock, design, size, structure, bench, placement, parasitics, electrical
(at 0.8 ns), equiv, slack (at 60 ps of hold uncertainty on every clock),
crossings, corners, coverage, antenna, grid, constrained, exceptions, sdc,
macros, gatesim, frozen, power, mutants, routing, ir, rtl and lvs. Its DRC
was still running.

5. Stepping C
=============

Section 1 gives the stop of C's routing stage. Trial ct-5 ran that stage
again with ``flow/route_c.tcl`` on rel13's database of C's tree. The
repair on the global routes then removed no buffer and ended normally:

.. code-block:: text

   After global route                 setup WNS -0.980 ns
   After repair on the global routes  setup WNS -0.442 ns

Its detailed routing was still running when this record was written.

6. Not Run
==========

- The views of rel13 were being written and checked by ``make
  check-views`` when this record was written; the integration notes still
  give build rel12's figures.
- ``signoff run --release`` was not run, since neither stepping passes.
