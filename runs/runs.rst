.. ===========================================================================
.. runs.rst : table of implementation runs of rmsc
.. ===========================================================================

=========
rmsc Runs
=========

1. Table
========

The place runs were made by ``make place`` and their figures are at the
slow corner (1.08 V, 125 C) with 5% derates and wires estimated from
placement; hold is not timed before the clock tree. Run route-q2-a went on
to GDS (``make final``), and its figures are signoff's, from extracted
parasitics: setup at the slow corner, worst hold -0.313 ns (shift mode,
slow corner), DRC from the kit's deck, and 925,760 um2 of cells after
routing. Run route-q2-b is the same flow after one more antenna round and a
timing repair on the global routes; sign-off judged only placement,
routing, antenna, slack, clocks and electrical on it (hold -0.127 ns in
func and -0.307 ns in shift mode; antennas clean). Run route-q2-c is the
flow with port and SRAM read buffers, repairs with one corner loaded and
the ECO stage, judged by a whole recorded sign-off run (worst hold
+0.012 ns). Run route-q2-d is the same flow with the register file's reset
fix and the ECO margins; its global route needed lower layer adjustments
after 943 overflows at 0.65, 0.5 and 0.15 (its placement estimate showed 22
in the ``u_raw1`` channel), and its figures are from a sign-off run stopped
before DRC. Run route-q2-e is route-q2-d's routed database through the ECO
stage with corner-scaled parasitics, judged by a whole recorded sign-off
run.

============  =========  ========  ========  ========  =========  =======  ========  ===========
Run           DIV_QBITS  Stage     WNS (ns)  TNS (ns)  Overflow   DRC      Cells     Start util.
============  =========  ========  ========  ========  =========  =======  ========  ===========
place-q3-a    3          placed    -3.253    -275.7    not read   -        50,347    52.98%
place-q3-b    3          placed    -7.553    -327.4    3,354      -        not read  not read
place-q3-c    3          placed    -0.088    -0.620    729        -        not read  not read
place-q3-d    3          placed    -0.040    -0.079    0          -        not read  not read
place-q3-e    3          placed    -0.045    -0.123    0          -        42,790    53.04%
place-q2      2          placed    -0.087    -0.257    0          -        41,503    52.97%
route-q2-a    2          GDS       -1.204    -34.51    0          clean    41,503    52.97%
route-q2-b    2          GDS       -0.706    -3.477    0          not run  41,503    52.97%
route-q2-c    2          GDS       -0.177    -0.664    0          clean    41,503    52.97%
route-q2-d    2          GDS       -0.263    -0.630    0          not run  41,595    52.99%
route-q2-e    2          GDS       -0.182    -0.182    0          clean    41,595    52.99%
eco-q2-e      2          ECO       +0.053    0.000     0          0 (dr)   41,595    52.99%
rtl-t1        2          scan      not run   not run   not run    -        41,591    53.09%
place-t1      2          placed    -0.009    -0.009    0          -        41,591    53.09%
route-t1      2          route     -1.007    -1.075    0          not run  41,591    53.09%
route-q2-f    2          ECO (1)   -0.234    not read  0          0 (dr)   41,591    53.09%
route-t2      2          ECO (1)   -0.163    -0.223    0          0 (dr)   41,591    53.09%
b-q2-e        2          GDS (B)   -0.183    -0.183    0          clean    41,595    52.99%
eco-t2        2          ECO (2)   not read  not read  0          stopped  41,591    53.09%
eco-t3        2          ECO (2)   not read  not read  0          0 (dr)   41,591    53.09%
eco-t4        2          ECO (3)   not read  not read  0          0 (dr)   41,591    53.09%
route-q2-g    2          GDS       +0.087    0.000     0          clean    41,591    53.09%
route-q2-h    2          GDS       +0.080    0.000     0          clean    41,591    53.09%
b-q2-h        2          GDS (B)   +0.081    0.000     0          clean    41,591    53.09%
balance-t1    2          ECO (1)   +0.017    0.000     0          0 (dr)   41,591    53.09%
b-fix-t1      2          ECO (B)   not read  not read  0          0 (dr)   41,591    53.09%
route-q2-i    2          GDS       +0.089    0.000     0          clean    41,591    53.09%
b-q2-i        2          GDS (B)   +0.088    0.000     0          clean    41,591    53.09%
b-fix-t2      2          ECO (B)   +0.088    0.000     0          0 (dr)   41,591    53.09%
clock-t3      2          ECO (1)   not read  not read  0          0 (dr)   41,591    53.09%
clock-t4      2          ECO (1)   not read  not read  0          0 (dr)   41,591    53.09%
clock-t5      2          ECO (2)   not read  not read  0          0 (dr)   41,591    53.09%
det1          2          tree      not read  not read  0          -        41,591    53.09%
tree-t1       2          tree (C)  not read  not read  -          -        41,591    53.09%
tree-t2       2          tree (C)  not read  not read  -          -        41,591    53.09%
tree-t3       2          tree (C)  not read  not read  -          -        41,591    53.09%
tree-t4       2          tree (C)  +0.381    0.000     -          -        41,591    53.09%
tree-t5       2          tree (C)  +0.427    0.000     -          -        41,591    53.09%
c-1           2          route     stopped   stopped   0          stopped  41,591    53.09%
c-2           2          GDS (C)   +0.038    0.000     0          clean    41,591    53.09%
c-3           2          ECO (C)   +0.092    0.000     0          0 (dr)   41,591    53.09%
ct-1          2          tree (C)  +0.459    0.000     -          -        41,591    53.09%
ct-2          2          ECO (C)   not read  not read  0          stopped  41,591    53.09%
rel11-a       2          GDS       +0.120    0.000     0          clean    41,591    53.09%
rel11-b       2          GDS (B)   +0.114    0.000     0          clean    41,591    53.09%
rel11-c       2          ECO (C)   stopped   stopped   0          stopped  41,591    53.09%
rel12-a       2          GDS       +0.120    0.000     0          clean    41,591    53.09%
rel12-b       2          GDS (B)   +0.114    0.000     0          clean    41,591    53.09%
rel12-c       2          ECO (C)   stopped   stopped   0          stopped  41,591    53.09%
ct-3a         2          ECO (C)   not read  not read  0          0 (dr)   41,591    53.09%
ct-3b         2          ECO (C)   not read  not read  0          0 (dr)   41,591    53.09%
ct-3c         2          ECO (C)   not read  not read  0          0 (dr)   41,591    53.09%
ct-4          2          ECO (C)   -0.109    not read  0          0 (dr)   41,591    53.09%
rel13-a       2          GDS       +0.138    0.000     0          running  41,569    not read
rel13-b       2          GDS (B)   not read  not read  0          running  41,569    not read
rel13-c       2          route C   stopped   stopped   not read   stopped  41,569    not read
ct-5          2          route C   -0.442    -5.075    not read   running  41,569    not read
rel14-a       2          GDS       +0.122    0.000     0          clean    41,569    53.12%
rel14-b       2          ECO (B)   not read  not read  0          running  41,569    53.12%
rel14-c       2          ECO (C)   +0.017    0.000     0          stopped  41,569    53.12%
rel15-a1      2          GDS       +0.117    0.000     0          stopped  41,546    53.12%
rel15-a       2          GDS       +0.113    0.000     0          clean    41,546    53.12%
rel15-b       2          GDS (B)   +0.096    0.000     0          clean    41,546    53.12%
============  =========  ========  ========  ========  =========  =======  ========  ===========

