.. ==========================================================================
.. plan.rst : Pirapora-SRU specification
.. ==========================================================================

=============================
Pirapora-SRU specification
=============================

1. Description
==============

Pirapora-SRU is a 2x luma super-resolution upscaler for one half of a
1080p60 picture. It accepts 10-bit luma on an AXI4-Stream input and returns
one 2x2 quad of 10-bit output pixels for every input pixel on a 40-bit
AXI4-Stream output. Four 3x3 convolution layers run concurrently over line
buffers, so no frame buffer is needed. Coefficients are written over APB3 and
held in flops. The 288-bit write bus of the frame-compression decoder also
crosses the block through two pipeline stations.

The block is parameterized by ``CH``, the number of feature channels. The
built value is given in section 9. ``CH`` = 4 is planned and 3 is accepted.

The key figures are listed in the following table.

==============================  =============================================
Item                            Value
==============================  =============================================
Core clock ``clk``              1.06 GHz (943 ps)
APB clock ``pclk``              200 MHz, asynchronous to ``clk``
Input                           10-bit luma, one pixel per 3*CH cycles
Output                          one quad (4 x 10 bits) per input pixel
Picture width W                 1 to 1024 pixels (976 in use)
Picture height H                1 to 2040 lines (1080 in use)
Line buffers                    20 single-port SRAM macros
Quad latency                    at most 72 cycles (section 3.5)
Decoder bus latency             exactly 2 ``clk`` cycles
==============================  =============================================

2. Function
===========

2.1 Network
-----------

The picture is an H x W array ``x(r, c)`` of unsigned 10-bit values, with
row r from 0 to H-1 and column c from 0 to W-1. Four layers are applied in
turn, and every feature map has the size of the picture. The layers are
listed in the following table.

=====  ========  ==================  ================  ==========================
Layer  Dilation  Input channels      Output channels   Output range
=====  ========  ==================  ================  ==========================
L1     1         1 (luma, 0..1023)   CH                signed 8-bit, -128..127
L2     2         CH                  CH                signed 8-bit, -128..127
L3     4         CH                  CH                signed 8-bit, -128..127
L4     1         CH                  4                 unsigned 10-bit, 0..1023
=====  ========  ==================  ================  ==========================

Output channel k of L4 at position (r, c) is quad position k of the output
quad for input pixel (r, c). Quad position 0 is the top-left output pixel,
1 the top-right, 2 the bottom-left and 3 the bottom-right.

2.2 Convolution
---------------

For layer n with dilation d, input map ``in(i, r, c)`` and output channel o,
the accumulator is

.. code-block:: text

   acc(o, r, c) = bias(o)
                + sum over i, ky = 0..2, kx = 0..2 of
                  w(o, i, ky, kx) * in(i, r + d*(ky-1), c + d*(kx-1))

A tap outside the input map (row outside 0..H-1 or column outside 0..W-1)
reads zero, so every layer is zero-padded at its own input. Weights are
signed 8-bit. The bias is signed 16-bit and is added at the least
significant bit. The sum is exact, since it fits in 22 signed bits at
either value of CH.

2.3 Activation and requantization
---------------------------------

Each accumulator passes through PReLU and requantization, with per-channel
settings ``slope`` (signed 8-bit, value slope/128), ``mult`` (unsigned
16-bit) and ``shift`` (0 to 31). All shifts are arithmetic, so they round
toward minus infinity.

.. code-block:: text

   p = acc                      if acc >= 0
   p = (acc * slope) >>> 7      if acc <  0
   t = p * mult
   u = (t + 2**(shift-1)) >>> shift   if shift > 0
   u = t                              if shift = 0
   y = clamp(u, -128, 127)      for L1, L2 and L3
   y = clamp(u, 0, 1023)        for L4

The rounding adds one half and truncates, so halves round up. The reference
model in ``model/`` is the executable form of sections 2.2 and 2.3.

3. Pacing
=========

3.1 Slots
---------

All layers share one slot counter. A slot lasts 3*CH cycles (12 at CH = 4).
A frame runs slots (R, C) for R from 0 to H+7 and C from 0 to W+7 in raster
order. A slot with R < H and C < W consumes input pixel (R, C). Every other
slot is a padding slot, which consumes nothing. In slot (R, C) each layer
computes one output position, as listed in the following table. A layer
whose position lies outside the map produces nothing in that slot.

