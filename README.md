# Pirapora-SRU

Pirapora-SRU is the 2x luma super-resolution upscaler of a 4K TV display
processor. It takes one half of a 1080p60 picture as 10-bit luma on an
AXI4-Stream and returns one 2x2 quad of 10-bit pixels per input pixel.
Four 3x3 INT8 convolution layers (dense, dilated by 2, dilated by 4, and a
sub-pixel output layer) run concurrently over twenty line-buffer SRAMs,
paced to one input pixel every 3*CH cycles. The 288-bit write bus of the
frame-compression decoder crosses the block through two pipeline stations.
The block is taken flat from SystemVerilog to GDS in ASAP7 at 943 ps with
the project's own Yosys and OpenROAD Tcl flow.

![Final layout](runs/img/final.png)

The picture is the final database of run F11 (flow d737d3c, RTL 8147280),
the release database of v1.0 (commit 2736c52):
the second full pass after the two rounds of the repair stage on the
routed database (runs E8 and E12).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the chip team's view
of the block is the integration datasheet
[doc/integration.rst](doc/integration.rst) with the bus plan
[doc/bus_plan.rst](doc/bus_plan.rst).

## Status

**Release 1.1 (frame counter ECO): not signed off, not released.**
Release 1.1 adds FRAME_COUNT at 0x018 (doc/interface.rst section 3.6) as
an ECO on the v1.0 database: patches in eco/frame_count/ applied to a copy
of the sources, a scripted stage on the v1.0 routed database, the route
of the changed nets, and a repair round of the routed ECO at sign-off's
extraction (`make eco-final`). Its function checks pass at the ECO level
(bench, coverage, mutants, in CI too). Run R4, `make signoff` in a clean
clone with an empty build folder on this session's machine, rebuilt the
v1.0 database in about 3.5 hours (final picture byte-identical to F11's)
and the ECO with R3's figures; its `make` was started again once after
the global route, at the commit that adds the repair round, and then
for each of two fixes of that round (runs/eco_frame_count.rst sections
13 and 14). The repair round (X8) put the 36 clock pins over the slew
bound, hung up to 165 um from their leaf buffers, behind 12 taps, sized
the read path's copied cells (setup -58.6 ps before it) and added 14
hold buffers. At sign-off's extraction of its result (F15), setup at SS
misses by 1.7 ps on `u_ctrl.resp_error` and hold at FF by 31.4 ps on
eight endpoints behind the taps, whose routed input nets came far later
than their estimates; no register clock pin is over 55 ps at TT. A
second pass of the round on F15 (X9) stopped on a crash of the resizer
and was reverted. The sign-off run of F15 that `make signoff` started
(W14) had not ended at this landing. At the ECO level it had passed 20
checks, LVS, electrical, clocks (the clock slew at TT included), equiv,
placement, grid, power and the function checks among them; slack is
open with the figures above, and frozen failed only on the taps, which
the frozen exceptions now list (frozen then passed 7 of 7 items alone).
Routing and gatesim then passed too: sign-off's routing check of F15
does not report the corner-spacing marker that the router's check of the
spliced block keeps. At the v1.0 level every check that had ended passed.
The ECO level's run ended `SIGNOFF FAIL` with 25 checks passed, DRC,
mutants and goals among them, slack and record open, and frozen, routing
and clocks failed only for the causes that this commit's frozen
exceptions and pending list mend
([runs/signoff_w14_frame_count.txt](runs/signoff_w14_frame_count.txt));
no new run has confirmed them. The own checks of both levels had not
ended. The misses stand in signoff/pending under
`sru_frame_count:`, and [runs/eco_frame_count.rst](runs/eco_frame_count.rst)
gives the causes, the trials and the runs (sections 6 to 14). These
figures are of the runs named; the paragraph is of commit f38a837 and
later.

**Released as v1.0 (commit 2736c52, annotated tag `v1.0`).** `make signoff
NUM_THREADS=8` in a clean clone of that commit, on the build folder that
run R1 had filled from synthesis by one `make signoff` of the same flow,
ended `SIGNOFF PASS` with an empty pending list (run W9, 29 checks passed,
five with nothing to judge; [runs/signoff_w9.txt](runs/signoff_w9.txt)),
and the project's own checks all passed: layout, clock arrivals (29 of
29), four-state runs on the RTL and the routed netlist, scan flush of nine
chains, the bus table, the views and their check. `signoff run
signoff/sru.toml --release` then ended `SIGNOFF PASS` too (run W10,
[runs/signoff_w10.txt](runs/signoff_w10.txt)). The release record is
[runs/release_1.0.rst](runs/release_1.0.rst); R1, W8 to W10 are in
runs/closure.rst section 17, and every run is listed in
[runs/runs.rst](runs/runs.rst). The figures below are those of W9 and of
the project's own checks on F11 with W9's parasitics, unless a row names
another run; they equal those of W7 on the lost F10, and the records are
of the flow of d737d3c, unchanged at 2736c52.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input pixel interval within a line | at most 12 cycles | 9 (CH = 3) | W9 (bench) |
| Quad latency, padding counted at slot start | at most 72 cycles | 50 (CH = 4: 56) | W9 (bench) |
| Interior quad latency | reported | 50 | W9 (bench) |
| Decoder bus latency | exactly 2 cycles | 2 in every run on the RTL and on the synthesized and routed netlists | W9 (bench, gatesim) |
| Macro area | 21,067 um2 | 21,067 um2 (twenty macros) | W9 (goals) |
| Cells at CH = 3 | about 50,000 | 66,020 after synthesis, 83,177 placed in the final database | W9 |
| Setup at SS, 943 ps | no negative slack | +5.5 ps; +179.0 ps at TT, +247.9 ps at FF | W9 |
| Hold at FF, TT and SS | no negative slack | +3.9 ps at FF, +8.1 ps at TT, +6.3 ps at SS | W9 |
| Slew and capacitance | Liberty's limits (0.32 ns slew) | no pin over at any corner; worst slew 0.287 ns at SS, worst load 11.5 fF against 23.0 fF | W9 |
| Clock slew | 60 ps at TT | 49.0 ps worst, no pin over | W9 |
| Port registers against the mean clock arrival | within 30 ps at every corner | every group within 30 ps; worst west stream -27.7 ps, east stream -27.1 ps, decoder stations -26.0 and -24.0 ps | F11, scripts/check_clocks.tcl |
| SRAM clocks ahead of the registers | 10 to 40 ps | all twenty: +24.7 to +37.0 ps at SS, +15.9 to +26.8 ps at FF | F11, scripts/check_clocks.tcl |
| SLVT share | at most 28% | 11.5% of 83,177 cells | F11, scripts/check_floorplan.tcl |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.67% | W9 |
| Power at TT on the workload | reported | 73.0 mW, of which macros 39.3 mW (the specification's per-macro figures included, which sign-off adds as stated) and clock network 10.3 mW | W9 |
| Outline | strip about 3:1 at 50% | core 445.39 x 146.88 um, die 449.71 x 151.20 um | W9 (goals) |
| Scan chains | eight on clk within 5%, one on pclk, all flushed | flush of all nine chains passes on the routed netlist | F11, scripts/run_scan_flush.sh |
| Global route | no overflow | no overflow, 16.0% of tracks | G7 |
| Detailed route | no violation | none (D4); each repair round ends with no marker at its nets by the router's check of the spliced block (E8, E12), and sign-off's routing check finds none | D4, E8, E12, W9 |
| DRC, LVS | clean | both pass (DRC on 144 of 720 windows, as sign-off samples them) | W9 |

## Closed and open

Closed at this commit:

* Specification, interface and review table; RTL of all nineteen units at
  CH = 3, frozen, with the crossing's held request taken into `clk`
  registers before the access (the change after freeze that W1 allowed).
* Reference model, top-level testbench (twelve runs) and its case files.
  Signoff's function checks pass in W9 and W10: bench, coverage, mutants (one
  survivor, below), equivalence, crossings and gate-level simulation.
