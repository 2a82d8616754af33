.. ==========================================================================
.. route_trial.rst : global route G4 and detailed route D1
.. ==========================================================================

=====================================
Routing runs G4 and D1
=====================================

1. Summary
==========

The tree database of run C4 was routed globally without overflow (run G4),
and its timing repaired on global-route parasitics. Detailed routing of
it (run D1) was stopped in its second iteration, about 80 minutes after it
started, with 15,346 violations left, because it could not have finished in the time
that was left for the whole sign-off run. No routed database, final
netlist or GDS of the design exists yet. The final stage and the GDS
stream were tried on the G4 database instead (section 4).

2. Global route G4
==================

The global router used the layer adjustments of ``flow/grt.tcl`` (M2 0.45,
M3 0.30, M4 to M7 0.20) and finished without overflow. Its usage per layer
is given in the following table.

=====  ==========  ========
Layer  Usage (%)   Overflow
=====  ==========  ========
M2     26.3        0
M3     20.6        0
M4     14.7        0
M5     6.3         0
M6     22.7        0
M7     0.5         0
Total  14.6        0
=====  ==========  ========

Repair on global-route parasitics took setup from -40.6 ps (313
endpoints) to -31.1 ps (TNS -138 ps, 16 endpoints), and hold ended at
+9.9 ps at FF. The worst path runs from the L4 accumulator into the
PReLU product register:

.. code-block:: text

   u_l4.u_mac.result_q[0][4]$_DFF_P_/CLK        508.7
   ... 26 cells ...
   u_l4.u_act.prelu_q[21]$_SDFF_PN0_/D          1384.3
   clock network delay (capture)                 434.9
   slack (VIOLATED)                              -31.1

The launching register's clock arrives 74 ps after the capturing one's,
because useful skew moved the accumulator group later for its own input
paths. The stage took 41 minutes in 3.5 GB.

3. Detailed route D1
====================

The first iteration took 53 minutes on 8 threads, with a peak of 32 GB,
and left 20,223 violations, mostly on M2 and M3:

.. code-block:: text

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl       0      0      0      0    285      0    267      0
   EOL             0    860      0    187      0    151      0     24
   Metal Spacing  94    488      0   1349      0    599      0    161
   Recheck        19   3187      0   1866      0    519      0    144
   Short           0   1403     40    434     23    487     34    177
   eolKeepOut      0   5520      0    688      0    884      0    129

The second iteration had reached 30% with 15,346 violations after 18
minutes when the run was stopped.

The global route shows no crowding, but the cells are not spread evenly.
The following table gives the cell area (taps included) over each 20 um
bin of the logic band, in percent, from the west edge (left) to the east
edge (right), for the three rows of bins from the south edge up.

.. code-block:: text

   y 40-60   1  0  0  4 26 44 41 49 52 49 59 59 55 50 41 25 26 34 11  .  2  2  1
   y 20-40   3  0  1 11 13 47 50 47 57 67 59 63 63 60 52 48 47 37 24 17 25 37 12
   y 0-20    0  0  0  3 25 35 38 31 24 40 40 50 44 47 44 46 41 42 31 27  0  0  0

The middle of the band (x = 160 to 280 um) reaches 67% while the core as
a whole is at 49.9%, and the west and east ends of the band hold almost
nothing (picture runs/img/grt.png). Global placement targets a density of
0.60, and the repair and the 8,527 hold buffers of the tree stage came
after it. This crowding is the likely cause of the pin-access violations on M2, but it
was not confirmed, because the router wrote no report of where its
violations lay before it was stopped. ``flow/drt.tcl`` now writes one
after every iteration.

4. Final stage on the G4 database
=================================

``flow/final.tcl`` and ``flow/gds.sh`` were run on a copy of the G4
database to try them before the routed database exists. Filler placement
took 1,026,402 cells of all three threshold voltages (the rows of each
take only their own), and the GDS was streamed with the layer map of the
platform's technology file, with no orphan cell. The three fakeram masters
have no layout in the kit and stay empty cells in the GDS.

5. Placement P5
===============

Placement was run again on the frozen outline (specification, section
9.4) with a target density of 0.50 in place of 0.60, to judge the spread
before the tree. The following table compares it with P4, and the bins
are those of section 3.

=========================  =============  =============
Item                       P4 (0.60)      P5 (0.50)
=========================  =============  =============
Core (um)                  445.82 wide    445.39 wide
Utilization                48.0%          48.1%
Setup at SS, ideal clocks  -11.0 ps       -12.6 ps
TNS                        -73.8 ps       -59.0 ps
Fullest 20 um bin          53%            45%
=========================  =============  =============

The middle of the band falls from 53% to 45% at the same slack, so the
flow now places at 0.50. Whether this lets the router converge is not yet
known, and the next run must read the router's own reports of where its
violations lie before any other change.
