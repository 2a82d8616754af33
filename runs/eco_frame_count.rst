.. ==========================================================================
.. eco_frame_count.rst : frame counter ECO on the v1.0 database
.. ==========================================================================

=====================================
Frame counter ECO (release 1.1)
=====================================

Release 1.1 adds FRAME_COUNT at 0x018 (interface specification, section
3.6) as an ECO on the routed v1.0 database. The v1.0 sources and flow
scripts are unchanged, so ``make`` still rebuilds the v1.0 database. The
change is a set of patches in ``eco/frame_count/`` that ``make
eco-source`` applies to a copy in ``build/frame_count/src``, and the
stages of ``eco/frame_count/eco.mk`` that turn the v1.0 final database
into the 1.1 one. The runs below were made in this session on the v1.0
database of rebuild R2, whose final picture is byte-identical to that of
F11.

1. Rebuild R2
=============

``make final NUM_THREADS=8`` from an empty build folder (the machine was
new) rebuilt the v1.0 database. Every stage repeated R1: detailed routing
left 19,049 violations after its first iteration, as D4 and D5 did, and
the final picture equals ``runs/img/final.png`` byte for byte.

==============  ==========  =========
Stage           Time (s)    Peak (GB)
==============  ==========  =========
Synthesis       124         0.4
Placement       492         1.6
Clock tree      529         2.1
Global route    1,171       3.5
Detailed route  5,168       36.6
Repair rounds   3,447       -
==============  ==========  =========

2. Patches and the ECO level's function
=======================================

The RTL patch changes ``sru_ctrl`` alone. It adds DONE (16 bits), DROPPED
and ERRORS (8 bits each), widens the read data register to 32 bits and
maps word 6. A frame counts as done when FRAME_BUSY falls with the next
slot below the last row, which tells a complete frame from an abandoned
one without a flop of its own. The model patch adds the counters to the
reference model's frame events, and its self test passes (20 tests).

The bench patch was written from the specification. The twelve runs of
v1.0 are kept, since the bench may have twelve at most, and each checks
FRAME_COUNT where its traffic gives counts: completed, dropped and
abandoned frames in ``framing`` and ``coef_busy``, the core reset alone in
mid-traffic in ``core_reset`` and ``core_pulse`` (with an access in the
first cycle after it), ``presetn`` alone in mid-access in ``apb_hold``,
and the clear meeting a count, the wraps of DROPPED and ERRORS and every
unmapped word from 0x01C to 0x0FC in ``regs``. ``regs`` no longer expects
an error from 0x018. The write's cycle in the core is found from the
ports: the ``clk`` and ``pclk`` phases repeat every 5,000 cycles, so an
access started at the same phase is performed in the same core cycle,
and the bench moves the event against it by one cycle at a time.

DONE's wrap needs 65,536 frames of 769 cycles, 536 s of simulation, so it
runs outside the sign-off list, as ``+test=done_wrap`` through
``scripts/run_long_bench.sh`` in ``scripts/signoff.sh``. It passed on the
patched RTL, and failed on a copy whose DONE saturates at 0xFFFF (two
failed checks).

``signoff run signoff/sru_frame_count.toml --only
lock,design,bench,coverage,mutants -j 4`` took 207 s:

===========  ==================================================================
Check        Result
===========  ==================================================================
design       pass, 14 of 14
bench        pass, 16 of 16 (all twelve runs BENCH PASS; 6.7 s of simulation)
coverage     pass, lines 100%, branches 99.46% (the scan bypass of the reset
             synchronizer is the one branch not reached)
mutants      pass, 30 of 30 and 19 of 20 in control logic; survivor 101, as
             in v1.0
===========  ==================================================================

3. Synthesis and the cone patch
===============================

The patched copy was synthesized by the frozen ``flow/synth.tcl``: 66,898
cells against 66,040 for v1.0 (+858) and 29,429 against 29,351 um2 of
cell area. ABC maps the whole flat design again, so most of the difference
is remapping. ``eco/frame_count/cones.py`` compares the two netlists
structurally, with leaves at registers, ports, macros and constants,
merges remapped nodes where it proves them equal, and copies the cones of
the registers that differ into the database, reusing every layout net
that carries a needed function (``build/frame_count/flow/reports/cones.txt``):

=============================================  =======
Item                                           Count
=============================================  =======
Registers new                                  53
Registers changed (D input moved)              35
Registers paired across a rename or merge      9
Registers remapped by ABC, left alone          2,255
  of them proved over their leaves             114
  of them equal in 16,384 random patterns      484
Cells copied from the patched synthesis        489 (436 gates, 53 flops)
Layout cells swept                             130
=============================================  =======

The changed registers are ``u_ctrl.ctrl_rdata[10:0]``, ``resp_error``,
``u_cdc.response_rdata[31:11]`` and two bits of ``u_l2.u_mac``, which are
copied because their new cone reads one register fewer and the script
copies rather than judge such a case. The 484 registers accepted on random
patterns alone are left to sign-off's equivalence check.

4. Stage
========

