.. ===========================================================================
.. specification.rst : rmsc specification, floorplan and clocking
.. ===========================================================================

=======================================
rmsc RGBW Guided-Filter Remosaic Engine
=======================================

1. Design
=========

rmsc converts the 4x4 RGBW mosaic of an automotive low-light sensor
(1920 x 1280, 60 frames/s) into an RGGB Bayer mosaic and a full-resolution
white plane. It sits between the column readout and the CSI-2 output
formatter, takes two 12-bit pixels per clock and returns two Bayer pixels and
two white pixels per clock at 103 MHz (206 Mpixel/s). The input cannot be
stalled.

The block is one flat level, ``rmsc``, in IHP SG13G2, with nine single-port
SRAM macros. The colour of every output pixel is a local linear function of
the white plane, fitted per colour over an 8 x 8 pixel window by a guided
filter: gain = covariance / (white variance + epsilon) and
offset = colour mean - gain x white mean.

The ports and registers are specified in *rmsc Interface*; chip-level rules
are in *rmsc Integration Notes*.

2. Pixel Format and Mosaic
==========================

A frame has W columns and H rows. W is a multiple of 8 in 32..1920 and H a
multiple of 4 in 16..1280. Pixel (y, x) is a 12-bit unsigned code. Pixels
arrive in pairs (y, x) and (y, x+1) with x even; pair index p = x/2.

Quad (qy, qx) = (y/2, x/2) is a 2 x 2 block of pixels. Each quad holds two
white pixels on one diagonal and two samples of one colour on the other.

The mosaic is set by the 3-bit pattern phase ``ph`` (CTRL.PHASE):

- pixel (y, x) is white when (y + x + ph[0]) is even;
- quad (qy, qx) has colour ``QC[(qy + ph[2]) mod 2][(qx + ph[1]) mod 2]``,
  where QC = [[R, G], [G, B]].

The output Bayer mosaic is RGGB whatever the phase: output pixel (y, x) has
colour ``BC[y mod 2][x mod 2]``, BC = [[R, G], [G, B]].

3. Processing
=============

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor
division by a power of two). ``clamp(v, a, b)`` limits v to a..b.

3.1 Edge Rule
-------------

An index outside the image is mirrored without repeating the edge:
pixel row -1 reads row 1 and row H reads row H-2, and likewise for columns.
This keeps the checkerboard. Quad indices map to the nearest index inside of
the same parity: -1 to 1, -2 to 0, Q to Q-2 and Q+1 to Q-1, where Q is the
number of quad rows (H/2) or columns (W/2).

3.2 White Plane
---------------

A white pixel keeps its value. A colour pixel has four white neighbours
l = (y, x-1), r = (y, x+1), u = (y-1, x), d = (y+1, x), mirrored at the
edges. With dh = \|l - r\| and dv = \|u - d\|:

============  ==============================
Condition     White value Wp(y, x)
============  ==============================
dh < dv       (l + r + 1) >> 1
dv < dh       (u + d + 1) >> 1
dh = dv       (l + r + u + d + 2) >> 2
============  ==============================

3.3 Quad Statistics
-------------------

For each quad, Wq is the sum of its two white pixels and Cq the sum of its
two colour samples (13 bits each, raw pixels, not the white plane).

Corner (cy, cx), 0 <= cy <= H/2, 0 <= cx <= W/2, is the grid point at the
top-left of quad (cy, cx). Its window is the 4 x 4 quads with rows
cy-2..cy+1 and columns cx-2..cx+1, after the edge rule of 3.1. For each
colour k the sums run over the window's quads of colour k, a mirrored quad
counted once for each position it fills:

=========  ======================  ===========
Sum        Definition              Width
=========  ======================  ===========
N_k        4 for R and B, 8 for G  constant
SW         sum of Wq               16 bits
SC         sum of Cq               16 bits
SWW        sum of Wq x Wq          30 bits
SWC        sum of Wq x Cq          30 bits
=========  ======================  ===========

3.4 Solver
----------

For each corner and colour, with N = N_k and eps = EPSILON.VALUE:

.. code-block:: text

   var = N*SWW - SW*SW                  (0 .. 2^33)
   cov = N*SWC - SW*SC                  (signed)
   D   = var + 4*N*N*eps

var and cov are 4N^2 times the pixel-unit variance and covariance, so eps is
in pixel-unit code^2.

Gain ``g`` is 10-bit two's complement with 8 fraction bits (-2.0 .. 1.996):

.. code-block:: text

   if D == 0:            g = 0
   else:
     s  = max(0, bitlength(D) - 16)
     Dn = D >> s
     An = |cov| >> s
     if An >= 2*Dn:      m = 512
     else:               q = floor(An * 512 / Dn)        (10 bits)
                         m = (q + 1) >> 1
     g = min(m, 511)   if cov >= 0
     g = -m            if cov <  0

The zero-divisor rule (g = 0 where D = 0) holds for EPSILON = 0 on a flat
window, where any divider would otherwise return its largest quotient.

Offset is stored as an 11-bit unsigned code v, biased about the white
mid-scale 2048 so that gains within +-1 never saturate it. It stands for
o = 4v - 2048 (-2048 .. 6140):

.. code-block:: text

   num = 256*SC - g*(SW - 4096*N) + 512*N*2050
   v   = clamp(num >> (11 + log2(N)), 0, 2047)

which is round((SC/(2N) - g/256 * (SW/(2N) - 2048) + 2048) / 4). The offset
uses the rounded and saturated g, so the gain's rounding error is
compensated at the window mean.

3.5 Apply
---------

Output pixel (y, x) lies in quad (qy, qx) = (y/2, x/2) and has output colour
k = BC[y mod 2][x mod 2]. Its four corners are (qy, qx), (qy, qx+1),
(qy+1, qx) and (qy+1, qx+1). With Sg the sum of their four gains of colour k
(12-bit signed) and Sv the sum of their four offset codes (13 bits):

.. code-block:: text

   out_bayer(y, x) = clamp(((Sg * (Wp(y, x) - 2048) + 512) >> 10) + Sv - 2048, 0, 4095)
   out_white(y, x) = Wp(y, x)

In bypass (CTRL.BYPASS = 1) out_bayer carries the input mosaic, raw(y, x),
with the same timing. out_white is the white plane in both modes.

3.6 Worked Cases
----------------

The table gives closed-form outputs that the model's unit tests check.

=====================================================  ============  ==========
Frame                                                  EPSILON       out_bayer
=====================================================  ============  ==========
flat, white 1000, colour 600                           > 0           600
flat, white 4095, colour 4095                          > 0           4095
flat, white 4095 (clipped), colour 2000                0             2000
red edge: white 3900 / red 900 beside 3100 / 1700      1             900, 1700
=====================================================  ============  ==========

