.. ===========================================================================
.. release-1-1-rel12.rst : the second release 1.1 build
.. ===========================================================================

=================================
Record: Release 1.1 Build (rel12)
=================================

1. The Build
============

Build rel12 is ``make -k -j3 signoff`` on a clean clone of commit d6e9259,
with an empty build folder and an empty HOME, at 8 threads a job, on a
new machine of the same kind (15 cores, 47 GB). It started at 14:38.
Commit d6e9259 differs from build rel11's b2b39e2 in the release targets
(931f1d9), stepping C's ECO script (91c2926, d3ea19b and d6e9259) and the
prerequisites of ``make check-views``, which now takes steppings A's and
B's views only. None of these is an input of a stage of stepping A or B.

Trial ct-3 (*Record: Stepping C*, section 7) ran beside the build from
15:44 with 8 threads of its own, and trial ct-4 from 18:15. Both slowed
stepping C's ECO sessions, which took about 50 minutes each against the
build's share of the cores.

Stepping C's job was stopped by hand at 18:13 in its third ECO session
(``eco_shift_slow``), since its three remaining sessions, finish, views,
checks and sign-off could not end before this record had to be written, and
commit 2f40b25 changes its ECO stage (the clock session). Build rel12
therefore has no final database of stepping C either, and the fix of
d6e9259 for the last session's clock wires was not reached. make went on
with the other targets (``-k``) and ended at 19:00 with status 2, the
stopped target of C its only failure (4 h 22 min).

2. Steppings A and B
====================

Stepping A's recorded sign-off gave SIGNOFF PASS with 29 checks, and it
left ``runs/signoff.csv`` unchanged: every recorded figure of stepping A
equals build rel11's. The figures below are sign-off's, from the recorded
runs.

====================================  ===============  ===============
Figure (sign-off)                     A                B
====================================  ===============  ===============
recorded run                          PASS, 29 checks  PASS, 30 checks
release run                           PASS, 30 checks  PASS, 31 checks
setup, slow corner                    +0.1201 ns       +0.1142 ns
hold, func, slow / typical / fast     +0.168 / +0.107  +0.209 / +0.117
                                      / +0.032 ns      / +0.051 ns
hold, shift, slow / typical / fast    +0.231 / +0.121  +0.230 / +0.117
                                      / +0.049 ns      / +0.051 ns
skew of clk, slow corner              0.259 ns         0.259 ns
clock-pin slew, typical corner        68.8 ps          68.8 ps
workload power, typical corner        64.19 mW         64.21 mW
utilisation after routing             57.52%           57.54%
static IR drop                        0.125%           0.125%
ECO cells (B)                         -                0.118%
====================================  ===============  ===============

Stepping B's recorded sign-off gave SIGNOFF PASS with 30 checks and left
``runs/signoff.csv`` unchanged as well. Its ECO added 61 hold buffers and
delay cells of 987.03 um2, 0.103% of the standard-cell area (``make
hold-area-b``). Stepping A's release run passed with 30 checks.
Stepping B's release run passed with 31 checks.

The release runs were started by hand in the build's checkout with the
targets' commands (``signoff run signoff/NAME.toml --release -j 8 --out
build/signoff-release/NAME``) once each recorded run had ended, while
make was still running other targets, so that two makes would not
evaluate the same stage stamps at once.

3. Views of Steppings A and B
=============================

``make check-views`` ran in the build for the first time since release
1.0. All 227 port checks of each model agree with the design within
20 ps. The largest differences:

==========  ==========  ==========  ==========
Stepping    slow        typical     fast
==========  ==========  ==========  ==========
A           9 ps        5 ps        3 ps
B           9 ps        5 ps        3 ps
==========  ==========  ==========  ==========

Each is the setup and hold of ``s_axil_awvalid``. The shortest
clock-to-output of the AXI4-Lite handshake outputs, which the models do
not carry, lies below the model's by up to 0.898 ns at slow, 0.505 ns at
typical and 0.312 ns at fast (``s_axil_awready``, stepping A; stepping B
within 2 ps). The integration notes give these figures (*rmsc
Integration Notes*, section 8.3).

4. Stepping C
=============

C's placement, tree and routing stages gave the same figures as build
rel11's, and its first ECO session wrote the same report lines and the
same clock-pin slew (2 pins over 120 ps, worst 0.144 ns at typical). On
that session's extraction the registers arrive between 2.334 and
2.708 ns at the slow corner (0.373 ns of skew) with the port registers'
mean at 2.467 ns. The second session (fast corner) ended normally; the
third was stopped as section 1 says.