``eco/frame_count/stage.tcl`` reads the v1.0 final database, removes the
fill and sources the patch. Each new cell starts at the mean of the placed
cells on its nets and is legalized with every v1.0 cell locked. Each new
flop takes the clock leaf and the scan chain of the nearest chain flop on
an ungated ``clk`` leaf, at most four new sinks a leaf, and joins the
chain after that flop. The 270 v1.0 nets that the cones read get one
buffer each for their new loads, because repair cannot buffer in front of
a marked pin. Every v1.0 cell but the flops, every clock net and every
v1.0 net is then marked, and repair sizes and buffers the new logic alone.

======================  ===========  ===========
Figure (ps)             v1.0         patched
======================  ===========  ===========
Setup SS                +5.5         +5.5
Hold FF                 +3.9         -11.5 (3)
Slew over Liberty       none         none
======================  ===========  ===========

The patched column has the changed nets on placement estimates and the
rest on sign-off's parasitics of v1.0. Cells added: 769 (489 copied, 270
buffers for the v1.0 nets, 10 from repair). The clk chains hold 1,215 to
1,239 flops after the stitch, a spread of 1.98%.

5. Routing
==========

The 1,178 changed nets are routed by the repair stage's route and check
steps (``flow/eco.tcl``), with the other wires held:

=======  =====  ==============================  ================  ========
Attempt  Nets   Markers at the stage's nets     Nets again        Time (s)
=======  =====  ==============================  ================  ========
1        1,178  370                             357               862
2        357    199                             130               714
3        130    78                              54                714
4        54     30                              30                418
5        30     35                              20                471
6        20     16                              22                549
7        22     9                               12                624
8        12     0                               0                 326
=======  =====  ==============================  ================  ========

The repair stage of v1.0 allows five attempts, after which its nets were
clean. This ECO's nets lie closer together and needed eight, so
``eco.mk`` allows eight. Attempts 6 to 8 were run by hand with the
commands and environment of ``eco.mk`` (the first try of attempt 6 ran
without NUM_THREADS and stopped at once), then the finish step, and
``make eco-final`` took the result from there. The router's check finds
26 markers between other nets in the last attempt's tiles, as in v1.0's
rounds, where sign-off's routing check passed.

The finish step extracts the result with sign-off and times it
(``build/frame_count/flow/reports/eco_report.txt``):

===========  ===========  ===================  =====================
Figure (ps)  v1.0 routed  patched, estimates   routed ECO (F13)
===========  ===========  ===================  =====================
Setup SS     +5.5         +5.5 (see below)     -40.3 (40 endpoints)
Hold SS      +6.3         -18.3 (3)            +2.1
Hold FF      +3.9         -11.5 (3)            +1.5
Slew SS      none         none                 364.2 worst, 41 pins
Slew FF      none         none                 330.3 worst, 11 pins
===========  ===========  ===================  =====================

The setup figures of this report are those of the first path group that
the timer returns, not the worst over all groups: the repair stage's
figure procedure, which the ECO stage copied, takes the first path of
the list. The worst setup path of F13 in the same report's path listing
(``eco_timing.txt``) has -113.3 ps, u_cdc.access_addr[2] to
u_ctrl.resp_error, as sign-off run W12 found. The stage's own copy of the
procedure now takes the worst over all groups; the repair stage's is
part of the v1.0 flow and stays as it is, so the finish step's setup
figure of the ECO is read from its path listing.

Fill and GDS then took 35 s, and the final database F13 is
``build/frame_count/flow/6_final.odb`` (picture
``runs/img/final_frame_count.png``).

6. What failed and why
======================

Two causes are read from the paths of the routed ECO.

* The scan enable pins of the new flops hang on the scan-enable leaf nets
  of their anchor flops, and the stage excludes SE from the buffers that
  separate the new loads from v1.0 nets. Where the anchor is some way off
  (many flops near ``u_ctrl`` sit on gated leaves, which the stage skips),
  the leaf net gains long wires that are not repaired, because the net is
  a v1.0 net and marked. 14 SE pins, among them v1.0 flops of ``u_coef``
  on the same nets, and 27 other pins of such nets are over the 320 ps
  slew limit at SS.
* The worst setup path is the synchronous reset of the new counters,
  timed against the 943 ps bound on ``rst_n``: 122.7 ps in the buffer that
  separates the reset net, 106.1 ps in a fanout buffer and 156.0 ps in an
  AND3 at x1, over long wires. Repair met it on placement estimates with
  5 ps of margin, and the routed wires took 45 ps more.

The stage after run F13 separates the SE loads like the other new loads
and repairs the new logic with a setup margin of 50 ps, which covers the
estimate's error seen on the reset path. It was run once only on the
tree-stage database as a stand-in for the mechanics (284 separated nets,
799 cells added, 1,206 nets to route), not on the v1.0 database, so
``make eco-final`` reruns the ECO from the stage on. Not yet tried: taking
the anchor from any ungated ``clk`` flop rather than the nearest chain
flop, which would shorten the scan-enable and clock wires of the new
flops.

7. Sign-off run W12
===================

``scripts/signoff.sh frame_count`` ran the whole sign-off run of
``signoff/sru_frame_count.toml`` on F13 (``runs/signoff_w12.txt``):
``SIGNOFF FAIL``, 25 checks passed, and routing, lvs, slack, electrical
and record failed.