=====  ==================  ======================
Layer  Position computed   Newest input used
=====  ==================  ======================
L1     (R-1, C-1)          pixel (R, C)
L2     (R-3, C-3)          L1 output (R-1, C-1)
L3     (R-7, C-7)          L2 output (R-3, C-3)
L4     (R-8, C-8)          L3 output (R-7, C-7)
=====  ==================  ======================

A line takes (W+8)*3*CH cycles, which is 11,808 cycles (11.14 us) at
W = 976 and CH = 4, against a line time of 14.81 us. A frame takes
(H+8)*(W+8)*3*CH cycles (12.1 ms at H = 1080), and its eight padding rows
take 89 us of the 667 us vertical blanking.

3.2 Slot start
--------------

A slot starts when all of the following hold:

* at least 3*CH cycles have passed since the previous slot started,
* the input register holds the slot's pixel, or the slot is a padding slot,
* the output FIFO has a free entry for every quad already in flight and for
  the quad of this slot.

An engine never stalls inside a slot. Padding slots start without waiting
for input.

3.3 Layer windows
-----------------

Each layer runs the 3*CH steps of a slot in its own window of 3*CH cycles,
which begins a fixed number of cycles after the slot start. In each step
the engine multiplies one kernel row (three taps) of one input channel by
the weights of every output channel. Steps run oldest kernel row first, so
the row that holds the newest sample comes last, and within a row input
channel 0 comes first. L1 has one input channel and uses three steps of its
window. The offsets that the RTL uses are listed in section 3.6.

3.4 Input and output
--------------------

The input register holds one pixel and there is no skid entry. Within a
frame, ``s_axis_tready`` is raised only after a slot has started whose
successor consumes a pixel, and only once the register is empty. The pixel
for slot (R, 0) is therefore accepted during the last padding slot of line
R-1, and no pixel waits more than 3*CH-1 cycles for its slot. Between
frames ``s_axis_tready`` is 0 while the previous frame drains. The output
FIFO holds eight quads. ``s_axis_tready`` and ``m_axis_tvalid`` are driven
from registers.

H is limited to 2040, so that the slot rows up to H+7 count in 11 bits.

3.5 Latency
-----------

The latency of a quad is counted from the arrival of the last pixel of its
17x17 field to the output handshake of the quad. The field of the quad at
(r, c) ends at position (r+8, c+8). A real pixel arrives at its input
handshake. A padding pixel arrives 3*CH cycles after the arrival of the
slot before it in slot order, so that a padding slot counts as starting
without delay. At most 72 cycles are allowed, except in the following
case. A first pixel kept after a framing error (section 4.3) waits in the
input register until the abandoned frame has drained, so the quad of a
1 x 1 frame that it starts can take up to 94 cycles at CH = 4 and 88 at
CH = 3, with the sink always ready. Its field holds no other real pixel,
and the padding slots after it count from its own arrival.

The budget at CH = 4 is at most 11 cycles of waiting, 1 for the input
register, 46 from the slot start to the output FIFO (section 3.6) and 1 for
the output, 59 in all.
Because the last nine quads of a line share one last real pixel, and L4
delivers one quad every 12 cycles, quads near the right and bottom borders
cannot meet the limit counted from real pixels alone. Interior quads, whose
fields hold only real pixels, are reported separately.

3.6 Window offsets
------------------

The offsets are set by the RTL and are given here for CH = 4, with the
values at CH = 3, which is built, after the table.
Cycle 0 is the cycle in which the slot starts. A bank access takes effect
on the clock edge at the end of the cycle given. The window of a layer is
the run of cycles in which its engine loads the taps of its steps, one step
per cycle, and the steps are multiplied and summed in the two cycles that
follow each load.

The offsets of each layer are listed in the following table.

=====  =========  ========  ================  ==========  ===============
Layer  Bank read  Window    Newest-row steps  Write-back  Output channels
=====  =========  ========  ================  ==========  ===============
L1     1          3 to 5    5                 7           12 to 15
L2     2          4 to 15   12 to 15          17          22 to 25
L3     12         14 to 25  22 to 25          27          32 to 35
L4     22         24 to 35  32 to 35          37          42 to 45
=====  =========  ========  ================  ==========  ===============

