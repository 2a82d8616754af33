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

The picture is the final database of run F8 (flow 1e66a1d, RTL 8147280):
the second full pass after the second version of the repair stage on the
routed database (run E8).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the chip team's view
of the block is the integration datasheet
[doc/integration.rst](doc/integration.rst) with the bus plan
[doc/bus_plan.rst](doc/bus_plan.rst).

## Status

The design is **not signed off**. The whole sign-off run W4 on the final
database of the second pass (run F8, flow 1e66a1d, RTL 8147280) ended
`SIGNOFF FAIL` ([runs/signoff_w4.txt](runs/signoff_w4.txt)). Slack is open:
setup at SS -4.9 ps on 2 endpoints and hold at FF -5.5 ps on 3 endpoints.
The clocks check fails on the clock slew at TT of two registers that the
repair stage's launch skew moved (68.8 ps against 60 ps). Routing and DRC
found nothing; W4 marked them failed only because the pending list still
named them when the run started. With the corrected list, the partial run
W5 ([runs/signoff_w5.txt](runs/signoff_w5.txt)) passes routing and DRC and
leaves clocks open on its pending row.
Every other check of sign-off passes. The project's own clock check fails
on five macros. The second pass, its sign-off runs W2 to W4 and the repair
stage are recorded in [runs/closure.rst](runs/closure.rst), and every run
is listed in [runs/runs.rst](runs/runs.rst). The figures below are those of
W4 and of the project's own checks on F8 with W4's parasitics, unless a
row names another run; the records are of commit 1e66a1d's flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input pixel interval within a line | at most 12 cycles | 9 (CH = 3) | W4 (bench) |
| Quad latency, padding counted at slot start | at most 72 cycles | 50 (CH = 4: 56) | W4 (bench) |
| Interior quad latency | reported | 50 | W4 (bench) |
| Decoder bus latency | exactly 2 cycles | 2 in every run on the RTL and on the synthesized and routed netlists | W4 (bench, gatesim) |
| Macro area | 21,067 um2 | 21,067 um2 (twenty macros) | W4 (goals) |
| Cells at CH = 3 | about 50,000 | 66,020 after synthesis, 83,114 in the final database (taps and fill left out) | W4, F8 |
| Setup at SS, 943 ps | no negative slack | -4.9 ps on 2 endpoints (register read into `u_coef.rdata`, one PReLU register of L4); +179.3 ps at TT, +247.8 ps at FF | W4 |
| Hold at FF and SS | no negative slack | -5.5 ps on 3 endpoints at FF (scan input of `u_rst_core.stage3`, slope registers of L4), +6.3 ps at SS | W4 |
| Slew and capacitance | Liberty's limits (0.32 ns slew) | no pin over at any corner; worst slew 0.287 ns at SS, worst load 11.6 fF against 23.0 fF | W4 |
| Clock slew | 60 ps at TT | 68.8 ps on 2 clock pins (`u_l4.u_act.slope_q[0]` worst) | W4 |
| Port registers against the mean clock arrival | within 30 ps at every corner | every group within 30 ps; worst west stream -27.7 ps, east stream -27.1 ps, decoder stations -26.0 and -24.0 ps | F8, scripts/check_clocks.tcl |
| SRAM clocks ahead of the registers | 10 to 40 ps | fifteen macros +20.3 to +36.4 ps at SS and +13.0 to +26.8 ps at FF; L1 bank 1 +40.0 ps and the four of L3 banks 2 and 3 +51.4 to +54.3 ps at SS | F8, scripts/check_clocks.tcl |
| SLVT share | at most 28% | 11.4% of 83,114 cells | F8, scripts/check_floorplan.tcl |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.67% | W4 |
| Power at TT on the workload | reported | 73.0 mW, of which macros 39.3 mW (the specification's per-macro figures included, which sign-off adds as stated) and clock network 10.3 mW | W4 |
| Outline | strip about 3:1 at 50% | core 445.39 x 146.88 um, die 449.71 x 151.20 um | W4 (goals) |
| Scan chains | eight on clk within 5%, one on pclk, all flushed | chains of 1,215 to 1,216 flops (0.08%) and 84; flush of 47,198 bits passes on the routed netlist | F8, scripts/run_scan_flush.sh |
| Global route | no overflow | no overflow, 16.0% of tracks | G7 |
| Detailed route | no violation | none (D4); the repair stage ends with no violation at its 281 routed nets by the router's check of the spliced block (E8), and sign-off's routing check finds none | D4, E8, W4, W5 |
| DRC, LVS | clean | both pass (DRC on 144 of 720 windows, as sign-off samples them) | W4, W5 |

## Closed and open

Closed at this commit:

* Specification, interface and review table; RTL of all nineteen units at
  CH = 3, frozen, with the crossing's held request taken into `clk`
  registers before the access (the change after freeze that W1 allowed).
* Reference model, top-level testbench (twelve runs) and its case files.
  Signoff's function checks pass in W4: bench, coverage, mutants (one
  survivor, below), equivalence, crossings and gate-level simulation.
