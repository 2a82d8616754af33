.. ==========================================================================
.. integration.rst : Pirapora-SRU integration datasheet
.. ==========================================================================

.. include:: run_figures.rst

======================================
Pirapora-SRU integration datasheet
======================================

1. Description
==============

Pirapora-SRU is a flat ASAP7 block, the 2x luma super-resolution upscaler
of the display processor. It runs on ``clk`` at 943 ps and on ``pclk`` at
5 ns, and holds twenty fakeram line-buffer macros in one band along its
north edge. The ports and registers are described in the interface
specification. This datasheet gives what the chip needs to place, power,
clock and test the block.

Measured figures come from the routed database of run |layout_run| and
from sign-off run |signoff_run| on it, unless a row names another run.
They are generated from the reports of those runs by
``scripts/run_figures.py``, so a rerun on a later run refreshes them. Section 12 gives the state of sign-off.

2. Outline
==========

The die and the core of run |layout_run| are given in the following table.
The origin is the lower left corner of the die, and the core is inset by
2.16 um on every side for the pins.

==================================  ==================================================
Item                                Value
==================================  ==================================================
Die                                 |die_width| x |die_height| um
Core                                |core_width| x |core_height| um, from (2.16, 2.16)
Macro band                          y = 65.04 to 149.04 um, 62.88 under the L1 and L4 stacks
Logic band                          y = 2.16 to 62.88 um under the stacks, else 65.04 um
Utilization                         |utilization| % (cells, taps and macros)
Placed cells                        |placed_cells| (fill and taps left out)
Cell area                           |cell_area| um2
Macro area                          |macro_area| um2, twenty macros
==================================  ==================================================

The layers of the macros, from west to east, are L1 (two stacks of two
fakeram7_256x32), L2 (four fakeram_256x128), L3 (eight fakeram_256x128) and
L4 (two stacks of two fakeram_256x64). The channels between them are listed
in the bus plan, section 7.2.

3. Pins
=======

Every pin lies on the die edge, 0.024 um wide on its track and 0.240 um
deep. The sides and the order of the pins are given in the following
table.

=====  =====  ===========  ===================================================================
Edge   Layer  Pitch (um)   Pins, in order
=====  =====  ===========  ===================================================================
West   M4     0.288        ``dec_in[0]`` to ``dec_in[287]`` from south to north across the
                           macro band
West   M4     0.576        ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
                           ``s_axis_tuser``, ``s_axis_tdata[0]`` to ``[9]``, from south to
                           north in the middle of the logic band
East   M4     0.288        ``dec_out[0]`` to ``dec_out[287]``, at the heights of ``dec_in``
East   M4     0.576        ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
                           ``m_axis_tuser``, ``m_axis_tdata[0]`` to ``[39]``, from south to
                           north in the middle of the logic band
South  M5     0.432        ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``,
                           ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``pclk``,
                           ``presetn``, ``scan_in[8]``, ``scan_out[8]``, ``clk``, ``rst_n``,
                           ``scan_en``, ``scan_mode``, ``apb_prdata[0]`` to ``[31]``,
                           ``apb_pready``, ``apb_pslverr``, from west to east, centred on
                           the south edge
South  M5     0.960        ``scan_in[k]`` and ``scan_out[k]`` for chains k = 0 to 7, one pair
                           under the middle of each eighth of the strip
=====  =====  ===========  ===================================================================

The placed position of every pin along its edge is listed in the following
table. It is generated from the final database by ``scripts/pin_table.tcl``
and is not edited by hand.

.. include:: pin_table.rst

4. Routing layers
=================

The block routes signals on M2 to M7 and clocks on M4 to M7. M1 and M2
carry the standard-cell rails, and M8 and M9 carry the power mesh and no
signal. The routed wire length of run |layout_run| on each layer is given
in the following table.

=====  ================  ===============================================
Layer  Wire length (um)  Use
=====  ================  ===============================================
M1     |wire_m1|         rails
M2     |wire_m2|         signals, rails
M3     |wire_m3|         signals
M4     |wire_m4|         signals, clocks, west and east pins
M5     |wire_m5|         signals, clocks, south pins, straps
M6     |wire_m6|         signals, clocks, straps
M7     |wire_m7|         signals, clocks, straps
M8     |wire_m8|         power mesh
M9     |wire_m9|         power mesh and supply pins
Total  |wire_total|      |vias| vias
=====  ================  ===============================================