In the last case var = 160000 x 4N^2 and cov = -160000 x 4N^2, so g = -256,
and o = 1300 + 1452 = 2752, well inside the offset range.

3.7 Accuracy
------------

The gain format was chosen from the model's error against a real-valued
guided filter on the project's test frames (runs/model_accuracy.txt, made by
model/accuracy.py). The table gives RMS and largest error in output codes
over 11,808 output pixels.

==============  ==============  ======================  ======================  ============
Gain fraction   Gain range      Against real filter     Against real filter     Gains at
bits                                                    with gain clamped       limit
==============  ==============  ======================  ======================  ============
7               -4.0 .. 3.99    81.3 / 2252             38.3 / 942              1.8%
8               -2.0 .. 1.996   120.4 / 2487            0.87 / 5.9              6.1%
9               -1.0 .. 0.998   175.5 / 2772            0.78 / 3.4              25.9%
==============  ==============  ======================  ======================  ============

With 8 fraction bits the rounding of gain and offset costs under one code
RMS, and no offset saturates. With 7 bits 0.55% of the offsets saturate and
cost 38 codes RMS even where the gain is in range. The remaining error at 8
bits comes from windows that need a gain beyond +-2, which the test frames
hold in unusual numbers (small saturated colour patches on a nearly flat
white). The 4-code offset step alone costs 0.73 codes RMS.

4. Stream Timing
================

4.1 Input
---------

``pix_valid`` is high on every clock from the pair with ``pix_sol`` to the
pair with ``pix_eol``, and low in line blanking. ``pix_sof`` comes with
``pix_sol`` on the first pair of row 0, and ``pix_eof`` with ``pix_eol`` on
the last pair of row H-1. Markers are read only when ``pix_valid`` is high.
The frame size is taken from the markers of each frame: W from its first
line, H from the line count at ``pix_eof``.

Line blanking (clocks with ``pix_valid`` low between ``pix_eol`` and the next
``pix_sol``) is at least 64 clocks. A line period, from one ``pix_sol`` to the
next, is at most 65,536 clocks. The next frame's ``pix_sof`` comes more than 6
line periods after the ``pix_sol`` of the frame's last line.

4.2 Output
----------

Output row y = r - 5 leaves during input row r. Input rows 0..4 produce no
output. After ``pix_eof`` the block makes five flush rows (virtual input rows
H..H+4) with the period and length of the last input line, during which
output rows H-5..H-1 leave.

Each output pair (y, p) leaves exactly L = 27 clocks after input pair
(y + 5, p), for a flush row counted from the virtual row's timing. L counts
from the rising edge of ``clk`` that samples the input pair at the ports to
the rising edge at which the formatter samples the output pair. It is the
same for every row, column and DIV_QBITS value, and the requirement is
L <= 30.

``out_valid`` is high for each pair of an output row and low otherwise.
``out_sof`` marks the first pair of row 0, ``out_sol`` and ``out_eol`` the
first and last pair of each row, and ``out_eof`` the last pair of row H-1.
The markers are low on every other clock, except the closing ``out_eof`` of
section 4.3.

4.3 Errors
----------

Each error sets a sticky bit of STATUS:

==========  ===========================================================
Bit         Cause
==========  ===========================================================
MARKER      a gap (``pix_valid`` low) inside a line; ``pix_sol`` inside a
            line; a valid pair outside a line; ``pix_sol`` with no frame
            open; ``pix_sof`` inside a frame
SIZE        a line whose width differs from the first line's; a first line
            whose width is not a multiple of 8 in 32..1920; a height at
            ``pix_eof`` that is not a multiple of 4 in 16..1280, or more
            than 1280 lines
BLANKING    fewer than 64 clocks of line blanking
FLUSH       a valid pair (``pix_sof`` included) after ``pix_eof`` and no more
            than 6 line periods after the last line's ``pix_sol``
==========  ===========================================================

MARKER, SIZE and BLANKING abort the frame. If the last input row that began
before the error is row 5 or later, its output row completes at its normal
length with unspecified values, and the block then closes the output frame
with one clock of ``out_eof`` while ``out_valid`` is low. Otherwise nothing is
sent. The closing ``out_eof`` comes at the later of 4 clocks after the last
pair of the completed row and 28 clocks after the error. A FLUSH error leaves
the frame being flushed intact: its rows and ``out_eof`` leave normally.

After any error the block discards input until a ``pix_sof`` that comes at
least 6 line periods after the error. The line period is the last one
measured since ``rst_n`` was released, and before the first is measured there
is no minimum. After an error in a frame's first line, a ``pix_sof`` less than
964 clocks after that line's ``pix_sol`` is also discarded. A discarded
``pix_sof`` sets no further error. FRAME_COUNT counts only frames that end
normally.

5. Clocks, Resets and Modes
===========================

========  ====================================================  ===========
Clock     Source                                                Frequency
========  ====================================================  ===========
clk       port ``clk``                                          103 MHz
aclk      clock gate of ``rmsc_clkdiv``, enabled every second    51.5 MHz
          ``clk`` cycle
aclk_fwd  ``aclk`` forwarded at port ``axil_clk``               51.5 MHz
========  ====================================================  ===========

``aclk`` rises on every second rising edge of ``clk`` and is high for half a
``clk`` period. Crossings between ``clk`` and ``aclk`` are synchronous and
single-cycle. A signal from ``clk`` to ``aclk`` is a level held for at least
two ``clk`` cycles. A one-cycle ``aclk`` pulse into ``clk`` (the STATUS clear)
is acted on in only the first of its two ``clk`` cycles, the one at whose
end ``aclk`` does not rise (``aclk_rise_next`` of the divider is low), and a
set in that cycle wins over the clear. An error set in either cycle
therefore stays readable.

Every reset is asserted asynchronously and released through a two-flop
synchroniser on its own clock:

==================  ==============================  =======================
Synchroniser        Input                           Resets
==================  ==============================  =======================
core                ``rst_n``                       pixel pipeline, status,
                                                    counters (``clk``)
register file       ``axil_rst_n``                  AXI4-Lite slave and
                                                    registers (``aclk``)
divider             ``rst_n`` OR ``axil_rst_n``     ``rmsc_clkdiv`` only
==================  ==============================  =======================

``aclk`` therefore runs whenever either reset pin is released and stops only
while both are low. Registers that the other domain reads (CTRL and EPSILON
into the core; STATUS and FRAME_COUNT into the register file) take a
synchronous reset from the synchroniser's output delayed by two more
flip-flops of their own clock, and their load enables and data come only
from flip-flops that change at that clock's edges, so that an asynchronous
assertion never reaches them near a clock edge. The same delayed reset holds
the AXI4-Lite ready signals low and gates the shadow load of 5.1.

