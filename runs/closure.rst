.. ==========================================================================
.. closure.rst : second full pass, trials and fixes by class
.. ==========================================================================

========================================================
Second full pass: runs S3 to F6, W2, E2 to E4, F7 and W3
========================================================

1. Summary
==========

The whole sign-off run W1 on the first full pass (F5) left slack,
electrical, IR drop and routing open, and the project's clock check failed.
Each class was traced to its cause on W1's reports and on trials made on
the databases of P5 and F5, and every fix that the trials supported went
into one second full pass: synthesis S3 of the changed RTL, placement P6,
clock tree C6 and global route G6. The macro clocks of G6 then called for
one more change of the tree stage (C7 and G7), on which the detailed route
D4 and the final stage F6 ran. The whole sign-off run W2 on F6 (section
11) led to the repair stage on the routed database (section 12), whose
result F7 went through the whole sign-off run W3 (section 13).
All figures are at SS with 5% OCV and 30 ps of setup uncertainty unless
marked. Trial folders are not part of the flow; the trial scripts were
run by hand and are not kept.

.. list-table:: Causes and fixes
   :header-rows: 1
   :widths: 14 43 43

   * - Class
     - Cause found
     - Fix in the second pass
   * - Slack (setup)
     - The pclk-to-clk register read spent 941 ps of its 943 ps
       set_max_delay in the 10-bit register decode and read multiplexer,
       which started from the held ``pclk`` registers.
     - The core takes the held request into ``clk`` registers one cycle
       before the access (``rtl/sru_cdc_req.sv``), so the crossing ends
       on those registers.
   * - Routing
     - The upper macro of each L1 and L4 stack has read-data pins 24 nm
       above its lower edge, which the lower macro abutted.
     - The two macros of a stack stand 2.16 um apart.
   * - IR drop
     - The VDD feed points lay 10 um from the nearest VDD strap of M8, so
       each point's current ran along one M9 strap first.
     - The VDD straps of M8 (now 2 um wide) pass through the rows of
       the feed points.
   * - Electrical
     - A repeater chain of the decoder bus left 140 um of wire over the L3
       macros, and a weak flop drove a 100 um net; the flow's estimates
       saw both under the limit.
     - Repair keeps 20% of slew and 10% of capacitance in hand, and
       breaks wires over 100 um.
   * - Clock tree
     - Gates of hundreds of registers got three levels under them, and a
       coefficient word's gate none, so the raw leaves spread over 116 ps,
       and balancing to the latest leaf added 2,360 delay cells.
     - Gates are split to 16 registers each and placed by their sinks,
       balancing stops at the 90% arrival, and the scan chains are
       reordered by clock leaf.

2. Register read across the crossing
====================================

W1's only setup misses were two endpoints of ``u_coef.rdata``, whose paths
started at the held address ``u_cdc.access_addr`` on ``pclk`` and ran
through the coefficient decode and the 32-bit read multiplexer under the
crossing's 943 ps set_max_delay (-15.5 ps, TNS -16.3 ps). W1 is the report
that allows a change after freeze (specification, section 9.4). The
crossing now keeps the request in ``held_addr``, ``held_write`` and
``held_wdata`` on ``pclk``, and the core copies them into
``access_addr``, ``access_write`` and ``access_wdata`` on ``clk`` in the
cycle after the synchronized request rises. The access starts one cycle
later, so an APB access to a core register takes one ``clk`` cycle more.
The set_max_delay stays at one core period and now covers only the hop
into the new registers. The qualified crossing of the sign-off
configuration names the held registers.

On the new RTL, ``signoff run --only
lock,design,bench,coverage,mutants,crossings,equiv`` with the synthesis
of S3 and the tree database of C6 passed every one of those checks, the
bench with its figures unchanged and crossings with 7 of 7 items. The
rtl check, which compares the RTL with the netlists, has not been run on
the second pass; a run of it against the netlists of F5 failed, as it
must, on the 3,076 registers behind the changed crossing.

3. Stacked macros
=================

The four violations of D2 were M4 spacing at ``macro_rdata`` pins of banks 1
and 3 of L1 and L4 at y = 107.04 um, the seam of each stack. The upper
macro's lowest read-data pins lie 24 nm above its lower edge, and the lower
macro's obstruction began right there. ``flow/floorplan.tcl`` now leaves
2.16 um between the two macros of each stack (a halo on each side, 8 rows
and 45 M4 tracks), inside the frozen outline, and the stacks reach
86.16 um below the north edge. The layout check has a new item for the gap,
and it failed on the final database of F5 as it should:

.. code-block:: text

   FAIL  stacked macros at least 2.16 um apart {u_l1.u_linebuf.u_bank0.u_ram.u_macro 0.000}
         {u_l1.u_linebuf.u_bank2.u_ram.u_macro 0.000} {u_l4.u_linebuf.u_bank0.u_ram.u_macro 0.000}
         {u_l4.u_linebuf.u_bank2.u_ram.u_macro 0.000}
   CHECK FAIL: 1 failed

4. Power grid
=============

W1's drop map, binned in 25 um by 15 um tiles, lay between 1.7% and 3.2%
over the whole core, macro band included, and cells right under a feed
point still saw 1.8%. The drop was thus in the path from a feed point into
the mesh rather than in the rails of the logic band. The VDD feed points
stand at y = 27.16, 77.16 and 127.16 um on every second M9 strap, and the
VDD straps of M8 lay at y = 17.16 um plus multiples of 25 um, 10 um away,
so that each point's 3.7 mA ran along one 1.6 um M9 strap first.

Grid variants were tried on the final database of F5 with its grid
rebuilt, with W1's instance power, the locked macro figures, the same
layer resistances and the same 27 feed points, in an own static analysis
(``analyze_power_grid``) that reproduced W1's drop of the unchanged grid:

