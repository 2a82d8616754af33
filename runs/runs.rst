.. ==========================================================================
.. runs.rst : table of runs
.. ==========================================================================

==================
Pirapora-SRU runs
==================

Every run of the flow that decided something is listed in the following
table, failed ones too. Slack is at SS with 5% OCV and 30 ps of setup
uncertainty, with ideal clocks before the clock tree and propagated
clocks and placement or global-route parasitics after it. Hold is the
worst hold slack at FF. Runs that were stopped give the slack before
repair. Hold, overflow and DRC stay empty until the stage that measures
them has run. Area is the core
area, with the standard-cell area (taps included) in parentheses.

=====  =========  ==  ================  ========  =========  =====  ========  ======  ======================
Run    RTL        CH  Stage reached     WNS (ps)  TNS (ps)   Hold   Overflow  DRC     Area (um2)
=====  =========  ==  ================  ========  =========  =====  ========  ======  ======================
S1     e06173f    4   synthesis         -         -          -      -         -       (10,270), 79,617 cells
S2     e06173f    3   synthesis         -         -          -      -         -       (8,286), 66,127 cells
P1     e06173f    4   placement, stop   -1,681    -8.2e6     -      -         -       65,483
P2     24fa3a3    3   placement         -11.4     -115       -      -         -       65,483 (10,347)
P3     4163639    3   placement         -79.1     -477       -      -         -       65,483 (10,792)
P4     13e4307    3   placement         -11.0     -73.8      -      -         -       65,483 (10,338)
C1     13e4307    3   clock tree, stop  -         -          -      -         -       65,483
C2     13e4307    3   clock tree        -61.8     -267       -      -         -       65,483
C3     13e4307    3   clock tree, stop  -72.5     -6,892     -      -         -       65,483
C4     13e4307    3   clock tree        -13.0     -17.2      6.9    -         -       65,483
G4     13e4307    3   global route      -31.1     -138       9.9    0         -       65,483 (11,613)
D1     13e4307    3   detailed, stop    -         -          -      -         15,346  65,483
P5     13e4307    3   placement         -12.6     -59.0      -      -         -       65,419 (10,393)
C5     13e4307    3   clock tree        -4.9      -9.3       3.9    -         -       65,419
G5     13e4307    3   global route      -31.8     -196       6.0    0         -       65,419
D2     13e4307    3   detailed route    -         -          -      -         4       65,419
E1     13e4307    3   repair, stop      +62.6     0          -49    -         -       65,419
W1     13e4307    3   sign-off, F5      -15.5     -16.3      0.5    -         pass    65,419 (11,428)
S3     8147280    3   synthesis         -         -          -      -         -       66,040 cells (Yosys)
P6     8147280    3   placement         -30.3     -169       -      -         -       65,419 (10,125)
C6     8147280    3   clock tree        -23.7     -92.2      0.2    -         -       65,419
G6     8147280    3   global route      -53.4     -512       8.5    0         -       65,419
D3     8147280    3   detailed, stop    -         -          -      -         19,168  65,419
C7     8147280    3   clock tree        -23.7     -92.2      0.2    -         -       65,419
G7     8147280    3   global route      -53.5     -527       10.0   0         -       65,419
D4     8147280    3   detailed route    -         -          -      -         0       65,419
F6     8147280    3   final, GDS        -         -          -      -         -       65,419
W2     8147280    3   sign-off, F6      -43.6     -317       -0.4   -         pass    65,419 (11,350)
E2     8147280    3   repair trial      -23.7     -          +5.1   -         2       65,419
I7     8147280    3   grid trial, F6    -         -          -      -         -       65,419
E3     8147280    3   repair stage      -16.2     -          +0.1   -         0       65,419
F7     8147280    3   final, GDS        -         -          -      -         -       65,419
W3     8147280    3   sign-off, F7      -16.2     -73.9      +0.2   -         28      65,419 (11,354)
E4     8147280    3   repair trial      -11.7     -          -5.2   -         0       65,419
E5     8147280    3   check trial       -         -          -      -         206     65,419
E6     8147280    3   route, stop       -         -          -      -         -       65,419
E7     8147280    3   route, stop       -         -          -      -         -       65,419
E8     8147280    3   repair stage      -4.9      -          -5.9   -         0       65,419
F8     8147280    3   final, GDS        -         -          -      -         -       65,419
W4     8147280    3   sign-off, F8      -4.9      -7.0       -5.5   -         pass    65,419 (11,357)
E9     8147280    3   hold trial        -4.9      -          +5.0   -         -       65,419
W5     8147280    3   sign-off, F8      -         -          -      -         pass    65,419
E10    8147280    3   repair round 2    +5.5      -          +5.0   -         0       65,419
F9     8147280    3   final, GDS        -         -          -      -         -       65,419
W6     8147280    3   sign-off, F9      +5.5      0          +4.4   -         pass    65,419 (11,363)
E11    8147280    3   round 2 trial     +5.5      -          +5.0   -         -       65,419
E12    8147280    3   repair round 2    +5.5      -          +3.9   -         0       65,419
F10    8147280    3   final, GDS        -         -          -      -         -       65,419
W7     8147280    3   sign-off, F10     +5.5      0          +3.9   -         pass    65,419 (11,362)
S4     8147280    3   synthesis         -         -          -      -         -       66,040 cells (Yosys)
P7     8147280    3   placement         -30.3     -169       -      -         -       65,419 (10,125)
C8     8147280    3   clock tree        -23.7     -92.2      0.2    -         -       65,419
G8     8147280    3   global route      -53.5     -527       10.0   0         -       65,419
D5     8147280    3   detailed route    -         -          -      -         0       65,419
E13    8147280    3   repair stage      -         -          -      -         0       65,419
E14    8147280    3   repair round 2    -         -          -      -         0       65,419
F11    8147280    3   final, GDS        -         -          -      -         -       65,419
W8     8147280    3   sign-off, F11     +5.5      0          +3.9   -         pass    65,419 (11,362)
W9     8147280    3   sign-off, F11     +5.5      0          +3.9   -         pass    65,419 (11,362)
W10    8147280    3   release, F11      +5.5      0          +3.9   -         pass    65,419 (11,362)
S5     8147280    3   synthesis         -         -          -      -         -       66,040 cells (Yosys)
R2     8147280    3   final, GDS        -         -          -      -         0       65,419
W11    8147280    3   sign-off, F12     +5.5      0          +3.9   -         pass    65,419 (11,362)
S6     13861e8    3   ECO synthesis     -         -          -      -         -       66,898 cells (Yosys)
X1     31e2916    3   ECO stage         +5.5      -          -11.5  -         -       65,419
X2     31e2916    3   ECO route         -113.3    -          +1.5   -         0       65,419
F13    31e2916    3   ECO final, GDS    -         -          -      -         -       65,419
X3     64a92db    3   ECO stage         +5.5      -          +2.5   -         -       65,419
X4     64a92db    3   ECO route         -         -          -      -         17      65,419
R3     22795a5    3   v1.0 final        -53.5     -527       10.0   0         0       65,419
X5     22795a5    3   ECO route, stop   -28.1     -          -0.4   -         187     65,419
X6     22795a5    3   ECO stage         +5.5      -          +2.5   -         -       65,419
X7     021afc6    3   ECO route         -58.6     -          -1.2   -         1       65,419
F14    021afc6    3   ECO final, GDS    -         -          -      -         -       65,419
W13    021afc6    3   sign-off, stop    -58.6     -58.6      -1.2   -         -       65,419
R4     be0da63    3   v1.0 final        -53.5     -527       10.0   0         0       65,419
X8     dc6cef4    3   ECO repair        -1.7      -          -31.4  -         1       65,419
F15    dc6cef4    3   ECO final, GDS    -         -          -      -         -       65,419
W14    dc6cef4    3   sign-off, stop    -1.7      -1.7       -31.4  -         -       65,419
S7     57879d6    3   synthesis         -         -          -      -         -       66,490 cells (Yosys)
P8     57879d6    3   placement         -47.1     -273       -      -         -       65,419 (10,690)
C9     57879d6    3   clock tree, stop  -         -          -      -         -       65,419
C10    57879d6    3   clock tree        -29.2     -190       5.1    -         -       65,419
G9     57879d6    3   global route      -46.4     -845       9.8    0         -       65,419
D6     57879d6    3   detailed route    -         -          -      -         0       65,419
E15    57879d6    3   repair, stop      -45.2     -6,632     -      -         -       65,419
R5     57879d6    3   sign-off          +5.2      0          3.0    0         0       65,419
E16    57879d6    3   repair round 1    -19.1     -          3.1    -         0       65,419
E17    57879d6    3   round 2, stop     -19.1     -          3.1    -         -       65,419
E18    57879d6    3   repair round 2    -6.5      -6.5       3.2    -         0       65,419
F16    57879d6    3   final, GDS        -         -          -      -         -       65,419
W15    57879d6    3   sign-off          -6.5      -6.5       -      -         0       65,419
E19    57879d6    3   repair round 3    +5.2      0          3.6    -         0       65,419
F17    57879d6    3   final, GDS        -         -          -      -         -       65,419
W16    57879d6    3   sign-off          +5.2      0          3.0    -         0       65,419
E20    57879d6    3   clock flavours    +5.2      0          3.6    -         -       65,419
F18    57879d6    3   final, GDS        -         -          -      -         -       65,419
W17    57879d6    3   sign-off, stop    -         -          -      -         -       65,419
W18    57879d6    3   sign-off          +5.2      0          3.0    -         0       65,419 (11,752)
W19    57879d6    3   release sign-off  +5.2      0          3.0    -         0       65,419 (11,752)
E21    57879d6    3   clock sizing      +5.2      0          3.6    -         0       65,419
E22    57879d6    3   clock sizing      +5.2      0          3.6    -         0       65,419
F19    57879d6    3   final, GDS        -         -          -      -         -       65,419
W20    57879d6    3   sign-off          +5.2      0          3.0    -         0       65,419 (11,752)
W21    57879d6    3   release sign-off  +5.2      0          3.0    -         0       65,419 (11,752)
S8     57879d6    3   synthesis         -         -          -      -         -       66,490 cells (Yosys)
P9     57879d6    3   placement         -47.1     -273       -      -         -       65,419 (10,690)
C11    57879d6    3   clock tree        -29.2     -190       5.1    -         -       65,419
G10    57879d6    3   global route      -46.4     -845       9.8    0         -       65,419
D7     57879d6    3   detailed route    -         -          -      -         0       65,419
E23    57879d6    3   repair round 1    -19.1     -          3.1    -         0       65,419
E24    57879d6    3   repair round 2    -6.5      -6.5       3.2    -         0       65,419
E25    57879d6    3   repair round 3    +5.2      0          3.6    -         0       65,419
E26    57879d6    3   clock flavours    +5.2      0          3.6    -         -       65,419
E27    57879d6    3   clock sizing      +5.2      0          3.6    -         0       65,419
F20    57879d6    3   final, GDS        -         -          -      -         -       65,419
W22    57879d6    3   sign-off          +5.2      0          3.0    -         0       65,419 (11,752)
R6     57879d6    3   sign-off          +5.2      0          3.0    0         0       65,419
=====  =========  ==  ================  ========  =========  =====  ========  ======  ======================

