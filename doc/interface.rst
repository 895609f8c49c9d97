.. ===========================================================================
.. interface.rst : rmsc ports, registers and their behaviour
.. ===========================================================================

==============
rmsc Interface
==============

1. Ports
========

The pixel input and both outputs are on the south edge; all other ports are
on the north edge. Pixel and output ports are registered at the port.

====================  =====  =====  ==========  ==============================================
Port                  Dir    Width  Clock       Function
====================  =====  =====  ==========  ==============================================
clk                   in     1      -           core clock, 103 MHz (25 MHz in shift mode)
rst_n                 in     1      async       core reset, active low
axil_rst_n            in     1      async       register-interface reset, active low
axil_clk              out    1      -           ``aclk`` forwarded to the AXI4-Lite master
s_axil_awaddr         in     12     aclk_fwd    write address (byte address)
s_axil_awprot         in     3      aclk_fwd    ignored
s_axil_awvalid        in     1      aclk_fwd
s_axil_awready        out    1      aclk_fwd
s_axil_wdata          in     32     aclk_fwd
s_axil_wstrb          in     4      aclk_fwd    byte enables
s_axil_wvalid         in     1      aclk_fwd
s_axil_wready         out    1      aclk_fwd
s_axil_bresp          out    2      aclk_fwd    OKAY (0) or SLVERR (2)
s_axil_bvalid         out    1      aclk_fwd
s_axil_bready         in     1      aclk_fwd
s_axil_araddr         in     12     aclk_fwd
s_axil_arprot         in     3      aclk_fwd    ignored
s_axil_arvalid        in     1      aclk_fwd
s_axil_arready        out    1      aclk_fwd
s_axil_rdata          out    32     aclk_fwd
s_axil_rresp          out    2      aclk_fwd    OKAY (0) or SLVERR (2)
s_axil_rvalid         out    1      aclk_fwd
s_axil_rready         in     1      aclk_fwd
pix_valid             in     1      clk         pair valid
pix_data              in     24     clk         [11:0] even column, [23:12] odd column
pix_sof               in     1      clk         first pair of a frame
pix_sol               in     1      clk         first pair of a line
pix_eol               in     1      clk         last pair of a line
pix_eof               in     1      clk         last pair of a frame
out_valid             out    1      clk         output pair valid
out_bayer             out    24     clk         RGGB pair, [11:0] even column
out_white             out    24     clk         white pair, [11:0] even column
out_sof               out    1      clk         first pair of an output frame
out_sol               out    1      clk         first pair of an output row
out_eol               out    1      clk         last pair of an output row
out_eof               out    1      clk         last pair of an output frame, or alone to close an aborted frame
scan_en               in     1      clk         scan shift enable
test_mode             in     1      -           static test mode
scan_in               in     8      clk         scan chain inputs
scan_out              out    8      clk         scan chain outputs
====================  =====  =====  ==========  ==============================================

The pixel stream's timing, latency and error rules are in sections 4.1 to 4.3
of *rmsc Specification*.

2. Registers
============

The registers are 32 bits wide on ``aclk``. Address bits [1:0] are ignored.

=======  ============  ======  ===========  ==============================================
Offset   Name          Access  Reset        Fields
=======  ============  ======  ===========  ==============================================
0x000    ID            RO      0x524D5343   ASCII "RMSC"
0x004    CTRL          RW      0x00000000   [0] BYPASS, [3:1] PHASE
0x008    EPSILON       RW      0x00000010   [15:0] VALUE
0x00C    STATUS        W1C/RO  0x00000000   [0] MARKER, [1] SIZE, [2] BLANKING, [3] FLUSH
                                            (sticky, write 1 to clear); [8] BUSY (RO)
0x010    FRAME_COUNT   RO      0x00000000   [15:0] frames ended normally, wraps
=======  ============  ======  ===========  ==============================================

Unused bits read 0 and ignore writes. CTRL and EPSILON reset with
``axil_rst_n``; STATUS and FRAME_COUNT live in the core and reset with
``rst_n``. BUSY rises three ``clk`` cycles after the edge that samples an
accepted ``pix_sof``. BUSY falls, and FRAME_COUNT steps, two ``clk`` cycles
after the edge at which the formatter samples the frame's ``out_eof``. BUSY
falls so after the ``out_eof`` that closes an aborted frame too, for which
FRAME_COUNT does not step. For a frame aborted before its first output row,
BUSY falls within 1,000 clocks of the error. CTRL and EPSILON reach the core
only at ``pix_sof`` (section 5.1 of *rmsc Specification*).

A write honours WSTRB byte by byte. A write to ID, FRAME_COUNT or to BUSY
changes nothing and responds OKAY. An access to any other offset (0x014 and
above) reads 0, writes nothing, and responds SLVERR.

3. AXI4-Lite Protocol
=====================

Writes: the slave waits until AWVALID and WVALID are both high, then raises
AWREADY and WREADY together for one cycle; the register changes at that
edge. BVALID rises in the next cycle and stays high until BREADY. No new
write is accepted while BVALID is high.

Reads: ARREADY is raised for one cycle when ARVALID is high and no read
response is pending. RDATA and RRESP are valid with RVALID in the next cycle
and hold until RREADY.

One read and one write may be accepted in the same cycle; they are
independent, and if they address one register the read returns the value
before the write.

A write of ones to STATUS that is accepted at a rising edge of ``aclk``
reaches the register three ``clk`` cycles later, so a read accepted at the
next ``aclk`` edge still returns the bits before the clear. The write
clears the errors caused by input pairs sampled before that edge (a gap is
caused by the first sample with ``pix_valid`` low). An error caused by an
input pair sampled at that edge or later stays set.

4. Resets
=========

==========================  ===================================================
Event                       Behaviour
==========================  ===================================================
``rst_n`` low               pixel pipeline, STATUS, FRAME_COUNT and the shadow
                            copy reset; ``out_valid`` and the ``out_*``
                            markers are low; the registers on ``aclk`` keep
                            their values and the AXI4-Lite port keeps working
``rst_n`` released          input is ignored until the first ``pix_sof`` that
                            arrives 20 or more clocks after the release; one
                            in the first 16 clocks is always ignored. The
                            register clock has then started and the register
                            file's reset has acted before the shadow load
``axil_rst_n`` low          CTRL and EPSILON return to their reset values;
                            AWREADY, WREADY, ARREADY, BVALID and RVALID are
                            low; the core keeps its shadow copy and runs on
``axil_rst_n`` released     the AXI4-Lite port accepts nothing for the first
                            4 ``aclk`` cycles. Cycles are counted in rising
                            edges of ``axil_clk`` after the release. An
                            access presented before the first or the second
                            of them is accepted at the fifth and completes
                            normally
both low                    ``axil_clk`` stops
==========================  ===================================================