=========  =================================================  ==========
Trial      Grid                                               VDD drop
=========  =================================================  ==========
I0         as F5                                              3.23%
I1         M8 and M9 straps 2.0 um wide                       3.49%
I2         M7 straps at 5.4 um                                3.78%
I3         I1 and I2                                          3.23%
I5         VDD straps of M8 through the feed-point rows       1.71%
I6         I5, with M8 straps 2.0 um wide                     1.63%
=========  =================================================  ==========

Why I1 and I2 read more drop than I0 was not analysed. I6 went into the
flow (``flow/pdn.tcl``). Its VSS straps of M8 stand 5 um from the VSS feed
points, as before. Sign-off has not yet measured the drop of the second pass.

5. Clock tree
=============

5.1 Cause
---------

The raw tree of C5 (before balancing, placement parasitics) spread from
346.3 to 462.6 ps at SS. Each gated branch was tight (1 to 6 ps), but the
branch means lay between 371 ps (``u_l3.u_window``, 576 registers, nine
levels) and 449 ps (coefficient words of 32 registers, thirteen levels).
The builder serves the registers of a gate with a subtree of up to three
levels, and balances branches by whole BUFx12 delay buffers at their roots
(2 to 6 on a path), which left the branches up to 78 ps apart. The
ungated registers spread over 94 ps along the strip.

5.2 Trials
----------

Trees were built on the placement of P5 (T1 to T3) and P6 (T4 to T7) with
the flow's builder settings, and measured before any balancing:

=====  ============================================  ====  ===============
Trial  Tree                                          Mean  Range (ps, SS)
=====  ============================================  ====  ===============
T1     as C5                                         409   346 to 463
T2     gates split to 16 registers                   359   316 to 396
T3     gates split to 32 registers                   378   324 to 428
C6     as T2, on P6 (the flow's stage)               389   310 to 461
T4     as C6, without the builder's delay balance    355   235 to 440
T5     as T4, with level balance                     355   235 to 440
T6     as C6, leaf clusters of at most 10 um         390   309 to 472
T7     as C6, gates split to 8 registers             401   332 to 482
=====  ============================================  ====  ===============

On P6 the late tail came from the ungated tree: one leaf
(``clkbuf_leaf_53_clk_regs``) clocks the L3 bank address registers in four
channels at the top of the macro band, 50 um apart, at 461 ps, while
ungated registers on a level-four buffer arrive at 310 ps. Without the
builder's delay balance (T4) the ungated registers come 120 ps early. A
trunk of the flow's own, with taps and the port registers and macros
balanced by construction, was not built.

5.3 Stage C6
------------

The tree stage splits every gate of more than 16 registers (377 copies,
523 gates in all), delays every register group that is earlier than 90% of
the registers to that arrival (865 groups, 1,233 buffers, 408 ps at SS)
and reorders the scan chains by clock leaf (9,749 flops moved, 121 to 207
leaves a chain). The census of the tree databases
(``scripts/clock_census.tcl``) and the arrival reports of the stage give:

=================================  ================  ================
Item                               C5                C6
=================================  ================  ================
Cells (taps and fill left out)     87,103            82,742
Clock gates                        146               523
Tree cells                         4,035             3,672
Delay cells                        2,360             1,327
Insertion at SS, mean              472.3 ps          411.8 ps
Insertion at SS, range             386.8 to 511.8    328.7 to 480.5
Insertion at FF, mean              285.3 ps          246.3 ps
Insertion at FF, range             228.3 to 309.0    197.8 to 286.4
Hold buffers                       9,022             4,901
Hold buffers to scan inputs        5,083             633
Hold buffers to data inputs        1,289             1,725
Hold buffers to SRAM inputs        632               576
Hold buffers to several kinds      1,906             1,854
Setup after repair                 -4.9 ps           -23.7 ps
Hold after repair, FF              +3.9 ps           +0.2 ps
=================================  ================  ================

The ranges include the groups moved for setup. The targets of a mean under
350 ps, a spread under 50 ps and fewer than a third of the hold buffers
were not reached. The port register groups lay within -23.3 and +14.4 ps
of the mean at both corners, and the macro clocks between 4.7 and 41.4 ps
ahead at SS.

The hold margin of 10 ps over the SDC's 8 ps stays: sign-off's extraction
read the worst hold at FF 5.5 ps below the flow's global-route estimate
(G5 +6.0 ps, W1 +0.5 ps).

6. Slew
=======

The worst pin of W1, ``place22757/A`` (0.367 ns against 0.32 ns), is the
input of a BUFx3 at x = 343 um in the top L3 channel. Its driver, a BUFx3
of the same decoder-bus repeater chain (``u_dec_a.data_out[269]`` to
``u_dec_b``), stands in the channel at x = 203 um, so 140 um of wire runs
over the L3 macros with no repeater. ``_097182_/A`` (0.353 ns) is an INVx1
of three loads 100 um apart, driven by an SDFHx1. The flow's global-route
estimate reported no slew violator, so sign-off's extraction read at least
15% more at these pins. Repair at every stage now keeps 20% of slew and
10% of capacitance in hand and breaks wires over 100 um. At placement the
repair then reported 761 long wires and inserted 822 buffers, with the
warning that a limit under 151 um adds wire delay (RSZ-0065).

7. Goals
========

W1's goals check read a figure of the run for every goal: the pixel
interval (9), the quad latency (50), the decoder latency (2 and 2) and the
macro area (21,067.2 um2) are all among the figures of W1's report.json,
and ``die_area_um2`` (67,996.45 um2, now a goal of the locked limits) is
there too. The figures that ``--record`` writes to ``runs/signoff.csv`` are
the command's own selection, which leaves out ``macro_area_um2``. No goal
item is pending, and the layout check keeps its own count of twenty macros.

8. Global route G6
==================

The global route had no overflow (16.1% of tracks, 834,366 um of wire
against 802,415 in G5). Repair on global-route parasitics started at
-83.3 ps (362 endpoints, the worst ``u_coef.rdata[22]``, now a path
within ``clk`` from the new capture registers) and ended at -53.4 ps,
TNS -512 ps, on the PReLU paths of L1, L2 and L4:

.. code-block:: text

   After global routing: propagated clocks, global-route parasitics, 5% OCV
   worst slack max -53.4
   worst slack min 8.5
   tns max -511.6
   Startpoint: u_l1.u_mac.result_q[0][1]$_DFF_P_
   Endpoint: u_l1.u_act.prelu_q[20]$_DFF_P_           -53.4   slack (VIOLATED)
   Startpoint: u_l4.u_act.slope_q[3]$_DFF_P_
   Endpoint: u_l4.u_act.prelu_q[20]$_DFF_P_           -34.6   slack (VIOLATED)

The register read of the coefficients no longer appears among the ten
worst paths. Hold repair inserted 165 buffers (G5: 323). G5 had ended at
-31.6 ps on the same kind of path, which W1 then read at +14.4 ps on
sign-off's extraction. A change that registers each layer's read word
next to its own coefficient registers was written and passed the bench,
but was left out of this pass, since G6 repaired the read path.

The project's clock check on the database of G6 (placement estimates,
clock wires on M5) gives an insertion of 330.5 to 483.6 ps at SS (mean
414.5) and 198.5 to 288.1 ps at FF (mean 247.8). Every port register
group lies within its 30 ps (worst -24.3 ps, ``u_axis_out.fifo_free[2]``
at SS), but five of the twenty macro clocks miss the 10 to 40 ps window:

