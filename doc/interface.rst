.. ==========================================================================
.. interface.rst : Pirapora-SRU ports and registers
.. ==========================================================================

==========================================
Pirapora-SRU interface specification
==========================================

1. Ports
========

Every port is one bit unless a width is shown. Inputs and outputs are
sampled and launched on the rising edge of the clock in the last column.

1.1 West edge
-------------

The west edge carries the input stream and the decoder bus input.

======================  =====  =====  ==============================================
Port                    Dir    Clock  Function
======================  =====  =====  ==============================================
``s_axis_tdata[9:0]``   in     clk    luma sample, unsigned
``s_axis_tvalid``       in     clk    sample valid
``s_axis_tready``       out    clk    input register empty, driven from a register
``s_axis_tlast``        in     clk    last pixel of a line
``s_axis_tuser``        in     clk    first pixel of a frame
``dec_in[287:0]``       in     clk    decoder bus word, every cycle
======================  =====  =====  ==============================================

1.2 East edge
-------------

The east edge carries the output stream and the decoder bus output. The
bits of ``dec_out`` lie in the same order and at the same heights as those
of ``dec_in``.

======================  =====  =====  ==============================================
Port                    Dir    Clock  Function
======================  =====  =====  ==============================================
``m_axis_tdata[39:0]``  out    clk    quad, position k in bits 10k+9 to 10k
``m_axis_tvalid``       out    clk    quad valid, driven from a register
``m_axis_tready``       in     clk    sink ready
``m_axis_tlast``        out    clk    last quad of a line
``m_axis_tuser``        out    clk    first quad of a frame
``dec_out[287:0]``      out    clk    ``dec_in`` delayed by exactly two cycles
======================  =====  =====  ==============================================

Quad position 0 is the top-left output pixel, 1 the top-right, 2 the
bottom-left and 3 the bottom-right.

1.3 South edge
--------------

The south edge carries the APB3 port, the clocks, the resets and the scan
ports.

======================  =====  =====  ==============================================
Port                    Dir    Clock  Function
======================  =====  =====  ==============================================
``apb_paddr[11:0]``     in     pclk   byte address, bits 1 and 0 ignored
``apb_psel``            in     pclk   select
``apb_penable``         in     pclk   access phase
``apb_pwrite``          in     pclk   write
``apb_pwdata[31:0]``    in     pclk   write data
``apb_prdata[31:0]``    out    pclk   read data, valid with ``apb_pready``
``apb_pready``          out    pclk   end of the access phase
``apb_pslverr``         out    pclk   error response, valid with ``apb_pready``
``clk``                 in     -      core clock, 943 ps
``pclk``                in     -      APB clock, 5 ns, asynchronous to ``clk``
``rst_n``               in     async  core reset, active low
``presetn``             in     async  APB reset, active low
``scan_en``             in     -      scan shift enable, also the clock-gate test enable
``scan_mode``           in     -      test mode, bypasses the reset synchronizers
``scan_in[8:0]``        in     -      scan chain inputs
``scan_out[8:0]``       out    -      scan chain outputs
======================  =====  =====  ==============================================

In functional operation ``scan_en`` and ``scan_mode`` are 0. ``pclk`` runs
at up to 200 MHz, at any ratio to ``clk``, and may stop while no access is
in flight. A low pulse of any length on ``rst_n`` or ``presetn`` resets its
domain fully (specification, section 6.2).

2. Streams
==========

2.1 Input
---------

A pixel is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. Within a frame ``s_axis_tready`` is 1 while
the input register is empty and the next slot consumes a pixel, so it is 0
through the eight padding slots at the end of each line and through the
padding rows. With the source always valid and the sink always ready,
consecutive pixels of a line are accepted exactly 3*CH cycles apart.
Outside a frame every pixel is accepted and discarded until one with
``s_axis_tuser`` = 1 arrives, except while the previous frame drains.
Outside a frame a pixel is accepted within two cycles of being offered,
or within three when the pixel before it was a first pixel
(``s_axis_tuser`` = 1) that started no frame or started a discarded one
(specification, sections 4.3 and 4.4). After a frame has drained, which
it has when the last quad of its last started slot has entered the output
FIFO, a pixel is accepted within five cycles of the drain or within the
cycles above of being offered, whichever is later. ``s_axis_tready`` is 0
from the first ``clk`` edge after ``rst_n`` asserts until the core reset
has been released.