The records of the runs are:

* ``reset_ports.rst``: S7, P8, C9, C10, G9, D6, E15 to E22, F16 to F19,
  W15 to W21 and R5, the mend of the reset fault and the new layout run
  of its RTL, and R6 with its stages S8 to W22, the same layout made again
  in one uninterrupted run. ``release_1.0.1.rst`` and ``release_1.0.2.rst`` are the
  release records.

* ``synthesis_ch.rst``: S1 and S2, the cell counts and the choice of CH.
* ``place_trial.rst``: P1 to P3, the scan enable trees, the worst paths and
  the pipelining of the engines.
* ``clock_tree.rst``: C1 to C4, the macro clocks, the leaf balance and the
  useful skew.
* ``route_trial.rst``: G4, D1 and P5, the global route, the stopped
  detailed route, the crowding of the logic band and the placement at a
  lower density.
* ``route_full.rst``: C5, G5, D2 and F5 (final stage and GDS), the first
  full pass on the frozen outline, and the whole sign-off run W1 on it.
  W1's slack is that of sign-off's extraction at SS, and its hold the
  worst at FF (-0.7 ps at SS); its DRC column is sign-off's drc check.
  Its lines are excerpted in ``signoff_w1.txt``, and its figures are
  recorded in ``signoff.csv`` by the command. E1 is the stopped trial of
  the routed-database repair, with the figures of its own extraction.
