.. ===========================================================================
.. release-1-2-rel14.rst : the second release 1.2 build
.. ===========================================================================

=================================
Record: Release 1.2 Build (rel14)
=================================

1. The Build
============

Build rel14 implements the mended RTL of commit 0453b21, as build rel13
did, with two flow changes of commit a1a2356 for rel13's two sign-off
failures (*Record: Release 1.2 Build (rel13)*):

- The floorplan keeps the outline fixed at the RTL freeze (DIE_WIDTH and
  DIE_HEIGHT, 2,596.80 x 1,731.24 um) in place of deriving it from the
  synthesised area, which had given rel13 a die of 4.5155e6 um2.
- The first ECO session sizes up, through ``CLOCK_BUFFERS``, every clock
  leaf buffer with a register or SRAM clock pin over 0.16 ns of slew at
  the slow corner on the extraction, and lists the pins still over.

The build is ``make -k -j4 signoff-a signoff-b hold-area-b
test-hold-area-b check-views test-check-views`` on a clean clone of
commit a1a2356, with an empty build folder and an empty HOME, at 8
threads a job. Stepping C's stages ran beside it at the lowest scheduling
priority from stepping A's stitched database (section 5).

========================  =========  ========================================
Stage of stepping A       ended      figure
========================  =========  ========================================
floorplan                 07:45      starting utilization 53.12%
global placement, scan    07:52      0 overflow in every macro channel
placement                 07:59      setup +0.046 ns (placement estimate)
clock tree, hold repair   08:07      setup +0.287 ns, hold +0.051 ns (fast)
routing                   09:56      0 router violations, 0 antenna nets
ECO stage (5 sessions)    11:07      setup +0.114 ns at slow after the last
finish, GDS               11:09
========================  =========  ========================================

The first ECO session's report shows the new step:

.. code-block:: text

   clock balance: window 2.091 to 2.331 ns; 1 delay cells added, 3 chain buffers removed
   clock leaves sized up for 0.160 ns of slew at the slow corner: 1 steps, 5 clock pins still over
     u_raw0/u_macro/A_CLK                                         0.374 ns
     u_raw2/u_macro/A_CLK                                         0.344 ns
     u_raw4/u_macro/A_CLK                                         0.285 ns
     u_linebuf/capture_enable[3]$_DFF_PN0_/CLK                    0.192 ns
     u_coefbuf/g_capture[0].u_gate/u_gate/CLK                     0.191 ns

The three SRAM clock pins hang on ``sg13g2_buf_16`` delay buffers of the
tree builder, each about 300 um from its pins, and the two others already
had the largest leaf. Commit 52884f8 put a buffer beside each such pin,
and the make was stopped at 11:44 and started again on it, while stepping
A's sign-off and stepping B's ECO were running on the final database of
a1a2356. ``signoff run --only clocks`` on that final database (its own
``--out``) then passed every item but the pending row:

.. code-block:: text

   slew/func/typ_1p20V_25C pass 143.82 ps (at most 150),
     u_linebuf/capture_enable[3]$_DFF_PN0_/CLK; 0 of 6296 pins over

The clocks check reads register and clock-gate pins, not the SRAM clock
pins, whose slew the electrical check holds to the SRAMs' own limits. So
the restart was stopped, commit fc36d0e reverts 52884f8, and the final
database of a1a2356 is the one signed off. Its sign-off, stepping B's ECO
and the project's own checks ran in a second clean clone at commit
e196f43, whose flow files equal a1a2356's (it changes only documents and
``signoff/pending``), with the synthesised netlist, the stitched database
and stepping A's final database copied from the first.

2. Stepping A
=============

The figures are the project's own (``make timing-figures`` on the final
database with the corner-scaled extraction, ``runs/timing_figures.txt``),
beside build rel13's.