In the register file, CTRL, EPSILON and the STATUS clear load on copies of
the write handshake flags that have no asynchronous reset. The copies equal
the port's flags except in the edges that the delayed reset leaves behind
the port: the two ``aclk`` edges after an assertion of ``axil_rst_n``, and
the first two after a stop of ``aclk`` (below). There a load can take a
write that the port refused. One flip-flop samples the synchroniser's
output at every ``aclk`` edge (``reset_sampled_n``) and gates both effects
of a load that leave the register file: the STATUS clear pulse and the
register file's ready to the core, which enables the shadow load of 5.1.
After an edge at which the port was in reset, neither a STATUS clear nor a
shadow load takes place until the delayed reset has returned CTRL and
EPSILON to their reset values, and the port accepts no read before that.
A frame, STATUS and a read therefore see a write exactly when the port
accepts it. When ``axil_rst_n`` falls inside the setup and hold window of
the accepting edge, the port and the sampling flip-flop decide at that
edge, and the write is taken whole or not at all.

In the core, the events that set and clear STATUS, raise and drop BUSY and
step FRAME_COUNT come from registers that ``rst_n`` clears asynchronously.
They pass two flip-flops without a reset, and the three registers change
only while the synchroniser's output, delayed by one flip-flop, is high. An
event caught at the edge of an assertion is then held until the delayed
reset clears the registers, and a read returns their value before the reset
or their reset value. STATUS, BUSY and FRAME_COUNT follow their events by
two more ``clk`` cycles than a direct load would. The STATUS clear passes the
same two stages, so the clear rule of *rmsc Interface*, section 3, holds.

Because ``aclk`` stops while both reset pins are low, the delayed reset can
keep its released value over the stop and act only from the third ``aclk``
edge after ``axil_rst_n`` is released. The AXI4-Lite handshake flip-flops
(the request and response flags) therefore reset asynchronously from the
synchroniser's output, and a transfer is accepted at the port only when its
ready is also driven there. The copies of the write flags have no such
reset and can keep a stale value over the stop, so in the first two
``aclk`` cycles after such a release CTRL and EPSILON can load a write that
the port does not accept. The sampled synchroniser output gates its effects
as above, and the delayed reset returns CTRL and EPSILON to their reset
values at the third and fourth edges, before the port accepts a read.

5.1 Shadow Copy
---------------

The core copies CTRL and EPSILON at every accepted ``pix_sof``, only while
the register file is out of reset, and uses the copy for the whole frame.
A write accepted at or before the ``clk`` edge that samples ``pix_sof`` reaches
that frame, and a later one does not. The copy resets to CTRL = 0 and
EPSILON = 0x0010 with ``rst_n`` and keeps its value while ``axil_rst_n`` is
low. The register file counts as in reset from the first ``aclk`` edge at
which its synchroniser's output is low: from that edge until the register
file is released no shadow load takes place, and the frames in between
keep the copy from before the reset.

5.2 Modes
---------

=======  ==========  ============  ==========================================
Mode     scan_en     test_mode     Clock
=======  ==========  ============  ==========================================
func     0           0             ``clk`` 103 MHz
shift    1           1             ``clk`` 25 MHz, with the divider's gate
                                   held on, the reset synchronisers' outputs
                                   held released and every SRAM's ``A_MEN``
                                   held low. ``rst_n`` and ``axil_rst_n``
                                   must be held high during shift.
=======  ==========  ============  ==========================================

Every flip-flop is a scan flip-flop on one of eight chains, stitched by
placement; no chain ends on a synchroniser's first stage. Clock gates
(``rmsc_cg``) turn off each unit's pipeline outside its active part of the
line; the statistics unit and the solver lanes are also off in even input
rows. Their test enable is ``scan_en``.

5.3 Clock Tree
--------------

``clk`` enters at the centre of the north edge and clocks about 6,270
registers and the nine SRAM clock pins. Twenty clock gates divide the tree
into branches: nineteen ``rmsc_cg`` gates that stop units between lines,
and the divider's gate that makes ``aclk``. The forwarded clock
``aclk_fwd`` leaves at ``axil_clk`` from a leaf of the ``aclk`` branch, so
that the AXI4-Lite port registers and the pin share one clock arrival.

The tree is built in four steps by the clock tree stage, and balanced and
its slow leaves sized up in two more by the ECO stage:

1. The tree builder makes leaves of at most 8 registers within 60 um (the
   kit's fanout limit of 8 binds clock nets too) and a trunk of
   ``sg13g2_buf_2`` to ``sg13g2_buf_16`` with buffers 300 um apart.
2. Tree wires longer than 600 um are buffered, clock nets with more than 8
   loads are split, and a clock pin with more than 120 ps of slew at the
   slow corner gets a buffer of its own.
3. Nets between tree buffers take the rule ``clock_trunk``, at twice the
   minimum width and spacing.
4. The latencies are balanced from the root down: a delay cell is put ahead
   of any subtree whose sinks all arrive more than 0.20 ns before the
   latest sink, as long as its own latest sink stays inside that window.
   This runs on the built tree and again after setup repair.

The builder alone balances the branches' mean arrivals but not their
spread. On the trial placement place-t1 it left the free registers
between 2.04 and 2.60 ns and the branch means between 2.03 and 2.42 ns at
the slow corner (0.61 ns of skew). The balancing brings the registers to
2.44 to 2.65 ns (0.22 ns) for 0.30 ns more mean insertion delay and about
110 delay cells. The SRAM clock pins arrive with the registers, without
useful skew, on the placement estimate.

Routed and extracted (run route-q2-h), the sinks of ``clk`` arrived
between 2.365 and 2.883 ns at the slow corner, mean 2.503 ns: 0.519 ns of
skew by the project's clock report and 0.420 ns by sign-off's figure,
against the target of 0.30 ns. The late sinks were the clock pins of
``u_raw1`` (2.883 ns), ``u_raw0`` (2.826 ns) and ``u_raw4`` (2.714 ns) and
three of the line buffer's capture branches (2.63 to 2.79 ns), each behind
a chain of the builder's delay buffers (``sg13g2_buf_16``, about 0.11 ns
each), which the balancing of step 4 can lengthen but not shorten.

5. The first ECO session balances once more on the extraction of the
   routed tree: a window of 0.24 ns (``ECO_CLOCK_WINDOW``) about the
   sinks' mean arrival, delay cells ahead of early subtrees as in step 4,
   and a buffer of a chain (one load, its driver within 600 um of that
   load) taken out ahead of a subtree with a sink after the window, as
   long as the subtree's earliest sink, less that buffer's delay, stays
   inside the window. The window lies 60 ps inside the target for what the
   later sessions change.