==============  ===============================================================
Check           Result
==============  ===============================================================
frozen          pass, 7 of 7: ports, pins, pin order, outline, placement and
                clock tree kept, with the generated exceptions (130 swept
                cells, 53 new flops)
equiv           pass: the routed netlist against the patched synthesis
gatesim         pass, 24 of 24, the decoder bus at two cycles on the routed
                netlist
goals           pass, 11 of 11: cells_added within 978, die area unchanged
slack           fail: setup at SS -113.3 ps on 28 endpoints (u_cdc.access_addr
                to u_ctrl.resp_error worst); hold +1.5 ps
electrical      fail: 41 pins over the slew limit at SS
routing         fail: 34 markers on M2, v1.0 wires against new flops
lvs             fail: 16 shorts, v1.0 wires through new flops
record          error: no row for sru_frame_count in runs/signoff.csv
==============  ===============================================================

The routing and LVS misses have one cause that the router's check of the
spliced block did not show, because it looks only at the ECO's nets: new
cells took free sites under M2 wires of v1.0 nets that were not rerouted.
The stage must also reroute every v1.0 net whose wires cross a new cell,
or keep new cells off such sites. This is not yet in the stage.

Of the own checks, the layout check and both four-state runs passed, and
the clock check failed on one item: the west stream's port registers lie
30.2 ps from the mean arrival at SS, against 30 ps (27.7 ps on v1.0). The
scan flush, bus table, views and view check and the DONE wrap run had not
ended when the session stopped, so they are not results.

8. Second version of the stage
==============================

The causes of W12's misses were read from its reports and from the
database F13, and the stage was changed for each (``stage.tcl`` of
64a92db):

* **Cells under v1.0 wires** (routing, LVS). The new flops carry pins
  and obstructions on M2, and all 34 routing markers and 16 shorts of W12
  lay at new flops under M2 wires of v1.0 nets that were not rerouted. The
  legalizer now gets placement blockages over every site whose row an M1
  or M2 wire of a v1.0 net crosses between the rails, with 40 nm of room
  at the wires' ends (about 9,800 blockages around the new cells, 17,000
  for the second legalization). Only the cells with M2 shapes stay there:
  the other new cells are legalized a second time from the places asked
  for, without the blockages, since their M1 pins are reached from any
  free M2 track. In this version those are the 53 flops.
* **Parasitics of the estimates** (setup hidden). A check in a scratch
  session showed that the timer drops every parasitic that a SPEF file
  it reads does not hold: a net with 1.41 fF of estimated wire read
  0.00 fF once sign-off's SPEF was read after the estimate. The stage of
  X1 did exactly that, so every new net was timed with no wire, and the
  v1.0 nets whose pins changed with the wires of their old pins. That is
  why F13's counter reset path met setup by 320 ps on the stage's
  figures and missed it by 40 ps routed, and resp_error by 113 ps.
  ``spef_mix.py`` now writes one SPEF for the timer: sign-off's for every
  untouched net, and the placement estimate that the flow writes
  (``estimate_parasitics -spef_file``) for the new nets and the changed
  v1.0 signal nets (394), in sign-off's units. It stops on a net that is
  in neither file, and was seen to stop on such a list. Clock leaves keep
  sign-off's wires.
* **Buffers for the new loads of v1.0 nets** now stand by the v1.0
  driver, not among the new loads, so that the v1.0 net gains a short
  branch and the long wire is a new net that repair can size and buffer.
  Scan inputs are buffered off v1.0 nets as well: with them left on the
  v1.0 net, a new flop at the head of a run saw 337 ps of slew at its SI
  in trial ST10 below.
* **Clock leaves.** The clk registers of v1.0 arrive over 99 ps at FF
  (181 to 280 ps), and some of v1.0's chain flops sit on trunk nets or
  behind delay cells on purpose. A new flop now takes only a tree leaf
  (``clknet_leaf_N_clk_regs``) whose register arrives within 10 ps of the
  mean at SS and FF, at most five new flops a leaf, and no leaf that
  clocks a register of a port group of the clock check. Thirteen leaves
  qualified near ``u_ctrl`` in trial ST10.
* **Routing room beside v1.0 clock wires** (clock check). The clock root
  net ``clk`` runs on M5 at x = 227 um through the area of the new cells,
  and in W12 its capacitance rose from 11.9 to 13.6 fF: the scratch route
  holds v1.0 clock wires without their non-default rule of double
  spacing (read from ``flow/eco.tcl``), and the mean clk arrival moved by
  6.7 ps at SS, the west stream's registers by 4.2 ps. The stage now
  puts routing obstructions one track wide on both sides of each v1.0
  clock wire on M4 to M7 where the changed nets run (about 9,500), and
  ``unblock.tcl`` takes them off the routed block; it stops if their
  number differs from the stage's.
* **Repair.** Setup keeps a margin of 60 ps. Hold is repaired with a
  margin of 8 ps, then again after the legalization, which moves cells.
  With a margin of 15 ps, 1,302 endpoints fell within it, nearly all on
  v1.0 paths that repair may not change, and repair added no buffer at
  all.
* **Figures.** The stage's slack figure now takes the worst path over all
  path groups (section 5).

