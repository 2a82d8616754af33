.. ==========================================================================
.. runs.rst : table of runs
.. ==========================================================================

==================
Pirapora-SRU runs
==================

Every run of the flow that decided something is listed in the following
table, failed ones too. Slack is at SS with 5% OCV and 30 ps of setup
uncertainty, ideal clocks before the clock tree. Hold, overflow and DRC
stay empty until the stage that measures them has run. Area is the core
area, with the standard-cell area (taps included) in parentheses.

=====  =========  ==  ================  ========  =========  ====  ========  ===  ======================
Run    RTL        CH  Stage reached     WNS (ps)  TNS (ps)   Hold  Overflow  DRC  Area (um2)
=====  =========  ==  ================  ========  =========  ====  ========  ===  ======================
S1     e06173f    4   synthesis         -         -          -     -         -    (10,270), 79,617 cells
S2     e06173f    3   synthesis         -         -          -     -         -    (8,286), 66,127 cells
P1     e06173f    4   placement, stop   -1,681    -8.2e6     -     -         -    65,483
P2     24fa3a3    3   placement         -11.4     -115       -     -         -    65,483 (10,347)
P3     4163639    3   placement         -79.1     -477       -     -         -    65,483 (10,792)
P4     13e4307    3   placement         -11.0     -73.8      -     -         -    65,483 (10,338)
=====  =========  ==  ================  ========  =========  ====  ========  ===  ======================

The records of the runs are:

* ``synthesis_ch.rst``: S1 and S2, the cell counts and the choice of CH.
* ``place_trial.rst``: P1 to P3, the scan enable trees, the worst paths and
  the pipelining of the engines.
