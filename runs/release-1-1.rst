.. ===========================================================================
.. release-1-1.rst : corrections to release 1.0 found on the way to 1.1
.. ===========================================================================

==================================================================
Record: Corrections to Release 1.0 (b-fix-t2, clock-t3 to t5, det)
==================================================================

1. Stepping A Cells Moved in Stepping B's Session (b-fix-t2)
============================================================

In run b-q2-i the fast functional session of stepping B put back five
stepping A cells (FLW-205): a tie cell and a read buffer of ``u_raw4`` and
three decap cells. An instrumented copy of the session on b-q2-i's input
compared every cell with its start after each command:

::

    PROBE before_repair_timing: 0 stepping A cells differ
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    PROBE after_repair_timing: 5 stepping A cells differ
    PROBE   u_raw4/_6__1 {sg13g2_tielo 1851360 1107540 R0} -> {sg13g2_tielo 1861920 1107540 R0}
    PROBE   u_raw4/sram_read_buffer_41520524 {... 1835520 1107540 R0} -> {... 1838400 1107540 R0}

A stack trace at the placer's entry showed the caller: the hold repair
updates parasitics, and inside ``global_route -start_incremental`` that
update runs the detailed placer on every unlocked cell
(``GlobalRouter::updateDirtyRoutes`` from ``RepairHold::makeHoldDelay``).
The script locked stepping A's cells only around its own legalisation. It
now locks them before the incremental route starts and unlocks them after
the repair (commit b4f79cc). The session again on b-q2-i's input (trial
b-fix-t2, 4 threads):

======================================  ===============  ===============
Figure                                  b-q2-i           b-fix-t2
======================================  ===============  ===============
cells put back (FLW-205)                5                0
cells added / resized / moved           42 / 0 / 0       42 / 0 / 0
nets routed again, router violations    84, 0            84, 0
hold WNS, functional mode, fast corner  +0.047 ns        +0.047 ns
setup WNS, functional mode, slow        +0.088 ns        +0.088 ns
======================================  ===============  ===============

Every new cell has the master, place and orientation it had in b-q2-i.
The other three sessions of stepping B ran up to placement only (no
stepping A cell moved); stepping B's database changes in release 1.1 and
is signed off again there.

2. Clock Nets Routed Again in Every ECO Session (clock-t3 to clock-t5)
======================================================================

Every ECO session destroys and routes again all clock wires, because a
detailed route on a database read from disk had written untouched clock
nets with pieces missing (*rmsc Specification*, section 12.3). Trials on
a copy of route-q2-i's routed database found the cause in the router, on
the nets of the ``clock_trunk`` rule. With no netlist change (trial
clock-t3), the detailed route read the trunk wires without their rule
records and widened their pin segments, and its first three passes, which
may not reroute nets that already have wires, left the spacing errors:

::

    [INFO DRT-0199]   Number of violations = 1810.   (iterations 0, 1 and 2)
    Metal Spacing  Metal1 546  Metal2 1144  Metal3 109  Metal4 9  Metal5 1

From the fourth pass the router rerouted those nets to 0 violations, but
wrote 366 segments of 233 trunk nets with one point each, where a
segment was cut at a routing window's edge.

=============================  ================  ============  ============  =============
Trial                          Violations by     One-point     Trunk wire    Clock C
                               iteration         segments      length        (trunk)
=============================  ================  ============  ============  =============
input (route-q2-i routed)      -                 0             103,712 um    31.44 (12.08)
clock-t3, no change            1810, 1810,       366 on 233    88,833 um     29.36 (10.04)
                               1810, 93 ... 0    nets
clock-t4, 4 flip-flops'        44, 2, 0          0             103,712 um    31.44 (12.08)
nets changed, clock wires
FIXED
clock-t5, second session on    19, 1, 0          0             103,712 um    31.45 (12.08)
clock-t4, 4 other flip-flops
=============================  ================  ============  ============  =============

With every unchanged clock net's wire marked FIXED for the detailed route
and ROUTED again after it, two sessions in a row routed clean and kept
all 433 trunk nets identical, with no DRT-0206. The detailed route of a
session took 964 s and 929 s at 4 threads, against 837 to 972 s at 8
threads with every clock net routed again: the router's first passes
cover the whole die whatever changed. The workaround has not been run
in a whole ECO stage, with its clock balancing and antenna repair, and is
not in the flow.

3. Two Builds of One Commit (det)
=================================

A clean build of 64b826d made elsewhere matched run route-q2-i at
placement and the tree stage by their summary figures, but its routed
tree, ECO stage and both steppings' figures differed. ``make
compare-databases`` (``scripts/compare_databases.tcl``) compares two
databases by category (design, instances, terminals, nets, guides, wires,
supply shapes, storage order) and prints the first difference of each; it
was seen to name a cell moved by one site, and to fail on a missing or
truncated database.

A clean build of the current flow at 4 threads (run det1) matched
route-q2-i's folder byte for byte from synthesis to the pins stage. The
global placement stage was the first to differ, and only in order: five
tie cells of the port-register step, with their nets, were created in
another order. Placed and tree databases held the same content in the
same changed order. The step sorted the port registers with ``lsort
-unique`` on their object handles, which are memory addresses, and that
order decided the order of the tie cells. Five runs from one pins
database gave four orders, two of them at the same thread count, so the
cause is memory layout, not threads.

The order reaches the routing. The route stage itself repeats: two runs
from route-q2-i's tree database at 4 threads were byte-identical to each
other and to route-q2-i's own at 8 threads. From det1's tree database,
whose content equals route-q2-i's in another order, the route stage was
the same up to detailed routing and split at track assignment:

======================================  ==========  ============
Router line                             route-q2-i  det1's tree
======================================  ==========  ============
DRT-0186 vertical wires                 30,818      30,872
DRT-0186 horizontal wires               26,043      26,028
violations after iteration 0            21,869      21,825
======================================  ==========  ============

The step now keeps each register once in the order found, by name. Four
runs of the fixed stage (two at 8 threads, one at 4, one at 4 with
another memory layout) gave byte-identical global databases. A build
after the fix repeats itself but does not reproduce route-q2-i, so
release 1.1's figures of steppings A and B come from a new build. The
stages' input lists also gained the tie cells, which the floorplan,
global and stitch stages read, and sign-off's SDC procedures, which the
constraints source. Not run: the fixed flow past global placement, and a
second build through the ECO stage.