2.2 Output
----------

A quad is transferred in a cycle in which ``m_axis_tvalid`` and
``m_axis_tready`` are both 1. Quads leave in raster order of their
positions. While ``m_axis_tready`` is 0, quads in flight collect in the
8-entry FIFO, and no slot starts unless the FIFO has room for every quad in
flight and for its own, so no quad is ever lost. The FIFO holds eight
quads, the quad presented on ``m_axis`` included. The input then stops, with
``s_axis_tready`` at 0 once the input register is full. ``m_axis_tvalid``
is 0 from the first ``clk`` edge after ``rst_n`` asserts until the core
reset has been released, and the quads in the FIFO are lost.

2.3 Decoder bus
---------------

``dec_out`` in cycle t equals ``dec_in`` in cycle t-2, in every cycle,
including while ``rst_n`` is asserted and after it is released. The two
stations have no reset, so the first two words after power-up are unknown.

3. Registers
============

3.1 Map
-------

Registers are 32 bits wide and word aligned. Unused bits read 0 and are
ignored on writes, so a write of 0x805 to WIDTH sets W = 5.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are driven from
registers and are 0 outside the cycle that ends an access. The map is given in the following table. Every address
not listed, including coefficient words beyond the counts of section 3.3,
completes with ``apb_pslverr`` = 1, reads 0 and is not written.

==========  ================  ======  =========  =======================================
Address     Name              Access  Reset      Fields
==========  ================  ======  =========  =======================================
0x000       CTRL              RW      0          [0] UPDATE
0x004       STATUS            RO/W1C  0          [0] FRAME_BUSY (RO), [1] FRAME_ERROR,
                                                 [2] FRAME_DROPPED
0x008       WIDTH             RW      976        [10:0] W, 1 to 1024
0x00C       HEIGHT            RW      1080       [10:0] H, 1 to 2040
0x010       INFO              RO      CH         [3:0] CH
0x014       APB_STATUS        RO      -          [0] CORE_RESET
0x100       L1 weights        RW      none       section 3.3
0x200       L2 weights        RW      none       section 3.3
0x300       L3 weights        RW      none       section 3.3
0x400       L4 weights        RW      none       section 3.3
0x500       Channel settings  RW      none       section 3.4
==========  ================  ======  =========  =======================================

APB_STATUS is held in the ``pclk`` domain. CORE_RESET is 1 while the APB
side sees the core domain in reset. Every other register is in the ``clk``
domain.

3.2 Control and status
----------------------

CTRL.UPDATE marks a coefficient update in progress. A frame whose first
pixel is taken while it is 1 is discarded whole (specification, section
4.4).

STATUS.FRAME_BUSY is 1 from the start of slot (0, 0) of a frame until the
last quad of the frame has entered the output FIFO, or until an abandoned
frame has drained. An abandoned frame has drained when the quad of every
slot that it started has entered the output FIFO. FRAME_ERROR is set on a framing error and FRAME_DROPPED
when a frame is discarded under CTRL.UPDATE. Both are cleared by writing 1
to them. When a set and a clear meet in one cycle, the set wins.

A write of W outside 1 to 1024 or of H outside 1 to 2040 completes with
``apb_pslverr`` = 1 and has no effect. A write to INFO, to APB_STATUS or to
STATUS bit 0 alone has no effect and completes with ``apb_pslverr`` = 0 for
STATUS and 1 for INFO and APB_STATUS.

WIDTH and HEIGHT can be written at any time. The frame in progress keeps the
size it started with, and the new size applies from the next frame.

3.3 Weights
-----------

Weights are signed bytes. The byte index of weight w(o, i, ky, kx) in its
layer is

