.. ===========================================================================
.. stepping-b.rst : stepping B ECO on stepping A's routed databases
.. ===========================================================================

===========================================
Record: Stepping B ECO (b-q2-e and b-q2-h)
===========================================

Stepping B's ECO stage (``make eco-b``) was first run on route-q2-e's final
database, while stepping A's closure went on, to size the ECO and to try
its sign-off configuration. Run b-q2-e is that ECO and its whole sign-off
run (``signoff run signoff/rmsc_b.toml --record``).

1. ECO
======

One session for each mode and corner (func slow, func fast, shift fast,
shift slow) repaired transitions to 0.8 ns and hold with 60 ps of
uncertainty on the extraction scaled to the corner. Stepping A's cells
were locked, and only the touched nets were routed again. The functional
mode at the fast corner took 82 delay cells, the shift mode at the fast
corner 7, and the slow sessions none.

A first try kept a 10% margin below the slew limit. It resized 21 of
stepping A's cells, 13 of which moved, so it was dropped: the repair now
works to the limit alone.

2. Figures
==========

The figures are those of the sign-off run of b-q2-e.

===============================  =======================================
Figure                           b-q2-e
===============================  =======================================
cells added                      89 (``sg13g2_dlygate4sd3_1``)
cells resized, moved, removed    0, 0, 0
nets routed again                236
ECO size                         0.17% of stepping A's 52,153 cells
hold-buffer area                 1,453.33 um2, 0.152% of 955,210.84 um2
worst transition                 0.7997 ns (slow, ``u_wint/_1268_/S0``,
                                 a net of stepping A)
setup, func slow / typ / fast    -0.1825 / +3.527 / +4.497 ns
hold, func slow / typ / fast     +0.177 / +0.103 / +0.0395 ns
hold, shift slow / typ / fast    +0.177 / +0.103 / +0.0456 ns
===============================  =======================================

Equiv against stepping A's final netlist, frozen (no change in any kept
item), electrical, DRC, LVS, routing and antenna passed. The run was
SIGNOFF OPEN on stepping A's own three items: rtl, slack (-0.1825 ns, the
u_qstat product path of route-q2-e, which the ECO does not touch; a
rerouted neighbour added 0.2 fF to its first net) and clocks.

The models of both steppings agreed with the full design within 11, 7 and
5 ps at the slow, typical and fast corners (``make check-views``), and the
fast model compared with the design at the slow corner failed as it must,
226 of 227 checks over.

3. Run b-q2-h
=============

Run b-q2-h is the stepping B ECO (``make eco-b``, 8 threads) on route-q2-h's
final database, at commit 941b1d5, with its recorded sign-off run. Since
stepping A's clock wires come from an ECO session, each B session that
changes a cell routes every clock net again (*Record: Closure of Stepping
A (route-q2-f to route-q2-h)*, section 6).

=====================  ==========  ========  =========  ==============
Session                Hold        Added     Resized    Detailed route
                       before                and moved
=====================  ==========  ========  =========  ==============
func, slow             +0.150      0         0          none
func, fast             +0.018      50        0          1,251 s
shift, fast            +0.047      1         0          779 s
shift, slow            +0.225      1         1 and 1    993 s
=====================  ==========  ========  =========  ==============

Hold is shown with 60 ps of uncertainty at the session's corner. The
shift-mode session at the slow corner found 12 pins of ``u_qstat`` at the
0.8 ns transition limit and resized their driver ``u_qstat/fanout23541``;
the larger cell did not fit its place, and legalisation moved it by one
site (0.48 um), with the warning FLW-0204.

Sign-off of ``signoff/rmsc_b.toml`` (``signoff 1.6d``, recorded in
``runs/signoff.csv``): SIGNOFF FAIL, 29 checks passed and frozen failed:

.. code-block:: text

   FAIL  frozen  6 of 7 items passed
                 fail placement: 1 changes: u_qstat.fanout23541
                 (was 908.16 914.76 MX, is 907.68 914.76 MX)

===============================  =======================================
Figure                           b-q2-h
===============================  =======================================
cells added, resized, moved      52, 1, 1; 0 removed
nets routed again                330 (sign-off's figure)
ECO size                         0.102% (goal at most 4%)
setup, func slow / typ / fast    +0.0812 / +3.7462 / +4.5320 ns
hold, func slow / typ / fast     +0.1768 / +0.1036 / +0.0422 ns
hold, shift slow / typ / fast    +0.2263 / +0.1220 / +0.0502 ns
transitions                      electrical passes at 0.8 ns
DRC, LVS, routing, antenna       clean
equiv with stepping A            passes
clock skew (sign-off's figure)   0.419 ns, slow corner
===============================  =======================================

Hold is timed with 60 ps of uncertainty. The miss stands in
``signoff/pending`` as ``rmsc_b:frozen:placement``.

A trial of the fix (b-t5: every stepping A cell marked dont_touch during
the repair, so that only buffers are added) stopped at once with RSZ-3006
(``Failed to insert buffer before loads``): a dont_touch cell's pins may
not be reconnected either, so no buffer can be put ahead of its loads.
The fix to make is to put a moved cell back at its size and place, mark
that cell alone dont_touch, and buffer its net; it is not yet written.