.. code-block:: text

   FAIL  SRAM u_l1.u_linebuf.u_bank0.u_ram.u_macro: +13.5, +4.6 ps ahead (ss, ff), 10 to 40 wanted
   FAIL  SRAM u_l1.u_linebuf.u_bank3.u_ram.u_macro: +11.7, +8.0 ps ahead (ss, ff), 10 to 40 wanted
   FAIL  SRAM u_l2.u_linebuf.u_bank1.u_ram.u_macro: +41.9, +22.5 ps ahead (ss, ff), 10 to 40 wanted
   FAIL  SRAM u_l3.u_linebuf.u_bank3.u_ram_hi.u_macro: +16.3, +5.3 ps ahead (ss, ff), 10 to 40 wanted
   FAIL  SRAM u_l3.u_linebuf.u_bank3.u_ram_lo.u_macro: +16.9, +5.8 ps ahead (ss, ff), 10 to 40 wanted
   check_clocks: 24 passed, 5 failed

The balance sets each macro 25 ps ahead of its target at SS, and the
target is now the 90% arrival, not the mean that the check measures from.
A buffer's delay at FF is about half of that at SS, so a macro that leads
by less than about 20 ps at SS misses at FF. Setting the macro lead from
the mean, at about 30 ps at SS, is the next fix.

9. Macro clocks, C7 and G7
==========================

The build folder was lost with the machine, while detailed route D3 of G6
was in its first iterations (19,168 violations after iteration 0, 55.5
minutes). The flow was therefore run again from synthesis on 8 threads.
Placement reproduced P6 exactly and the tree stage reproduced C6 exactly
(census below). The global route of C6 came out slightly apart from G6:

.. code-block:: text

   G6 (first)   worst slack max -53.4   tns max -511.6   worst slack min 8.5   165 hold buffers
   G6 (again)   worst slack max -53.4   tns max -503.7   worst slack min 8.6   171 hold buffers

Why the global route did not repeat was not analysed. Both G6 runs ran
beside another OpenROAD session.

The tree stage of C7 aims the macros 32 ps ahead of the mean that the
registers will have once the early groups are delayed (376.5 ps at SS,
against 408.0 ps for the registers), instead of 25 ps ahead of the 90%
arrival. Whole delay buffers still move a macro by about 20 ps, so the
stage then tries each macro's clock gate and last delay buffer in a few
sizes and keeps the one whose leads at SS and FF lie farthest inside 10 to
40 ps (``trim_macro_clocks``, report ``cts_macro_trim.txt``). C7 and the
repeated C6 were built side by side from the same placement.

The trim is weak as built. Its report read a lead of +60.3 ps at SS for
``u_l1.u_linebuf.u_bank0.u_ram.u_macro`` after its gate went from ICGx4 to
ICGx3, while the arrival report of the same stage, taken after the next
placement estimate, reads +30.1 ps. The arrivals that the trim compares
are therefore read with some nets of the swapped cells not estimated
again, and its choice of size rests on them. A probe on the database of
C7 that estimated the parasitics again after each swap read the same
leads within 1.1 ps for a BUFx12 to BUFx8 swap and 0.4 ps for ICGx3 to
ICGx4, so the error was not reproduced on a single swap. The trim stays
in the flow as it was run, and a trim that estimates again after every
swap is the next change.

The census of the two tree databases:

.. list-table:: Tree stage, C6 against C7
   :header-rows: 1

   * - Item
     - C6
     - C7
   * - Cells (taps and fill left out)
     - 82,742
     - 82,175
   * - Tree cells
     - 3,672
     - 3,664
   * - Delay cells
     - 1,327
     - 1,319
   * - Hold buffers
     - 4,901
     - 4,342
   * - Hold buffers to scan inputs
     - 633
     - 657
   * - Hold buffers to SRAM inputs
     - 576
     - 443
   * - Setup after repair
     - -23.7 ps
     - -23.7 ps
   * - Hold after repair, FF
     - +0.2 ps
     - +0.2 ps