* The flow from RTL to GDS with the project's own scan insertion, a clock
  tree whose gates are split by their sinks and balanced by the flow,
  repair after the tree and after global routing, detailed routing, two
  repair rounds on the routed database, fill and the GDS stream, and the
  hand-off views (`make views`, checked by `make check-views`). The first
  round (`make eco`) repairs at sign-off's extraction of the detailed
  route: sizing, launch and capture skew, clock windows, hold, the VSS
  feed rows of the mesh, and a scratch route of the changed nets checked
  by the router on the spliced block. The second (`make eco2`) repairs at
  sign-off's extraction of the first round's result: taps for register
  clock pins over the TT slew bound, macro clock windows from a wider set
  of cells, SLVT flavour swaps that keep their wires, launch skew onto
  taps, and hold with 10 ps more uncertainty below every rewired tree net
  (runs/closure.rst section 16).
* Sign-off: W9 on F11, from `make signoff` in a clean clone of the
  release commit, and the release run W10 end `SIGNOFF PASS` with an
  empty pending list;
  slack, clocks, routing, DRC, LVS, IR, electrical and the rest pass.
* The project's own checks on F11, each seen to fail once on a bad input:
  layout and floorplan (including the gap between stacked macros),
  four-state reset simulation, scan flush of all nine chains, clock
  arrivals (every SRAM clock in its window), the table of long buses and
  the view check; and the mutant proof.