* The flow from RTL to GDS with the project's own scan insertion, a clock
  tree whose gates are split by their sinks and balanced by the flow,
  repair after the tree and after global routing, detailed routing, the
  repair stage on the routed database (sizing, launch and capture skew,
  clock windows, hold with extra uncertainty on rewired clock sinks, the
  VSS feed rows of the mesh, and a scratch route of the changed nets
  checked by the router on the spliced block and repeated until clean),
  fill and the GDS stream, and the hand-off views (`make views`, checked
  by `make check-views`).
* Routing and DRC: the repair stage's routes no longer break the rules
  next to the wires that its scratch route holds, which the router had
  read half a width longer at each end (runs/closure.rst section 14).
  Sign-off's routing and DRC checks find nothing on F8.
* LVS, the electrical checks, static IR drop, the function checks,
  equivalence, crossings, placement, the grid and the goals pass at
  sign-off on F8 (W4).
* The project's own checks, each seen to fail once on a bad input: layout
  and floorplan (including the gap between stacked macros), four-state
  reset simulation, scan flush of all nine chains, clock arrivals, the
  table of long buses, the view check, and the mutant proof.
* The bus plan, integration datasheet, macro power estimate and pin table
  in doc/, with figures from F8 and W4.

Open (see signoff/pending):

* Slack: setup at SS -4.9 ps on 2 endpoints in W4 (was -16.2 ps on 9 in
  W3): the register read into `u_coef.rdata` (863 ps from clock to D) and
  one PReLU register of L4, both of which passed on the repair's
  placement estimates. Hold at FF -5.5 ps on 3 endpoints (was +0.2 ps):
  the hold buffers that the repair adds are timed on placement estimates
  until routed, and lost 10.9 ps at FF once routed (E8). Trial E9 shows
  that 63 buffers bring hold back on E8's extraction; a second round needs
  a larger margin for the nets that it adds.
* Clocks: launch skew moved three slope registers of L4 onto a tree net
  whose far pins then exceed the 60 ps clock slew at TT (68.8 ps on two
  pins). The step needs a slew bound on the net that it moves a register
  to.
* The own clock check fails on F8: the four macros of L3 banks 2 and 3
  lead by 51.4 to 54.3 ps at SS (any delay cell that brings them inside
  40 ps costs their read paths their setup margin), and L1 bank 1 by
  40.0 ps, where no delay cell fits either.
* The grid stage still builds a VDD strap of M8 over each VSS feed row;
  the repair stage moves them (runs/closure.rst section 11).
* `make signoff` has not been run from a clean checkout of this commit:
  the flow takes over seven hours, more than a session. E8 was started by
  `make eco` and finished by the same commands after the route and check
  code changed (runs/closure.rst section 14).
* Release 1.0 has not been made, since the block is not signed off.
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
mutants) beside it, `signoff run --early` on the placed database, the
floorplan and scan check, and the proof of mutant 101, and closes with a
passed/failed count. `.ci/run` calls it. On a clean clone of 8f52609 (before
the proof was added) it passed in 35 minutes on 7 cores with the flow on 4
threads, 30 of them in the flow. The CI run of the landing of ec6a819 (with
the proof) passed in 30 minutes.

The whole build and sign-off is one command:

```
make signoff NUM_THREADS=8
```

It runs the flow to GDS (synthesis, floorplan, power grid, placement with
scan, clock tree, global and detailed routing, the repair stage on the
routed database, fill, GDS), then `scripts/signoff.sh`: the whole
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
timing of the result), and fill and GDS 2.2 minutes. The whole sign-off
run W4 took 41 minutes (15.4 GB) on 10 cores.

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
