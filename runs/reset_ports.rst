.. ==========================================================================
.. reset_ports.rst : ports during a reset, mend and new layout run
.. ==========================================================================

==============================================
Ports during a reset: mend and new layout run
==============================================

1. Fault
========

The domain reset of each synchronizer is its fourth flop (``stage4``),
two plain flops after the asynchronously set pair. A ``presetn`` pulse
shorter than about two ``pclk`` cycles therefore reached the APB port only
after ``presetn`` had risen. Until then the crossing still held the cut
transfer's request and acknowledge, and ``done`` raised ``apb_pready``
with the cut transfer's response for whatever transfer was on the bus. A
write set up in the first ``pclk`` cycle after the release was answered
OKAY and never performed, and a read returned a stale value. A short
``rst_n`` pulse did the same to the streams: a pixel or a quad could be
handed over after the release and then be cleared by the core reset that
was still on its way.

2. Mend
=======

Commit 57879d6 gives ``sru_rst_sync`` a second output, ``rst_busy``
(``held``, ``stage3`` or ``stage4``), which is 1 from the asynchronous
assertion until the domain reset clears. ``sru_apb`` decides and answers
no access while ``prst_busy`` is 1. The registers that drive
``s_axis_tready`` and ``m_axis_tvalid`` load 0 while ``rst_busy`` is 1,
so both stay registers. The frame counter ECO left the build and CI at
the same commit, and the layout is a new run of the whole flow.

3. Bench
========

The bench runs ``apb_hold`` and ``core_pulse`` gained short reset pulses
(628dc88), and APB_STATUS's wait states of interface specification
section 4.1 are checked exactly (ab5f7f9). The outcome on the RTL before
and after the mend is given in the following table (twelve runs each,
sign-off's bench).

=================================  =======================================  ==================
Run                                RTL of 46744af                           RTL of 57879d6
=================================  =======================================  ==================
``apb_hold``                       fails: 6 writes lost, 5 reads stale, 20  passes
                                   answers inside the ``presetn`` window
``core_pulse``                     fails: 4 restart pixels lost, 5 pixels   passes
                                   and 6 quads taken inside the ``rst_n``
                                   window
``apb_reset``                      fails: a cut read answered at the third  passes
                                   ``pclk`` edge of ``presetn``
Other nine runs                    pass                                     pass
=================================  =======================================  ==================

Each of four weakened mends (``!prst_busy`` dropped from the decision or
from the answer, ``!rst_busy`` dropped from either stream register) made
``apb_hold``, ``apb_reset`` or ``core_pulse`` fail. With 628dc88 alone,
sign-off's mutants check left mutant 98 (``u_rst_apb.stage4`` stuck at 0)
alive, because ``prst_busy`` covers the port without the domain reset.
It changes only the wait states after a ``presetn`` release (four instead
of six), which the specification now states and ab5f7f9 checks: every
run fails on it. The mutants check of 016931c (CI) leaves only survivor
101, as in release 1.0. Coverage is 100% of lines and 98.9% of branches;
the two branches missed are the ``scan_mode`` arms of ``sru_rst_sync``.

4. Run R5
=========

R5 is ``make signoff NUM_THREADS=8`` in a clean clone of 57879d6 with an
empty build folder, started again at 4ca19c0 after the tree stage
stopped. Its stages are given in the following table (this machine,
stage threads 8, detailed route 12).

=====  ====================  ========  ========  =========  =====  ==============================
Run    Stage                 Time (s)  WNS (ps)  TNS (ps)   Hold   Notes
=====  ====================  ========  ========  =========  =====  ==============================
S7     synthesis             168       -         -          -      66,490 cells (66,040 in S4)
P8     placement             709       -47.1     -273       -      cell area 10,690 um2
C9     clock tree, stop      217       -         -          -      signal 11 in ``repair_design``
C10    clock tree            237+482   -29.2     -190       +5.1
G9     global route          1,318     -46.4     -845       +9.8   no overflow, 15.95% of tracks
D6     detailed route        7,016     -         -          -      0 violations, 37.7 GB
E15    repair stage, stop    290       -45.2     -6,632     -      signal 11 in ``repair_timing``
E16    repair, first round   3,230     -19.1     -          +3.1   360 cells added, 809 nets routed
E17    second round, stop    290       -         -          -      ODB-0372 in ``remove_tap``
E18    second round          1,180     -6.5      -          +3.2   120 SLVT swaps, 55 nets routed
E19    third round           910       +5.2      -          +3.6   11 cells added, 27 nets routed
E20    clock flavours        150       +5.2      -          +3.6   9 clock cells to SLVT
F18    fill, GDS, picture    81        -         -          -
E21    clock sizing, trial   120+480   +5.2      -          +3.6   scratch folder, W18's extraction
E22    clock sizing          676       +5.2      -          +3.6   1 clock cell resized, 2 nets routed
F19    fill, GDS, picture    73        -         -          -
=====  ====================  ========  ========  =========  =====  ==============================

P8's placement picture is ``runs/img/place_r5.png`` (made by
``flow/image.tcl``). The detailed route counted 19,646, 2,838, 2,029, 83, 13, 12, 11, 11 and
0 violations over its nine iterations (D4 of release 1.0 ended after
seven). From E16 on, WNS and Hold are at sign-off's extraction of each
stage's routed result (setup at SS, hold at FF, as the stage's report
gives them); the times of E16, E18 and E19 add their repair, scratch
route, check and finish steps. E16 and E17 ran at 2935b5e, E18 at
02cc8b4, E19 at d1b120b and E20 at 45c4e30 (section 6), E21 and E22 at
8ef3d73 (section 8). E22's time adds the step's search with its own
extraction (235 s), the scratch route and check (38 s) and the finish
step (403 s).