* The bus plan, integration datasheet, macro power estimate and pin table
  in doc/, with figures from F11 and W9.

* Release 1.1's patches (RTL, model, bench), its specification, the cone
  patch script, the ECO stage and its make targets, and its sign-off
  configuration with its own goals and frozen exceptions; the ECO level's
  function checks pass, in CI too, and the v1.0 level's whole sign-off run
  on the rebuilt database (W11, from rebuild R2 on a new machine) ended
  `SIGNOFF PASS` with the figures of W9, and its own checks all passed.

Open:

* Release 1.1 is not signed off. On the routed ECO of the first stage
  (F13, W12), setup missed by 113.3 ps, with slew, routing and LVS misses
  where new flops sat under v1.0 wires (runs/eco_frame_count.rst sections
  6 and 7). On the routed ECO of the second stage (F14), setup at SS
  missed by 58.6 ps and hold at FF by 1.2 ps, and clock slew at TT
  reached 200.8 ps on 31 register clock pins (sections 11 and 12). After
  the first pass of the repair round (X8, F15), setup at SS misses by
  1.7 ps and hold at FF by 31.4 ps on eight endpoints behind its taps
  (section 14). A second pass (X9) stopped with signal 11 in the global
  router's database callback during a cell swap of `repair_timing`, and
  its cause was not found. The router's check of the spliced block
  still leaves one corner-spacing marker on M3 between
  `eco_fc_isolate_net_85` and `_001489_`, which neither the scratch
  session nor sign-off's routing check of F15 (W14) reports. The misses
  stand in signoff/pending under `sru_frame_count:`.
* Findings 1 and 2 of the review of v1.0 are fixed (pinned stage threads,
  run excerpts with relative paths); finding 3, one `make signoff` from
  an empty build folder with each stage's time, is not met: R3 ran over two
  sessions, and R4 (one session, its stage times in
  runs/eco_frame_count.rst section 13) was started again after its global
  route and twice in the ECO's repair round, with content stamps keeping
  every finished stage; and 1.1 does not pass.
* DONE's wrap is not reached by the twelve sign-off bench runs; it runs as
  `+test=done_wrap` in scripts/signoff.sh (536 s) and passed there.