The project's clock check on the global-route databases (placement
estimates, clock wires on M5) finds the register insertion unchanged
(330.5 to 483.6 ps at SS, mean 414.5 ps) and every port register group
within 30 ps in both. G7 leaves four macro clocks outside the window, all
too early at SS, where G6 left five, four of them too late at FF:

.. code-block:: text

   G6  check_clocks: 24 passed, 5 failed   (+4.6 to +8.0 ps ahead at FF; one +41.9 ps at SS)
   G7  FAIL  SRAM u_l3.u_linebuf.u_bank1.u_ram_hi.u_macro: +45.3, +26.5 ps ahead (ss, ff), 10 to 40 wanted
       FAIL  SRAM u_l3.u_linebuf.u_bank1.u_ram_lo.u_macro: +45.8, +26.9 ps ahead (ss, ff), 10 to 40 wanted
       FAIL  SRAM u_l3.u_linebuf.u_bank3.u_ram_hi.u_macro: +40.7, +19.5 ps ahead (ss, ff), 10 to 40 wanted
       FAIL  SRAM u_l3.u_linebuf.u_bank3.u_ram_lo.u_macro: +41.3, +20.0 ps ahead (ss, ff), 10 to 40 wanted
       check_clocks: 25 passed, 4 failed

The four misses are the macro pairs of L3 banks 1 and 3, which share a
gate and a BUFx12 that the tree builder put behind it. The trim tries the
sizes of a gate or of a delay buffer only, so it left that BUFx12 alone.
The balance gave the pair of bank 1 no delay buffer, because it was 6.8 ps
short of its goal, less than half a buffer. It also predicted the
registers' mean after the delays at 408.5 ps at SS, and the stage measured
415.0 ps, so every macro came out 6.5 ps further ahead than aimed. G7 had no overflow (16.0% of
tracks, 833,758 um of wire) and ended at -53.5 ps of setup (TNS -527 ps),
+10.0 ps of hold and 179 hold buffers, on the same PReLU paths as G6.
G7 went on to the detailed route.

10. Detailed route D4 and final stage F6
========================================

Detailed routing of G7 on 12 threads (``flow/drt.tcl``) took 4 h 7 min
(14,811 s) with a peak of 36.8 GB and ended with no violation after its
seventh iteration (iteration 6), against D2 of the first pass:

=========  ==============  ==========  ===========  ===========  ===========
Iteration  Kind            D4          D4 elapsed   D2           D2 elapsed
=========  ==============  ==========  ===========  ===========  ===========
0          first           19,049      51 min 34 s  18,192       37 min 51 s
1          optimization    2,784       77 min 33 s  2,389        48 min 53 s
2          optimization    1,911       41 min 58 s  1,321        25 min 28 s
3          optimization    95          23 min 44 s  37           13 min 30 s
4          guides tiles    11          18 min 30 s  12           12 min 37 s
5          guides tiles    8           2 min 39 s   7            4 min 41 s
6          stubborn tiles  0           26 min 42 s  4            about 4 min
=========  ==============  ==========  ===========  ===========  ===========

The eight violations left after iteration 5 were metal spacing and
end-of-line rules on M2 and M3 between signal wires and VSS shapes of the
logic band, none at the seam of a macro stack, where the four of D2 were:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:clknet_0_u_coef.g_layer\[3\].g_weight\[2\].u_cg.gated_clk_split1
       bbox = (240.5190, 22.6890) - (240.5700, 22.7160) on Layer M2

Every iteration of D4 took 1.4 to 1.8 times as long as that of D2, while
the global route of G7 holds 4% more wire than G5. Why the router is that
much slower on this pass has not been analysed.

The final stage F6 placed the fill, wrote the netlist and streamed the
GDS in 2.5 minutes. The layout picture in the README is that of F6. No
check has been run on F6 yet: neither the whole sign-off run W2 nor the
project's own checks, which are the first work of the next session.

11. Whole sign-off run W2 on F6
===============================

W2 ran on the final database of F6 in about 64 minutes on 10 cores
(``runs/signoff_w2.txt``). Its pending list held only the slack row. Every
class that W1 failed passed except slack and IR drop: routing, DRC and LVS
are clean, electrical passes (no pin over the slew limit at any corner),
and the goals check reads all eight figures, the macro area among them.

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 1891 s
         fail setup/func/SS: -0.043616 ns (at least 0), u_cdc.access_addr[3]$_DFFE_PP_/QN to u_coef.rdata[18]$_DFFE_PP_/D; 24 of 21769 endpoints miss, by 0.317 ns in all
         fail hold/func/FF: -0.000408 ns (at least 0), u_l2.u_act.high_part_q[20]$_DFF_P_/QN to u_l2.u_act.low_part_q[21]$_DFF_P_/SI; 1 of 21766 endpoints miss
   FAIL  ir           1 of 2 items passed, 2092 s
         fail drop/VSS: 6.7893 % (at most 3), 47.5 mV at clkbuf_1_0__f_u_l4.u_mac.engine_clk_split4 (291.33, 5.94)
   SIGNOFF FAIL sru (not signed off): 26 passed; failed: ir; open: slack

The register read now starts from ``clk`` registers, as the second pass
intended, but the decode and read multiplexer still take 890 ps, and the
launching registers sit behind two balance delay cells (clock arrival
422 ps against 355 ps at the capturing ``u_coef.rdata``). The other misses
are the PReLU stages of L1 and L4, also with the launch clock later than
the capture clock (419 ps against 382 ps for L1). The excepted endpoints
fell from 13,630 to 1,532 with the crossing change.

