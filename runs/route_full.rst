.. ==========================================================================
.. route_full.rst : first full pass C5, G5, D2 and F5
.. ==========================================================================

==========================================
First full pass: runs C5, G5, D2 and F5
==========================================

1. Summary
==========

The placed database of run P5 (frozen outline, target density 0.50,
RTL 13e4307, flow of commit ccc8766) was taken through the clock tree
(C5), global routing and repair (G5), detailed routing (D2) and the final
stage with fill and GDS (F5). All figures are at SS with 5% OCV and 30 ps
of setup uncertainty unless marked; hold is at FF.

The detailed route converged from 18,192 violations after its first
iteration to four after its seventh, and stopped at its limit of 40
iterations with those four, all M4 spacing at macro read-data pins. The
final stage placed 1,021,424 fill cells and streamed the GDS, and the
first whole sign-off run (W1) was made on it. On sign-off's extraction
every path within ``clk`` meets setup at SS (worst +14.4 ps), and what
misses is the pclk-to-clk register read under its set_max_delay
(-15.5 ps), one scan input's hold at SS (-0.7 ps), six pins over the
slew limit, and the static drop on VDD (3.22% against 3%).

2. Clock tree C5
================

The tree stage took 17 minutes on 8 threads. After the tree and repair on
placement parasitics:

.. code-block:: text

   After the tree: propagated clocks, placement parasitics, 5% OCV
   worst slack max -4.9
   worst slack min 3.9
   tns max -9.3
   tns min 0.0

Hold repair inserted 9,022 buffers (C4: 8,527). The project's clock check
(``scripts/check_clocks.tcl``) on the tree database gave an insertion of
386.8 to 511.8 ps at SS (mean 472.3) and 228.3 to 309.0 ps at FF on the
9,683 registers of ``clk``, and kept every port register group within
its 30 ps:

.. code-block:: text

   group                clock  registers   worst ss   worst ff
   decoder station A    clk          288      -26.9      -10.6
   decoder station B    clk          288      -26.2       +8.9
   west stream          clk           14       +3.6       -8.5
   east stream          clk          347       -5.6       +3.2
   APB port             pclk          34       -1.2       -1.2

It failed on eight of the twenty macros, whose clocks lead the registers'
mean by 16.7 to 34.0 ps at SS but by -3.5 to +18.9 ps at FF, against the
10 to 40 ps wanted: the balance of ``flow/cts.tcl`` sets the macros 25 ps
ahead at SS only. The layout check (``scripts/check_floorplan.tcl``) on the
same database passed: utilization 50.0%, SLVT 8.5% of 87,083 cells, nine
chains of 1,210 to 1,211 flops and 84.

3. Global route G5
==================

The global route took 44 minutes on 8 threads (3.5 GB), with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              902673        267096           29.59%             0 /  0 /  0
   M3             1487785        332982           22.38%             0 /  0 /  0
   M4             1262948        211601           16.75%             0 /  0 /  0
   M5             1402375         80684            5.75%             0 /  0 /  0
   M6             1254702        270878           21.59%             0 /  0 /  0
   M7             1273856          1621            0.13%             0 /  0 /  0
   Total          7584339       1164862           15.36%             0 /  0 /  0

Repair on global-route parasitics took setup from -48.2 ps (355
endpoints) to -31.6 ps (16 endpoints), and added 323 hold buffers:

.. code-block:: text

   worst slack max -31.8
   worst slack min 6.0
   tns max -195.7

The sixteen failing endpoints all lie in the activation stages of the
layers (``u_l*.u_act``): the PReLU product register ``prelu_q`` from the
accumulator ``result_q``, and the requantization halves ``high_part_q``
and ``low_part_q`` from ``prelu_q``. The worst path (L2) spends 866 ps in
29 cells, and its launching register is clocked 74 ps after the capturing
one:

.. code-block:: text

   533.0  533.0   clock network delay (propagated)
   0.0    533.0 ^ u_l2.u_mac.result_q[0][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   2.9   1399.1 ^ u_l2.u_act.prelu_q[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   458.9 1401.9   clock network delay (propagated)
   -31.8   slack (VIOLATED)

The accumulator group is clocked late by the useful skew of the tree
stage, which serves the multiply-accumulate paths into it, so the skew
cannot be moved back without failing those. The chain from the
accumulator through PReLU to requantization has no slack on either side,
and a stage more in the activation unit would be the change if routed
timing confirmed the miss; sign-off's extraction does not (section 6).

4. Detailed route D2
====================

Detailed routing on 12 threads (``flow/drt.tcl``, M2 to M7, at most 40
iterations) took 2 h 42 min (10,010 s) with a peak of 36.8 GB, and ended
with four violations:

=========  ==============  ==========  ==============
Iteration  Kind            Violations  Elapsed
=========  ==============  ==========  ==============
0          first           18,192      37 min 51 s
1          optimization    2,389       48 min 53 s
2          optimization    1,321       25 min 28 s
3          optimization    37          13 min 30 s
4          guides tiles    12          12 min 37 s
5          guides tiles    7           4 min 41 s
7          stubborn tiles  4           4 min 6 s
8 to 40    both kinds      4           about 1 min each
=========  ==============  ==========  ==============

The first iteration left about as many violations as that of run D1
(20,223), mostly the same kinds on M2 (eolKeepOut 5,214, recheck 3,047,
short 1,418), so the crowding of the logic band was not what held D1
back; D1 was stopped in its second iteration, which here took 49
minutes and brought the count to 2,389. The four that were left from the
seventh iteration on are all alike:

.. code-block:: text

   violation type: Metal Spacing
        srcs: inst:u_l1.u_linebuf.u_bank1.u_ram.u_macro net:u_l1.u_linebuf.macro_rdata\[96\]
        bbox = (31.2320, 107.0400) - (31.2560, 107.0880) on Layer M4

Each is an M4 wire on a read-data pin of a macro, 24 nm from the macro's
own M4 shapes, at the same height (y = 107.04 um) on the macros of banks
1 and 3 of L1 and L4 (``macro_rdata[96]``, ``[32]``, ``[64]``,
``[192]``). The router's antenna check found no violation (ASAP7's
technology LEF holds no antenna rule, and the kit has no diode cell, so
there is nothing to repair).

5. Final stage F5
=================

``flow/final.tcl`` placed 1,021,424 fill cells of the three threshold
voltages in 30 s and wrote the final database, DEF and netlist, and
``flow/gds.sh`` streamed the GDS in 27 s (175 MB; the three fakeram
masters stay empty cells, as the kit has no layout for them). The
project's layout check (``scripts/check_floorplan.tcl``) passed on the
final database: utilization 50.1%, SLVT 10.3% of 87,939 cells (LVT
26,784, RVT 52,124, SLVT 9,031), nine chains of 1,210 to 1,211 flops and
84, no signal wire on M8 or M9. The last item first crashed on the routed
database (``Invalid method`` on a wire's shapes, which the unrouted
databases never reached); it now reads each wire through the wire
decoder, and was seen to fail once with M6 and M7 in place of M8 and M9
(``FAIL  no signal wire on M8 or M9 _000277_ _000278_ _000280_``).

On the routed netlist ``6_final.v``, the four-state reset simulation
(``scripts/run_xprop.sh``) passed (6 controls, 238 samples) and the scan
flush (``scripts/run_scan_flush.sh``) passed on all nine chains, 47,016
bits, in 748 s of simulation.

6. Whole sign-off run W1
========================

``signoff run signoff/sru.toml --record -j 8`` on F5 took 4,031 s with a
peak of 14.5 GB; its routing check was the last to end, 3,812 s in. Its lines are excerpted in ``signoff_w1.txt``. It
ended ``SIGNOFF FAIL``: the pending list of that time still named every
post-route check with the reason that run D1 had stopped, so each check
that passed was failed for its stale row ("nothing fails under the
pending row: remove the row"). The pending list now holds only the
checks that failed in W1:

* slack: setup -15.5 ps at SS in ``func`` on
  ``u_cdc.access_addr[1]`` to ``u_coef.rdata[30]``, a register read from
  the APB side timed by its 943 ps set_max_delay, with 941 ps of logic
  (2 of 21,304 endpoints, TNS -16.3 ps); hold -0.7 ps at SS on
  ``u_ctrl.width[10]/SI`` in both modes. Every path within ``clk`` meets
  setup: the activation paths that missed by 31.8 ps on global-route
  parasitics have +14.4 ps and more on sign-off's extraction.
* electrical: slew over 0.32 ns at six pins at SS (worst
  ``place22757/A`` 0.367 ns), and at one at TT and FF.
* ir: VDD drops 3.22% (22.5 mV at x 299 um, y 10 um, near the south
  edge), VSS 2.56%, with the feed points on the 50 um M9 grid.
* routing: the four M4 spacing violations of run D2 at
  ``macro_rdata[96]`` and ``[32]`` of L1 and ``[192]`` and ``[64]`` of L4,
  which sign-off's own check of the routed wires finds too, and nothing
  else.

Hold at FF at the SRAM inputs (review finding 14) is met on all twenty
macros, worst +4.7 ps at ``u_l3.u_linebuf.u_bank3.u_ram_hi.u_macro/
addr_in[4]``. Sign-off's power report gives 69.5 mW at TT on the
workload (internal 20.5, switching 12.7, leakage 2.8, macros 39.3 mW).
Of the macros' share, 33.6 mW are the specification's per-macro figures,
which sign-off adds as stated, and 5.7 mW their Liberty power (0.285 to
0.288 mW each), so the report does not show what the gated macro clocks
save (review finding 10).

The project's clock check on the final database with W1's SS and FF
parasitics (``runs/own_checks_f5.txt``) failed 11 of its 29 items: the
decoder stations' registers arrive 45.7 ps (A) and 41.1 ps (B) before
the mean of ``clk`` at SS, against 30 ps in section 8.2 of the
specification (-26.9 and -26.2 ps on the tree database, with placement
parasitics), and nine macro clocks lie outside 10 to 40 ps ahead (+0.9 to
+44.9 ps over both corners). Extraction lowered the mean insertion at SS
from 472.3 to 442.9 ps; why the stations moved further from the mean has
not been analysed. Sign-off's clocks check, which allows 47.15 ps (5% of the period),
measured the same 45.7 ps at SS and passed. The table of long buses on the same
parasitics (``runs/bus_table_f5.rst``) lists 60 buses over 100 um; the
only negative slack in it is the register read above.

7. Repair trial E1
==================

``make eco`` (``flow/eco.tcl``) was run once on the routed database of
D2 to try it; it stopped after 363 s, and nothing of it reaches the final
stage:

.. code-block:: text

   eco: wires of 530 nets removed for rerouting
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Before that, its own extraction (OpenRCX with the kit's one rule set for
both corners) read setup +62.6 ps and hold -49.4 ps at 1,341 endpoints,
far from sign-off's -15.5 and -0.7 ps on the same database; its hold
repair reported +5.0 ps after inserting 5 buffers, a result that was not
examined further. The script therefore repairs against the
wrong parasitics, and its incremental global route fails on a detailed-
routed database. Its next form reads sign-off's SPEF of each corner
(``read_spef -corner``) in place of its own extraction, and reroutes the
changed nets without an incremental global route of the whole design.

8. Next steps
=============

* Rework ``flow/eco.tcl`` as section 7 says, for the slew misses, the one
  hold miss and the register read, then the final stage and a whole run
  again.
* Strengthen the grid where the south edge of the logic band drops most.
* Balance the decoder stations to the extracted mean, and the macro
  clocks at FF as well as SS.
* Reroute the four macro-pin spacing violations.
* The activation stages keep the least slack within ``clk`` (+14.4 ps);
  no RTL change is called for by sign-off.