* The flow from synthesis took about 3 h 45 min on R1's machine, 3 h on
  R2's, about 6.5 hours on R3's (2.1 times R2's) and about 3.5 hours on
  R4's; the ECO with its repair round took about 1 h 25 min more in R4.
* The delay cells of the first round's window step in front of four
  macros drove their clock pins at 60 to 69.4 ps of slew at TT (sign-off
  judges register clock pins only); the second round replaced them, and
  no macro clock pin is over 55 ps on its estimates.
* The grid stage still builds a VDD strap of M8 over each VSS feed row;
  the repair stage moves them (runs/closure.rst section 11).
* CI (`bash .ci/run` in a clean clone with an empty HOME) passed (ci: 9
  passed, 0 failed) in 1,150 s on 84f8d58 on this session's machine, with
  sign-off run W14 beside it, and in 1,022 s on 10727b6 beside R4's v1.0
  repair rounds; on R3's slower machine it took 1,849 s. Later commits
  change only records, README and signoff/pending, whose format
  `signoff run --only lock` passed.
* The locked limits plan 100,000 cells, twice the 50,000 of the
  requirements, so signoff's size bar lies at 150,000 synthesized cells.
  At the requirements' figure it would lie at 75,000, which the 66,020
  cells of the synthesized design also meet.

Of the three mutants that survived before, two are now caught by the bench
runs `core_pulse` and `apb_hold`. The third (101, the channel 2 compare of
L3's newest-sample register stuck at 1) is equivalent under the input
protocol of L2: a formal proof (`scripts/prove_mutant_l3_newest.sh`,
tb/formal/README.rst) shows every output of L3 equal, and fails on two
mutants that are not equivalent. It assumes that no core reset falls on
the cycles of channels 0 and 1, a case that is argued and not proven.
Signoff's mutants check still counts 101 as a survivor, within its bars.

## Tools

The project needs the tools installed on the machine: Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with
the Z3 and Yices solvers, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts (read in place), and the machine's `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` is signed off.

## Test command

```
bash scripts/ci.sh
```

It runs the model self-test, the macro model test, the flow through global
placement with signoff's function checks (lock, design, bench, coverage,
mutants) of both levels, v1.0 and the frame counter ECO on its patched
copy, beside it, `signoff run --early` on the placed database, the
floorplan and scan check, and the proof of mutant 101, and closes with a
passed/failed count. `.ci/run` calls it. On a clean clone of 8f52609 (before
the proof was added) it passed in 35 minutes on 7 cores with the flow on 4
threads, 30 of them in the flow. The CI run of the landing of ec6a819 (with
the proof) passed in 30 minutes, and the last landing's in 883 s. With the
ECO level's function checks added, a clean clone of 5174eb5 passed
(`ci: 9 passed, 0 failed`) in 14 minutes here with the flow on 4 threads
while an ECO route ran beside it; the function checks of both levels,
on 6 and 5 cores, ended 3 minutes in, well inside the flow's 12, so the
ECO level adds no time to CI on a machine of this size. With the flow's
stages pinned at 8 threads, CI gives the function checks the other cores
(7 here); a clean clone of 22795a5 passed (`ci: 9 passed, 0 failed`) in
1,858 s on the present machine, whose cores are slower, with `make
signoff` of run R3 on the same cores for its first 31 minutes: the flow
through placement took 1,662 s of it.

The whole build and sign-off of both levels is one command:

```
make signoff NUM_THREADS=8
```

Every stage that writes a database runs at a thread count that the
Makefile pins and counts in its stamp (`STAGE_THREADS`, 8, and 12 for the
detailed route), because placement, the tree, routing and repair give
other databases at other counts. `NUM_THREADS` sets only the threads of
the checks and the sign-off runs, so a run with another count neither
rebuilds a stage nor changes a result: with the Makefile of 4e5784d,
`make -n final NUM_THREADS=3` computed other stamps for eight stages of
the v1.0 build folder; with this one it computes the same ten, and
`make final NUM_THREADS=3` ran no stage and left every stamp's content
and date as it was.

It runs the flow to GDS (synthesis, floorplan, power grid, placement with
scan, clock tree, global and detailed routing, the two repair rounds on
the routed database, fill, GDS), then the frame counter ECO on that
database (`make eco-final`: patched copy, its synthesis, the cone patch,
the stage and the route of the changed nets in build/frame_count/flow,
then the repair round of the routed ECO at sign-off's extraction, its
route, fill and GDS in build/frame_count/repair), then `scripts/signoff.sh` for both levels: the whole
`signoff run` and the project's own checks (floorplan and layout check,
clock arrivals, four-state reset simulation, scan flush of every chain on
the final netlist, table of long buses) and the hand-off views
(`make views`) with their check. Each stage saves a database in build/flow
and reruns only when the content of its inputs changes. In the second pass
synthesis took 5 minutes, placement 20, the tree stage 21 and the global
route 44 on 8 threads, and the detailed route 4 h 7 min on 12 threads
(36.8 GB). The repair stage took 91 minutes on 8 threads (run E8:
sign-off's extraction and repair in 13 minutes, a first scratch route of
23 minutes at 19.4 GB, the router's check of the spliced block and four
more attempts of 3 to 13 minutes each, and 12 minutes of extraction and
timing of the result), its second round 40 minutes (run E12), and fill
and GDS 1.6 minutes. The whole sign-off run W7 took 41 minutes (14.5 GB)
on 10 cores. On the machine of release 1.0, run R1 of the same flow took 2.3
minutes of synthesis, 10 of floorplan, grid and placement, 8.6 of the tree
stage, 19 of global route, 88 of detailed route (12 threads, 36.8 GB), 50
of the repair stage, 23 of its second round and 1.2 of the final stage;
the whole sign-off run W9 took 24 minutes on 8 cores and the project's own
checks 25 more.
On the present machine the same stages take 2.1 times R2's time (run R3,
runs/eco_frame_count.rst section 10).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and the macro models in rtl/sram/ |
| tb/ | top-level testbench, the four-state and scan flush benches, the macro model test, and the mutant proof in tb/formal/ |
| model/ | reference model, self-test and case generator |
| tests/cases/ | generated bench case files, with their generator in model/ |
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | one Tcl script per stage, driven by the Makefile, and the hand-off views |
| signoff/ | sign-off configuration, locked limits and pending list |
| scripts/ | CI, sign-off driver, the project's own checks and the generators of document figures |
| doc/ | specification, interface, design review, bus plan, integration datasheet |
| runs/ | table of runs, run records, sign-off excerpts and the layout pictures |