The macros block M1 to M4 over their area. A chip route over the block
must keep off M8 and M9, which the block's mesh fills.

5. Power
========

The block has one supply, VDD at 0.7 V nominal, and ground VSS. The grid
is given in the following table.

=====  ==========  ===========  ===========  =================================================
Layer  Width (um)  Pitch (um)   Offset (um)  Use
=====  ==========  ===========  ===========  =================================================
M1     0.018       0.54         0            rails along the rows
M2     0.018       0.54         0            rails along the rows
M5     0.120       5.40         0.300        straps, and straps of 2.16 um pitch on each macro
M6     0.288       5.40         0.513        straps
M7     0.544       10.80        1.000        straps
M8     2.000       25.00        20.000       mesh, VDD straps through the VDD feed-point rows
M9     1.600       25.00        5.000        mesh, supply pins of the block
=====  ==========  ===========  ===========  =================================================

The chip connects to the M9 straps. Sign-off analyses the static drop with
ideal supplies at |feed_vdd| VDD points and |feed_vss| VSS points on M9,
each supply on its own 50 um grid and the two grids 25 um apart, as the
bumps of a checkerboard would feed them. The VDD points lie at x = 17.16 +
50k um and y = 27.16, 77.16 and 127.16 um, the VSS points at x = 7.16 + 50k
um and y = 52.16 and 102.16 um (``signoff/sru.toml``). The chip must feed
the block at least at these points.

The drop budget is |ir_limit_pct| % of the supply on each rail. The drop
measured in run |signoff_run| is given in the following table.

=====  ============  ============  ======================================
Rail   Drop (%)      Drop (mV)     Worst place (x, y um)
=====  ============  ============  ======================================
VDD    |ir_vdd_pct|  |ir_vdd_mv|   |ir_vdd_x|, |ir_vdd_y|
VSS    |ir_vss_pct|  |ir_vss_mv|   |ir_vss_x|, |ir_vss_y|
=====  ============  ============  ======================================

The analysis draws the standard cells' power from the workload at TT and
the specification's figures for the macros (2.0 mW for each 256x128 and
1.2 mW for each smaller macro), which lie well above what the gated macro
clocks draw (section 11). The power of the block at TT on the workload, as
sign-off run |signoff_run| reports it, is given in the following table.

==========================  =================
Item                        Power (mW)
==========================  =================
Internal                    |power_internal|
Switching                   |power_switching|
Leakage                     |power_leakage|
Macros, as sign-off counts  |power_macros|
Total                       |power_total|
==========================  =================

6. Clocks
=========

``clk`` and ``pclk`` enter on the south edge near its middle. ``clk``
drives one tree for the flops and the macro clock pins, with the macro
clocks planned about 30 ps ahead of the flops at SS, and ``pclk`` drives a small
tree near the APB port. The insertion delay from the clock pin to the
register clock pins, macros left out, is given in the following table
(run |layout_run|, parasitics of run |signoff_run|).

=====  ======  =================  =============  ==============  =============  ================
Clock  Corner  Registers          Min (ps)       Mean (ps)       Max (ps)       Spread (ps)
=====  ======  =================  =============  ==============  =============  ================
clk    SS      |clk_registers|    |clk_min_ss|   |clk_mean_ss|   |clk_max_ss|   |clk_spread_ss|
clk    FF      |clk_registers|    |clk_min_ff|   |clk_mean_ff|   |clk_max_ff|   |clk_spread_ff|
pclk   SS      |pclk_registers|   |pclk_min_ss|  |pclk_mean_ss|  |pclk_max_ss|  |pclk_spread_ss|
pclk   FF      |pclk_registers|   |pclk_min_ff|  |pclk_mean_ff|  |pclk_max_ff|  |pclk_spread_ff|
=====  ======  =================  =============  ==============  =============  ================

