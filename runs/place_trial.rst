.. ==========================================================================
.. place_trial.rst : trial placements of the full design
.. ==========================================================================

=========================================
Run record: trial placements P1 to P4
=========================================

1. P1: scan enable strung as buffer chains
==========================================

The first placement of the full design (CH = 4 netlist, timing-driven
global placement, repair_design, then repair_timing) started repair_timing
from every scan flop at once:

.. code-block:: text

   [INFO RSZ-0094] Found 12552 endpoints with setup violations.
      0* | ... | -1681.013 | -129991.4 | -8211610.5 | 12552 | u_l1.u_mac.accumulate_q\[3\]\[15\]$_DFF_P_/SE

It made no visible progress and was stopped. A diagnostic run showed
``scan_en`` reaching the SE pins through 21 buffers in a row, each driving
35 to 68 pins (2,259 ps of arrival against 848 ps required), and the reset
behind the ``scan_mode`` bypass built the same way. Both inputs are
constants in each sign-off mode, and the flow leaves them free only so that
shift paths are timed and get hold repair. The flow now declares their
setup paths false during repair (flow/place.tcl, not the SDC) and sets a
fanout limit of 24, so that repair_design builds trees.

===================================  ==========  ==============  ===========
Diagnostic, after repair_design      WNS (ps)    TNS (ps)        Violations
===================================  ==========  ==============  ===========
As P1                                -1,411      -5,374,667      12,552
Fanout limit 24                      -492        -782,392        -
Fanout limit 24, scan setup false    -379        -130,485        923
===================================  ==========  ==============  ===========

2. P2: CH = 3, placed timing within 5%
======================================

With CH = 3 (RTL of 24fa3a3) the same flow ended at -11.4 ps worst slack and
-115 ps total after repair_timing, against the bound of -47 ps. The worst
paths were the activation's 22 x 9 partial products and the engines' 9 x 8
multiplies, 26 to 29 cells deep. Utilization was 48.0% with 8.9% SLVT cells.

3. P3: deeper pipelines placed worse
====================================

The activation was split into five stages, with four nibble products of the
requantization multiply, and the engine's three-product sum was given a
stage of its own (RTL of 4163639). The placed result was worse:

.. code-block:: text

   -79.1    29     u_l2.u_act.part_q[1][1]$_DFF_P_/QN   u_l2.u_act.total_q[37]$_DFF_P_/D
   -28.8    27     u_l1.u_mac.product_q[2][0]$_DFF_P_/QN  u_l1.u_mac.step_sum_q[0][61]$_DFF_P_/D

The nibble split left a five-operand 40-bit sum in the following stage, and
the engine's new sum stage came out no shorter after sizing than the old
four-input accumulate. The design also grew by 2,170 cells. The change was
reverted (13e4307).

==========  =========  ========  ========  ===========  ============
Run         RTL        WNS (ps)  TNS (ps)  Cells        Util. (%)
==========  =========  ========  ========  ===========  ============
P2          24fa3a3    -11.4     -115      66,127       48.0
P3          4163639    -79.1     -477      68,297       48.7
==========  =========  ========  ========  ===========  ============

4. P4: the landed state
=======================

P4 is the flow of this commit on the RTL of 13e4307, with each decoder
station placed in the rows beside its own pins before global placement.
repair_timing ended as follows:

.. code-block:: text

   [INFO RSZ-0094] Found 242 endpoints with setup violations.
    final | 5 | 953 | 173 | 9 | 109 | +0.1% | -8.973 | -6009.0 | -14.0 | 2 | u_l4.u_act.prelu_q\[21\]$_SDFF_PN0_/D

The report after detailed placement gives -11.0 ps of worst slack and
-73.8 ps in total, within the bound of -47 ps. The worst path runs from
u_l4.u_act.slope_q to u_l4.u_act.prelu_q through 27 cells, all SLVT
(place_p4_worst_paths.txt). Utilization is 48.0% and 8.9% of the cells are
SLVT. The eight clk chains hold 1,210 or 1,211 flops and the pclk chain 84.

The floorplan check found 21,476 supply pins unconnected on this database:
the buffers that placement and repair insert had never been joined to VDD
and VSS. place.tcl now runs global_connect before it writes the database,
and the check passes on the joined database (22 of 22). On a copy with one
L1 macro moved onto its neighbour, the check failed as it should:

.. code-block:: text

   FAIL  15 macros flush with the north edge, 16 expected
   FAIL  macros inside the core, on grid, fixed and apart {u_l1.u_linebuf.u_bank0.u_ram.u_macro not fixed} ...
   CHECK FAIL: 2 failed

signoff run --early on the placed database gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed.

The test command on a clean clone of e3da625 rebuilt P4 from committed
files in 34 minutes and gave the same figures (-11.0 ps, -73.8 ps, 48.0%,
8.9% SLVT), with every check of the command passing.

Not run at this stage: hold, clock tree, routing and everything after it.