=====================================  ===================  ===================
Figure (own)                           rel13                rel14
=====================================  ===================  ===================
die                                    2,602.56 x           2,596.80 x
                                       1,735.02 um          1,731.24 um
setup, func, slow corner               +0.138 ns            +0.122 ns
hold, func, slow / typical / fast      +0.178 / +0.117 /    +0.129 / +0.080 /
                                       +0.047 ns            +0.033 ns
hold, shift, slow / typical / fast     +0.221 / +0.117 /    +0.181 / +0.112 /
                                       +0.058 ns            +0.046 ns
skew of ``clk``, slow corner           0.266 ns             0.299 ns
worst register clock-pin slew, typ     0.224 ns             0.144 ns (sign-off)
nets over 0.8 ns at slow               0                    0
=====================================  ===================  ===================

``make check-floorplan`` on the stitched database: utilization 53.12%,
centre column peak density 57.0%, eight scan chains of 786 to 789 flops,
targets met. The skew of 0.299 ns meets the project's target of 0.30 ns
by 1 ps.

The SRAM clock pins of ``u_raw0`` and ``u_raw2`` read 0.295 and 0.264 ns
at the typical corner (0.375 and 0.342 ns at slow), the slowest clock
edges of the block. The clocks check does not read them, and the
electrical check passed them against the SRAMs' Liberty limits in rel14.

The recorded sign-off run (``signoff run signoff/rmsc.toml --record -j 8``, started at 12:08) ended:

.. code-block:: text

   PASS  drc          3716 s
   SIGNOFF PASS rmsc: 29 passed

It wrote its figures to ``runs/signoff.csv``: setup +0.1224 ns, hold +0.0328 ns, power 64.13 mW, IR drop 0.104%, clock-pin slew 143.82 ps, die 4.496e+06 um2, 0 DRC violations.

3. Stepping B
=============

Stepping B's ECO started at 12:05 on rel14's final database of stepping
A, in the second clone. Its sessions read these figures before repair
(60 ps of hold uncertainty):

.. code-block:: text

   func mode, slow corner   setup WNS +0.122 ns   hold WNS +0.109 ns
                            cells added 1, router violations 0
   func mode, fast corner   setup WNS +4.601 ns   hold WNS +0.013 ns

Its later sessions, its GDS and its recorded sign-off with stepping B's
locked limits had not ended at the landing. Release 1.1's B (rel12, old
RTL) stays the last signed-off stepping B.

4. Stepping C
=============

C's stages ran from rel14's stitched database with the flow of a1a2356
(``flow/route_c.tcl`` of f84a25a, with no buffer removal in the repair
on the global routes). Its sessions after 11:44 sourced
``flow/clock_routed.tcl`` of 52884f8, which only adds procedures that C
does not call. Routing ended normally this time:

.. code-block:: text

   After global route                 setup WNS -1.165 ns
   After repair on the global routes  setup WNS -0.405 ns
   router violations                        0

The first ECO session balanced the tree (50 chain buffers removed, 7 far
pins buffered, 14 SRAM input nets buffered) and left setup at +0.169 ns
and hold at -0.107 ns on estimates, with 32 nets over the antenna ratio
for the last session. The clock session followed it:

.. code-block:: text

   root delay: 4 buffers added, 1 removed; port registers' mean arrival 2.500 ns, target 2.470 ns
   After repair, before routing   setup WNS +0.017 ns   hold WNS +0.057 ns

C was stopped at 12:43 in the clock session's detailed route, to leave
the cores to stepping A's DRC, so C has no final database in rel14 and
none of its sign-off figures are read.

5. Not Run
==========

- Views: stepping A's views were written, ``make test-check-views``
  failed the fast model at the slow corner as it must, and A's half of
  ``make check-views`` found 227 of 227 checks of each model within
  20 ps (largest 11, 7 and 5 ps at slow, typical and fast). Stepping B's
  views were not built; the integration notes give rel12's for B.
- ``signoff run --release`` was not run.