The bank captures the word in the cycle after the read. Channel c of a
layer's output leaves in the first output cycle plus c, and the next layer
loads it as a tap in that same cycle, in its newest-row step for input
channel c. The quad enters the output FIFO at the end of cycle 45, and
``m_axis_tvalid`` can rise in cycle 46.

At CH = 3 the windows begin in cycles 3, 6, 15 and 24, the bank reads are
in cycles 1, 4, 13 and 22, the first output channels leave in cycles 12,
21, 30 and 39, and the quad enters the FIFO at the end of cycle 42.

The latency budget at CH = 4 is given in the following table.

=====================================  ======
Item                                   Cycles
=====================================  ======
Wait for the slot, at most             11
Input register                         1
Slot start to FIFO entry               46
FIFO entry to output handshake         1
Total, at most                         59
=====================================  ======

4. Framing
==========

4.1 Normal frames
-----------------

A frame begins with the pixel whose ``s_axis_tuser`` is 1. The last pixel
of every line has ``s_axis_tlast`` = 1 and no other pixel has it. W and H
are copied from their registers when slot (0, 0) of a frame starts, and
every counter and mask of the frame uses these copies, so a new size takes
effect at the next frame.

On the output, ``m_axis_tuser`` is 1 on quad (0, 0) and ``m_axis_tlast`` is
1 on the last quad of every line, C = W-1.

Slot (0, 0) of a frame starts only after the last quad of the previous
frame has entered the output FIFO. A pixel with ``s_axis_tuser`` = 1 that
arrives earlier is held off by ``s_axis_tready`` = 0.

4.2 Between frames
------------------

Outside a frame the block accepts pixels and discards them until one
arrives with ``s_axis_tuser`` = 1. The same holds after the core reset is
released.

4.3 Framing errors
------------------

A framing error is one of the following, seen on a pixel of a frame:

* ``s_axis_tuser`` = 1 on a pixel other than (0, 0),
* ``s_axis_tlast`` = 1 on a pixel with C /= W-1,
* ``s_axis_tlast`` = 0 on a pixel with C = W-1.

On a framing error the pixel is not given a slot, and the frame is
abandoned. STATUS.FRAME_ERROR is set. Slots that have started complete,
and their quads leave the block. No further slot of the frame starts. The
block then discards pixels up to the next one with ``s_axis_tuser`` = 1,
which starts a new frame at slot (0, 0). A pixel that caused the error
with ``s_axis_tuser`` = 1 is itself that pixel, so it is kept. A first
pixel whose ``s_axis_tlast`` is wrong (it must be 1 exactly when W = 1) is
also a framing error. That pixel is dropped and no slot starts. The quads
that leave are exactly those whose position (r, c) has slot (r+8, c+8)
before the slot of the erroneous pixel in slot order.

4.4 Coefficient updates
-----------------------

While CTRL.UPDATE is 1, a pixel with ``s_axis_tuser`` = 1 that would start
a frame starts a discarded frame instead. Its pixels are accepted and
dropped up to the next pixel with ``s_axis_tuser`` = 1, no quad is output,
and STATUS.FRAME_DROPPED is set. Its pixels are not checked for framing
errors. A discarded frame does not set STATUS.FRAME_BUSY, so coefficient
writes are accepted during it. CTRL.UPDATE is sampled when slot (0, 0)
would start. Software sets CTRL.UPDATE before it writes
a new coefficient set and clears it afterwards, so no frame is computed
from a partly written set.

5. Registers
============

The register map is given in the Pirapora-SRU interface specification,
section 3. Coefficients are held in core-domain flops without reset. Each
32-bit coefficient word has its own clock gate. Control registers are reset
by ``rst_n``.

A frame-busy status bit is set when slot (0, 0) of a frame starts and
cleared when the last quad of the frame enters the output FIFO, or when an
abandoned frame has drained. An abandoned frame has drained when the quad
of every slot that it started has entered the output FIFO. A coefficient
write while the bit is set completes with ``apb_pslverr`` = 1 and has no
effect, so a frame never mixes old and new coefficients.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