C9 stopped in the first iteration of ``repair_design`` after the tree:

.. code-block:: text

   Signal 11 received
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const

The tree stage's own edits (gate split, tree, balance, skew, macro clock
trim, scan reorder) had run in the same session. The same database,
written just before the repair and read into a new session, went through
the repair without a fault, so 4ca19c0 splits the stage: ``cts.tcl``
writes ``5_1_tree.odb`` and ``cts_repair.tcl`` repairs it in a session of
its own (C10).

E15, the first step of the repair stage on the routed database, stopped
at the first move of ``repair_timing`` (setup at sign-off's extraction
-45.2 ps on 43 endpoints, worst ``u_coef.rdata[5]``):

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

This is the fault that stopped trial X9 of the frame counter ECO. Trials
in sessions of their own on D6's database repeated it at the same move
with the stage's commands, with every global-route guide removed first,
with placement estimates in place of sign-off's parasitics, with
``est::set_parasitics_src placement`` before the repair, and with every
register kept from resizing. With buffer moves alone
(``-sequence "buffer,split"``) it stopped on signal 11 in
``grt::GlobalRouter::getPinGridPositions`` from
``rsz::Resizer::makeBufferedNetGroute``, so the resizer takes its wires
from a global route that this session never made. With a global route
run in the session first, ``repair_timing`` stopped instead on RSZ-0074
(no tree from the global routes for a net). A cell swap by the database
alone, outside the resizer, does not fault. Section 5 gives the cause.

5. The repair stage's fault
===========================

A debugger on the four-minute reproduction of E15 (breakpoints on the
registration of block callbacks) showed that the global router's
database callback (``grt::GRouteDbCbk``) was registered by the guard of
incremental parasitics that ``repair_setup`` opens, and not by
``read_db`` or ``repair_design``. The guard opens an incremental global
route when the parasitics source is global or detailed routing. The
body of the tool's ``repair_timing`` (read with ``info body``) sets that
source to detailed routing whenever ``design_is_routed`` answers 1, that
is once every net has wires. The router had no nets in that session, so
the first sizing move's callback (``addDirtyNet``) dereferenced a net
that the router did not hold. The command set the source after any
setting made before it, which is why ``est::set_parasitics_src
placement`` did not help. D6 is the first database of this project on
which every net is routed; the databases of release 1.0's repair stage
answered 0.

Commit 2935b5e adds ``repair_on_estimates`` to ``flow/eco.tcl``: for the
length of the command ``design_is_routed`` answers 0, and the tool's
procedure is restored afterwards, also on an error. The source then
stays at placement, which is what the stage intends: it repairs at
sign-off's SPEF and estimates the nets that it changes from placement.
Both repairs of the first round and the hold repair of the second use
it. The reproduction then repaired setup from -45.2 to -28.5 ps and hold
to +5.2 ps without a fault.

6. Repair rounds and the SRAM clock step
========================================

``make signoff`` went on from R5's build folder at 2935b5e, and its
stamps kept every stage up to the detailed route.