The trials of the stage were run by hand on the v1.0 database with the
extraction of the v1.0 final database reused (``FC_PARASITICS_IN``), each
with one or more of the changes above. Their slack is on the stage's own
estimates, of the patched, repaired and legalized block.

=====  ==================================================  ==============================================
Trial  Change over the one before                          Result
=====  ==================================================  ==============================================
ST0    blockages, first try (``make eco-stage``)           stopped: the placement check counted v1.0
                                                           cells under the blockages as off their rows
ST1    blockages cleared before the check; the v1.0        ran; hold -48.5 ps at SS, -36.2 at FF
       SPEF without the changed nets (a first script,
       replaced by spef_mix), driver-side buffers,
       obstructions
ST2    clock nets keep sign-off's wires; worst over all    hold -15.7 (SS), -24.9 (FF): a new flop on a
       path groups                                         trunk net launched 81 ps before its capture
ST3    only ``clknet_leaf_N_clk_regs`` leaves; hold        hold -28.2 (SS), -29.8 (FF): counter bits on
       margin 15 ps                                        leaves 80 ps apart
ST4    leaves within 10 ps of the mean, port groups and    stopped: no leaf for the 53rd flop
       ``u_cdc`` left out
ST5    ``u_cdc`` leaves allowed                            hold -17.5 (SS), -11.0 (FF); the last flop on
                                                           a leaf over 100 um away; repair added no hold
                                                           buffer (1,302 endpoints within 15 ps)
ST6    second hold round after legalization; five flops    as ST5
       a leaf
ST7    changed v1.0 nets left open to repair               stopped: repair tried to buffer before a
                                                           marked pin (RSZ-3006)
ST8    ST6 with hold margin 8 ps                           repair still added no hold buffer; the SPEF
                                                           check above found why
ST9    spef_mix (estimates for new and changed nets)       setup -7.7 ps at SS on a copied cone of
                                                           u_l2.u_mac.accumulate_q[0][61], moved 27 um
                                                           by the blockages; hold +6.3 (SS), +3.5 (FF);
                                                           slew 337 ps on 3 pins