``clk`` clocks everything except the APB port, which runs on ``pclk``. APB
accesses to core registers cross into the ``clk`` domain through a
four-phase request and acknowledge. Address and data stay in ``pclk``
registers while the request is high. The core takes them into ``clk``
registers in the cycle after the synchronized request rises, and starts
the access from those registers one cycle later, so that no register
decode or read multiplexer lies on a path across the crossing.

6.2 Resets
----------

Each reset is asserted asynchronously into a two-flop synchronizer on its
own clock. Two more flops on the same clock follow the synchronizer, and
their output resets every other flop of the domain synchronously. The
assertion therefore reaches all logic on one clock edge and is timed like
any other path. A low pulse of any length resets its domain fully.

From the assertion until the domain reset clears, the ports of the domain
take no transfer, so that none completes with state that the reset is
about to clear. The APB port decides and answers no access, and
``s_axis_tready`` and ``m_axis_tvalid`` fall at the first ``clk`` edge.
Both stay registers. With ``scan_mode`` = 1 each synchronizer passes its
reset input straight through.

The behaviour of each domain under a reset of its own is listed in the
following table.

===============  ===========================================================
Reset            Effect
===============  ===========================================================
``rst_n``        The core stops within three ``clk`` cycles. Quads in flight
                 and the FIFO are lost, ``s_axis_tready`` and
                 ``m_axis_tvalid`` are 0, control registers return to their
                 reset values and coefficients keep theirs. After release the
                 block discards pixels until a start of frame.
``presetn``      The APB port returns to idle. The core keeps running. An
                 access in flight is either performed once in the core or
                 not at all, and the core acknowledges it as usual. A new
                 access waits until the core has finished it.
===============  ===========================================================

The decoder stations have no reset and pass ``dec_in`` to ``dec_out`` in
exactly two cycles through a core reset.

6.3 APB access during a core reset
----------------------------------

While the core domain is in reset, an APB access to a core register
completes with ``apb_pslverr`` = 1 and has no effect. The APB side sees the
core's reset through a synchronizer, so an access that starts within three
``pclk`` cycles after the core reset is released may still get this
response. An access in flight when ``rst_n`` asserts is given in the
interface specification, section 4.2.

6.4 Test
--------

Every flop except the two synchronizer stages of each reset is on a scan
chain, inserted after synthesis. Eight chains on ``clk`` are balanced
within 5% and a ninth holds every ``pclk`` flop. ASAP7's scan flop has an
inverted output, so the chains invert. Clock gates are ICGs with
``scan_en`` on the test enable.

6.5 Timing exceptions
---------------------

The block is timed in two modes, each with its own constraint file. The
functional mode (``func``) runs ``clk`` at 943 ps and ``pclk`` at 5 ns. The
shift mode (``shift``) runs both clocks at 10 ns with ``scan_en`` and
``scan_mode`` at 1. Every exception is either a constant on a test input or
a bound on a path that no clock times: a reset port, or a crossing between
``clk`` and ``pclk``. No exception applies to a path that starts and ends
on one clock, and neither file has a multicycle path, a ``set_min_delay``,
a ``set_disable_timing`` or a blanket false path. Every false path removes
hold only, and a ``set_max_delay -ignore_clock_latency`` on the same start
and end points bounds the setup side, by one ``clk`` period in ``func`` and
by one shift period in ``shift``.

The exceptions are listed in the following table, with the endpoints that
each one covers. An endpoint is a pin with a timing check or an output
port. A constant covers the endpoints that it holds, those behind the arcs
that it disables and those that it leaves untimed. The counts are made by
``scripts/count_exceptions.tcl`` on the global-route database of run G6,
whose netlist the detailed route keeps.

=====  ======================  ===================  ===============================  ======
Mode   Exception               From and to          Endpoints by kind                Count
=====  ======================  ===================  ===============================  ======
func   case ``scan_en`` = 0    ``scan_en``          9,809 scan enables,              10,332
                                                    523 clock gate test enables
func   case ``scan_mode`` = 0  ``scan_mode``        409 register D,                  598
                                                    189 clock gate enables