6. The same session then sizes up, one step at a time through
   ``CLOCK_BUFFERS``, every leaf buffer with a register or SRAM clock pin
   over 0.16 ns of slew at the slow corner on the extraction
   (``ECO_CLOCK_SLEW``, about 105 ps at the typical corner against the
   clocks check's 150 ps). Its report lists the pins still over. Build
   rel13 had left an ``sg13g2_buf_4`` at the centroid of a line-buffer
   capture leaf 300 um across, with 224 ps at the typical corner at its
   far register.

On route-q2-h's routed database this step added 2 delay cells and removed
5 chain buffers, and after the session's route and extraction the sinks
arrived between 2.381 and 2.636 ns: 0.254 ns of skew (trial balance-t1,
*rmsc Runs*, *Record: Release 1.0*). On the final database of run
route-q2-i the sinks of ``clk`` arrive between 2.382 and 2.636 ns at the
slow corner (0.253 ns of skew by the project's clock report and by
sign-off's figure), 1.539 to 1.711 ns at the typical corner (0.172 ns) and
1.056 to 1.213 ns at the fast corner (0.157 ns).

A trunk of its own on the upper layers, with the clock gates moved to
taps at their registers' centroids, would bring the insertion delay to
about 1.6 ns. It is planned and not built.

5.4 Clock Tree of Stepping C
----------------------------

Stepping C (section 14) keeps the clocks, gates and sinks of section 5.3
and builds a tree for power. Its plan:

1. Root and trunk. ``clk`` enters where it does in stepping A. The trunk
   is of ``sg13g2_buf_8``, with ``sg13g2_buf_16`` only where a wire
   buffer or a late gate's driver needs it. Nets between tree buffers
   take the rule ``clock_trunk`` (twice the minimum width and spacing)
   and are routed on Metal4 and Metal5 (``C_CLOCK_LAYERS``); leaf nets
   take the default rule on the signal layers.
2. Clock gates. Each of the nineteen ``rmsc_cg`` gates stands at the
   centre of the cells that its output drives, so that its branch starts
   among its sinks. The divider's gate stays where placement put it.
3. SRAM clock pins. The tree builder puts the nine SRAM clock pins on
   branches of their own, which the balancing pads like any early
   subtree.
4. Depth. With leaves of 8 sinks, a branch of N sinks needs
   log\ :sub:`8` N stages below its gate: one for a 48-register capture
   branch, four for the 1,618-register statistics unit. The builder sets
   each branch's depth so, and pads no branch with its own buffers: its
   delay buffers (``delaybuf_*``, 65 in the trial below) are removed. The
   branches are then padded by ``sg13g2_buf_2`` or delay cells from
   ``CTS_DELAY_CELLS``, never by ``sg13g2_buf_16``.
5. Leaves. Each leaf buffer is the smallest of ``sg13g2_buf_2``,
   ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose load
   limit covers its net's capacitance (``C_LEAF_LOADS``): 33, 66, 133 and
   266 fF, 75% of the load at which the kit's typical Liberty gives
   100 ps of output transition. At 90% (runs c-2 and c-3) three clock
   pins came out at 124 to 134 ps at typical, an SRAM clock pin among them
   behind a delay cell at the far end of its wire. Trunk buffers keep ``sg13g2_buf_8``: sized by the same
   rule they added 1.3 ns of insertion delay at the slow corner in a
   trial.
6. Late gates. A gate far from the root hangs below a string of wire
   buffers: in the trial the red solver lane's branch arrived 0.45 ns
   after the others. A gate whose sinks' mean arrival lies after the
   balancing window gets an ``sg13g2_buf_16`` of its own beside it,
   driven from the nearest earlier tree net that arrives at least that
   driver's delay (``C_GATE_DRIVER_DELAY``, 0.30 ns with its wire) ahead
   of where the gate must be clocked, and the wire buffers left without
   loads are removed. Up to four rounds run against one window.
7. Balancing. As step 5 of section 5.3: a window of 0.24 ns about the
   sinks' mean, delay cells ahead of early subtrees, chain buffers out of
   late ones; twice in the tree stage with step 6 before each, once after
   setup repair, and in the first two ECO sessions on the extraction.
   In the ECO sessions a second pass follows when the sinks still spread
   over the window: the window is moved to end at the latest sink, and
   each subtree that arrives before it and has room to move as a whole
   gets the delay cell whose estimated delay (``CTS_DELAY_ESTIMATES``)
   best covers its shortfall, all in one pass with the parasitics
   refreshed afterwards. A net split by ``insert_buffer`` reads without
   its extracted wire until then, which stopped most insertions of the
   first pass. Late subtrees that the first pass cannot shorten (behind
   delay cells put in by the tree stage) then set the window.
8. Root delay. The mean arrival at the port registers (the registers
   that take ``pix_*`` or drive ``out_*``, through buffers only) is
   brought to stepping A's, 2.470 ns at the slow corner on its final
   database (run route-q2-i, ``C_PORT_INSERTION``), by ``sg13g2_buf_2``
   cells between the ``clk`` port and the root. The first ECO session
   adds or removes them on the extraction until the mean lies within
   half of the 0.10 ns tolerance.
9. Clock-pin slew. The first ECO session resizes the leaves again by
   their extracted load, and again after its balancing. A register or
   SRAM clock pin more than 400 um (``MAX_WIRE_LENGTH``) from its leaf
   driver gets an ``sg13g2_buf_2`` of its own beside it after the
   balancing, which would otherwise take it out again as a chain buffer:
   the line buffer's ``capture_enable[4]`` register sat 565 um from an
   ``sg13g2_buf_16`` with 0.144 ns of slew at typical, which no driver
   size mends. The second ECO session (the clock session) repeats steps
   7 to 9 on the first session's extraction, since the first judges the
   nets it changes on placement estimates, which read short for the
   wires into SRAM clock pins. The ECO stage reads every register and
   SRAM clock pin's slew at the typical corner on the extraction of each
   of the two sessions (``scripts/clock_slew.tcl``); after the clock
   session it must not exceed 120 ps (``C_LEAF_SLEW_LIMIT``). The forwarded clock's port keeps stepping A's
   driver (``sg13g2_buf_16``), so that its arcs in the models stay A's.

On the trial placement of stepping C, with the tree stage alone on the
placement estimate, the builder's tree with its delay buffers spread the
registers from 2.24 to 3.29 ns at the slow corner, and sized fully to the
leaf rule from 3.37 to 4.68 ns. With the plan above the registers lay
between 2.05 and 2.52 ns before the tree stage's last balancing.

6. Memories
===========

=====================  =================================  ==========================================
Instances              Macro                              Content
=====================  =================================  ==========================================
u_raw0 .. u_raw5       RM_IHPSG13_1P_512x64_c2_bm_bist    one raw row each; word w holds pixels
                                                          4w..4w+3 in bits [47:0], pixel 4w in
                                                          [11:0]
u_qmean                RM_IHPSG13_1P_512x64_c2_bm_bist    quad row c-2: word k holds Wq, Cq of quads
                                                          2k and 2k+1 in bits [51:0]
u_coef0, u_coef1       RM_IHPSG13_1P_1024x64_c2_bm_bist   one corner row each, in turn: word cx holds
                                                          {g, v} of R in [20:0], G in [41:21] and B
                                                          in [62:42], g in the upper 10 bits
=====================  =================================  ==========================================

Raw rows are read every second clock (all six together) and written on the
other clock, row r over row r-6 after that word's read. u_qmean is read
(quad row c-2) and written (quad row c-1) in odd input rows. Corner row c is
written into u_coef[c mod 2] during input row 2c+3, and forwarded to apply in
that row; every other corner read comes from the memories. Each read is
taken into a flip-flop at the macro pins with no logic before it.

7. Units
========

==============  ======================================================================
Unit            Function
==============  ======================================================================
rmsc            top: instances and wiring
rmsc_clkdiv     ``aclk`` gate and its phase
rmsc_rst_sync   reset synchroniser with test bypass, one per domain
rmsc_cg         clock gate wrapper (``sg13g2_slgcp_1``)
rmsc_sram_*     SRAM wrappers: BIST pins tied off, ``A_DLY`` tied to 1
rmsc_regs       AXI4-Lite slave and registers
rmsc_in         input register, marker checks, line and frame counters, line
                timer, flush rows, status
rmsc_linebuf    six raw rows: packing, write of row r over row r-6, reads
rmsc_wint       white plane, two pixels a clock
rmsc_qstat      quad sums, products, window sums per colour
rmsc_solver     var, cov, epsilon, divider (``rmsc_div``), offset; three lanes
rmsc_coefbuf    two corner rows in turn, forwarding of the row being solved
rmsc_apply      corner means, gain x white + offset, clamp, bypass select
rmsc_out        output registers and markers
==============  ======================================================================

Corner row c is solved during input row 2c+3, one corner per clock in each
lane, W/2+1 corners, so the last corner is solved in blanking. The pipeline
runs from a line timer started at ``pix_sol`` (or at a flush row's virtual
start), not from ``pix_valid``, so it runs the border columns after
``pix_eol``. Every stage carries its own row context with its data.

The divider produces DIV_QBITS quotient bits per stage (2 to 4, 2 chosen
in section 8). The solver pads its latency to that of DIV_QBITS = 2, so L
does not depend on it.

8. Size
=======

The cells of each unit were counted at the first synthesis for each
DIV_QBITS value (``make synth DIV_QBITS=N``, cells per module in the
synthesis report). The table gives the three solver lanes together.

==================  ===========  ===========  ===========
Unit                2 bits       3 bits       4 bits
==================  ===========  ===========  ===========
rmsc_solver (x3)    16,391       16,415       16,376
rmsc_div (x3)       4,620        5,910        8,091
rmsc_qstat          12,278       12,272       12,252
rmsc_apply          3,076        3,062        3,062
rmsc_linebuf        1,293        1,293        1,293
rmsc_in             1,231        1,224        1,205
rmsc_wint           859          859          859
delay lines         848          848          848
rmsc_coefbuf        531          531          531
other units         376          376          376
total               41,503       42,790       44,893
==================  ===========  ===========  ===========

DIV_QBITS = 2 comes nearest the requirements' estimate of 31,000 cells and
is chosen. No value comes within 10% of it, so the planned size is
corrected to 41,500 cells. The estimate undercounted three things: the
solver lanes form their 34-bit moments from two-stage 16 x 16 products and
carry the window sums for the offset (about 7,000 cells a lane against
6,000), the statistics unit needs eight 13 x 13 products a clock (12,300
against 9,500), and apply forms two colours a clock with their corner sums
(3,100 against 2,000). Neither function was cut nor padded. The locked cell
ceiling of 62,000 holds.

9. Floorplan
============

The outline is a 3:2 rectangle with its long side to the south. It was
sized from the synthesised cell area with scan flip-flops and the macro
area at 53% starting utilization (run route-q2-f), and it is fixed at the
RTL freeze, so that a later netlist keeps the die, the pins and the slot
of every later stepping. The floorplan script sets the die from the
DIE_WIDTH and DIE_HEIGHT settings and insets the core by the margins. The
starting utilization then follows the netlist, and the floorplan check
holds it within 0.5 points of 53%. The table gives the floorplan of the
RTL of commit 69e76bb (build rel15), with the frozen netlist's
figures (route-q2-f) in parentheses.

===============================  ==============================
Item                             Value (DIV_QBITS = 2)
===============================  ==============================
standard-cell area, scan flops   759,784 um2 (758,612 um2)
macro area                       1,578,609 um2
die                              2,596.80 x 1,731.24 um
core                             2,576.64 x 1,708.56 um
starting utilization             53.12% (53.09%)
macro channel height             94.5 um (98.3 um at two macros)
centre column width              1,008 um
===============================  ==============================

The macros stand in two stacks, flush with the west and east sides of the
core, in R0 so that every signal pin faces south into a channel of its own
that opens into the centre column. The west stack holds u_raw0, u_raw1,
u_raw2, u_qmean and u_coef0 from north to south; the east stack u_raw3,
u_raw4, u_raw5 and u_coef1. The lowest west channel runs along the core's
south edge. The raw rows and u_qmean sit beside the statistics unit in the
north of the centre column, and the coefficient rows further south, nearer
apply. The logic fills the centre column in pipeline order from north
(statistics) to south (apply, input and output registers), and the input
pixels travel north to the line buffers while the results come back south.

The supply grid uses Metal1 rails, Metal5 straps of 2 um every 60.48 um over
the rows and every 20 um over the macros (crossing their Metal4 supply
pins), and TopMetal1 straps of 6 um every 90 um that carry the block's
supply pins. TopMetal2 is left to the chip.

9.1 SRAM Port Registers
-----------------------

Every register that an SRAM data output drives is placed under its pin.
After global placement, and before legalisation and scan stitching, the
global placement script follows each macro's signal pins. It moves each
flip-flop on a data output net, and each flip-flop whose output goes to
one pin of that macro alone, to the pin's x position, one row of read
buffers clear of the pin edge (PORT_REGISTER_OFFSET, 6 um). A cell that
drives only such registers follows them to their centre. This covers the
clock gate of each macro's capture registers and the tie cells on their
resets. A tie cell shared with other loads gives the port registers a
tie cell of their own. The legaliser then spreads the registers over the
rows below the pin edge. Each macro's capture registers have their own
clock gate, so the clock tree gives them leaves of their own.

The query finds 466 capture registers (48 for each raw row, 52 for
u_qmean and 63 for each coefficient row). No write-side register qualifies.
The raw rows' address and write data come from registers that serve all
six raw rows. The coefficient rows' write data comes from the solver
registers, which drive both coefficient rows. The u_qmean address and
write data, and every enable, come from logic. The write paths keep at
least 1.67 ns of slack, so none of them needs a register at its pins.

The placement stage reports each macro's worst read slack (setup at the
capture registers through the data outputs), its worst write slack (setup
at the address, data and enable pins) and the farthest capture register.
The figures below are on the placement estimate at the slow corner.

================  =================  =================  ======================
Macro             Read slack (ns)    Write slack (ns)   Farthest capture (um)
================  =================  =================  ======================
u_raw0            +2.189             +6.128             23.8
u_raw1            +2.185             +6.314             23.8
u_raw2            +2.183             +5.677             23.8
u_raw3            +2.178             +5.776             23.9
u_raw4            +2.186             +5.592             23.9
u_raw5            +2.178             +5.376             23.9
u_qmean           +2.183             +1.670             23.8
u_coef0           +1.283             +5.554             23.9
u_coef1           +1.289             +6.438             23.9
================  =================  =================  ======================

The read slacks lie within 0.05 ns of the budgets in section 10, which
leave out the read buffer on each data output.

9.2 Channel Capacity and Routing Adjustments
--------------------------------------------

The global placer, the placement stage's congestion estimate and the
global router keep back the same share of each layer's tracks for the
detailed router. Each share is the track fraction that the cells' pins
and the nets' vias take locally, plus about 15% that the detailed router
needs for spacing and end-of-line rules. The shares use a 7.2 um routing
cell (15 vertical tracks at 0.48 um, 17 horizontal tracks at 0.42 um). The
centre column holds 0.079 signal pins per um2 on average, or about 4 pins
a routing cell, and up to 5.5 where its density peaks.

========  ==========  ====================================================  ========
Layer     Direction   Basis                                                 Kept back
========  ==========  ====================================================  ========
Metal2    vertical    each pin's access via and stub block a track for      0.40
                      about one row, half a routing cell: 5.5 x 0.5 / 15,
                      twice over for the via up to Metal3, plus 15%
Metal3    horizontal  the via landings of the same nets, about a third of   0.30
                      the Metal2 share, plus 15%
Metal4    vertical    only nets that climb, below 5% of the tracks in use;  0.10
Metal5    horizontal  the supply straps are obstructions the router
                      already sees
========  ==========  ====================================================  ========

A channel 94.5 um tall carries 225 Metal3 tracks and 225 Metal5 tracks,
less about 12 Metal5 tracks under one or two supply straps. With the
shares above, 157 Metal3 and 192 Metal5 tracks, 349 in all, can leave a
channel through its mouth. The nets that must cross the mouth are the
macro's own (its 124 connected signal pins less the tie cells and the
clock, about 110 nets) and the nets of every cell placed in the channel.

