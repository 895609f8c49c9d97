.. ===========================================================================
.. release-1-2-rel15.rst : the release 1.2 build of the RTL of commit 69e76bb
.. ===========================================================================

=================================
Record: Release 1.2 Build (rel15)
=================================

1. The Build
============

Build rel15 implements the RTL of commit 69e76bb, which mends the register
file's loads in the edges between an assertion of ``axil_rst_n`` and the
delayed reset (*rmsc Specification*, sections 5 and 11), on top of the
mends of commit 0453b21. It ran in a clean clone of 69e76bb with an empty
build folder and an empty HOME, as ``make -k THREADS=12 final``, and was
taken forward twice when a stage failed, each time by a commit to the
flow and ``make -k THREADS=12 final`` again in the same folder. The
stages are redone when the content of their inputs changes, so each
restart began at the stage whose inputs the commit changed:

==============================  ===========  ================================
Stage of stepping A             ended        figure
==============================  ===========  ================================
synthesis                       15:53        41,546 cells
floorplan, scan, global place   15:58        starting utilization 53.12%
placement                       16:01        setup -0.033 ns (estimate)
clock tree, hold repair         16:06        setup +0.338 ns; hold +0.056 /
                                             +0.051 ns (func slow / fast)
routing (flow of 69e76bb)       16:21        stopped: GRT-0228
routing (flow of 4e8a803)       17:29        0 router violations, 0 antenna
                                             nets
ECO stage, finish, GDS          18:04        electrical fails at sign-off
(flow of 4e8a803)
ECO stage, finish, GDS          19:16        SIGNOFF PASS
(flow of ebf0749)
==============================  ===========  ================================

The first routing stopped in the repair on the global routes: the first
iteration of ``repair_timing`` (setup -1.105 ns on 220 endpoints, its
moves starting with buffer removal) ended with

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (41, 184) usage=65533 limit=3400

the underflow of the router's edge count that had stopped stepping C's
routing in build rel13 after 59 buffer removals. Commit 4e8a803 passes
``-skip_buffer_removal`` to that repair for every stepping. The second
routing read setup -0.711 ns after global route and -0.358 ns after the
repair on the global routes (sizing alone), and its detailed route took
1,893 s at 12 threads.

The first final database (flow of 4e8a803) failed sign-off's electrical
check only, in stepping A and in stepping B, which starts from it:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_raw5/u_macro/A_DIN[1] 0.6195 ns (at most 0.5952)

The first ECO session's hold repair, which runs after its slew repair,
had put a delay cell (``hold27569``, ``sg13g2_dlygate4sd3_1``) on that
net. Both sign-off runs were stopped in their DRC. Commit ebf0749 makes
the slow ECO sessions buffer SRAM input nets over 0.50 ns at the SRAM pin
on the extraction, after their hold repair (*rmsc Specification*, section
12.3). The ECO stage ran again from the same routed database:

.. code-block:: text

   session 1, func slow:  clock balance: window 2.198 to 2.438 ns; 6 delay cells added, 2 chain buffers removed
                          clock leaves sized up for 0.160 ns of slew at the slow corner: 0 steps, 4 clock pins still over
                          SRAM input nets over 0.50 ns: 2 buffers inserted
                            u_coef0/u_macro/A_DIN[52]: 0.532 ns, driven by u_coef0/hold27595 (sg13g2_dlygate4sd3_1)
                            u_raw5/u_macro/A_DIN[1]: 0.608 ns, driven by hold27569 (sg13g2_dlygate4sd3_1)
   session 3, shift slow: SRAM input nets over 0.50 ns: 1 buffers inserted
                            u_raw5/u_macro/A_DIN[40]: 0.730 ns, driven by u_raw5/wire28564 (sg13g2_buf_4)
   session 5, func slow:  SRAM input nets over 0.50 ns: 0 buffers inserted
                          setup +0.114 ns, hold +0.148 ns before routing; 0 router violations, 0 antenna nets

The four clock pins still over 0.16 ns at the slow corner after the
first session are the SRAM clock pins of ``u_raw0``, ``u_raw2`` and
``u_raw1`` (0.371, 0.334 and 0.179 ns in the first ECO) and
``u_coefbuf/g_capture[0].u_gate/u_gate/CLK`` (0.173 ns).

2. Stepping A
=============