The limit at placement is -0.485 ns (5% of the period) in functional mode.

The rows from eco-q2-e on belong to the closure of stepping A and to
stepping B (*Record: Closure of Stepping A (route-q2-f to route-q2-h)*, *Record:
Stepping B ECO (b-q2-e and b-q2-h)*). eco-q2-e is the new ECO stage on route-q2-e's
routed database, timed by sign-off's slack check; rtl-t1 is the rtl check
on a database of the new synthesis; place-t1 and route-t1 are the trials of
the SRAM port registers, channels and decap (route-t1 stopped during
antenna repair); route-q2-f is the whole flow from a clean checkout, which
stopped in the ECO stage's second session (figures of its first session's
database, by sign-off's slack check); route-t2 is route-q2-f's databases
from the clock tree on with the route stage's repair by sizing alone
(figures of the extraction before its first ECO session); b-q2-e is the
stepping B ECO with its whole sign-off run. eco-t2 to eco-t4 are ECO
sessions on route-t2's databases that found why a second session's
detailed route failed; route-q2-g is the whole flow with that fix, from a
clean checkout (its hold at the fast corner missed by 0.023 ns); route-q2-h
is route-q2-g's routed database through the corrected ECO stage, with its
whole sign-off run (*Record: Closure of Stepping A (route-q2-f to
route-q2-h)*, sections 7 and 8); b-q2-h is the stepping B ECO on
route-q2-h's database with its whole sign-off run, where frozen placement
failed on one moved cell. balance-t1 is the first ECO session with the
clock balancing on the routed tree, on route-q2-h's routed database
(figures of its extraction by ``make timing-figures`` at the slow corner),
and b-fix-t1 is stepping B's slow shift-mode session with moved cells put
back, on b-q2-h's input to that session; route-q2-i is the whole flow with
both, built in one build folder from empty, and b-q2-i its stepping B ECO,
each with its whole sign-off and release runs (*Record: Release 1.0*).
b-fix-t2 is stepping B's fast functional session with stepping A's cells
locked during the repair, on b-q2-i's input; clock-t3 to clock-t5 are ECO
sessions on route-q2-i's routed database without and with the clock
wires held fixed; det1 is a clean build of the flow through the tree
stage, compared with route-q2-i's folder stage by stage (*Record:
Corrections to Release 1.0*). tree-t1 to tree-t5 are stepping C's tree
stage on its placed database (figures on the placement estimate, setup
after the four hold sessions where they ran); c-1 routed tree-t4's tree
and was stopped; c-2 is stepping C to GDS with its whole sign-off run, and
c-3 its ECO stage again with the fixes that c-2 called for (figures of its
first session before routing) (*Record: Stepping C*). ct-1 is stepping
C's tree stage on c-2's placed database and ct-2 c-2's third ECO session
with the SRAM input buffering, stopped in its detailed route (*Record:
Stepping C*, section 6). rel11-a, rel11-b and rel11-c are steppings A, B
and C of the release 1.1 build, from an empty build folder; A and B each
with its whole recorded sign-off and release runs, C stopped in its last
ECO session (*Record: Release 1.1 Build (rel11)*). rel12-a, rel12-b and
rel12-c are the same three in the second release 1.1 build, C stopped by
hand in its third ECO session (*Record: Release 1.1 Build (rel12)*).
ct-3a to ct-3c and ct-4 are
stepping C's first ECO session and clock session on build rel12's routed
database of C, with the balancing changes of *Record: Stepping C*,
section 7 (ct-4's setup on the clock session's estimate). rel13-a,
rel13-b and rel13-c are the three steppings built from the RTL of commit
0453b21 (rel13-a's setup from ``make timing-figures``; the DRC of rel13-a and
rel13-b was still running when the table was written), and ct-5 is C's
routing stage again with ``flow/route_c.tcl`` (its figures after the
repair on the global routes) (*Record: Release 1.2 Build (rel13)*).
rel14-a to rel14-c are the build with the outline fixed at the RTL freeze
(rel14-a's setup from ``make timing-figures``, rel14-c's after the clock
session's repair on estimates, before its route) (*Record: Release 1.2
Build (rel14)*). rel15-a1 is the first final database of build rel15
(the RTL of commit 69e76bb), which failed sign-off's electrical check on
one SRAM input pin, its setup from ``make timing-figures``; rel15-a and
rel15-b are the same build after the ECO stage of commit ebf0749, with
sign-off's setup (*Record: Release 1.2 Build (rel15)*). "dr" marks the
router's own count.