VDD dropped 1.19%, well inside the limit, but VSS dropped 6.79%. No cell
on VSS was below 24 mV, so the drop lay between the feed points and the
mesh, not in the rails. The grid stage runs a VDD strap of M8 every 25 um,
and so a VDD strap passes under every VSS feed row (y = 52.16 and
102.16 um) as well as under the VDD rows. The nearest VSS straps of M8
lie 4 um below the VSS rows, where the grid of W1 had them 8.4 um below.
Why sign-off's solver reads so much more drop from the new offset than
from the old one was not analysed. Trial I7 moved each VDD strap of M8 on a VSS feed row up by 5 um
and put a VSS strap with the vias of its neighbour in its place, on a copy
of F6, and sign-off's IR check alone (``--only ir``) then read:

======  ========  =========
Rail    W2        I7
======  ========  =========
VDD     1.19%     1.19%
VSS     6.79%     1.67%
======  ========  =========

M8 and M9 carry no signal and the new V7 vias land on the full-height M7
straps, so the change touches no signal wire, and it went into the repair
stage (section 12) rather than into a new full pass. The grid stage still
builds the old rows; the next full pass should give each rail its own
rows of M8 there.

The project's own checks on F6, with W2's parasitics where they need them:

======================  =====================================================
Check                   Result on F6
======================  =====================================================
Layout and floorplan    pass
Four-state reset        pass on the RTL and on the routed netlist
Scan flush              pass, nine chains, 47,198 bits, routed netlist
Hand-off views          built, view check pass
Bus table               pass, 66 buses over 100 um, 28 plan segments
Clock check             fail, 20 passed and 9 failed
======================  =====================================================

The clock check found nine macros more than 40 ps ahead of the registers'
mean at SS (+44.8 to +59.8 ps; +27.5 to +33.9 ps at FF), and two port
registers of the east stream group 35.6 and 37.8 ps early at SS, against
30. On G7's estimates the worst macro was +45.8 ps and every port group was
within 24.3 ps, so extraction moved the macro leads by up to 14 ps.

12. Repair stage on the routed database
=======================================

The repair stage (``flow/eco.tcl``, ``make eco``) now stands between the
detailed route and the final stage, so ``make signoff`` runs it. It
reads sign-off's extraction of the detailed route for SS and FF, and runs
in sessions of its own:

* Repair. Slew is repaired with 10% in hand, setup by sizing and
  buffering, then the launch skew and clock window steps below, then hold
  with 5 ps over the SDC's 8 ps. The tree's cells and nets are marked
  against repair. Cells that repair left alone are locked while the new
  and resized cells are legalized, and every net whose pins changed loses
  its wire.
* Route. A scratch session reads the repaired block from DEF, gives the
  changed nets guides from the global router, turns the wires of every
  other net within 1 um of them into fixed special wiring, removes the
  rest of the block, and routes the changed nets with the detailed
  router. Nets whose held wires a violation touches are added to the
  changed nets, and make calls the step again, twice at most.
* Finish. The routed nets are spliced into the block's DEF, the power
  mesh gets its feed rows (section 11), and the database is extracted by
  sign-off again and timed for the report ``eco_report.txt``.

Launch skew. The misses that sizing leaves start at registers that hang
behind balance delay cells of the tree. Such a register moves to the
input net of the nearest delay cell above it whose skipped delay clears
the path by 5 ps, when the register's own inputs keep 10 ps of setup
slack. Clock windows. A macro more than 38 ps ahead of the registers'
mean at SS, or a port register more than 28 ps ahead, gets a delay
buffer in front of its clock pin, of the first size that brings it
inside its window at SS and FF while the paths that it starts keep 5 ps
of setup slack.

E2 was the first trial, with repair only, on W2's extraction. The scratch
route of its 114 changed nets (13,413 nets held in part, 11,427 cells
kept) took 18 minutes and 13.6 GB and left two M2 shorts, both against
held wires, which led to the repeated route step. Its figures, with
sign-off's extraction of the repaired database:

.. code-block:: text

   figure           routed                 repaired               rerouted
   setup ss         -43.6 (24)             -23.6 (7)              -23.7 (11)
   hold ss          +2.2 (0)               +6.3 (0)               +6.3 (0)
   slew ss          0.0 (0)                0.0 (0)                0.0 (0)
   setup ff         +538.3 (0)             +538.3 (0)             +537.0 (0)
   hold ff          -0.4 (1)               +5.0 (0)               +5.1 (0)

Sizing cleared the register read's worst path (-43.6 ps) and left the
PReLU paths of L1 (-23.7 ps) and L4 (-11.5 ps) and two register reads
(-15.9 and -7.2 ps), which is what the two clock steps were added for.

E3 is the stage as the flow runs it (``make final``, flow d820464) on D4.
Its own extraction of D4 reproduced W2's timing exactly (-43.6 ps, 24
endpoints). It took 62 minutes on 8 threads: 13 minutes of extraction and
repair, a first scratch route of 178 nets (18 minutes, 13.8 GB) that left
four M2 shorts against held wires, a second one with those four nets
added (182 nets, 14 minutes, no violation), and 16 minutes of extraction
and timing of the result. The first final stage on it left the fill
without supply connections, because a database read from DEF keeps no
global connection rules, and the project's layout check failed on
2,037,562 supply pins. The final stage now sets the rules again (flow
04b75ad), and F7 is that stage's second run, in 1.7 minutes; its layout
check passes.

.. code-block:: text

   Registers moved ahead of a clock delay cell (gain and slacks in ps)
     register                                     from net                             gain     path   inputs
     u_l1.u_mac.result_q[0][1]$_DFF_P_            clkdelay_575_net                     30.5    -23.6   +500.9
     u_l4.u_act.slope_q[3]$_DFF_P_                clknet_leaf_120_clk_regs             72.8    -11.6   +478.0

   figure           routed                 repaired               rerouted
   setup ss         -43.6 (24)             -16.0 (5)              -16.2 (9)
   hold ss          +2.2 (0)               +6.3 (0)               +6.3 (0)
   setup ff         +538.3 (0)             +538.3 (0)             +537.6 (0)
   hold ff          -0.4 (1)               +5.0 (0)               +0.1 (0)

