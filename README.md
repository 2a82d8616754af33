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

The picture is the final database of run F7 (flow 04b75ad, RTL 8147280):
the second full pass after the repair stage on the routed database.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the chip team's view
of the block is the integration datasheet
[doc/integration.rst](doc/integration.rst) with the bus plan
[doc/bus_plan.rst](doc/bus_plan.rst).

## Status

The design is **not signed off**. The whole sign-off run W3 on the final
database of the second pass (run F7, flow 04b75ad, RTL 8147280) ended
`SIGNOFF FAIL` ([runs/signoff_w3.txt](runs/signoff_w3.txt)). Setup at
SS is open at -16.2 ps on 9 endpoints, and routing and DRC fail on violations that the repair stage's route of
its changed nets left against neighbouring wires. Every other check of
sign-off passes, hold, electrical and static IR drop among them. The
project's own clock check fails on four L3 macros and one port group.
The second pass, its first whole sign-off run W2 and the repair stage are
recorded in [runs/closure.rst](runs/closure.rst), and every run is listed
in [runs/runs.rst](runs/runs.rst). The figures below are those of W3 and of
the project's own checks on F7 with W3's parasitics, unless a row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input pixel interval within a line | at most 12 cycles | 9 (CH = 3) | W3 (bench) |
| Quad latency, padding counted at slot start | at most 72 cycles | 50 (CH = 4: 56) | W3 (bench) |
| Interior quad latency | reported | 50 | W3 (bench) |
| Decoder bus latency | exactly 2 cycles | 2 in every run on the RTL and on the synthesized and routed netlists | W3 (bench, gatesim) |
| Macro area | 21,067 um2 | 21,067 um2 (twenty macros) | W3 (goals) |
| Cells at CH = 3 | about 50,000 | 66,020 after synthesis, 83,075 in the final database (taps and fill left out) | W3, F7 |
| Setup at SS, 943 ps | no negative slack | -16.2 ps on 9 endpoints (PReLU stages of L1 and L4, register read into `u_coef.rdata`); +178.6 ps at TT, +247.7 ps at FF | W3 |
| Hold at FF and SS | no negative slack | +0.2 ps at FF, +6.3 ps at SS | W3 |
| Slew and capacitance | Liberty's limits (0.32 ns slew) | no pin over at any corner; worst slew 0.287 ns at SS, worst load 11.5 fF against 23.0 fF | W3 |
| Port registers against the mean clock arrival | within 30 ps at every corner | every group within 30 ps but the east stream (-37.9 ps at SS on `u_axis_out.fifo_free[2]`); decoder stations -26.1 and -24.0 ps | F7, scripts/check_clocks.tcl |
| SRAM clocks ahead of the registers | 10 to 40 ps | sixteen macros +20.2 to +39.9 ps at SS and +12.9 to +26.7 ps at FF; the four of L3 banks 2 and 3 +51.3 to +54.3 ps at SS | F7, scripts/check_clocks.tcl |
| SLVT share | at most 28% | 11.4% of 83,075 cells | F7, scripts/check_floorplan.tcl |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.67% | W3 |
| Power at TT on the workload | reported | 73.0 mW, of which macros 39.3 mW (the specification's per-macro figures included, which sign-off adds as stated) and clock network 10.3 mW | W3 |
| Outline | strip about 3:1 at 50% | core 445.39 x 146.88 um, die 449.71 x 151.20 um | W3 (goals) |
| Scan chains | eight on clk within 5%, one on pclk, all flushed | chains of 1,215 to 1,216 flops (0.08%) and 84; flush of 47,198 bits passes on the routed netlist | F7, scripts/run_scan_flush.sh |
| Global route | no overflow | no overflow, 16.0% of tracks | G7 |
| Detailed route | no violation | none (D4); the repair stage's route of 182 nets ends with none by the router's count (E3), and sign-off's routing check finds 70 at those nets (W3) | D4, E3, W3 |
| DRC, LVS | clean | LVS passes; DRC fails on 28 spacing markers (M2.S.6, M3.S.6, M4.S.2) in the sampled windows, and sign-off's routing check on 70 violations, all at wires of the repair stage's route | W3 |

## Closed and open

Closed at this commit:

* Specification, interface and review table; RTL of all nineteen units at
  CH = 3, frozen, with the crossing's held request taken into `clk`
  registers before the access (the change after freeze that W1 allowed).
* Reference model, top-level testbench (twelve runs) and its case files.
  Signoff's function checks pass in W3: bench, coverage, mutants (one
  survivor, below), equivalence, crossings and gate-level simulation.
* The flow from RTL to GDS with the project's own scan insertion, a clock
  tree whose gates are split by their sinks and balanced by the flow,
  repair after the tree and after global routing, detailed routing, the
  repair stage on the routed database (sizing, launch skew, clock
  windows, the VSS feed rows of the mesh and a scratch route of the
  changed nets), fill and the GDS stream, and the hand-off views
  (`make views`, checked by `make check-views`).
* LVS, the electrical checks, hold at every corner and mode, and static
  IR drop pass at sign-off on F7 (W3), and so do the function checks,
  equivalence, crossings, placement, the grid and the goals.
* The project's own checks, each seen to fail once on a bad input: layout
  and floorplan (including the gap between stacked macros), four-state
  reset simulation, scan flush of all nine chains, clock arrivals, the
  table of long buses, the view check, and the mutant proof.
* The bus plan, integration datasheet, macro power estimate and pin table
  in doc/, with figures from F7 and W3.

Open (see signoff/pending):

* Slack: setup at SS -16.2 ps on 9 endpoints in W3. The PReLU stages of L1
  and L4 launch from registers behind balance delay cells of the tree; the
  register read into `u_coef.rdata` spends 890 ps in its decode and read
  multiplexer. The repair stage's launch skew moved one register of each
  PReLU stage and cleared neither class. A trial that runs it three times
  (E4) reached -11.7 ps and broke hold at FF (-5.2 ps), so it is not in
  the flow.
* Routing and DRC: the repair stage routes its changed nets in a scratch
  session that holds the neighbouring wires as special wiring. Its router
  counted no violation, yet W3 found 70 routing violations (corner
  spacing, end-of-line) and 28 DRC markers, each between a rerouted net
  and a held neighbour. That the router skips those rules against special
  wiring is inferred from where they lie and was not analysed further.
* The own clock check fails on F7: the four macros of L3 banks 2 and 3
  lead by 51.3 to 54.3 ps at SS (any delay cell that brings them inside
  40 ps costs their read paths their setup margin), and the two early
  registers of the east stream group were missed by the repair stage's
  window step, which looked their bracketed names up unescaped.
* The grid stage still builds a VDD strap of M8 over each VSS feed row;
  the repair stage moves them (runs/closure.rst section 11).
* `make signoff` has not been run from a clean checkout of this commit:
  the flow takes over seven hours, more than a session.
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
(36.8 GB). The repair stage took 62 minutes on 8 threads (run E3: sign-off's extraction,
repair, two scratch routes of 18 and 14 minutes with a peak of 13.8 GB, and the
extraction and timing of the result), and fill and GDS 2.5 minutes. The
whole sign-off run W3 took 57 minutes (11.4 GB) on 10 cores.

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