func   max delay 943 ps        from ``rst_n``       2 asynchronous resets,           3
                                                    1 input of the bypass gate
func   false path, hold        from ``rst_n``       as above                         3
func   max delay 943 ps        from ``presetn``     2 asynchronous resets,           3
                                                    1 input of the bypass gate
func   false path, hold        from ``presetn``     as above                         3
func   max delay 943 ps        ``pclk`` to ``clk``  44 register D                    44
func   false path, hold        ``pclk`` to ``clk``  as above                         44
func   max delay 943 ps        ``clk`` to ``pclk``  35 register D                    35
func   false path, hold        ``clk`` to ``pclk``  as above                         35
shift  case ``scan_en`` = 1    ``scan_en``          7,924 register D,                17,555
                                                    8,002 scan inputs,
                                                    1,624 SRAM inputs,
                                                    5 ``scan_out`` ports
shift  case ``scan_mode`` = 1  ``scan_mode``        409 register D,                  598
                                                    189 clock gate enables
shift  max delay 10 ns         from ``rst_n``       2 asynchronous resets,           562
                                                    371 register D,
                                                    189 clock gate enables
shift  false path, hold        from ``rst_n``       as above                         562
shift  max delay 10 ns         from ``presetn``     2 asynchronous resets,           41
                                                    39 register D
shift  false path, hold        from ``presetn``     as above                         41
shift  max delay 10 ns         ``pclk`` to ``clk``  44 register D                    44
shift  false path, hold        ``pclk`` to ``clk``  as above                         44
shift  max delay 10 ns         ``clk`` to ``pclk``  34 register D                    34
shift  false path, hold        ``clk`` to ``pclk``  as above                         34
=====  ======================  ===================  ===============================  ======

The reasons are given in the following table.

================================  ===========================================================
Exception                         Reason
================================  ===========================================================
case ``scan_en`` = 0 (func)       Scan shift is off in normal operation, so the scan enables
                                  of the flops and clock gates are not timed.
case ``scan_mode`` = 0 (func)     The reset bypass is off in normal operation, so each domain
                                  reset comes from the last stage of its synchronizer.
case ``scan_en`` = 1 (shift)      Every scan flop takes its scan input during shift.
case ``scan_mode`` = 1 (shift)    The tester drives each reset straight through its
                                  synchronizer.
max delay from a reset            A reset is asserted asynchronously, and its path to the
                                  synchronizer, or in test to the domain's registers, must
                                  still be bounded.
false path, hold, from a reset    A reset port has no clock, so it has no hold relation.
max delay between clocks          A crossing bit must settle within one period of the
                                  synchronized request or acknowledge that qualifies it.
false path, hold, between clocks  ``clk`` and ``pclk`` are asynchronous.
================================  ===========================================================

Most excepted endpoints are those of the test constants. Of the path
exceptions, the crossing from ``pclk`` to ``clk`` ends only on the registers
that take the held request (section 6.1). Before that change, its bound
also covered the coefficient and control registers behind the register
decode, 3,134 endpoints in run F5. In ``shift`` the path exceptions from
``rst_n`` cover the registers and clock gate enables that the reset
reaches through the bypass of its synchronizer. The count gives 8,002 scan
inputs under ``scan_en`` = 1 in ``shift``, which keep their checks in
shift, and this part of the count has not been explained.

7. Memories
===========

Each line buffer keeps one word per column, holding the rows that its layer
still needs. Column c is in bank c[1:0] at address c[9:2]. In each slot the
bank that holds the layer's newest input column reads the word two cycles
before the layer's window, captures it in the next cycle and keeps it for
four slots. Once the new sample is complete, the bank writes the word back
shifted by one row, with the new sample on top. A bank accesses a column
only where it lies in 0 to W-1, in every row including the padding rows.
The buffers are listed in the following table.

=====  ===============  ==========================  ===========================
Layer  Rows x bits      Macros                      Tap rows sent to the engine
=====  ===============  ==========================  ===========================
L1     2 x 10           4 x fakeram7_256x32         r-1, r-2
L2     4 x 8*CH         4 x fakeram_256x128         r-2, r-4
L3     8 x 8*CH         8 x fakeram_256x128         r-4, r-8
L4     2 x 8*CH         4 x fakeram_256x64          r-1, r-2
=====  ===============  ==========================  ===========================