The clock window step put one BUFx2 (SLVT) in front of four macros (L1
banks 0 and 2, L2 banks 0 and 1, now 22.1 to 31.7 ps ahead at SS and 14.2
to 20.5 ps at FF) and of ``u_axis_in.s_axis_tready``. No delay cell fits
the four macros of L3 banks 2 and 3 (51.3 to 54.2 ps ahead at SS): any
cell that brings them inside 38 ps leaves less than 5 ps of setup slack
on their read paths. The step also missed the two early registers of the
east stream group, because it looked their names up in the database with
the bus brackets unescaped. The launch skew step moved one register of
each PReLU stage, and since the step ran once, the next register of the
same stage then set the worst path: L1 at -16.2 ps (from
``result_q[0][2]``) and L4 at -14.5 ps (from ``slope_q[6]``). The register
read into ``u_coef.rdata`` ended at -10.5 ps; on placement estimates it
passed during the repair, so the skew step did not see it.

E4 was a trial of two changes to the stage on W2's extraction, in a folder
of its own: the skew step runs up to three times and also takes paths
within 5 ps, and the port registers are found with their names as the
timer gives them. It moved seven registers (gains of 30 to 73 ps) and
gave a delay cell to the two east stream registers (-38.0 to -19.6 ps at
SS) and to six input registers of the west stream. Setup improved and
hold got worse:

.. code-block:: text

   figure           routed                 repaired               rerouted
   setup ss         -43.6 (24)             -10.2 (2)              -11.7 (5)
   hold ss          +2.2 (0)               +6.3 (0)               +6.3 (0)
   hold ff          -0.4 (1)               +5.0 (0)               -5.2 (4)

The hold misses at FF end on ``u_l4.u_act.slope_q`` registers, launched by
coefficient words of L4, and on ``u_coef.rdata[25]`` from ``scan_en``;
the repair saw them above its 5 ps margin on placement estimates of the
changed clock nets. E4's changes were not put into the flow, and W3 ran on
E3's stage. Setup of the PReLU stages (-11.7 ps on L1 in E4) and of the
register read still want a change at their cause: the tree stage should
not put the launching registers of those stages behind balance delay
cells, or the stages need a register more.

13. Whole sign-off run W3 on F7
===============================

W3 ran on F7 in 57 minutes on 10 cores (11.4 GB, ``runs/signoff_w3.txt``)
and ended ``SIGNOFF FAIL`` with routing and DRC failed and slack open.
Against W2:

==========================  ==============================  ==============================
Item                        W2 (F6)                         W3 (F7)
==========================  ==============================  ==============================
Setup, SS                   -43.6 ps, 24 endpoints          -16.2 ps, 9 endpoints
Setup TNS, SS               -317 ps                         -73.9 ps
Hold, FF                    -0.4 ps, 1 endpoint             +0.2 ps
Hold, SS                    +2.2 ps                         +6.3 ps
Static drop, VDD and VSS    1.19% and 6.79%                 1.19% and 1.67%
Slew, worst at SS           under the limit                 0.287 ns (limit 0.32)
Routing rules               pass                            70 violations
DRC, sampled windows        pass                            28 markers
Power at TT                 73.0 mW                         73.0 mW
==========================  ==============================  ==============================

Sign-off's setup figure equals the stage's own timing of E3 to the
picosecond. The 70 routing violations and 28 DRC markers all lie in the
logic band between x = 189 and 348 um, and every one that was looked up
touches a net that the repair stage rerouted and a neighbour that its
scratch route held as special wiring. The scratch route's router counted
none, which suggests that it does not judge corner spacing and
end-of-line rules against that wiring; this was not analysed further. The next version of the stage should route the held
neighbours inside the window as ordinary nets, or end with a check of the
spliced database by the router.

.. code-block:: text

   FAIL  routing      5 of 12 items passed, 3388 s
         fail rules/Corner_Spacing/M2: 17 ... _006087_ and net16213 at 224.957 33.921 um ...
         fail rules/Corner_Spacing/M3: 30 ... _005526_ and net16315 at 194.139 20.352 um ...
         fail rules/Lef58EolKeepOut/M4: 15 ... _053098_ and net30052 at 220.693 35.328 um ...
   FAIL  drc          3 of 6 items passed, 2185 s
         fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The project's own checks on F7, with W3's parasitics where they need
them: the layout check, the four-state runs on the RTL and on the routed
netlist, the scan flush of all nine chains (47,198 bits), the views and
their check, and the bus table pass. The clock check fails on five items
(24 passed): the four macros of L3 banks 2 and 3 (+51.3 to +54.3 ps ahead
at SS) and the east stream group (-37.9 ps). The register insertion at SS
is 298.8 to 457.9 ps (mean 388.6 ps), and at FF 181.3 to 273.3 ps (mean
233.7 ps).

14. Repair stage, second version (E5 to E8)
===========================================

Cause of W3's routing violations
--------------------------------

The violation of W3 at (224.957, 33.921) um was looked up in full. The
held net ``_006087_`` has an M2 wire from x = 224.964 um; the rerouted
``net16213`` has a corner 5 nm to the left of that end and 18 nm below it,
18.7 nm from the held wire's corner where the corner rule of M2 wants
20 nm. The scratch session held the wire as special wiring without a
shape type, and the detailed router reads such a box as a path whose ends
run on by half its width (the extend style of DEF). It therefore saw the
held wire start at x = 224.955 um, with the new corner below its edge, at
the 18 nm of a run alongside, which is legal. End-of-line keep-outs, which
are measured from the end, were read 9 nm (M2) to 12 nm (M4) off in the
same way. The stage now gives the held wires a shape type, which the
router reads with square ends, as drawn.