Before this change, u_raw1's channel had 22 overflows at its east end.
Three things crowded it. First, the capture registers stood up to 1 mm from
the macros. Each data output ran through a read buffer and a chain of
repeaters, and the line buffer's logic sat in the channel's east end, so
400 nets crossed the mouth of u_raw1's channel. Second, the estimate kept
back 30% of Metal5 where the router keeps back 10%, which left 307 tracks.
Third, the logic in the mouth took its share of those tracks for its own
nets.

The fix has three parts. The port registers stand at the pins (9.1), so
the data outputs stay short. The density cap on each channel extends
60 um into the centre column (CHANNEL_MOUTH), one Metal4 track for each
of the macro's nets, so that these nets can fan out before they meet
the logic. The placer and the estimate use the router's shares. Then
293 nets cross the mouth of u_raw1's channel, 84% of its 349 tracks.

9.3 Decoupling Capacitance
--------------------------

Decap cells are placed by the routing stage after antenna repair and
before detailed routing. After routing, as fill, they break Metal1 spacing.
They take free sites only, so no placed cell moves once the global routes
exist. One sg13g2_decap_8 is placed beside each clock buffer and clock
gate. One is placed at each periphery supply strap (VDD!) of each SRAM,
in the first free row below the pin edge. The rest of the target is placed
where the static drop is largest, as found by the power grid analysis.

