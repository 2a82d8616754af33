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
=====  ====================  ========  ========  =========  =====  ==============================

P8's placement picture is ``runs/img/place_r5.png`` (made by
``flow/image.tcl``). The detailed route counted 19,646, 2,838, 2,029, 83, 13, 12, 11, 11 and
0 violations over its nine iterations (D4 of release 1.0 ended after
seven).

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
alone, outside the resizer, does not fault. The cause in the tool was
not found.

5. Not run
==========

The repair stage and its second round, the final stage, sign-off's
whole run and the project's own checks of R5's layout did not run. R5's
build folder keeps every stage up to the detailed route with content
stamps, so ``make signoff`` continues from the repair stage once its
fault is avoided.