Trials
------

* E5 ran the router's checker (``drt::check_drc``, in tiles of 40 um) on
  E3's spliced block, and a second scratch route of both nets of every
  marker, with the held wires as in E3. The count of markers between two
  nets rose from 144 after E3's route to 206 after the second route, 220
  nets later: each routed net met new held neighbours. (These counts still
  include markers between two untouched nets, see below.)
* E6 unrouted 52 nets of the detailed route D4 and let the detailed router
  route them in the whole block, which it does in its incremental mode
  when the block holds routed nets. The first tenth of its first iteration
  took 5 minutes on 8 threads at 18.6 GB, and the trial was stopped.
* E7 held the neighbours in the scratch session as ordinary nets with
  their wires, their pins taken off, for the incremental mode to leave
  alone. Its first session stopped with a segmentation fault in the
  router's handling of ports, because the ports had been taken off their
  nets; the second, with the ports removed, did a tenth of its first
  iteration in 3 minutes and no more in the next 9, at 16 GB, and was
  stopped. Whether the router would have moved the held wires was not
  seen.

The stage as committed (flow 1e66a1d)
-------------------------------------

* Repair. Launch skew now runs up to three times and takes paths within
  5 ps. Capture skew is new: the registers that end a path with less than
  5 ps left on one leaf net get one or two BUFx2 delay cells in front of
  their clock pins, the size that leaves the most slack, when the paths
  that they start keep 10 ps. Port registers are found by the timer's
  names, so the east stream registers that E3 missed are now found. Hold is
  repaired with 10 ps more hold uncertainty on the clock pins of every
  sink of a clock net that the skew and window steps rewired (107 pins),
  after E4 lost 10.2 ps of hold on such sinks between repair and
  extraction; the stage checks that the timer reads the pin uncertainty
  (probe 36.5 -> 26.5 ps) and falls back to a 15 ps margin on every
  endpoint if it does not.
* Route and check. The scratch route holds the neighbours with square
  ends. The check step splices the routes into the block's DEF and runs
  the router's checker in 40 um tiles around the routed wires. Every
  signal net of a marker that touches a net of the stage is routed again
  in the next attempt, four more attempts at most. The checker also finds
  markers between two untouched nets in these tiles, which sign-off's
  routing check did not report on the detailed route (W2 passed); they are
  counted and left alone.

Run E8
------

E8 is the stage on D4 with W2's extraction made again by the stage. It was
started by ``make eco``; the route and check code changed after its repair
step had run, so the later steps were run by the same commands as the
Makefile's, with the repair step's result kept, and the stage's stamp was
then set to the committed file (the repair code did not change). One
second attempt was started on a check that still counted the untouched
nets' markers and was stopped; its entry is the first "attempt 2" in the
scratch report. Times on 8 threads: repair 13.4 minutes, first route 23.3
minutes at 19.4 GB, checks 3 to 8 minutes at 8.8 GB, attempts 2 to 5 13.1,
10.7, 7.0 and 3.1 minutes, finish 12.4 minutes, 91 minutes in all.

.. code-block:: text

   attempt 1: 251 nets routed, 26 tiles checked, 42 markers at the stage's nets (71 between other nets), 38 nets to route again
   attempt 2: 38 nets routed, 14 tiles checked, 12 markers at the stage's nets (57 between other nets), 17 nets to route again
   attempt 3: 17 nets routed, 9 tiles checked, 15 markers at the stage's nets (48 between other nets), 6 nets to route again
   attempt 4: 6 nets routed, 9 tiles checked, 2 markers at the stage's nets (40 between other nets), 2 nets to route again
   attempt 5: 2 nets routed, 4 tiles checked, 0 markers at the stage's nets (30 between other nets), 0 nets to route again

E8's first check, before untouched nets were left out, counted 50
corner-spacing entries on M2 and M3, of which 2 touch the stage's nets
(W3 reported 47 corner-spacing violations on M2 and M3; E5's first
check counted 97 entries without the filter). The first
attempt's remaining markers were the first route's nine M2 shorts
against held wires and end-of-line keep-outs on M4 and M5; each later
attempt, with both nets of each marker routed as ordinary nets, left
fewer.

.. code-block:: text

   Registers given a delay cell in front of their clock pins (setup slacks in ps at SS)
     registers                                   cells                      ending    after  outputs
     u_l1.u_act.prelu_q[20]$_DFF_P_              1 x BUFx2_ASAP7_75t_R       -10.2     10.5     16.2
     u_l1.u_act.prelu_q[21]$_SDFF_PN0_           2 x BUFx2_ASAP7_75t_SL      -10.1     15.9     25.0
     u_l4.u_act.prelu_q[20]$_DFF_P_              2 x BUFx2_ASAP7_75t_SL       +1.8     26.7     32.8
     u_l2.u_act.high_part_q[29]$_DFF_P_          2 x BUFx2_ASAP7_75t_R        +1.9     43.3    597.1

   figure           routed                 repaired               rerouted
   setup ss         -43.6 (24)             +5.8 (0)               -4.9 (2)
   hold ss          +2.2 (0)               +6.3 (0)               +6.3 (0)
   setup ff         +248.3 (0)             +248.3 (0)             +247.9 (0)
   hold ff          -0.4 (1)               +5.0 (0)               -5.9 (4)