The port budgets of section 7 refer to the mean arrival of each clock at
its registers. The SDC places every port delay on the register whose clock
arrives nearest the mean, so an external register clocked at the mean
arrival sees the budgets as given. The mean arrivals that sign-off run
|signoff_run| measured are given in the following table.

=====  ==============  ==============  ==============
Clock  SS (ps)         TT (ps)         FF (ps)
=====  ==============  ==============  ==============
clk    |clk_mean_ss|   |clk_mean_tt|   |clk_mean_ff|
pclk   |pclk_mean_ss|  |pclk_mean_tt|  |pclk_mean_ff|
=====  ==============  ==============  ==============

The registers on port paths should lie within 30 ps of the mean at every
corner (specification, section 8.2). Their offsets from the mean, as the
project's clock check (``scripts/check_clocks.tcl``) measured them on run
|layout_run| with the parasitics of run |signoff_run|, are given in the
following table, where a negative offset is an early clock.

==================  =======================  =======================  =======================
Port group          Registers                SS (ps)                  FF (ps)
==================  =======================  =======================  =======================
Decoder station A   |group_station_a_count|  |group_station_a_ss|     |group_station_a_ff|
Decoder station B   |group_station_b_count|  |group_station_b_ss|     |group_station_b_ff|
Input stream        |group_west_count|       |group_west_ss|          |group_west_ff|
Output stream       |group_east_count|       |group_east_ss|          |group_east_ff|
APB port            |group_apb_count|        |group_apb_ss|           |group_apb_ff|
==================  =======================  =======================  =======================

Sign-off's own bound on the same offsets is |port_skew_limit| ps (5% of the
period), against which the worst offset is |port_skew_ss| ps at SS,
|port_skew_tt| ps at TT and |port_skew_ff| ps at FF. The macro clocks lead
the mean of ``clk`` by |sram_lead_ss| ps at SS and |sram_lead_ff| ps at FF.

7. Port budgets
===============

Every port is timed against the mean arrival of its clock
(``constraints/func.sdc``). An input delay is the time after the clock
edge at which the chip delivers the input, and an output delay is the time
before the next edge that the chip needs the output. Every minimum delay
is 0. Inputs are driven by a BUFx4_ASAP7_75t_L and every output drives
5 fF. The budgets are given in the following table.

======================================================  =====  =========  ==========
Ports                                                   Clock  Input max  Output max
======================================================  =====  =========  ==========
Input stream (``s_axis_*``)                             clk    380 ps     380 ps
Output stream (``m_axis_*``)                            clk    425 ps     425 ps
Decoder bus (``dec_in``, ``dec_out``)                   clk    470 ps     470 ps
Scan chains 0 to 7, ``scan_en``, ``scan_mode``          clk    380 ps     380 ps
APB (``apb_*``), scan chain 8                           pclk   2000 ps    2000 ps
======================================================  =====  =========  ==========

``rst_n`` and ``presetn`` are bounded by a set_max_delay of 943 ps to their
synchronizers, with no hold relation. ``clk`` and ``pclk`` are asynchronous
to each other. In mode ``shift`` both clocks run at 10 ns and every port
takes 4 ns each way.

8. Resets and test
==================

``rst_n`` resets the core and ``presetn`` the APB port, both active low.
Each is asserted asynchronously into a two-flop synchronizer on its own
clock, followed by two more flops whose output resets the domain
synchronously (specification, section 6.2). The decoder stations and the
coefficient registers have no reset.

``scan_mode`` = 1 passes each reset straight through its synchronizer, and
``scan_en`` = 1 shifts the chains and holds every clock gate open. Both
are 0 in functional operation. Each chain runs from ``scan_in[k]`` to
``scan_out[k]`` on one clock, and the chains invert, since the kit's scan
flop has an inverted output. The chains of run |layout_run| are given in
the following table.

=====  =====  ===============
Chain  Clock  Flops
=====  =====  ===============
0      clk    |chain_0|
1      clk    |chain_1|
2      clk    |chain_2|
3      clk    |chain_3|
4      clk    |chain_4|
5      clk    |chain_5|
6      clk    |chain_6|
7      clk    |chain_7|
8      pclk   |chain_8|
=====  =====  ===============