* E16, the first round: sizing took setup at SS from -45.2 to -28.5 ps
  (64 cells resized, 61 of them to a faster flavour, 19 buffers), launch
  skew moved 18 registers ahead of a clock delay cell, five registers
  took delay cells in front of their clock pins, macro and port clock
  windows took 54 delay cells, and hold repair added 227 buffers. The
  scratch route of the 809 changed nets left 30, 15, 2 and 0 markers at
  those nets over four attempts. At sign-off's extraction of the result:
  setup -19.1 ps on 8 endpoints, hold at FF +3.1 ps.
* E17, the second round, stopped on ODB-0372: ``remove_tap`` destroyed a
  tap that launch skew had tried and undone while its input was still on
  a do-not-touch tree net. Commit 02cc8b4 unmarks that net for the
  destroy.
* E18, the second round again: 120 cells on paths within 10 ps took
  their SLVT flavour, two registers moved onto taps, six macro clock
  nets took another cell, and hold repair added 17 buffers. At sign-off's
  extraction: setup -6.5 ps on one endpoint
  (``u_l3.u_mac.result_q[0][20]``, a 32-cell path all in SLVT, launched
  43 ps after its capture clock), hold at FF +3.2 ps. F16 and W15 below
  are of this result.
* E19, the third round (commit d1b120b, ``make eco3``), runs the first
  round's procedure again on E18's result at its extraction: the launch
  register and two others moved ahead of a delay cell, the capture
  register took two delay cells, hold repair added 3 buffers, and the 27
  changed nets routed with no marker. At sign-off's extraction: setup
  +5.2 ps, hold at FF +3.6 ps.
* E20, the clock flavour step (commits 1dcee18 and 45c4e30, ``make
  clockvt``, ``flow/macro_clock_vt.tcl``). Sign-off's clocks check passed
  on E19's final database (W16), but the project's clock check put the
  two macros of L3 bank 1 4.4 and 5.2 ps ahead of the registers' mean at
  FF, against the specification's 10 to 40 ps, and one port register
  (``u_l4.u_mac.accumulate_q[1][17]``, the last flop of scan chain 6 before
  ``scan_out[6]``) 31.2 ps after the mean at SS, against 30 ps. The step
  walks up the clock path of each and gives the clock buffers and clock
  gates on it the SLVT flavour of the same cell, which keeps every wire,
  while the paths into and out of the cells below keep their slack. At
  the extraction of E19's result it moved L3 bank 1 to 37.1/9.8 ps
  (``u_ram_hi``) and 37.9/10.6 ps (``u_ram_lo``) ahead at SS/FF with eight
  swaps, and the port register to +27.7 ps at SS with one BUFx12 over ten
  registers. The walk above ``u_ram_hi`` stopped below the leaf buffer that
  it shares with registers, whose swap would have put the macros more than
  38 ps ahead at SS, so ``u_ram_hi`` stayed 0.2 ps short of the window at
  FF after this step (section 8 gives the step that closed it). The
  worst slacks stayed +5.2 ps (setup, SS) and +3.6 ps (hold, FF).

7. Sign-off
===========

