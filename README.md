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

![Final layout](runs/img/final_f19.png)

The picture is the final database of run F19 (R5's final stage at flow
8ef3d73, RTL 57879d6), the release database of v1.0.2 (commit f49e1b9):
the new layout of the RTL that mends the reset fault of release 1.0,
after three repair rounds on the routed database and the two clock
steps. Release 1.0's picture is runs/img/final.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the chip team's view
of the block is the integration datasheet
[doc/integration.rst](doc/integration.rst) with the bus plan
[doc/bus_plan.rst](doc/bus_plan.rst).

## Status

**Released as v1.0.2 (commit f49e1b9, annotated tag `v1.0.2`), signed
off:** sign-off run W20 ended `SIGNOFF PASS` with an empty pending list
and the project's own checks passed 9 of 9 (`signoff: 9 passed, 0
failed`). It mends a fault of release 1.0: a `presetn` pulse shorter
than about two `pclk` cycles reached the APB port only after its
release, so the next transfer could complete with the cut transfer's
answer (a write answered OKAY and lost, or a stale read), and a short
`rst_n` pulse could likewise let a pixel or a quad pass after the
release that the core reset then cleared. From the assertion of a reset
until its domain reset clears, the domain's ports now take no transfer
(doc/plan.rst section 6.2, RTL of 57879d6). The bench runs `apb_hold`
and `core_pulse` cut transfers with short pulses and fail on the RTL of
release 1.0.

The layout is run R5: `make signoff NUM_THREADS=8` in a clean clone with
an empty build folder, started at 57879d6 and continued from its build
folder at each later flow commit, from the stage that the commit changed
(runs/reset_ports.rst sections 4 to 8). Sign-off run W20 (`make
signoff` with `RECORD=1` in that clone at 8ef3d73, on F19) ended
`SIGNOFF PASS` with an empty pending list, 28 checks passed and six with
nothing to judge, and the project's own checks that followed passed 9 of
9, the clock check with all 29 of its items
([runs/signoff_w20.txt](runs/signoff_w20.txt)); the release run W21
(`signoff run signoff/sru.toml --release` at f49e1b9, on the same
database) ended `SIGNOFF PASS`, 29 checks passed (the record of figures
among them), five with nothing to judge
([runs/signoff_w21.txt](runs/signoff_w21.txt)). The release record is
[runs/release_1.0.2.rst](runs/release_1.0.2.rst). The figures below are
those of W20 and the project's own checks on F19 unless a row names
another run, and this paragraph is of commit f49e1b9 and later.

Run R6 made this layout again from an empty build folder in one
uninterrupted `make signoff NUM_THREADS=8` in a clean clone of 2e68c2f
(the RTL, flow and configuration of release 1.0.2): the flow to GDS took
4 h 15 min, its sign-off run W22 ended `SIGNOFF PASS` with 29 checks
passed (the record of W20's figures among them, 19 of 19), and the
project's own checks passed 9 of 9; `make` ended after 5 h 3 min with
exit status 0. Its slacks, counts, clock arrivals and both pictures repeat
R5's (runs/reset_ports.rst section 9,
[runs/signoff_w22.txt](runs/signoff_w22.txt)).

Release 1.0.1 (commit 7c448ec, annotated tag `v1.0.1`) has the same RTL
and is not signed off: its sign-off runs W18 and W19 passed, but the
project's clock check failed on one item, the SRAM
`u_l3.u_linebuf.u_bank1.u_ram_hi` 9.8 ps ahead of the registers' mean at
FF against the specification's 10 to 40 ps. Release 1.0.2 differs from
its layout in one clock buffer above that macro and its two nets (the
clock sizing step, `make clocksize`), and replaces it; its record is
[runs/release_1.0.1.rst](runs/release_1.0.1.rst).

Release 1.0 (commit 2736c52, annotated tag `v1.0`) was signed off by W9
and W10 and has the reset fault; its record is
[runs/release_1.0.rst](runs/release_1.0.rst).

The frame counter ECO (FRAME_COUNT at 0x018, planned as release 1.1 on
release 1.0's layout) was stopped before its level passed sign-off
(setup -1.7 ps and hold -31.4 ps at its last run, F15). It is outside the
build and CI: its patches, scripts and sign-off configuration stay in
eco/frame_count/, where they run at commit 46744af (`make eco-final` and
`make signoff` there), and runs/eco_frame_count.rst records its runs.
FRAME_COUNT is not in the design or the specification.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input pixel interval within a line | at most 12 cycles | 9 (CH = 3) | W20 (bench) |
| Quad latency, padding counted at slot start | at most 72 cycles | 50 (CH = 4: 56) | W20 (bench) |
| Interior quad latency | reported | 50 | W20 (bench) |
| Decoder bus latency | exactly 2 cycles | 2 in every run on the RTL and on the synthesized and routed netlists | W20 (bench, gatesim) |
| Macro area | 21,067 um2 | 21,067 um2 (twenty macros) | W20 (goals) |
| Cells at CH = 3 | about 50,000 | 66,470 synthesized (sign-off's count; 66,490 in the flow's synthesis S7), 87,920 placed in the final database | W20 |
| Setup at SS, 943 ps | no negative slack | +5.2 ps; +159.8 ps at TT, +206.5 ps at FF | W20 |
| Hold at FF, TT and SS | no negative slack | +3.0 ps at FF, +11.9 ps at TT, +16.5 ps at SS | W20 |
| Slew and capacitance | Liberty's limits (0.32 ns slew) | no pin over at any corner; worst slew 0.287 ns at SS, worst load 12.0 fF against 23.0 fF | W20 |
| Clock slew | 60 ps at TT | 52.9 ps worst, no pin over | W20 |
| Port registers against the mean clock arrival | within 30 ps at every corner | every group within 30 ps; worst other (scan) registers +27.7 ps, decoder station B -27.2 ps, west stream +22.9 ps, east stream -22.7 ps | F19, scripts/check_clocks.tcl |
| SRAM clocks ahead of the registers | 10 to 40 ps | all 20 within: +25.4 to +39.3 ps at SS, +12.1 to +25.4 ps at FF | F19, scripts/check_clocks.tcl |
| SLVT share | at most 28% | 11.5% of 87,920 cells | F19, scripts/check_floorplan.tcl |
| Static IR drop | at most 3% per rail | VDD 1.32%, VSS 1.80% | W20 |
| Power at TT on the workload | reported | 74.1 mW, of which macros 39.3 mW (the specification's per-macro figures included, which sign-off adds as stated) and clock network 10.8 mW | W20 |
| Outline | strip about 3:1 at 50% | core 445.39 x 146.88 um, die 449.71 x 151.20 um, 50.6% used | W20 (goals) |
| Scan chains | eight on clk within 5%, one on pclk, all flushed | flush of all nine chains passes on the routed netlist | F19, scripts/run_scan_flush.sh |
| Global route | no overflow | no overflow, 15.95% of tracks | G9 |
| Detailed route | no violation | none (D6); each repair round and the clock sizing step end with no marker at their nets by the router's check of the spliced block (E16, E18, E19, E22), and sign-off's routing check finds none | D6, E16, E18, E19, E22, W20 |
| DRC, LVS | clean | both pass (DRC on 144 of 720 windows, as sign-off samples them) | W20 |

## Closed and open

Closed at this commit:

* Specification, interface and review table; RTL of all nineteen units at
  CH = 3, with the crossing's held request taken into `clk` registers
  before the access (the change after freeze that W1 allowed) and the
  ports held off during a reset (57879d6).
* Reference model, top-level testbench (twelve runs) and its case files.
  Signoff's function checks pass in W20: bench, coverage (100% of lines,
  98.9% of branches), mutants (one survivor, below), equivalence,
  crossings and gate-level simulation.
* The flow from RTL to GDS with the project's own scan insertion, a clock
  tree whose gates are split by their sinks and balanced by the flow,
  repair after the tree (in a session of its own) and after global
  routing, detailed routing, three repair rounds on the routed database,
  the clock flavour and clock sizing steps, fill and the GDS stream, and the hand-off views
  (`make views`, checked by `make check-views`). The first round (`make
  eco`) repairs at sign-off's extraction of the detailed route: sizing,
  launch and capture skew, clock windows, hold, the VSS feed rows of the
  mesh, and a scratch route of the changed nets checked by the router on
  the spliced block. The second (`make eco2`) repairs at sign-off's
  extraction of the first round's result: taps for register clock pins
  over the TT slew bound, macro clock windows from a wider set of cells,
  SLVT flavour swaps that keep their wires, launch skew onto taps, and
  hold with 10 ps more uncertainty below every rewired tree net
  (runs/closure.rst section 16). The third (`make eco3`) is the first
  round's procedure on the second round's result. The clock flavour step
  (`make clockvt`) gives the clock cells above an SRAM that is too late
  for its window, or above a port register later than the port budget,
  their SLVT flavour (runs/reset_ports.rst section 6). The clock sizing
  step (`make clocksize`) gives the clock cells of an SRAM still outside
  its window other sizes and flavours, chosen at sign-off's extraction,
  and routes their nets again (runs/reset_ports.rst section 8).
* Timing repair on the routed database keeps the placement parasitics
  source, which avoids the fault of the tool that stopped X9 and E15
  (runs/reset_ports.rst section 5).
* Finding 3 of the review of v1.0: one uninterrupted `make signoff` from
  an empty build folder, with each stage's time, is run R6 (2e68c2f,
  runs/reset_ports.rst section 9), which ended with sign-off and the
  project's own checks passed.
* Sign-off: W20 on F19 ends `SIGNOFF PASS` with an empty pending list, and
  the release run W21 ends `SIGNOFF PASS`, 29 checks passed (the record
  of figures among them), five with nothing to judge.
* The project's own checks on F19, each seen to fail once on a bad input,
  all pass: layout and floorplan (including the gap between stacked
  macros), clock arrivals (port registers and every SRAM window, 29 of
  29), four-state reset simulation, scan flush of all nine chains, the
  table of long buses, and the hand-off views with their check. The
  mutant proof passes in CI.
* The bus plan, integration datasheet, macro power estimate and pin table
  in doc/, with figures from F19 and W20.

Open:

* The flow from synthesis to the routed database took about 2 h 54 min
  in R6 on this machine (the detailed route 7,435 s at 38.8 GB), and the
  repair rounds, the two clock steps and the final stage about 1 h 21 min
  more.
* The grid stage still builds a VDD strap of M8 over each VSS feed row;
  the repair stage moves them (runs/closure.rst section 11).
* CI (`bash .ci/run` in a clean clone with an empty HOME) passed (ci: 7
  passed, 0 failed) in 1,158 s on 25ea9ce on this machine, alone, in
  1,109 s on 98feb7a with a whole flow run beside it, in 1,185 s on
  dddcebe, and in 1,039 s on 8ef3d73 with sign-off run W20 beside it.
  Later commits change only the README.
* The locked limits plan 100,000 cells, twice the 50,000 of the
  requirements, so signoff's size bar lies at 150,000 synthesized cells.
  At the requirements' figure it would lie at 75,000, which the 66,470
  cells of the present RTL's synthesis also meet.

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
mutants) beside it on the cores that the flow leaves, `signoff run
--early` on the placed database, the floorplan and scan check, and the
proof of mutant 101, and closes with a passed/failed count. `.ci/run`
calls it. A clean clone of 25ea9ce with an empty HOME passed (`ci: 7
passed, 0 failed`) in 1,158 s on this machine, one of 98feb7a in 1,109 s
with a whole flow run beside it, one of dddcebe in 1,185 s, and one of 8ef3d73 in
1,039 s with sign-off run W20 beside it; a clean clone of a13f5ad took 1,148 s, the flow through
placement 1,031 s of it. Earlier
landings took 883 s to 1,858 s, on machines of other speeds.

The whole build and sign-off is one command:

```
make signoff NUM_THREADS=8
```

Every stage that writes a database runs at a thread count that the
Makefile pins and counts in its stamp (`STAGE_THREADS`, 8, and 12 for the
detailed route), because placement, the tree, routing and repair give
other databases at other counts. `NUM_THREADS` sets only the threads of
the checks and the sign-off runs, so a run with another count neither
rebuilds a stage nor changes a result.

It runs the flow to GDS (synthesis, floorplan, power grid, placement with
scan, clock tree and its repair in a session of its own, global and
detailed routing, the three repair rounds on the routed database, the
clock flavour and clock sizing steps, fill, GDS), then `scripts/signoff.sh`: the whole `signoff run` and the
project's own checks (floorplan and layout check, clock arrivals,
four-state reset simulation, scan flush of every chain on the final
netlist, table of long buses) and the hand-off views (`make views`) with
their check. Each stage saves a database in build/flow and reruns only
when the content of its inputs changes. On the machine of release 1.0,
run R1 took 2.3 minutes of synthesis, 10 of floorplan, grid and
placement, 8.6 of the tree stage, 19 of global route, 88 of detailed
route (12 threads, 36.8 GB), 50 of the repair stage, 23 of its second
round and 1.2 of the final stage; the whole sign-off run W9 took 24
minutes on 8 cores and the project's own checks 25 more. On this
machine, run R6 took the whole command from an empty build folder in
5 h 3 min: 4 h 15 min to GDS, 24 minutes of sign-off run W22 on 8 cores
and 24 minutes of the project's own checks and views; its stage
times are in runs/reset_ports.rst section 9.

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
| eco/ | the frame counter ECO, outside the build and CI (it runs at 46744af) |
| runs/ | table of runs, run records, sign-off excerpts and the layout pictures |