The amount follows from the charge that the clock edge draws faster than
the supply outside the block can deliver it. The assumptions are:

- The typical-corner power of 64.6 mW at 1.2 V and 103 MHz draws
  0.523 nC a cycle (53.8 mA).
- By instance class, the workload's power is 29% in the clock tree and
  clock gates, 27% in the flip-flops, 23% in the SRAMs and 20% in logic.
  The rising edge draws half of the clock tree's charge and all of the
  flip-flops' charge, 42% of the cycle's charge, or 0.219 nC. The SRAMs'
  charge comes over their access time and is left to the macro grid and
  the SRAMs' own array capacitance.
- The allowed droop at that edge is 10% of 1.2 V (120 mV). It is brief,
  well under a clock-to-output delay, and falls inside the setup
  uncertainty.
- The block's own capacitance counts at half: about 0.96 nF of wire and
  pin capacitance (3.5 m of wire at 0.173 fF/um, and about 115,000 input
  pins at 3 fF), less what switches, gives about 0.4 nF.

=======================================  ===============
Quantity                                 Value
=======================================  ===============
charge at the rising edge                0.219 nC
capacitance for a 120 mV droop           1.82 nF
block's own capacitance, effective       0.4 nF
decap target                             1.4 nF
sg13g2_decap_8 / sg13g2_decap_4          35.5 / 17.9 fF
=======================================  ===============

The cells' capacitance is from an AC simulation of the kit's cell netlists
with the kit's typical device models at 1.2 V (35.4 fF at 1.08 V). It
equals the gate area (0.84 um2 of n-channel and 2.0 um2 of p-channel
devices in sg13g2_decap_8) times the oxide capacitance in inversion.

10. Timing Budget
=================

The budgets are at the slow corner (1.08 V, 125 C) with 5% derates, a
9.708 ns period and 0.3 ns setup uncertainty.

=================================  =========================================  ============
Path                               Budget                                     Margin
=================================  =========================================  ============
1024x64 read into capture flop     9.708 - 0.3 - 1.05 x 7.36 - 0.35           1.33 ns
512x64 read into capture flop      9.708 - 0.3 - 1.05 x 6.50 - 0.35           2.23 ns
pixel input to port register       9.708 - 3.9 - 0.3                          5.51 ns
port register to Bayer output      9.708 - 4.4 - 0.3                          5.01 ns
AXI4-Lite input or output          19.416 - 9.7 - 0.3                         9.42 ns
deepest logic stage                one 16 x 8 partial product with its sum,   20% at
                                   one divider stage, one 13 x 13 product     placement
=================================  =========================================  ============

The capture flop of each SRAM read sits at the macro pins with no logic
before it, and the SRAM clock pins may be clocked early where their address
and write paths have room.

11. RTL Freeze
==============

