.. ===========================================================================
.. release-1-1-build.rst : the release 1.1 build of all three steppings
.. ===========================================================================

=================================
Record: Release 1.1 Build (rel11)
=================================

1. The Build
============

Build rel11 is ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit b2b39e2, with an empty build folder and an empty HOME, at
8 threads a job on a machine of 15 cores and 47 GB. It started at 03:31
and make ended at 06:48 (3 h 17 min). Stepping C's stages ran beside
stepping A's from A's stitched database on, and stepping B's ECO and A's
views and own checks ran once A's final database existed.

Three things went wrong in it:

- Each of the three recorded sign-off runs stopped at once with
  ``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``: ``signoff run --release`` compares its
  figures with the recorded ones and may not record itself. Commit
  931f1d9 gives the release runs targets of their own (``make release``)
  and takes ``SIGNOFF_FLAGS`` out. The recorded runs and the release runs
  of section 2 were started by hand in the build's checkout, each with its
  target's command (``signoff run signoff/NAME.toml --record -j 8``, then
  ``signoff run signoff/NAME.toml --release -j 8 --out
  build/signoff-release/NAME``), on the build's databases.
- Stepping C's last ECO session stopped with ``[ERROR FLW-0137] clock net
  clknet_leaf_1_clk changed its pins while its wire was fixed``: its
  antenna repair had put a diode on a leaf clock net whose wire the
  session held fixed, and the router leaves a fixed net's new pin open.
  Commits 91c2926 and d3ea19b route such nets again after each antenna
  repair (section 3).
- ``make check-views`` (the view checks of steppings A and B) did not run,
  since its prerequisite ``views`` includes stepping C's views.

Between b2b39e2 and 91c2926 the commits change the Makefile's sign-off
and release recipes, ``flow/stepping_b.mk`` (the release target),
``flow/stepping_c.mk``, ``flow/eco_c.tcl``, the specification, the README
and a record. None of them is an input of a stage of steppings A or B,
whose stage hashes are of the stage scripts, constraints, input databases
and make variables, so steppings A and B are what a build of 91c2926
gives too.

2. Steppings A and B
====================

Both recorded sign-off runs gave SIGNOFF PASS, and both release runs
passed:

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

Stepping B's ECO added 61 hold buffers and delay cells of 987.03 um2,
0.103% of the standard-cell area (``make hold-area-b``). The recorded runs
took 38 min (A) and 33 min (B), side by side with stepping C's ECO; A's
release run took 14 min.

Against release 1.0 (route-q2-i and b-q2-i), A's setup slack is
0.031 ns better and its fast functional hold 0.002 ns better; B's hold
is 0.004 ns better and its ECO 0.035 points larger. Release 1.0's
figures cannot be rebuilt exactly, since global placement now orders its
tie cells by name (*Record: Corrections to Release 1.0*, section 3).

3. Stepping C
=============

The tree stage gave, on the placement estimate at the slow corner,
registers from 2.393 to 2.654 ns (skew 0.261 ns), a port registers' mean
of 2.500 ns and hold met in both modes at both corners (worst
+0.050 ns), the same as trial ct-1 on c-2's placed database.

The first ECO session:

::

    leaf buffers resized: 70
    clock balance: window 2.175 to 2.415 ns; 10 delay cells added, 5 chain
      buffers removed; sinks from 2.174 to 2.530 ns, 2.089 to 2.613 ns before
    leaf buffers resized after balancing: 10
    root delay: 2 buffers added, 0 removed; port registers' mean arrival
      2.457 ns, 2.269 ns before, target 2.470 ns
    power recovery: cell area 2476251 to 2469928 um2
    SRAM input nets over 0.30 ns: 33 buffers inserted

Its clock-pin slew at typical on its extraction missed the 120 ps target
on two pins:

::

    clock pins                   6290
    worst slew, ns              0.144
    pins over the limit             2
    u_linebuf/capture_enable[4]$_DFF_PN0_/CLK           0.144
    u_coef1/u_macro/A_CLK                               0.124

A scratch session on that database at the typical corner traced both.
``capture_enable[4]`` is driven by an ``sg13g2_buf_16`` wire buffer
(``u_linebuf/wire27226``) with 0.043 ns at its input, so the slew is in
the leaf wire to the far line-buffer capture registers, which no driver
size mends. The ``u_coef1`` SRAM clock pin is driven by an
``sg13g2_buf_4`` that the balancing put ahead of it (0.024 ns at its
input); the leaf sizing after the balancing judged that buffer's new net
on the placement estimate, which reads short for wires into SRAM pins, as
it does for the SRAM data inputs.

The fifth session stopped as section 1 says. It was run again by hand
from the build's fourth-session database (``eco_shift_fast``) with the
recipe's own command (``c_eco_session`` from ``eco_shift_fast`` to
``eco``, functional mode, slow corner). The first try, with the flow of
91c2926, repeated the session's detailed route (35 violations left from
its fifth iteration to its 22nd, none after the 23rd) and then stopped
with a segmentation fault in ``odb::dbWire::destroy`` after
``repair_antennas`` had inserted 74 diodes: the repair had already taken
off the wire of a fixed clock net that gained a diode. Commit d3ea19b
destroys only a wire that is still there, and the second try ran with it.
The four earlier sessions ran no code that these commits change, since
the antenna repair runs in the last session only.

The second try finished its detailed route and antenna rounds (the last
round: 1 net over the ratio, 1 diode, 0 fixed clock nets with new pins,
router violations 5 then 0, antenna violations 0) and then stopped in
``release_clock_wires`` with ``invalid command name "NULL"``: a fixed
clock net had lost its wire in the antenna repair without gaining a pin,
so it stayed on the fixed list with no wire to mark ROUTED again. Neither
try left a final database, so build rel11 has no final database, views
or sign-off of stepping C; its last sign-off is still run c-2's
(*Record: Stepping C*, section 4). The procedure that routes changed
clock nets again must also take off the fixed list every net whose wire
the antenna repair removed; that is not done.