.. code-block:: text

   b = ((o * CIN + i) * 3 + ky) * 3 + kx

with CIN = 1 for L1 and CH for L2, L3 and L4. Byte b is held in bits
8*(b mod 4)+7 to 8*(b mod 4) of the word at the layer's base plus 4*(b div 4).
The layers have 9*CH, 9*CH*CH, 9*CH*CH and 36*CH weights, which is 9, 36,
36 and 36 words at CH = 4 and 7, 21, 21 and 27 words at CH = 3. Bytes of
the last word beyond the count read 0 and are not written.

3.4 Channel settings
--------------------

Each output channel o of layer n (n = 1 to 4) has two words, at
0x500 + 0x40*(n-1) + 8*o and 4 bytes above. L1 to L3 have CH channels and
L4 has four. Words of channels beyond these counts are unmapped. The fields are given in the following table.

========  ========  ========================================================
Word      Bits      Field
========  ========  ========================================================
+0        [15:0]    bias, signed
+0        [31:16]   mult, unsigned
+4        [7:0]     slope, signed, value slope/128
+4        [12:8]    shift, 0 to 31
========  ========  ========================================================

3.5 Coefficient writes
----------------------

Weights and channel settings have no reset and keep their values through
either reset. A write to them while STATUS.FRAME_BUSY is 1 completes with
``apb_pslverr`` = 1 and has no effect. Reads are allowed at any time.

4. Access timing and outcomes
=============================

4.1 APB accesses
----------------

An access to APB_STATUS completes in its first access cycle once the
crossing is idle. One whose setup phase directly follows the last cycle
of a core-register access gets exactly one wait state, unless the core is
in reset, where that access did not use the crossing. After a ``presetn``
release ``apb_pready`` rises at the sixth ``pclk`` edge after the first
edge to see the release at the earliest, so an APB_STATUS access whose
setup phase is sampled at that first edge gets exactly six wait states.
An access to
any other register is passed to the core domain by a four-phase request and
acknowledge. It is performed in one ``clk`` cycle after the synchronized
request rises, and ``apb_pready`` rises a few ``pclk`` cycles later. The
number of wait states is not fixed.

4.2 Requests that meet
----------------------

The outcome where two requests meet on one address or resource is given in
the following table.

=====================================  ===========================================
Case                                   Outcome
=====================================  ===========================================
Coefficient write while an engine      Cannot happen. The write is refused with
reads the coefficient                  ``apb_pslverr`` = 1 while FRAME_BUSY is 1,
                                       and engines read coefficients only then.
WIDTH or HEIGHT written mid-frame      Accepted. The frame keeps its size and the
                                       next frame uses the new one.
CTRL.UPDATE set mid-frame              The frame completes. The next frame that
                                       starts while it is 1 is discarded.
Status flag set and cleared together   The flag is set.
CTRL.UPDATE written in the cycle in    The value before the write decides, and
which slot (0, 0) would start          the frame is computed or discarded whole.
Access while the core is in reset      ``apb_pslverr`` = 1, reads 0, no effect.
Access in flight when ``rst_n``        Completes normally if the core performed
asserts                                it before the reset acted. Otherwise
                                       ``apb_pslverr`` = 1, a read returns 0, and
                                       a write may or may not have been
                                       performed. A write never takes effect
                                       after the reset has acted.
Access starting within three ``pclk``  May still complete with
cycles after ``rst_n`` is released     ``apb_pslverr`` = 1 and no effect.
``presetn`` asserted mid-access        No response. The access is performed once
                                       in the core or not at all. A new access
                                       waits until the core has finished.
``rst_n`` asserted mid-frame           The frame and every quad in flight are
                                       lost. Discarding until the next first
                                       pixel follows the release.
``m_axis_tready`` low with quads in    Quads wait in the FIFO. Slots stop
flight                                 starting when the FIFO could overflow.
First pixel of a frame while the       ``s_axis_tready`` stays 0 until that quad
previous frame's last quad is in       has entered the FIFO.
flight
Framing error                          Specification, section 4.3.
=====================================  ===========================================