The RTL is frozen at commit 8fcbfa0, whose change to the register file's
reset answered the gate simulation of run route-q2-c. A later change to
``rtl/`` must name in its commit the report line, review finding or failing
test that calls for it. One change has been made since, at commit 0453b21,
for two defects in every stepping:

- The discard after an error (section 4.3) was six clocks short of 6 line
  periods, because ``rmsc_in`` holds the line period less one and the
  discard used that value as the period. A frame at 6 x (P - 1) clocks after
  an error was taken. The unit testbench of ``rmsc_in`` shows the case.
- An assertion of ``axil_rst_n`` reached the load enable of CTRL, EPSILON
  and the STATUS clear through the handshake flags, and an assertion of
  ``rst_n`` reached the loads of STATUS, BUSY and FRAME_COUNT through the
  core's cleared state (section 5). A four-state simulation of the
  synthesised netlist shows both.

Builds rel13 and rel14 implement that RTL, rel14 in the frozen outline.
A second change, at commit 69e76bb and implemented by build rel15, mends
a defect of the first. In the two ``aclk`` edges between an assertion of
``axil_rst_n`` and the delayed reset, the copies
of the write flags still took a write that the port refused: CTRL or
EPSILON loaded and reached a frame whose ``pix_sof`` came in the next four
``clk`` cycles, and a STATUS write cleared STATUS. The register file now
gates the STATUS clear and its ready to the core with its synchroniser's
output sampled at each ``aclk`` edge (section 5). The unit testbench of
the register file shows the defect: eight cases of a write refused by an
assertion 0.75 or 1.75 ``clk`` periods after the edge that first samples
it fail on the RTL before the mend.

12. Timing Closure
==================

12.1 Synthesis and Register Names
---------------------------------

Synthesis keeps every register of the RTL as a flip-flop of its own name.
Unpacked arrays are mapped to word registers before Yosys can join their
words into wider memories, and flip-flops with the same inputs are not
merged. Merging had joined 57 flip-flops, among them ``u_in.row_index[0]``
into ``u_in.row_output_odd`` (equal in every reachable state) and six
constant bits of the ID register into one, and the RTL-against-netlist
proof could then not pair them. The cost is 57 flip-flops, and the cell
count is 41,591.

12.2 Hold Repair
----------------

Hold is repaired in both modes at the slow and fast corners, one mode and
one corner in each session. With two corners in one session the divided
register clock takes the slow corner's latency at the fast one too, which
showed 313 false hold misses of up to 1.3 ns.

A session with the fast corner alone cannot see setup at the slow corner.
The slow corner's session of the functional mode therefore writes the nets
of every path with less than 0.5 ns of setup slack, and the fast corner's
session holds those nets untouched. In run route-q2-e a 0.73 ns delay cell
put on a product's operand by a fast-corner session caused the last setup
miss (-0.182 ns). Shift-mode sessions add their delay cells only on scan
inputs and ports and need no such list.

12.3 ECO Stage
--------------

The routed block is repaired on its extracted parasitics, with the
capacitance scaled to each corner as sign-off takes it (1.12 at slow, 0.88
at fast). Five sessions run in turn, each on a fresh extraction:

======  =====  ======  =========================================
Order   Mode   Corner  Repair
======  =====  ======  =========================================
1       func   slow    slew and load, setup, hold; SRAM inputs
2       func   fast    hold, slow-critical nets untouched
3       shift  slow    hold; SRAM inputs
4       shift  fast    hold
5       func   slow    setup, slew and load, hold; SRAM inputs;
                       antennas
======  =====  ======  =========================================

The slow sessions end their repair with the SRAM input nets: a net whose
slew at an SRAM pin is over 0.50 ns on the session's parasitics, about
0.1 ns inside the SRAMs' own limit of 0.595 ns at the slow corner, gets an
``sg13g2_buf_8`` after its driver (``flow/macro_inputs.tcl``). The hold
repair comes after the slew repair in each session, and in build rel15
the first session's hold repair put an ``sg13g2_dlygate4sd3_1`` on the net
of ``u_raw5/u_macro/A_DIN[1]``, which then read 0.620 ns at sign-off.

Nets that a session changes are estimated from their placement, and every
other net keeps its extracted parasitics. Without an estimate the resizer
times a changed net with no wire at all. Cells that a session leaves as
they were are locked while new and resized cells are legalised, so the
clock tree's leaves and the routed neighbours stay in place. The changed
nets and the clock nets are routed again. Each detailed route spends minutes on pin
access however few nets it routes, so antennas are repaired once, in the
last session.

The stage's own final figures are those of ``make timing-figures`` on the
final database, one mode and one corner in each session, which read the
parasitics and constraints as sign-off does. On route-q2-e's routed
database the stage ended at +0.053 ns of setup and +0.040 ns of hold, and
sign-off's slack check read +0.0528 and +0.0401 ns (run eco-q2-e). The
in-session estimate of the last session, before routing, read +0.103 ns,
so the setup margin of the repair (0.1 ns) covers the estimate's error on
the changed nets.

Every session that routes also routes each clock net again from its
guides. On the clock tree of section 5.3, a detailed route on a database
read from disk wrote the clock nets that it had not routed itself with
pieces missing: the extracted capacitance of the clock nets fell from
28.5 pF to 26.7 pF in the first session of run route-q2-g. The next
detailed route then stopped with DRT-0206 on 100 to 380 clock nets that no
session had changed (runs route-q2-f and route-t2), and the next session's
timing saw clock arrivals up to 0.2 ns early at the fast corner, which left
two SRAM input pins of ``u_raw1`` 0.023 ns short of hold at sign-off (run
route-q2-g). Saving the router's guide updates did not help. Clock nets
routed again from their guides are written whole, and the next session
routes clean (trials eco-t3 and eco-t4, *rmsc Runs*, *Record: Closure of
Stepping A*). Stepping B's and stepping C's sessions do the same.

The fault is the detailed router's, on the nets of the ``clock_trunk``
rule (433 of the 1,651 clock nets of run route-q2-i). Reading a routed
database, the router drops the rule records of the stored wires, and
writing them back it widens every segment, the narrowed pin segments too.
With no netlist change at all, a detailed route on route-q2-i's routed
database reported 1,810 spacing violations on trunk nets in its first
three passes (546 on Metal1, 1,144 on Metal2), which may not reroute nets
that already have wires; the later passes rerouted those nets, and a
segment cut at a routing window's edge was written with one point, so
that 233 trunk nets lost 366 segments (88,833 um of trunk wire left of
103,712 um, 29.36 pF of clock capacitance left of 31.44 pF) while the
router reported no violation (trial clock-t3). Marking the wires of every
clock net whose pins are unchanged FIXED for the detailed route and
ROUTED again after it kept all 433 trunk nets identical over two sessions
in a row, with no DRT-0206 (trials clock-t4 and clock-t5), but did not
shorten a session, since the router's first passes still cover the
whole die (about 16 minutes at 4 threads). That workaround has not been
run in a whole ECO stage and is not in the flow.