* W15, the whole sign-off run of F16 (E18's final database), ended
  ``SIGNOFF FAIL`` on slack (setup -6.5 ps on one endpoint, as E18's
  figure) and on the record of figures (cell area and excepted endpoints
  differ from release 1.0's record); its other 27 checks passed.
* W16, on F17 (E19), passed 28 checks and failed only on the record
  (setup +5.2 ps, hold +3.0 ps at FF). Of the project's own checks, the
  clock check failed on the two macros of L3 bank 1 and on one port
  register, which E20 then treated; W16 was stopped during the scan
  flush.
* W17, ``make signoff`` with ``RECORD=1`` on the final database of E20's
  first version (1dcee18, the SRAM part alone), was stopped during the
  whole sign-off run when 45c4e30 added the port register part.
* W18, ``make signoff NUM_THREADS=8`` with ``RECORD=1`` at 45c4e30 on F18:
  ``SIGNOFF PASS``, 28 checks passed, six with nothing to judge
  (``runs/signoff_w18.txt``); setup +5.2 ps at SS (+159.8 at TT, +206.5 at
  FF), hold +3.0 ps at FF (+11.9 at TT, +16.5 at SS), clock slew 52.9 ps
  at TT, port skew at most 27.7 ps, IR drop 1.32% (VDD) and 1.80% (VSS),
  74.1 mW. Its figures are in ``runs/signoff.csv`` (7c448ec). The
  project's own checks: 8 of 9 passed (layout, four-state runs on the RTL
  and the routed netlist, scan flush of nine chains, bus table, views and
  their check); the clock check failed on one of its 29 items, the SRAM
  ``u_l3.u_linebuf.u_bank1.u_ram_hi`` 9.8 ps ahead of the registers' mean
  at FF (10 to 40 ps wanted).
* W19, ``signoff run signoff/sru.toml --release`` at 7c448ec on the same
  database: ``SIGNOFF PASS``, 29 checks passed (the record of figures
  among them), five with nothing to judge (``runs/signoff_w19.txt``).

8. The clock sizing step
========================

After E20 every clock cell between the leaf buffer and the two macros of
L3 bank 1 had the SLVT flavour, and ``u_ram_hi`` stayed 9.8 ps ahead of
the registers' mean at FF (section 6). The path below the shared leaf
buffer, read at sign-off's extraction of F18 (SS / FF delays in ps):
the clock gate ``g_capture[1].u_macro_cg.u_icg`` (ICGx4, 17.2 / 10.5),
the gate's first buffer ``clkbuf_0_..gated_clk`` (BUFx12 driving 1.4 fF,
18.1 / 11.8), two balance delay cells ``clkdelay_1855`` and ``_1856``
(BUFx4, 19.5 / 12.7 and 20.1 / 12.9) and the buffer at the macro
(BUFx12 driving 25.3 fF, 26.9 / 15.6). Taking one delay cell out would
have moved the macro about 20 ps earlier at SS and put it near 57 ps
ahead there, outside the window. What the window needs is a change that
gains more at FF than at SS, with at most 2.9 ps at SS. A what-if in
the timer (each cell given each other BUF or ICG master of the kit, the
extraction kept) showed that other sizes do this: the gate as ICGx1
gained 0.5 / 1.2 ps, the gate's first buffer as BUFx2 2.5 / 2.9 ps.

Commit 8ef3d73 makes this a flow step, ``make clocksize``
(``flow/macro_clock_size.tcl``, 6_7_clock.odb, read by the final stage).
For each macro outside the window it takes the macro's own clock cells
(those whose fanout reaches macros only, so no register clock moves),
tries every BUF or ICG size of the L, R and SL flavours that fits on the
cell's site, and keeps greedily the change that leaves the macros below
furthest inside the window, while the macros' paths and a changed gate's
enables keep 5 ps of setup and hold. It stops once the macros lie 2 ps
inside the window. The changed nets are routed by ``eco.tcl``'s route,
check and finish steps in ``build/flow/clocksize``.

* E21, a trial of the step in a scratch folder on R5's flavour-step
  database with W18's extraction, then the route, check and finish steps
  there: one change, and the project's clock check on the finish step's
  extraction passed 29 of 29.
* E22, the step in R5's build folder (``make signoff`` with ``RECORD=1``
  at 8ef3d73, from its own extraction), made the same single change:
  ``clkbuf_0_u_l3.u_linebuf.g_capture[1].u_macro_cg.gated_clk`` from
  BUFx12 (SLVT) to BUFx6f (RVT). The RVT cell is slower at SS and the
  smaller cell faster at FF on its small load, so the macros moved later
  at SS and earlier at FF. Leads at SS / FF, timed in the step with the
  old extraction of the changed nets and then at the finish step's
  extraction:

  ==========================================  ============  ============  ============
  Macro                                       Before        In the step   Rerouted
  ==========================================  ============  ============  ============
  ``u_l3.u_linebuf.u_bank1.u_ram_hi``         37.1 / 9.8    36.1 / 12.1   36.1 / 12.1
  ``u_l3.u_linebuf.u_bank1.u_ram_lo``         37.9 / 10.6   36.9 / 12.9   37.0 / 12.9
  ==========================================  ============  ============  ============

  The two changed nets routed with no marker by the router's check of the
  spliced block. Setup +5.2 ps at SS and hold +3.6 ps at FF did not
  change; the macros' paths kept +528.0 ps of setup and +19.4 ps of hold
  (+17.1 before). F19 is the final stage on E22 (its picture is
  ``runs/img/final_f19.png``).
* W20, the same ``make signoff``: the whole sign-off run ended ``SIGNOFF
  PASS``, 28 checks passed, six with nothing to judge
  (``runs/signoff_w20.txt``), with W18's figures (setup +5.2 ps at SS, hold
  +3.0 ps at FF, clock slew 52.9 ps at TT, IR drop 1.80%, 74.1 mW); the
  project's own checks passed 9 of 9 (``signoff: 9 passed, 0 failed``),
  the clock check with 29 of 29 items, every SRAM 12.1 to 39.3 ps ahead at
  SS and FF. Its figures are in ``runs/signoff.csv`` (f49e1b9).