Rows above the top of the frame are masked by the row count, not cleared.
The clock of each bank is gated and runs only in its read and write cycles.

8. Physical design
==================

8.1 Floorplan
-------------

The block is a strip about three times as wide as tall, with data flowing
from west to east. The twenty macros form one band 84 um high along the
north core edge, in layer order from west to east. L1 has two stacks of two
fakeram7_256x32, L2 four fakeram_256x128, L3 eight fakeram_256x128 and L4
two stacks of two fakeram_256x64. The two macros of a stack stand 2.16 um
apart, because the upper macro has read-data pins 24 nm above its lower
edge, which no M4 wire reaches when the lower macro abuts it. The stacks
therefore reach 86.16 um below the north edge. The pins of a macro lie on one vertical
edge, so macros are paired with their pin edges facing one logic channel of
10.8 um. The west macro of a pair is mirrored (FN) and the east one is not
(N), and both macros of an L3 bank face the same channel. Each macro
carries a hard placement blockage over itself and a 1.08 um halo.

The logic band lies along the south edge, under the macros. Each engine and
its coefficient registers are placed under their own buffers, the control
unit and the APB port near the middle of the south edge, the input logic at
the west end and the output FIFO at the east end.

The pins are listed in the following table.

=======  =====  ==========================================================
Edge     Layer  Pins
=======  =====  ==========================================================
West     M4     ``dec_in`` across the height of the macro band, 0.288 um
                apart, and the input stream in the middle of the logic band
East     M4     ``dec_out`` at the heights of ``dec_in``, bit for bit, and
                the output stream in the middle of the logic band
South    M5     APB, clocks, resets and scan ports
=======  =====  ==========================================================

The decoder bus enters and leaves at the height of the macro band. Station A
is placed near the west pins and station B near the east pins, and the bus
runs between them over the macros, which block only M1 to M4.

8.2 Clocks
----------

``clk`` enters at the south edge. The clock tree carries the SRAM clock
pins on the same tree as the flops, about 30 ps ahead of them at SS, since
the macros need 50 ps of hold at FF. Registers on port paths (both decoder
stations, the stream registers at either end and the APB port) must lie
within 30 ps of the mean arrival at every corner, and the macro clocks 10
to 40 ps ahead of it. ``pclk`` has its own small tree near the APB port.

Every clock gate that clocks more than 16 registers is split before the
tree is built, into one copy for each group of at most 16 neighbouring
registers, and each copy is placed at the centre of its group. A gate of
hundreds of registers would otherwise get a subtree of three levels and a
gate of one coefficient word none, and the leaves would lie 116 ps apart.
Every group of registers on one tree cell that arrives earlier than 90% of
the registers is then delayed by buffers to that arrival. Later groups stay
as built. The macro clock gates are delayed to 32 ps ahead of the mean
that the registers will have once delayed, and each macro's gate and last
delay buffer are then sized for the lead that lies farthest inside the 10
to 40 ps window at SS and FF, because a whole buffer moves a macro by about
20 ps. Groups whose
registers launch a path that misses setup by more than 10 ps, and capture
with room to spare, are then taken earlier by whole buffers, and groups in
the opposite case later. Registers on port paths are never moved.

Once the tree stands, each scan chain is reordered so that the flops of one
clock leaf follow each other. Most shift paths then join two flops of one
leaf and need no hold buffer. The chains keep their flops, lengths and
polarity.

8.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7
straps at 10.8 um and an M8 and M9 mesh at 25 um, and M8 and M9 carry no
signals. Each macro receives M5 straps down to its M4 supply pins. Static
drop is at most 3% per rail, with 2.0 mW for each 256x128 macro and 1.2 mW
for each smaller macro, fed at points on a 50 um grid on M9. Each rail's
straps of M8 (2 um wide) pass through the rows of its own feed points, so
that the current of a feed point spreads on M8 and M9 from the point
itself. With the feed points 10 um from the nearest M8 strap, VDD dropped
3.22% in run W1. The grid stage gives the VDD rows their straps, and the
repair stage moves the VDD straps that cross a VSS row and puts VSS
straps there (VSS dropped 6.79% in run W2 without them, 1.67% with them in
trial I7).

