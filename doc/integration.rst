.. ===========================================================================
.. integration.rst : rules for placing rmsc in the sensor chip
.. ===========================================================================

=======================
rmsc Integration Notes
=======================

1. Placement
============

rmsc is a rectangular hard block with its long side to the south. The column
readout abuts its south edge, and the CSI-2 output formatter sits below it
across a routing channel. The register interface, clock, resets and test
ports are on the north edge. Signals use Metal1 to Metal5 inside the block;
the block's supply grid uses Metal5 and TopMetal1, and TopMetal2 is left to
the chip.

2. South Edge Pin Order
=======================

The pixel input occupies the west half of the centre of the south edge and
the outputs the east half. Pins are placed in the order below, from west to
east, which is the readout's and the formatter's order.

======  ===================================================================
Group   Order from west to east
======  ===================================================================
input   pix_valid, pix_sof, pix_sol, pix_eol, pix_eof, pix_data[0] ..
        pix_data[23]
output  out_valid, out_sof, out_sol, out_eol, out_eof, out_bayer[0] ..
        out_bayer[23], out_white[0] .. out_white[23]
======  ===================================================================

3. Clocks
=========

``clk`` comes from the chip's clock tree; its budgets assume a driver no
weaker than ``sg13g2_buf_8``. The block divides it by two into the register
clock and forwards that clock at ``axil_clk``. The AXI4-Lite master must
launch and capture on ``axil_clk``: the port budgets of 9.7 ns each way count
from that pin.

``axil_clk`` runs whenever ``rst_n`` or ``axil_rst_n`` is released and stops
while both are low. A master that must configure the block before the pixel
path starts can release ``axil_rst_n`` alone, program CTRL and EPSILON and
release ``rst_n`` later.

4. Input Stream Rules
=====================

The readout must keep the rules of section 4.1 of *rmsc Specification*:

- ``pix_valid`` high on every clock of a line, with no gap;
- every line of a frame of the same width, a multiple of 8 in 32..1920;
- a height that is a multiple of 4 in 16..1280;
- at least 64 clocks of line blanking;
- at least 6 line periods of frame blanking, during which the block makes
  its five flush rows.

A broken rule sets a STATUS bit, and the block closes its output frame and
waits for a later frame (section 4.3 of *rmsc Specification*).

5. Port Budgets
===============

The budgets below are the specification's, at the slow corner, counted from
the mean arrival of the block's clock at its port registers.

===============  ================  ===========================================
Ports            Budget            Outside
===============  ================  ===========================================
pix_*            input 3.9 ns      readout abuts; register at the pin
out_*            output 4.4 ns     formatter across a channel, 50 fF
s_axil_*         9.7 ns each way   against ``axil_clk``
scan ports       8 ns each way     tester, shift at 25 MHz
===============  ================  ===========================================

6. Power
========

The block's supply pins VDD and VSS are its TopMetal1 straps, which run
north to south. The chip's TopMetal2 straps, which run east to west, are
assumed to cross them at a pitch of 180 um and to feed the block only at
those crossings. The chip's VDD straps are taken 45 um above the core's
lower edge and every 180 um above it, and its VSS straps halfway between
them. Sign-off's IR-drop analysis is fed at exactly these crossings (541
feed points, generated from the power grid by ``make power-sources``).

The requirement allows 3% static IR drop per rail from the chip's supply to
any cell. It is split between the levels, because their drops add: 2% for
the block from its TopMetal1 pins to its cells, and 1% for the chip's
TopMetal2 grid up to the crossings.

7. Test
=======

Scan shift mode sets ``scan_en`` and ``test_mode`` high and runs ``clk`` at
25 MHz. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
``test_mode`` holds the register-clock gate on, holds both reset
synchronisers released and disables every SRAM. ``test_mode`` must be low in
functional operation.

8. Hand-off Views
=================

``make views`` writes the views that chip integration takes into
``build/rmsc/views/``: the GDS, the abstract (``rmsc.lef``), the final
netlist (``rmsc.v``), the extracted parasitics (``rmsc.spef``), the
constraints of both modes as the timer read them (``rmsc_func.sdc``,
``rmsc_shift.sdc``) and a Liberty timing model of the functional mode at
each corner (``rmsc_slow.lib``, ``rmsc_typ.lib``, ``rmsc_fast.lib``).

The abstract blocks Metal1 to TopMetal1 over the whole block, so the chip
routes across it on TopMetal2 only. The supply pins are the TopMetal1
straps of section 6.

Each model was written in a session with its corner alone, from propagated
clocks and with no driving cell on the inputs, so its arcs start and end at
the pins. The following points must be kept in mind when the models are
used.

* The register clock is made inside the block, so the model relates the
  AXI4-Lite ports to ``clk``. At chip level these arcs need a multicycle
  of two ``clk`` periods for setup, or the AXI4-Lite ports must be timed
  against ``axil_clk`` from the flat netlist and parasitics instead.
* The model's arcs from ``clk`` to ``axil_clk`` include two of the wrong
  sense (negative delays); the forwarded clock's latency is the positive
  arc of each edge.
* Input hold at ``clk`` includes the block's clock insertion delay (a
  mean register arrival of 2.48 ns at the slow corner, sign-off run
  route-q2-e), which the chip's clock tree must cover.
* The models carry no derates or uncertainty; clock-to-output for hold
  checks is taken from the fast model.