* W21, ``signoff run signoff/sru.toml --release`` at f49e1b9 on the same
  database: ``SIGNOFF PASS``, 29 checks passed (the record of figures
  among them), five with nothing to judge (``runs/signoff_w21.txt``). W20
  and W21 are the sign-off of release 1.0.2 (``release_1.0.2.rst``).

9. Run R6: one uninterrupted ``make signoff``
=============================================

R6 is ``make signoff NUM_THREADS=8`` in a clean clone of 2e68c2f (flow
of 8ef3d73, RTL of 57879d6) with an empty build folder, run once from
start to end on this machine with no stop, restart or hand edit (stage
threads 8, detailed route 12). It started at 06:21:41 and the flow
reached GDS and its picture at 10:36:53 (15,312 s); the whole sign-off
run W22 followed, then the project's own checks and the hand-off views,
and ``make`` ended with exit status 0 at 11:24:53 (18,192 s, 5 h 3 min,
in all). The times below come
from the make log, stamped line by line.

=====  ====================  ========  ========  =====  ==============================
Run    Stage                 Time (s)  WNS (ps)  Hold   Notes
=====  ====================  ========  ========  =====  ==============================
S8     synthesis             142       -         -      66,490 cells, as S7
P9     floorplan, grid,      17+86     -47.1     -      TNS -273 ps, as P8; picture
       placement             +773                       byte-identical to P8's
C11    clock tree            235+426   -29.2     +5.1   TNS -190 ps, as C10
G10    global route          1,313     -46.4     +9.8   TNS -845 ps, no overflow, as G9
D7     detailed route        7,435     -         -      19,646 ... 11, 0 violations over
                                                        nine iterations, as D6; 38.8 GB
E23    repair, first round   2,352     -19.1     +3.1   360 cells added, as E16
E24    second round          959       -6.5      +3.2   55 nets routed, as E18
E25    third round           738       +5.2      +3.6   11 cells added, 27 nets, as E19
E26    clock flavours        126       +5.2      +3.6   9 clock cells to SLVT, as E20
E27    clock sizing          645       +5.2      +3.6   1 clock cell resized, 2 nets
                                                        routed, as E22
F20    fill, GDS, picture    60        -         -      picture byte-identical to F19's
W22    sign-off run          1,438     +5.2      +3.0   ``SIGNOFF PASS``, 29 checks
-      own checks, views     1,442     -         -      9 of 9 passed
=====  ====================  ========  ========  =====  ==============================

From E23 on, WNS and Hold are at sign-off's extraction of each stage's
result (setup at SS, hold at FF), from the stage's report; W22's are
sign-off's. The times of E23 to E25 and E27 add their scratch route,
check and finish steps. E23 needed four route attempts (781, 37, 13 and
4 nets), E24 and E25 one each.

W22 ran without ``RECORD=1``, so its record check compared R6's figures
with those in ``runs/signoff.csv`` (W20's): it passed 19 of 19, with
66,470 synthesis cells, setup +5.2 ps at SS, hold +3.0 ps at FF and
74.07 mW, as W20. W22 ended ``SIGNOFF PASS sru: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` with an empty
pending list (``runs/signoff_w22.txt``). The project's own checks and
the hand-off views that followed passed 9 of 9 (``signoff: 9 passed, 0
failed``): the layout check, the clock check with 29 of 29 items (every
SRAM +25.4 to +39.3 ps ahead at SS and +12.1 to +25.4 ps at FF, as in
W20), the four-state runs on the RTL and the final netlist, the scan
flush of all nine chains, the bus table, the views and their check.

R6 repeats R5, whose stages ran at several commits from one build
folder: every slack, count and picture above is R5's. The three repair
rounds took 4,049 s (R5: 5,320 s) and the detailed route 7,435 s (R5:
7,016 s); the cause of these differences was not looked into.

10. Not met and open
====================

* Finding 3 (one uninterrupted ``make signoff`` from an empty build
  folder) was not met by R5, which continued from its build folder after
  each of the flow commits 2935b5e, 02cc8b4, d1b120b, 1dcee18, 45c4e30
  and 8ef3d73; R6 (section 9) meets it.
* The repair on the routed database needed three rounds on this layout,
  where release 1.0's needed two; on this machine the three rounds, the
  two clock steps and the final stage took about 1 h 21 min in R6.