* ``closure.rst``: S3, P6, C6, G6, D3, C7, G7, D4 and F6, the second
  full pass, with the cause and fix of each
  class that W1 left open, and the trials of the power grid (I0 to I6)
  and of the clock tree (T1 to T7). D3 was stopped when the build folder
  was lost with the machine, and the flow was run again from synthesis.
  D4 ended with no violation. W2 is the whole sign-off run on F6 (its
  lines in ``signoff_w2.txt``), I7 a trial of the grid's feed rows on a
  copy of F6 with sign-off's IR check alone, E2 and E4 trials of the
  repair stage on D4 with W2's extraction, E3 the repair stage of the flow,
  F7 the final stage on it and W3 the whole sign-off run on F7 (its lines
  in ``signoff_w3.txt``). The slack of E2 to E4 is that of sign-off's
  extraction of the repaired database, timed by the stage, and their DRC
  column counts the scratch route's violations. Section 14 holds the
  trials E5 (the router's check of E3's routes and a second route of
  their markers' nets; its DRC column counts marker entries between two
  nets, untouched nets included), E6 and E7 (routes of the changed nets
  in the whole block and with ordinary held nets, both stopped), and E8,
  the second version of the repair stage (flow 1e66a1d), whose DRC column
  counts the router's markers at the stage's nets after its last attempt.
  Section 15 holds F8, the final stage on E8, W4, the whole sign-off run
  on F8 (its lines in ``signoff_w4.txt``), and E9, a hold repair of E8's
  result on its extraction, not routed, whose hold is on placement
  estimates of the buffers that it adds. W5 is a partial sign-off run on
  F8 (routing, DRC and clocks, with the pending list of slack and clocks;
  its lines in ``signoff_w5.txt``).
  Section 16 holds E10, the second repair round on E8's result at its
  extraction (the round's first version, without the macro window step,
  whose commit was lost before it landed), whose slack is that of sign-off's extraction
  of its result and whose DRC column counts the router's markers at its
  nets after its last attempt, F9, the final stage on it, and W6, the
  whole sign-off run on F9 (its lines in ``signoff_w6.txt``). E11 is a
  trial of the round's repair step with a first version of the macro
  window step (not committed; section 16 gives its two differences), not
  routed, whose slack is on placement estimates of what it changed; E12 the round of flow d737d3c, F10 the
  final stage on it, and W7 the whole sign-off run on F10 (its lines in
  ``signoff_w7.txt``).
  Section 17 holds the rebuild after the machine was lost: S4 to F11
  are the stages of one ``make signoff NUM_THREADS=8`` in a clean clone
  of d737d3c (run R1), each of whose stage figures equals that of the
  lost run of its stage (S3, P6, C7, G7, D4, E8, E12), and W8 the whole
  sign-off run that it started, whose checks all passed but whose
  verdict was FAIL, since that commit's pending list still held the two
  rows that W7 had cleared (its lines in ``signoff_w8.txt``). The repair
  columns of E13 and E14 are left empty: their own extraction was not
  read, and W8 times their result.
  W9 is the whole sign-off run of ``make signoff`` in a clean clone of the
  release commit 2736c52 on R1's build folder (its lines in
  ``signoff_w9.txt``), and W10 the release run after it (``signoff_w10.txt``);
  ``release_1.0.rst`` is the release record.
  R2 is ``make final NUM_THREADS=8`` of the same flow on a new machine
  with an empty build folder, from synthesis (S5) to the final database
  F12. Only its detailed route's first iteration (19,049 violations, as
  D4 and D5) and its final picture, byte-identical to F11's, were compared
  with R1; the stage figures were not read. W11 is the whole sign-off run
  of the v1.0 level on F12 by ``scripts/signoff.sh v1.0``, with the same
  figures as W9 (``signoff_w11.txt``).
  S6 to F13 are the frame counter ECO of release 1.1 (``eco_frame_count.rst``):
  the synthesis of the patched copy, the stage that copies the cones into
  F12's database (X1, slack on placement estimates of the changed nets),
  the route of the changed nets in eight attempts (X2, timed at sign-off's
  extraction, its setup column the worst path of the finish step's path
  listing, since the report's figure is that of the first path group, as
  is X1's setup column; its DRC column is the router's check of the spliced block),
  and fill and GDS (F13). The RTL column of these rows gives the commit of
  the patches, and the stage commit 31e2916 holds the scripts as run.
  X3 and X4 are the second version of the stage and the route of its
  nets on R2's database (``eco_frame_count.rst`` section 9); their RTL
  column gives the commit of the scripts as run. X3's slack is on the
  stage's estimates. X4 was stopped by the machine's shutdown in its
  eighth attempt; its DRC column is the router's count of markers at the
  stage's nets after the seventh, and it has no timing.
  R3 is ``make signoff NUM_THREADS=8`` in a clean clone of 22795a5 with an
  empty build folder on a new machine (``eco_frame_count.rst`` section
  10). Its slack and hold columns are those of its global route, which
  equal G8's, and its DRC column the violations after the detailed
  route's last iteration, as D4's. The session's end stopped it in the
  first route attempt of the repair stage; the next session went on from
  the repair stage to the v1.0 final database, whose picture is
  byte-identical to F11's (``eco_frame_count.rst`` section 11).
  X5 is a trial of the ECO stage and route of 22795a5 on R3's detailed
  route (not the v1.0 final database), stopped in its third attempt once
  the cause of its markers was found; its slack and hold are its stage's
  estimates on a database that the v1.0 repair rounds had not yet
  repaired, and its DRC column the markers at the stage's nets after the
  second attempt. X6 is the ECO stage in R3 (same figures as X3), whose
  route then ran with the fix of 021afc6.
  X7 is that route (``eco_frame_count.rst`` section 12): its slack and
  hold are the finish step's, at sign-off's extraction of the routed ECO,
  and its DRC column the marker at the stage's nets left by the router's
  check after its eighth attempt. F14 is its fill and GDS, in R3.
  W13 is the whole sign-off run of both levels that R3's ``make signoff``
  started on F14 and the v1.0 final database; the session's end stopped
  it, and its figures are those of the ECO level's checks that had ended
  (``eco_frame_count.rst`` section 12).
  R4 is ``make signoff NUM_THREADS=8`` in a clean clone with an empty
  build folder on the next machine, started at fb5b58b and, after its
  global route, continued at be0da63 and later commits that changed only
  the ECO's repair round (``eco_frame_count.rst`` sections 13 and 14);
  every v1.0 stage and the ECO's stage and route repeated R3's figures.
  X8 is the first pass of the ECO's repair round in R4: its slack and hold
  are the finish step's, at sign-off's extraction of its result, and its
  DRC column the marker at its nets after its fifth attempt. F15 is its
  fill and GDS.
  W14 is the whole sign-off run of both levels that R4's ``make signoff``
  started on F15 and the v1.0 final database; the landing came before it
  ended, and its row gives the ECO level's slack and the finish step's
  hold at FF (``eco_frame_count.rst`` section 14).
  R5 is ``make signoff NUM_THREADS=8`` in a clean clone of 57879d6, the
  RTL that mends the reset fault, with an empty build folder, started
  again at 4ca19c0 after the tree stage (C9) stopped on signal 11 in
  ``repair_design``; C10 is the tree stage with its repair in a session
  of its own. E15, the first step of its repair stage, stopped on signal
  11 in ``repair_timing``, and its slack is that of sign-off's extraction
  of D6 before repair (``reset_ports.rst`` section 4). The same
  ``make signoff`` went on from R5's build folder at 2935b5e, with the
  cause of that fault mended (``reset_ports.rst`` section 5), and again
  at 02cc8b4, d1b120b, 1dcee18, 45c4e30 and 8ef3d73, each time from the stage that
  the commit changed; R5's row gives the figures of its last sign-off
  run. E16 to E20 are the repair rounds and the clock flavour step, their
  WNS and Hold at sign-off's extraction of their results; E17 stopped on
  ODB-0372 and gives E16's figures. F16 to F18 are the final stages on
  E18, E19 and E20. W15 and W16 are the whole sign-off runs of F16 and
  F17 (W15 failed on slack alone, W16 passed every check but the record
  of figures); W17, on F18 before 45c4e30, was stopped for that commit
  (``reset_ports.rst`` sections 6 and 7). W18 is ``make signoff`` with
  ``RECORD=1`` at 45c4e30 on F18, and W19 the release run (``--release``)
  at 7c448ec on the same database; they are the sign-off runs of release
  1.0.1 (``release_1.0.1.rst``), whose own clock check failed on one
  SRAM. E21 is a trial of the clock sizing step (8ef3d73) in a scratch
  folder on E20's database with W18's extraction, and E22 the step in
  R5's build folder, their WNS and Hold at the finish step's extraction;
  F19 is the final stage on E22 (``reset_ports.rst`` section 8). W20 is
  ``make signoff`` with ``RECORD=1`` at 8ef3d73 on F19, and W21 the
  release run at f49e1b9 on the same database; they are the sign-off of
  release 1.0.2 (``release_1.0.2.rst``).
  R6 is ``make signoff NUM_THREADS=8`` in a clean clone of 2e68c2f (the
  RTL, flow and configuration of release 1.0.2) with an empty build
  folder, run once from start to end with no stop or restart; it closes
  finding 3 of the review of release 1.0. S8 to F20 are its stages, their
  WNS and Hold taken as for R5's stages (E23 to E27 at sign-off's
  extraction of each result), and W22 the whole sign-off run that it
  started on F20. Every figure and both pictures repeat R5's
  (``reset_ports.rst`` section 9).