The clk chains are balanced within |chain_spread| %. The two synchronizer
stages of each reset stay off the chains (specification, section 6.4). The
project's checks on the final netlist include a flush of every chain
(``scripts/run_scan_flush.sh``).

9. Decoder bus
==============

``dec_out`` in cycle t equals ``dec_in`` in cycle t-2, in every cycle,
including while ``rst_n`` is asserted and after it is released. The
stations have no reset, so the first two words after power-up are unknown.
The compositor therefore sees each decoder word two ``clk`` cycles after
the decoder drives it, with 470 ps of budget at each port. In sign-off run
|signoff_run|, the routed netlist passed all |routed_dec_runs| gate-level
runs of the testbench, whose figure ``dec_latency_cycles`` ranged from
|routed_dec_min| to |routed_dec_max| cycles over them. The margins of the
three segments are given in the bus plan, section 7.3.

10. Keep-outs
=============

The keep-outs are given in the following table.

=======================================  =========================================================
Keep-out                                 Rule
=======================================  =========================================================
Macros                                   hard placement blockage over each macro and a 1.08 um halo
Macro area                               M1 to M4 blocked by the macros' own obstructions
M8 and M9 over the block                 power mesh only, no signal of the block or the chip
Die margin                               2.16 um on every side, pins only
=======================================  =========================================================

11. Estimates
=============

The fakeram macros are abstracts. Their Liberty has one typical view, which
serves both SS and FF under a derate of 10% on each side in place of the
5% of the standard cells, so every path into or out of a macro is an
estimate. The same energy per access and leakage stand for all three
macro sizes, and the kit has no layout for them, so the GDS holds them as
empty cells and DRC and LVS take them as their LEF pins. One set of RC
rules serves the slow and the fast corner, so the SS and FF parasitics are
the same.

Sign-off adds the specification's per-macro figures to the power whatever
the macro clocks do. The estimate of what the gated macro clocks draw on
the workload follows.

.. include:: macro_power.rst

12. Sign-off state
==================

Run |signoff_run| ended ``SIGNOFF`` |signoff_verdict|, and only
``SIGNOFF PASS`` is signed off. The figures of that run that bound the
layout are given in the following table.

==================  =====================================  ========================
Item                Measured                               Bound
==================  =====================================  ========================
Setup at SS         |setup_ss| ps                          at least 0 ps
Setup at FF         |setup_ff| ps                          at least 0 ps
Hold at SS          |hold_ss| ps                           at least 0 ps
Hold at FF          |hold_ff| ps                           at least 0 ps
Slew at SS          |slew_ss|                              at most 0.32 ns
Static drop, VDD    |ir_vdd_pct| %                         at most |ir_limit_pct| %
Static drop, VSS    |ir_vss_pct| %                         at most |ir_limit_pct| %
Port registers      |port_skew_ss| ps from the mean at SS  |port_skew_limit| ps
Routing rules       |router_violations| violations         none
==================  =====================================  ========================

The bound on the port registers is that of sign-off. The specification
asks for 30 ps, against which section 6 gives the offset of each port
group.

13. Changes since release 1.0
=============================

Release 1.0.2 changes how the ports behave while a reset is
on its way through its synchronizer. From the assertion of ``rst_n`` or
``presetn`` until the domain reset clears, the domain's ports take no
transfer: the APB port decides and answers no access, and
``s_axis_tready`` and ``m_axis_tvalid`` fall at the first ``clk`` edge
(specification, section 6.2). A short reset pulse can therefore no longer
let a transfer complete after the release with state that the reset then
clears. The pins, their order and layers, the outline, the power grid,
the keep-outs, the port budgets, the decoder bus and the register map
stay those of release 1.0.

The layout of release 1.0.2 is a new run of the whole flow, so every
cell placement, the clock tree, the scan chains and the routing differ
from release 1.0, and the netlist, the timing views and the scan
patterns of the chip must be made again from it. Release 1.0.1 had the
same RTL and nearly the same layout, but one SRAM clock 9.8 ps ahead of
the registers' mean at FF, outside the specification's window; release
1.0.2 differs from it in one clock buffer above the two macros of L3
bank 1 and its two nets, and replaces it. The figures of this datasheet
are those of release 1.0.2, from the runs that section 1 names.