ST10   only cells with M2 shapes kept off v1.0 wires       setup +5.5 (v1.0's), the new endpoints +70.0
                                                           at least; hold +6.3 (SS), +2.5 (FF); slew
                                                           337 ps on 3 pins at new scan inputs
=====  ==================================================  ==============================================

ST10 with the scan inputs buffered off v1.0 nets is the stage of
64a92db. The copied cones include two v1.0 registers of ``u_l2.u_mac``
(section 3: ABC mapped them differently and their leaves differ), so the
ECO also changes logic on a critical path of layer 2; the stage repairs
it like the rest of the new logic.

9. Runs X3 and X4
=================

``make eco-final`` at 64a92db on the v1.0 database of R2 ran the stage
(X3) and the route of the changed nets (X4). The machine was shut down
during X4's eighth attempt, and its build folder was lost with it, so
X4 has no final database and no sign-off run; the figures below are
those that the session read from the stage's reports and the route's
check before the shutdown.

X3, the stage (815 s on 8 threads, 6 minutes of it sign-off's
extraction of the v1.0 database):

==================================  ==========================================
Item                                X3
==================================  ==========================================
Cells added                         828: 489 copied, 296 buffers for new
                                    loads of v1.0 nets, 43 from repair
Routing obstructions                9,538, beside v1.0 clock wires
Nets to route                       1,233
Setup at SS                         +5.5 ps (a v1.0 path); the new
                                    endpoints +70 ps at least
Hold                                +6.3 ps at SS, +2.5 ps at FF; the new
                                    endpoints +36.7 ps at least
Slew over Liberty's limit           none
clk scan chains                     1,215 to 1,242 flops (2.22% apart)
==================================  ==========================================

Its slack is on the stage's estimates: sign-off's parasitics for the
untouched nets, placement estimates for the new and changed ones.

X4, the route of the changed nets, counted these markers at the stage's
nets in the router's check of the spliced block, attempt by attempt:
327, 126, 55, 17, 39, 32 and 17. It did not converge. The markers of the
later attempts were shorts and spacing between the scratch route's
obstructions and v1.0 signal nets, which the next attempt then routed
again, and so on: the stage had put an obstruction strip one track wide
beside every v1.0 clock wire, leaves included, and on the leaves, which
have no non-default rule, the next track holds v1.0 signal wires. Only
the tree's root nets were routed with the double spacing of the
non-default rule, which the scratch route does not apply to held wires;
beside them the next track is empty. The stage of 22795a5 therefore
puts the strips only beside the clock nets that carry a non-default
rule. It has not yet been run on the v1.0 database.

10. Rebuild R3 from a clean checkout
====================================

Release 1.1 is to come from one ``make signoff`` in a clean checkout with
an empty build folder. The machine was new again, with an empty build
folder, so run R3 started that command, ``make signoff NUM_THREADS=8``,
in a clean clone of 22795a5 whose build folder was a new, empty folder.
The CI run of the same commit (``bash .ci/run`` in another clean clone,
with an empty HOME) ran beside it for its first 31 minutes, through R3's
placement; after that R3 ran alone.

Each stage of R3 so far gave the figures of the same stage of R1 (S4,
P7, C8, G8, D5): 66,040 synthesized cells; setup at placement -30.3 ps
(-169 ps total); after the tree -23.7 ps (-92.2 ps) with hold +0.2 ps;
at global route -53.5 ps (-527 ps) with hold +10.0 ps and no overflow;
and 19,049 violations after the detailed route's first iteration, as in
D4, D5 and R2. Its times on this machine (2.0 GHz cores), against R2's on
the machine before it:

==================================  ============  ==========  ===========
Stage                               R3 (s)        R2 (s)      R3 peak (GB)
==================================  ============  ==========  ===========
Synthesis (CI beside it)            316           124         0.4
Floorplan                           32            -           0.9
Power grid                          162           -           1.6
Placement (CI beside it)            1,160         -           1.6
Floorplan, grid and placement       1,354         492         -
Clock tree                          1,133         529         2.1
Global route                        2,446         1,171       3.5
Detailed route, first iteration     4,092         -           33.3
==================================  ============  ==========  ===========

The stages that ran alone took 2.1 times R2's time. At that rate the
v1.0 flow takes about 6.5 hours here, and the whole ``make signoff`` with
the ECO and both sign-off runs 9 to 10 hours, more than one session can
hold. R3 therefore could not end in this session, and release 1.1 was not
made; see the end of this section for where R3 stopped.

The detailed route of R3 (12 threads) left 19,049, 2,784, 1,911, 95, 11
and 8 violations after its iterations 0 to 5, each count that of D4, in
iterations of 68, about 60, about 50, about 28, about 18 and about 3
minutes, and none after iteration 6: 16,479 s in all, at a peak of 37.2
GB, as D4 (D4 took 14,811 s on the machine of the second pass). R3 was
then stopped with the session in the first route attempt of the repair
stage, after its repair step (720 s) had ended. A stopped stage leaves
no database, so R3's build folder holds the stages
up to the detailed route; it lies outside the checkout, and it is not
known whether a later session gets it back. No stage of the ECO ran in R3.

11. R3 continued; trial X5 and the patches of held wires
=========================================================

The machine and R3's build folder were back in the next session. R3's
clean clone was brought to e7e6f54, whose flow and ECO files are those
of 22795a5 (only records had changed), and ``make signoff
NUM_THREADS=8`` was started again in it: every stamp matched, and make
went on from the repair stage, whose stopped run had left no database.
The synthesis of the patched copy (297 s) was run by ``make eco-synth``
in the same clone beside the repair stage, to save its time; ``make
signoff`` then found its stamp matched.

The v1.0 stages of R3 on this machine:

==================================  ============  ===========
Step                                R3 (s)        Peak (GB)
==================================  ============  ===========
Repair round 1, repair              645           3.2
Round 1, route and check 1          1,264 + 547   19.4
Round 1, attempts 2 to 5            876, 604,     8.8
                                    433, 211
Round 1, finish                     766           3.1
Round 2, repair                     370           4.1
Round 2, route and check 1          534 + 336     9.5
Round 2, attempt 2                  403           8.4
Round 2, finish                     714           3.0
Final, GDS and picture              24, 39, 79    1.8
==================================  ============  ===========

The router's check counted 42, 12, 15, 2 and 0 markers at the first
round's nets and 3 and 0 at the second's. The final picture of R3 is
byte-identical to ``runs/img/final.png`` (F11's), so R3 rebuilt the v1.0
database from an empty build folder. The cone patch took 786 s and the
ECO stage (X6) 1,335 s, its sign-off extraction of the v1.0 final
database included: 828 cells, 53 of them flops, 43 added by repair, as
in X3; 4,056 routing obstructions beside the clock nets with the tree's
rule, where X3 had put 9,538 beside every clock net; 1,233 nets to route;
``clk`` chains of 1,215 to 1,242 flops (2.22% apart).

Trial X5
--------

To see early how the route of 22795a5 behaves, the stage and the route
were run beside R3 as a trial on R3's detailed route (``6_2_drt.odb``,
not the v1.0 final database, so without the repair rounds' cells), in a
folder of their own, with the extraction that R3's repair step had made
of that database. The stage (727 s on 6 threads) added 800 cells and put
3,720 obstructions; its setup (-28.1 ps) and hold at FF (-0.4 ps) are
those of a database that the v1.0 repair rounds had not yet repaired,
and only its route was of interest. Attempt by attempt:

==========  ===========  ===================  ===========  ===============
Attempt     Nets routed  Scratch route's      Markers at   Between other
                         violations left      stage nets   nets
==========  ===========  ===================  ===========  ===============
1           1,203        283                  483          53
2           439          17                   187          40
==========  ===========  ===================  ===========  ===============

The trial was stopped in its third attempt, once the cause below was
found. In attempt 1 the scratch route itself ended at 283 violations
after its twelve iterations, 267 of them at x 180 to 240 um and y 0 to
40 um, where most of the stage's new cells lie (95 of them in the 10 um
bin at x 180 um, y 20 um, whose cells then fill 66% of its area). In attempt 2 the
scratch route left 17, yet the check of the spliced block found 187.

The cause: the scratch session holds the wires of untouched nets near
the changed ones as special wiring (``hold_net`` of the repair stage).
It walks each wire's paths, and the router's rectangle patches (DEF
``RECT``; 136,015 of them on 60,478 nets of that database) are not
paths, so the held copy lost them. New wires were routed at end-of-line
and corner spacing against patches that the scratch session did not see,
and the check of the spliced block, which reads them, found the markers;
the next attempt then routed the v1.0 net again. Of the 227 markers
between two nets in attempt 2's check, 190 lay within 60 nm of a patch of
one of their nets, 73 of them end-of-line keep-out on M4. The repair
rounds of v1.0 route far fewer nets, and their attempts converged all
the same.

Since the v1.0 scripts stay as they are, the ECO's route step now runs
through ``eco/frame_count/route.tcl`` (021afc6): it runs the repair
stage's script with ``hold_net`` changed for the ECO only, so that a held
net also keeps its patches in the window, read from the DEF that the
scratch session reads. A test of the step with the route itself replaced
by a stub, on X5's stage, held 38,988 patches beside 20,929 nets, among
them the patch of the case above; its first version stopped, as it
should, on a ``TAPER`` patch line that it did not parse.

R3's ``make signoff`` was stopped when the stage had ended and the old
route step had begun, and started again in the clone brought to 021afc6:
the stage's stamp matched and the route of the changed nets began anew
with the patches held (44,142 beside 24,489 nets in attempt 1). The old
route step ran on for six minutes beside the new one in the same folder,
until it was stopped; in that time it writes only the attempt's net list
and the scratch report, both of which the new step wrote again after it.

12. Route X7 with the patches held, final F14
=============================================

In R3, the route of the changed nets through ``route.tcl`` (021afc6) on
the stage X6 counted these markers at the stage's nets in the router's
check of the spliced block, attempt by attempt, with the scratch route's
own violations left in brackets:

==========  ===========  ===========  ===============  ===========
Attempt     Nets routed  Markers      Between other    Time (s),
                                      nets             route+check
==========  ===========  ===========  ===============  ===========
1           1,233        105 (96)     55               2,244 + 554
2           142          4 (0)        46               1,323
3           8            9 (0)        23               423
4           11           2 (0)        34               498
5           4            1 (0)        14               226
6, 7, 8     2            1 (0)        8                163, 154, 156
==========  ===========  ===========  ===============  ===========

With the patches held, the markers of attempt 1 were the scratch route's
own (M2 shorts in the dense corner of section 11) and fell to 4 in one
attempt, where X4 had needed five to reach 17 and X5 had kept 187 after
two. One marker stayed from attempt 5 to 8: corner spacing on M3, 18 by
8 nm at x 175.55 um, y 9.62 um, between the new net
``eco_fc_isolate_net_85`` and the v1.0 net ``_001489_``, whose wires the
scratch session routes identically each time with no violation of its
own. The stage has eight attempts, so the finish step (912 s) built the
database with it, and fill and GDS (F14) followed.

The finish step's report, at sign-off's extraction of the routed ECO:
828 cells added, 130 removed, 1,300 nets rerouted; setup at SS -58.6 ps
on ``u_cdc.access_addr[2]`` to ``u_ctrl.resp_error`` through eleven
copied cells (the stage's estimates had put it above +5.5 ps: the routed
wires of the new nets, around the dense corner, are longer than the
placement estimates, and ``eco_fc_328``, an AND5x1, takes 160.9 ps);
hold at FF -1.2, -0.9, -0.4 and -0.3 ps on four endpoints, three of
them new read-path registers of ``u_ctrl``, and +5.9 ps at SS. The clk
scan chains are those of X6.

``make signoff`` then ran ``scripts/signoff.sh`` on both levels (W13),
which the session's end stopped before it ended; the project's own checks
of the ECO level (they follow the sign-off runs) did not run. The ECO
level's checks that had ended by then, 25 of them, read from its log:

* pass: lock, design, size, structure, crossings, frozen (7 of 7 items),
  bench, coverage, equiv, grid, placement, power, parasitics, corners,
  IR, macros, rtl, constrained, exceptions, sdc and gatesim;
* LVS and electrical: every item of the design passed, and each failed
  only because its pending row no longer fails (``remove the row``); the
  rows were removed;
* slack (open): setup at SS -58.6 ps on 1 of 21,875 endpoints, the path of
  the finish step's report; hold at FF -1.2 ps on 4 endpoints, 2.8 ps in
  all, in both modes;
* clocks (fail, a new miss): clock slew at TT 200.8 ps on 31 of 9,866
  register clock pins (60 ps allowed), worst at ``u_ctrl.ctrl_rdata[17]``
  on the v1.0 leaf net ``clknet_leaf_48_clk_regs`` (a BUFx8 with 21
  sinks, 5 of them new or changed read-path registers). The stage hangs
  new flops on leaves whose arrival lies near the mean, and the routed
  wires of those leaves have not been read yet.

Routing, antenna, DRC, clocks of the other items, mutants and the rest had
not ended. Of the v1.0 level's run on R3's final database, the 22 checks
that had ended by then all passed, slack, clocks, electrical, routing,
LVS, IR and gatesim among them.
The picture of F14 is ``runs/img/final_frame_count_f14.png``.

13. Rebuild R4 and the repair round of the routed ECO
======================================================

The next session's machine brought back neither R3's build folder nor
the main checkout's: both had been outside the checkout, and the new
machine's ``/var/cache`` was empty. Its cores ran the flow at about the
speed of R2's machine. Run R4 is ``make signoff NUM_THREADS=8`` in a
clean clone of fb5b58b with an empty build folder, started at the
session's first step. The synthesis of the patched copy was run beside
it by ``make eco-synth`` in the same clone (155 s), as in R3.

The repair round of the routed ECO (below) was written while R4 ran its
first stages. R4's ``make`` was stopped when the global route had ended
and the detailed route had begun (its process was less than a minute
old), and started again in the clone brought to be0da63, which adds the
round and changes only ECO files, the ECO's sign-off configuration and
scripts/signoff.sh. Every stamp from synthesis to the global route
matched, and ``make`` went on from the detailed route. The v1.0 flow of
be0da63 is that of fb5b58b and 22795a5.

Every v1.0 stage repeated R1 to R3: the detailed route left 19,049,
2,784, 1,911, 95, 11 and 8 violations after its iterations 0 to 5, and
none after the sixth; the first repair round's check counted 42, 12, 15,
2 and 0 markers at its nets over five attempts, as E8; the second round
needed two attempts, as E12; and the final picture is byte-identical to
F11's (``runs/img/final.png``). The ECO's cone patch and stage gave X6's
figures (828 cells after repair, 43 of them added by repair, 4,056
obstructions, 1,233 nets to route), and its route counted X7's markers
in each of its eight attempts (105, 4, 9, 2, 1, 1, 1 and 1), with the
finish step's figures of F14 (setup at SS -58.6 ps, hold at FF -1.2 ps on
four endpoints). The times of R4's stages on this machine, whose cores
ran the flow at about the speed of R2's:

=====================================  ================================  =========
Stage                                  R4 (s)                            Peak (GB)
=====================================  ================================  =========
Synthesis                              149                               0.4
Floorplan                              13                                0.9
Power grid                             95                                1.6
Placement                              624                               1.6
Clock tree                             537                               2.1
Global route                           1,169                             3.5
Detailed route (12 threads)            5,669                             37.6
Repair round 1: repair                 357                               3.2
Repair round 1: route, check           606 + 250                         19.5
Repair round 1: attempts 2 to 5        424, 306, 222, 114                8.7
Repair round 1: finish                 407                               3.1
Repair round 2: repair                 249                               4.1
Repair round 2: route, check           221 + 178                         9.5
Repair round 2: attempt 2              196                               8.5
Repair round 2: finish                 448                               3.0
Final, GDS, picture                    19, 20, 36                        1.8
Patched copy: synthesis (beside)       155                               0.4
ECO: cone patch                        530                               0.6
ECO: stage                             733                               4.6
ECO route: route, check                975 + 245                         13.5
ECO route: attempts 2 to 8             567, 192, 191, 102, 78, 79, 68    9.1
ECO route: finish, unblock             389, 1                            3.1
ECO repair, pass 1: repair             279                               4.2
ECO repair, pass 1: route, check       272 + 129                         8.9
ECO repair, pass 1: attempts 2 to 5    74, 84, 85, 72                    7.6
ECO repair, pass 1: finish, unblock    410, 2                            3.1
=====================================  ================================  =========