After the final database of ebf0749, a script started ``make -k
THREADS=6 signoff-a`` (the own checks, then ``signoff run signoff/rmsc.toml
--record -j 6``) beside stepping B's make, with make's ``-o`` on the final
files. It ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2350 s
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures, recorded in ``runs/signoff.csv``, beside the project's
own (``make timing-figures``, ``runs/timing_figures.txt``):

=====================================  ======================  ======================
Figure                                 sign-off                own
=====================================  ======================  ======================
setup, func, slow                      +0.1134 ns              +0.117 ns
hold, func, slow / typical / fast      +0.146 / +0.085 /       +0.154 / +0.090 /
                                       +0.026 ns               +0.027 ns
hold, shift, slow / typical / fast     +0.224 / +0.105 /       +0.221 / +0.113 /
                                       +0.050 ns               +0.052 ns
skew of ``clk``, slow                  0.283 ns                0.285 ns (sinks 2.174
                                                               to 2.458 ns)
skew of ``clk``, typical / fast        -                       0.165 / 0.123 ns
register clock-pin slew, typical       87.12 ps                -
SRAM clock pins, typical               ``u_raw0`` 0.291 ns     ``u_raw0`` 0.294,
                                       (electrical)            ``u_raw2`` 0.250 ns
worst core net transition, slow        -                       0.798 ns, 0 nets over
                                                               0.8 ns
SRAM read slack, slow                  -                       +1.077 (``u_coef1``)
                                                               to +2.209 ns
workload power, typical                63.79 mW                -
IR drop                                0.091%                  -
die, DRC                               4.4957e6 um2, 0         -
=====================================  ======================  ======================

The own figures differ from sign-off's by up to 8 ps (hold at the slow
corner), inside the project's 20 ps; in rel14 they agreed within 1 ps.
The cause was not looked into. ``make check-floorplan``: utilization
53.12%, centre column peak density 57.0%, eight scan chains of 786 to
789 flops, targets met. The four-state check, the scan flush (784 passed)
and their failure tests passed.

3. Stepping B
=============

Stepping B's ECO (``make THREADS=8 gds-b``) ran on the final database of
ebf0749 with stepping B's constraints:

.. code-block:: text

   func slow    before repair: setup +0.113 ns, hold +0.126 ns; 0 cells added
   func fast    before repair: hold +0.006 ns; 63 cells added, 124 nets and 1,602 clock nets routed again, 0 violations
   shift fast   before repair: hold +0.045 ns; 7 cells added, 0 violations
   shift slow   before repair: hold +0.226 ns; 0 cells added

Then ``make -k -j2 THREADS=8 signoff-b hold-area-b test-hold-area-b
check-views test-check-views``. Sign-off read stepping B's locked limits
(60 ps of hold uncertainty on every clock, 0.8 ns transitions):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2209 s
   SIGNOFF PASS rmsc_b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.0962 ns; hold func +0.223 / +0.110 / +0.039 ns and shift +0.226 /
+0.110 / +0.046 ns at slow / typical / fast; worst core transition
0.7983 ns at slow (at most 0.8); frozen 7 of 7 (no change to stepping A's
ports, pins, outline, tree, placement or logic); ECO cells 0.135%;
power 63.82 mW; skew 0.289 ns. ``make hold-area-b``: 70 buffers and
delay cells, 1,143.07 um2, 0.120% of 953,204 um2 (limit 8%); its failure
test failed as it must.

4. Views
========

Both steppings' views were written from the final databases of ebf0749,
each timing model in a session with its corner alone. ``make
check-views``: 227 of 227 port checks of each model within 20 ps, the
largest 11, 7 and 5 ps at slow, typical and fast, in both steppings (at
``s_axil_rdata[3]``). ``make test-check-views`` failed the fast model at
the slow corner as it must. The copies of the GDS, netlist and SPEF in
the views folders had first kept the files of the first final database,
because make's ``-o`` marks the final files as old; they were copied
again and compared equal to the final files.

5. Not Run
==========

- ``signoff run --release`` was not run for either stepping.
- Stepping C's stages were not run on this RTL.
- The build is one folder that was taken forward over three flow
  commits, not a single ``make signoff`` from empty at commit ebf0749.
  The stages before routing have the same input content at 69e76bb and
  ebf0749, and routing the same at 4e8a803 and ebf0749, so they were
  reused by their hashes.