2. Records
==========

The runs that decided something have a record of their own: *Record:
First Placements (q3)* for place-q3-a to place-q3-d, *Record: Cells by
Divider Width* for the choice of DIV_QBITS, and *Record: Placement at
DIV_QBITS 2* for the current placed database, and *Record: First Pass to
GDS (route-q2-a)* for the first whole sign-off run, and *Record: Second Pass to GDS
(route-q2-c)* for the second, and *Record: Third Pass to GDS (route-q2-e)*
for route-q2-d and route-q2-e, *Record: Closure of Stepping A (route-q2-f to
route-q2-h)* for the closure trials and runs route-q2-f to route-q2-h,
*Record:
Stepping B ECO (b-q2-e and b-q2-h)* for stepping B, and *Record: Release
1.0* for the trials balance-t1 and b-fix-t1 and the whole runs of the
release, *Record: Corrections to Release 1.0* for b-fix-t2, clock-t3 to
clock-t5 and det1, *Record: Stepping C* for tree-t1 to tree-t5, runs
c-1 to c-3 and trials ct-1 to ct-4, and *Record: Release 1.1 Build
(rel11)* and *Record: Release 1.1 Build (rel12)* for the release 1.1
builds, and *Record: Release 1.2 Build (rel13)* for the build of the
mended RTL and trial ct-5, and *Record: Release 1.2 Build (rel14)* for
its second build, and *Record: Release 1.2 Build (rel15)* for the build of
the RTL of commit 69e76bb. The mutants that the
testbench leaves are in *Record: Surviving Mutants*.