8.4 Threshold voltages
----------------------

LVT is used for flops, clock buffers and most logic. SLVT is used only
where a path needs it, for at most 28% of the cells, and RVT is allowed for
hold buffers.

9. Sizes and margins
====================

9.1 Cells and area
------------------

The feature channel count was set from flat synthesis with the flow's own
settings at 943 ps, at both accepted values, as shown in the following
table. CH = 3 lies nearer the planned 50,000 cells and is built. Both counts
lie above the plan's estimate, mainly because the coefficient store and
the tap windows are held in flops.

=====================  ===========  ===========
Item                   CH = 4       CH = 3
=====================  ===========  ===========
Cells                  79,617       66,127
Flops                  12,510       9,769
Clock gates            177          146
Cell area (um2)        10,270       8,286
=====================  ===========  ===========

The scan flop (SDFHx1) is 0.0729 um2 larger than the flop it replaces, so
scan adds 712 um2 at CH = 3. The macros cover 21,067 um2. At a utilization
of 50% the core then needs (8,286 + 712 + 21,067) / 0.50 = 60,130 um2,
which is 424.7 um by 141.6 um as a strip three times as wide as tall. The
trial floorplan keeps the outline derived from the first synthesis at
CH = 4, a core of 445.82 um by 146.88 um (65,483 um2, 3.04 to 1), on which
the placed design at CH = 3 reaches a utilization of 48%. The outline is
fixed at RTL freeze from the measured area (section 9.4).

9.2 Pacing
----------

The pacing at CH = 3 and W = 976 is given in the following table.

===========================  ===================  ==========================
Item                         Cycles               Time at 943 ps
===========================  ===================  ==========================
Slot                         9                    8.5 ns
Line, (W+8) slots            8,856                8.35 us of 14.81 us
Frame, (H+8) lines           9,635,328            9.09 ms of 16.67 ms
Padding rows                 70,848               66.8 us of 667 us blanking
===========================  ===================  ==========================

9.3 Latency
-----------

At CH = 3 a pixel waits at most 8 cycles for its slot, the input register
takes 1, the chain from slot start to the output FIFO takes 43 (section
3.6) and the output 1, so no quad takes more than 53 cycles against the
limit of 72, apart from the kept first pixel of section 3.5. The testbench
measures 50 over every quad of the workload.

9.4 RTL freeze and outline
--------------------------

The RTL is frozen as it stands since commit 13e4307. From here on, a
change to the RTL needs a reason from a report, a review or a failing
test. The changes since then are listed in the following table.

===========================  ================================================
Change                       Reason
===========================  ================================================
Held APB request taken into  Sign-off run W1: the register decode and read
``clk`` registers before     path started from ``pclk`` registers and missed
the access (section 6.1)     the crossing's 943 ps bound by 15.5 ps.
Ports refuse transfers       A ``presetn`` pulse shorter than two ``pclk``
while a reset is on its      cycles let the next APB transfer complete with
way (section 6.2)            the cut transfer's answer. A short ``rst_n``
                             pulse could likewise let a pixel or a quad pass
                             after the release that the core reset then
                             cleared.
===========================  ================================================

The outline is derived from the areas of the first routed run (run G4 in
runs/), given in the following table.

=====================================  ===========
Item                                   Area (um2)
=====================================  ===========
Cells with scan, tree and repair       11,303
Taps                                   310
Macros                                 21,067
Core at 50% utilization                65,361
=====================================  ===========

As a strip three times as wide as tall, 65,361 um2 is 147.6 um by
442.8 um. The height is rounded to 146.88 um (68 steps of 2.16 um, a whole
number of rows and of M4 tracks), and the width follows as 445.0 um,
rounded up to 445.39 um (1,031 steps of 0.432 um, a whole number of sites
and of M5 tracks). The core is therefore 445.39 um by 146.88 um
(65,419 um2, 3.03 to 1), and the die, with a margin of 2.16 um on each
side for the pins, is 449.71 um by 151.20 um. The first routed run was made
on the trial core, one step of 0.432 um wider.
