.. ===========================================================================
.. runs.rst : table of implementation runs of rmsc
.. ===========================================================================

=========
rmsc Runs
=========

1. Table
========

Every run below was made by ``make place`` from the commit of its day, at
the slow corner (1.08 V, 125 C) with 5% derates and wires estimated from
placement. Hold is not timed before the clock tree, and no run has reached
detailed routing, so the DRC column is empty.

===================  ========  ========  =========  ======  ===========  =====  =============  ===========
Run                  DIV_      Stage     WNS (ns)   TNS     Overflow     DRC    Cells (synth)  Start util.
                     QBITS                                  (GR)
===================  ========  ========  =========  ======  ===========  =====  =============  ===========
place-q3-a           3         placed    -3.253     -275.7  not read     -      50,347         52.98%
place-q3-b           3         placed    -7.553     -327.4  3,354        -      not read       not read
place-q3-c           3         placed    -0.088     -0.620  729          -      not read       not read
place-q3-d           3         placed    -0.040     -0.079  0            -      not read       not read
place-q3-e           3         placed    -0.045     -0.123  0            -      42,790         53.04%
place-q2             2         placed    -0.087     -0.257  0            -      41,503         52.97%
===================  ========  ========  =========  ======  ===========  =====  =============  ===========

The limit at placement is -0.485 ns (5% of the period) in functional mode.

2. Records
==========

The runs that decided something have a record of their own: *Record:
First Placements (q3)* for place-q3-a to place-q3-d, *Record: Cells by
Divider Width* for the choice of DIV_QBITS, and *Record: Placement at
DIV_QBITS 2* for the current placed database. The mutants that the
testbench leaves are in *Record: Surviving Mutants*.