14. Repair round of the routed ECO: pass 1 (X8, F15)
=====================================================

The route of the stage's nets decides their length, and the stage had
timed them on placement estimates; it had never read the slew of the
clock pins, which ``repair_design`` leaves alone. A look at the stage's
DEF in R4 showed why 31 pins missed the clock slew at TT: the stage had
hung new flops and changed read-path registers on eleven leaves, and on
six of them (``clknet_leaf_11``, ``_12``, ``_14``, ``_15``, ``_48`` and
``_130``) those sinks lay 107 to 165 um from the leaf's BUFx8, against
under 25 um for the leaf's own v1.0 sinks.

``eco/frame_count/repair.tcl`` (be0da63, with the fixes of 55a6653 and
dc6cef4) repairs the routed ECO at sign-off's extraction of it, as the
v1.0 flow's second round (``flow/eco_round2.tcl``) repairs its first
round's result, whose procedures it reads from that script's text; the
v1.0 scripts stay as they are. It runs in ``build/frame_count/repair``,
and the repair stage's route (through ``route.tcl``), check and finish
steps and ``unblock.tcl`` follow there. Its steps:

* taps: register clock pins over 55 ps at TT get a BUFx4 on the same net,
  one for each group of pins within 25 um of each other;
* setup: the v1.0 cells (other than registers) and nets are marked
  against repair, as in the stage, and the endpoints of paths through the
  ECO's cells within 20 ps at SS get 20 ps more setup uncertainty for
  ``repair_timing``; cells of paths still failing take their SLVT flavour;
* hold: endpoints within 3 ps, with 10 ps more uncertainty below the tap
  nets;
* the two nets of the route's last marker are routed again.

The first run of the pass stopped with EST-0104 at the first resizer
command after the taps' odb edits, which the v1.0 second round had also
met: a ``repair_design`` of the ECO's nets now runs before them (55a6653).
The second stopped in ``widen_margins`` of the v1.0 round, whose probe
took a new flop's data pin with an infinite hold slack; the pass now has
its own copy whose probe needs a finite one (dc6cef4). Each run was
started again by ``make signoff`` in R4's clone, and only the pass ran
again.