13. Stepping B
==============

Stepping B takes 60 ps of hold uncertainty in place of 40 ps and a maximum
transition of 0.8 ns in place of 1.2 ns, at the same setup uncertainty and
derates. It is a timing ECO on stepping A's final database, made by its own
stage (``make eco-b``): floorplan, macros, pins, clock tree and every
placed cell of stepping A stay as they are. Fill is removed, one session
for each mode and corner repairs transitions and hold with stepping A's
cells locked, the touched nets and every clock net are routed again, and
fill is put back.

A cell of stepping A that the transition repair resizes may not fit its
place: legalisation then moves it, which the frozen placement forbids
(``u_qstat/fanout23541``, moved 0.48 um in run b-q2-h). Such a cell goes
back to its size, place and orientation, is marked dont_touch, and its
net is buffered by the repair instead; the new cells are then legalised
with every cell of stepping A locked. A session ends with an error if a
cell of stepping A has still moved. On b-q2-h's shift-mode input at the
slow corner this put ``u_qstat/fanout23541`` back and added one buffer on
its net, with the router clean (trial b-fix-t1).
Its constraints source stepping A's and then set the new hold uncertainty
and transition limit.

Sign-off of stepping B proves its netlist equal to stepping A's, checks
that ports, pins, pin order, outline, clock tree, placement and logic are
unchanged, and bounds the cells added and resized to 4% of stepping A's
cells. The project's own check bounds the area of the added hold buffers to
8% of the standard-cell area.

14. Stepping C
==============

Stepping C is a full-layer revision that recovers power, almost wholly in
the clock tree, and drops into stepping A's place on the chip. RTL,
testbench and cases are stepping A's. It is signed off at stepping B's
figures from the start (60 ps of hold uncertainty, 0.8 ns of maximum
transition) and at stepping A's otherwise, with one more target: workload
power at the typical corner of at most 54.5 mW, 15% below stepping A's
64.2 mW.

14.1 Outline and Flow
---------------------

Stepping C starts from stepping A's stitched database, after global
placement and scan stitching, whose inputs are the same for both
steppings. Die, core, rows, macro places, pins and pin order, and the
power grid are therefore stepping A's and are never derived from C's own
cell area. Sign-off's frozen check compares C's final database with A's
for ports, pins, pin order and outline, and the wires and vias on
TopMetal1, which carry the chip's supply feed points.

From placement on stepping C has stages of its own in ``build/rmsc_c/``
(``flow/stepping_c.mk``): placement with transitions repaired to 0.7 ns,
the tree of section 5.4 (``flow/cts_c.tcl``) with hold repair as in
stepping A, routing as in stepping A, and an ECO stage of six sessions
(``flow/eco_c.tcl``) whose first session also works on the tree and
downsizes cells on setup slack, and whose second (the clock session)
works on the tree alone, on the first session's extraction. The downsizing (``repair_timing
-recover_power``) keeps the ECO's setup margin of 0.1 ns by a raised
setup uncertainty while it runs, leaves the port buffers and the port
registers alone, so that the port arcs stay stepping A's, and is followed
by a transition and load repair. The resizer judges slew on placement
estimates, which give the wires into the SRAMs' input pins about half
their routed capacitance, so each slow-corner session ends its repairs by
reading every SRAM input pin's slew on the extraction and putting an
``sg13g2_buf_8`` after the driver of each net over 0.30 ns, half the
SRAMs' own 0.595 ns limit (``flow/macro_inputs.tcl``); the driver is
kept, so the path only gains delay. Each session holds the clock wires it
keeps FIXED through its detailed route (section 12.3), so that the tree
balanced on the clock session's extraction is the one extracted at the
end. Its constraints are
``constraints/rmsc_c_func.sdc`` and ``constraints/rmsc_c_shift.sdc``:
stepping A's, with the hold uncertainty and transition limit of
stepping B.

14.2 Targets Measured by the Project
------------------------------------

The four targets below are not measured by sign-off. Each has a check
that is seen to fail on a bad input.

==================================================  ================  ======================================
Figure                                              Target            Check
==================================================  ================  ======================================
mean insertion delay of ``clk`` at the port         within 0.10 ns    ``make check-clock-c``
registers, slow corner                              of stepping A's
skew of ``clk`` at the registers, slow corner       0.30 ns           ``make check-clock-c``
port arcs of C's timing models against A's          30 ps             ``make compare-models-c``
clock-pin slew at the typical corner after the      120 ps            ``make check-clock-slew-c``
clock session (second ECO session)
==================================================  ================  ======================================

A late port register moves the chip's view of every port, and the chip's
tree is balanced to stepping A's insertion delay. The clock-tree arcs of
the models (``min_clock_tree_path``, ``max_clock_tree_path``) are
reported by the comparison but not judged, since the insertion delay
target covers them.

14.3 Power Budget
-----------------

Workload power is measured by class with sign-off's workload activity at
the typical corner (``make power-breakdown``, ``scripts/power_breakdown.tcl``).
Clock cells are found by tracing the tree from ``clk`` through buffers,
inverters and clock gates, since the nets behind the clock gates are not
all marked as clock nets. On stepping A's release database (run
route-q2-i) the split is as follows.

=============================  =======  ========  =====
Class                          Cells    Power     Share
=============================  =======  ========  =====
clock tree and clock gates       2,263  20.47 mW  32%
flip-flops                       6,272  17.57 mW  27%
SRAMs                                9  15.17 mW  24%
logic, port and read buffers    42,668  10.73 mW  17%
total                                   63.94 mW
=============================  =======  ========  =====

The 1,694 ``sg13g2_buf_16`` of the tree take 19.47 mW of it, about
11.5 uW each. Liberty gives a ``sg13g2_buf_16`` 0.15 pJ of internal
energy a cycle at the typical corner, a ``sg13g2_buf_8`` half of that and
a ``sg13g2_buf_2`` an eighth. The tree drives 31.3 pF of wire and 51.9 pF
of pins, of which 18.7 pF are the sinks' clock pins and 29.4 pF the
inputs of the ``sg13g2_buf_16``. The goal of 54.5 mW needs the tree at
10.8 mW or less with the other classes unchanged.

The script leaves the SRAM read paths unannotated: the kit's typical SRAM
models give ``A_DOUT`` a clock-to-output arc, across which the timer does
not carry activity, so 1,974 pins of the read paths (the 576 data
outputs, the 466 read buffers and their capture flip-flops' inputs) have
none, and the script reads 0.26 mW (0.4%) less than sign-off's
per-instance table on stepping A. The difference is the same on every
stepping, so the comparison between them holds.