Launch skew moved seven registers (gains of 30 to 73 ps). The window step
put delay cells in front of four macros, seven west stream registers and
two east stream registers (now -19.2 and -19.6 ps at SS). The repair
added 90 cells (55 hold buffers, 20 clock delay cells, 15 buffers of slew
and setup repair) and resized 23; 281 nets were routed in all. The "setup ff" figure of E2 to E4 (+538.3 ps) was the
first path group's, not the worst: the figure now takes the worst over all
groups.

Setup on sign-off's extraction is -4.9 ps at ``u_coef.rdata[8]`` (the
register read, 863 ps from the clock of ``u_cdc.access_addr[6]`` to the
D pin) and -2.1 ps
at ``u_l4.u_act.prelu_q[16]``; both passed on the placement estimates of
the changed nets. Hold at FF lost 10.9 ps between repair and extraction:
-5.9 ps on ``u_rst_core.stage3/SI`` from ``scan_in[4]``, through hold
buffers that the repair added, -2.4 and -0.1 ps on ``u_l4.u_act.slope_q``
registers from coefficient words (as in E4), and -0.9 ps on
``u_coef.rdata[25]/SE``. The pin uncertainty covered the sinks of the
rewired clock nets, but the buffers that hold repair adds are themselves
timed on estimates until routed. A second round of hold repair on the
routed result, at sign-off's extraction, with only those few nets routed,
is the next step; a hold margin on every endpoint large enough for the
whole loss (16 ps) was not tried.

15. Final stage F8 and whole sign-off run W4
============================================

F8 is the final stage on E8 (fill, GDS and picture in 2.2 minutes). W4 ran
on it in 41 minutes on 10 cores (15.4 GB, ``runs/signoff_w4.txt``) and
ended ``SIGNOFF FAIL``: failed clocks, routing and drc, open slack. Routing
and DRC found nothing: each failed only on its item "nothing fails under
the pending row", since the command reads the pending list when the run
starts and the list still held W3's rows. Both classes are therefore
closed on F8, and the list now holds slack and clocks.

==========================  ==============================  ==============================
Item                        W3 (F7)                         W4 (F8)
==========================  ==============================  ==============================
Setup, SS                   -16.2 ps, 9 endpoints           -4.9 ps, 2 endpoints
Setup, TT and FF            +178.6 and +247.7 ps            +179.3 and +247.8 ps
Hold, FF                    +0.2 ps                         -5.5 ps, 3 endpoints
Hold, SS                    +6.3 ps                         +6.3 ps
Clock slew, TT (60 ps)      under the limit                 68.8 ps on 2 pins
Routing rules               70 violations                   none
DRC, sampled windows        28 markers                      none
Static drop, VDD and VSS    1.19% and 1.67%                 1.19% and 1.67%
Slew, worst at SS           0.287 ns (limit 0.32)           0.287 ns
Power at TT                 73.0 mW                         73.0 mW
Cell area                   11,354 um2                      11,357 um2
==========================  ==============================  ==============================

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 689 s
         fail setup/func/SS: -0.004885 ns (at least 0), u_cdc.access_addr[6]$_DFFE_PP_/QN to u_coef.rdata[8]$_DFFE_PP_/D; 2 of 21769 endpoints miss ...
         fail hold/func/FF: -0.005523 ns (at least 0), scan_in[4] to u_rst_core.stage3$_DFF_P_/SI; 3 of 21766 endpoints miss ...
   FAIL  clocks       14 of 16 items passed, 1577 s
         fail slew/func/TT: 68.815 ps (at most 60), u_l4.u_act.slope_q[0]$_DFF_P_/CLK; 2 of 9813 pins over
   FAIL  drc          3 of 4 items passed, 1723 s
         fail pending/*: nothing fails under the pending row sru:drc: remove the row
   FAIL  routing      6 of 7 items passed, 2448 s
         fail pending/*: nothing fails under the pending row sru:routing: remove the row

Sign-off's setup figure equals the stage's own timing of E8 to the
picosecond; its hold at FF (-5.5 ps) is 0.4 ps better than the stage's.
The clock slew is new and comes from launch skew: E8 moved three slope
registers of L4 (``slope_q[0]``, ``[3]`` and ``[6]``) onto the tree net
``clknet_4_8__leaf_clk_regs``, and the step judges the setup of the moved
register's paths, not the slew at its clock pin. It needs a slew bound on
the net that a register moves to.

Trial E9 timed E8's result at its own extraction (the stage's finish
step) and repaired hold alone, without routing: 68 endpoints lay under
the 5 ps margin, 63 buffers brought hold at FF to +5.0 ps on estimates,
and setup stayed at -4.9 ps. As E8 showed, such buffers lose about 10 ps
once routed, so a second round needs a larger margin for the nets that it
adds, or an estimate of them closer to the extraction.

The project's own checks on F8, with W4's parasitics where they need
them: the layout check (utilization 50.0%, SLVT 11.4% of 83,114 cells),
the four-state runs on the RTL and on the routed netlist, the scan flush
of all nine chains (47,198 bits), the views and their check, and the bus
table pass. The clock check fails on five items (24 passed): the four
macros of L3 banks 2 and 3 (+51.4 to +54.3 ps ahead at SS) and L1 bank 1
(+40.0 ps at SS, where the window step found no delay cell that fits);
the east stream group now passes (-27.1 ps). The register insertion at
SS is 298.8 to 465.0 ps (mean 388.7 ps), and at FF 181.3 to 280.3 ps
(mean 233.8 ps).

W5 ran routing, DRC and clocks again on F8 with the corrected pending
list (slack and clocks), in 37 minutes on 12 cores
(``runs/signoff_w5.txt``): routing and DRC pass, and clocks is open on its
pending row. The verdict of such a run is ``SIGNOFF PARTIAL``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1545 s
   OPEN  clocks       14 of 16 items passed, 1771 s
   PASS  routing      6 of 6 items passed, 2231 s