Run X8 is the pass in R4. Its report (estimates for the changed nets)
and the finish step's figures at sign-off's extraction of its result:

* 12 taps for 36 register clock pins: the slews at TT of 124.6 to 200.8
  ps on the far sinks, and 55.1 to 62.4 ps on a few v1.0 sinks of the
  same leaves, came to 8.4 to 12.5 ps on estimates;
* setup: one ECO endpoint within the margin, ``u_ctrl.resp_error``
  (-58.6 ps); ``repair_timing`` resized 18 cells of the ECO (4 up, 14 to
  SLVT) and brought it to +3.9 ps with the extra 20 ps, so +23.9 ps
  without; the worst path of the block was then the v1.0 one at +4.6 ps;
* hold: 11 endpoints within 3 ps before repair, 14 BUFx2 added; hold at
  FF +3.9 ps on estimates;
* cells added 26 (12 taps, 14 hold buffers), resized 16, moved 3, removed
  none; 65 nets routed again;
* route: the router's check found 1 marker at the pass's nets in each of
  its five attempts, the corner spacing on M3 between ``_001489_`` and
  ``eco_fc_isolate_net_85`` that X7 left, at the same place; the scratch
  route routes both with no violation of its own. The checker also
  counts markers between the obstructions that guard v1.0 clock wires
  and other nets, which are not wires;
* at sign-off's extraction of the result (the finish step): setup at SS
  -1.7 ps on ``u_ctrl.resp_error`` (from ``u_cdc.access_addr[8]``), hold
  at SS -6.8 ps on 1 endpoint and at FF -31.4 ps on 8 endpoints, setup at
  FF +247.6 ps, no slew over at SS or FF. The worst hold path runs from
  the new ``u_ctrl.error_count[5]`` (clock at 232.2 ps at FF) through
  two copied gates to ``u_ctrl.ctrl_rdata[29]``, whose clock, now behind
  a tap, arrives at 345.1 ps: the routed tap input nets (the long leaf
  branches) came much later than their placement estimates, which had
  put the tapped registers 21 ps earlier at SS.

F15 is X8's fill and GDS (``build/frame_count/repair``; picture
``runs/img/final_frame_count_f15.png``), on which R4's ``make signoff``
then started ``scripts/signoff.sh`` (run W14).

Trial X9 was a second pass of the same round on X8's result, at
sign-off's extraction of it (be03a0c, in ``build/frame_count/repair2``).
It found no clock pin over 55 ps at TT on the routed taps, and one ECO
endpoint within the margin, ``u_ctrl.resp_error`` at -1.7 ps (-21.7 ps
with the extra 20 ps). Its ``repair_timing`` then stopped the session
with signal 11 inside the global router's database callback
(``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``
of a size-up move) before it had changed anything; the first pass's
resizer had sized 18 cells without it. The cause was not found in the
session, and be03a0c was reverted (2ac5d32), so ``make`` builds the final
step on X8's result again.

Run W14 is the whole sign-off run of both levels that R4's ``make
signoff`` started on F15 and the v1.0 final database (``scripts/signoff.sh``
at dc6cef4). This session's landing came before it ended. Read from its
logs at about 35 minutes:

* ECO level: pass for lock, size, structure, bench (16 of 16), design,
  crossings, coverage, grid, equiv, LVS (7 of 7), placement, parasitics,
  electrical (13 of 13), corners, power, constrained, exceptions, sdc,
  rtl and macros; antenna and rebuilt have nothing to judge; slack is
  open (setup at SS -1.7 ps on 1 of 21,875 endpoints, as the finish
  step's report); clocks passed all 16 items of the design, the clock
  slew at TT among them, and failed only because its pending row no
  longer failed, so the row was removed; frozen failed on clock_tree only
  (17 changes: the 12 taps and 5 v1.0 registers moved onto them). The
  frozen exceptions now list those 17 (f38a837, generated by
  ``frozen_except.py`` from X8's change list), and ``signoff run
  signoff/sru_frame_count.toml --only frozen`` on F15 then passed 7 of 7
  items.
* ECO level, later: IR and gatesim (24 of 24) passed, and routing passed
  all 6 items of the design and failed only because its pending row no
  longer failed: sign-off's routing check of F15 does not report the
  corner-spacing marker that the router's check of the spliced block
  kept finding, so that row was removed too;
* v1.0 level: every check that had ended passed (lock, size, structure,
  design, bench, equiv, crossings, coverage, placement, LVS, parasitics,
  electrical, slack, corners, power, grid, rtl, clocks, constrained,
  exceptions, sdc, IR and macros, and later routing, gatesim and
  mutants).

The ECO level's run then ended ``SIGNOFF FAIL`` with 25 checks passed,
DRC (3 of 3), mutants and goals (11 of 11, cells added within 978)
among them; failed frozen, routing and clocks, each for the reasons above
and mended in this commit's configuration and pending list; and open
slack and record (``runs/signoff_w14_frame_count.txt``, from
``scripts/excerpt.sh``). DRC of the v1.0 level and the own checks of
both levels had not ended at the landing.
