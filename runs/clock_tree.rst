.. ==========================================================================
.. clock_tree.rst : clock tree runs C1 to C4
.. ==========================================================================

=================================
Clock tree runs C1 to C4
=================================

1. Summary
==========

Four tree runs and six tree trials were made on the placed database of run
P4 (RTL 13e4307). The tree builder's own balance left the register leaves
about 110 ps apart at SS, which put the decoder stations outside the 30 ps
window of section 8.2 of the specification and cost about 130 ps of setup.
The flow now delays every leaf group to the latest group's arrival, and
then moves groups on failing paths by whole delay buffers (run C4). All
figures are at SS unless marked, with placement parasitics and clock wires
estimated on M5. Arrivals are midway between early and late, as sign-off
measures them.

.. list-table:: Tree runs
   :header-rows: 1
   :widths: 6 34 14 14 16 16

   * - Run
     - Tree
     - Registers (ps)
     - Stations (ps)
     - Setup before repair
     - Setup after repair
   * - C1
     - macro clock pins detached while the tree is built
     - 371 to 488
     - +20 to +70
     - not reached
     - not reached
   * - C2
     - macro clock gates sized up, builder's balance only
     - 379 to 488
     - +16 to +66
     - -143.0 ps
     - -61.8 ps, 10 endpoints
   * - C3
     - as C2, and every leaf group delayed to the latest
     - 435 to 492
     - -17 to +9
     - -72.5 ps
     - stopped for C4
   * - C4
     - as C3, and groups on failing paths moved by whole buffers
     - 385 to 492
     - -23 to +6
     - -38.3 ps
     - -13.0 ps, 1 endpoint

2. Macro clocks
===============

In run C1 the macro clock pins were taken off their nets while the tree
was built, as a way to keep the builder from giving them a tree of their
own. The sixteen macro clock gates were then left without loads, and the
builder's latency balance put a chain of nineteen delay buffers in front
of several of them. The macros arrived 42 to 628 ps after the registers'
mean, and the smallest clock gate drove each macro pin (25 fF) with a
310 ps edge:

.. code-block:: text

   clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)              30.9  1652.7 ^
   u_l2...g_capture[0].u_macro_cg.u_icg/GCLK (ICGx1)   139.6  1792.3 ^   slew 309.6
   u_l2.u_linebuf.u_bank0.u_ram.u_macro/clk              2.0  1794.3 ^

Since C2 the macros stay connected, and the macro clock gates are sized to
ICGx4 before the tree is built. Each macro gate drives only its macros, so
the builder treats them as a gated branch.

3. Leaf balance
===============

In run C2 each gated branch was tight (within 3 ps) but the branches lay
between 386 and 449 ps, and the 1,759 ungated registers, which include both
decoder stations and the stream registers, spread from 357 to 467 ps. Six
trials of cluster size (12 to 24 sinks), cluster diameter (15 to 50 um),
buffer distance (50 and 80 um), level balance on and off, and wire repair
on and off all left 110 to 120 ps between the earliest and the latest
register.

From C3 on, every group of registers on one tree cell is delayed by BUFx4
buffers to the latest group's arrival. A group that holds the whole net of
its cell gets the buffers in front of the cell, and otherwise between the
net and the group. The macros are delayed to 25 ps ahead of the same
target. The first round put 2,237 buffers in front of 915 groups, and a
second round measured 23.7 ps a buffer and added 3 more. Insertion rose from
a mean of 392 ps to 455 ps.

4. Useful skew
==============

After balancing, the worst paths of run C3 ran from the PReLU slope
register into the PReLU product register of L4, 816 ps of logic:

.. code-block:: text

   u_l4.u_act.slope_q[3]$_DFF_P_/CLK                          608.8
   ... 27 cells ...
   u_l4.u_act.prelu_q[21]$_SDFF_PN0_/D                        1502.8
   slack (VIOLATED)                                          -68.4

The slope register is loaded from the coefficient store and shifts into
itself, so its own input has slack to spare. Run C4 takes a group earlier,
by leaving out balance buffers in front of it, when its registers launch a
path that misses by more than 10 ps and capture with room to spare, and
takes a group later in the opposite case. Each group moves halfway between
its two worst slacks. Registers on port paths and the reference registers of
the port budgets are never moved. 21 groups moved earlier and 21 later, and
setup before repair went from -72.5 to -38.3 ps.

5. Result of run C4
===================

Timing repair after the tree took setup to -13.0 ps (TNS -17.2 ps, one
endpoint, ``u_l4.u_act.prelu_q[21]``), and hold repair at both corners with
10 ps of margin inserted 8,527 buffers, mostly on scan-in pins. The
arrivals against the registers' mean are given in the following table.

=========================  ==================  ==================
Group                      SS (ps)             FF (ps)
=========================  ==================  ==================
All registers, range       -74 to +37          -52 to +26
Decoder station A          -20.7 to -5.3       -2.0 to +4.9
Decoder station B          -23.0 to +6.2       -4.6 to +8.4
West stream registers      -23.5 to -2.3       -11.1 to +3.1
East stream registers      -17.7 to +4.9       -11.5 to +1.7
Macros                     -47.3 to -7.4       -30.3 to +11.3
=========================  ==================  ==================

Eight macros are not ahead at FF, where a buffer's delay is about half
that at SS, and the spread of the macros at SS is 40 ps against the 25 ps
planned. The stage took 23 minutes on 8 threads in 2.2 GB.
