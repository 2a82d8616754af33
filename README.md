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

**The RTL at this commit is not signed off as a layout, and no release
has been made from it.** Commit 57879d6 mends a fault of release 1.0: a
`presetn` pulse shorter than about two `pclk` cycles reached the APB port
only after its release, so the next transfer could complete with the cut
transfer's answer (a write answered OKAY and lost, or a stale read), and a
short `rst_n` pulse could likewise let a pixel or a quad pass after the
release that the core reset then cleared. From the assertion of a reset
until its domain reset clears, the domain's ports now take no transfer
(doc/plan.rst section 6.2). The bench runs `apb_hold` and `core_pulse`
cut transfers with short pulses and fail on the RTL of release 1.0, and
the specification's corrections and additions of this commit are in
doc/plan.rst and doc/interface.rst. On this RTL, signoff's function
checks pass in CI (bench, coverage 100% of lines and 98.9% of branches,
mutants with survivor 101 alone, as in release 1.0).

The layout of this RTL is a new run of the whole flow, R5 (`make signoff
NUM_THREADS=8` in a clean clone with an empty build folder, started at
57879d6 and again at 4ca19c0). It reached the routed database with no
violation (detailed route D6: 19,646 violations after the first
iteration, 0 after the ninth) and stopped in the first step of the
repair stage, where `repair_timing` ended on signal 11 in the global
router's database callback during its first cell swap (setup at
sign-off's extraction -45.2 ps on 43 endpoints). Trials in sessions of
their own repeated the fault with and without the route guides and with
placement estimates; its cause in the tool was not found. The tree stage
had stopped on another signal 11 in `repair_design`, which a session of
its own for the repair mends (flow/cts_repair.tcl). The stages, figures
and trials are in [runs/reset_ports.rst](runs/reset_ports.rst); these
figures are of R5, and this paragraph is of the commit that adds that
record and later.

**Released as v1.0 (commit 2736c52, annotated tag `v1.0`)**, with the
reset fault above. `make signoff NUM_THREADS=8` in a clean clone of that
commit, on the build folder that run R1 had filled from synthesis by one
`make signoff` of the same flow, ended `SIGNOFF PASS` with an empty
pending list (run W9, 29 checks passed, five with nothing to judge;
[runs/signoff_w9.txt](runs/signoff_w9.txt)), and the project's own checks
all passed: layout, clock arrivals (29 of 29), four-state runs on the RTL
and the routed netlist, scan flush of nine chains, the bus table, the
views and their check. `signoff run signoff/sru.toml --release` then
ended `SIGNOFF PASS` too (run W10,
[runs/signoff_w10.txt](runs/signoff_w10.txt)). The release record is
[runs/release_1.0.rst](runs/release_1.0.rst); R1, W8 to W10 are in
runs/closure.rst section 17, and every run is listed in
[runs/runs.rst](runs/runs.rst). The figures below are those of release
1.0, from W9 and the project's own checks on F11 with W9's parasitics,
unless a row names another run; no layout of the present RTL has such
figures yet.

The frame counter ECO (FRAME_COUNT at 0x018, planned as release 1.1)
was stopped before its level passed sign-off (setup -1.7 ps and hold
-31.4 ps at its last run, F15). It is outside the build and CI: its
patches, scripts and sign-off configuration stay in eco/frame_count/,
where they run at commit 46744af (`make eco-final` and `make signoff`
there), and runs/eco_frame_count.rst records its runs. FRAME_COUNT is
not in the design or the specification.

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

Closed at this commit (the layout and sign-off items are of release 1.0,
whose RTL has the reset fault):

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
* The mend of the reset fault of release 1.0 in the RTL (57879d6), the
  bench runs that fail without it (628dc88, ab5f7f9), and the
  specification's corrections and additions; signoff's function checks
  pass on it in CI.

Open:

* The layout of the present RTL is not signed off. Run R5 stopped in the
  first step of the repair stage on a fault of the tool (signal 11 in
  `grt::GlobalRouter::addDirtyNet` from a cell swap of `repair_timing`,
  runs/reset_ports.rst section 4), the fault that had stopped trial X9
  of the frame counter ECO. The repair stage, its second round, the final
  stage, the sign-off run and the project's own checks of that layout have
  not run, and no release has been made from this RTL.
* Finding 3 of the review of v1.0, one `make signoff` from an empty build
  folder with each stage's time, is not met: R5 was started again after
  the tree stage's fault and stopped in the repair stage. Its stage times
  are in runs/reset_ports.rst section 4.
* The flow from synthesis to the routed database took about 2 h 50 min
  in R5 on this machine (the detailed route 7,016 s at 37.7 GB); the
  v1.0 flow to the final database took about 3 h 45 min on R1's machine
  and about 3.5 hours on R4's.
* The delay cells of the first round's window step in front of four
  macros drove their clock pins at 60 to 69.4 ps of slew at TT (sign-off
  judges register clock pins only); the second round replaced them, and
  no macro clock pin is over 55 ps on its estimates (release 1.0).
* The grid stage still builds a VDD strap of M8 over each VSS feed row;
  the repair stage moves them (runs/closure.rst section 11).
* CI (`bash .ci/run` in a clean clone with an empty HOME) passed (ci: 7
  passed, 0 failed) in 1,148 s on a13f5ad on this machine, and in
  1,262 s on 016931c with R5's detailed route beside it. Later commits
  change only records.
* The locked limits plan 100,000 cells, twice the 50,000 of the
  requirements, so signoff's size bar lies at 150,000 synthesized cells.
  At the requirements' figure it would lie at 75,000, which the 66,490
  cells of the present RTL's synthesis (R5) also meet.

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
calls it. A clean clone of a13f5ad with an empty HOME passed (`ci: 7
passed, 0 failed`) in 1,148 s on this machine: the flow through
placement took 1,031 s of it. Earlier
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
detailed routing, the two repair rounds on the routed database, fill,
GDS), then `scripts/signoff.sh`: the whole `signoff run` and the
project's own checks (floorplan and layout check, clock arrivals,
four-state reset simulation, scan flush of every chain on the final
netlist, table of long buses) and the hand-off views (`make views`) with
their check. Each stage saves a database in build/flow and reruns only
when the content of its inputs changes. On the machine of release 1.0,
run R1 took 2.3 minutes of synthesis, 10 of floorplan, grid and
placement, 8.6 of the tree stage, 19 of global route, 88 of detailed
route (12 threads, 36.8 GB), 50 of the repair stage, 23 of its second
round and 1.2 of the final stage; the whole sign-off run W9 took 24
minutes on 8 cores and the project's own checks 25 more. R5's stage
times on this machine are in runs/reset_ports.rst section 4.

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
