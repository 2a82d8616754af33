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

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It has been taken from RTL to a routed
database and a GDS (runs C5, G5, D2 and F5 in
[runs/route_full.rst](runs/route_full.rst)), and the first whole sign-off
run (W1) was made on it. W1 ended `SIGNOFF FAIL`: slack, electrical, IR drop and
routing missed, and the other checks failed only because the pending
list of that time still named them while they passed
([runs/signoff_w1.txt](runs/signoff_w1.txt)). The pending list now holds
only what W1 failed. The figures below come from the flow of commit
ccc8766 on RTL 13e4307 (frozen, specification section 9.4), and each row
names its run; the runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input pixel interval within a line | at most 12 cycles | 9 (CH = 3) | bench `+test=workload` |
| Quad latency, padding counted at slot start | at most 72 cycles | 50 (CH = 4: 56) | bench `+test=workload` |
| Interior quad latency | reported | 50 | bench `+test=workload` |
| Decoder bus latency | exactly 2 cycles | 2 in every run on the RTL and on the synthesized and routed netlists | W1 (gatesim) |
| Macro area | 21,067 um2 | 21,067 um2 (twenty macros) | synthesis |
| Cells at CH = 3 | about 50,000 | 66,127 after synthesis, 87,939 placed and routed (taps, fill and macros left out) | runs/synthesis_ch.rst, F5 |
| Setup at SS, extracted, 943 ps | no negative slack | -15.5 ps on the pclk-to-clk register read under its set_max_delay (2 endpoints); +14.4 ps worst on the paths within clk (L1 requantization) | W1 |
| Hold at FF and SS, extracted | no negative slack | +0.5 ps at FF; -0.7 ps at SS on one scan input | W1 |
| Hold at the SRAM inputs at FF | no negative slack | +4.7 ps worst of the twenty macros | W1 |
| Slew | 0.32 ns | 6 pins over at SS (worst 0.367 ns), 1 at TT and FF | W1 |
| Port registers against the mean clock arrival | within 30 ps at every corner | decoder stations -45.7 ps (A) and -41.1 ps (B) at SS, the other port groups within 26.4 ps; sign-off's clocks check (at most 47.15 ps) passes | F5 with W1's parasitics, scripts/check_clocks.tcl |
| SRAM clocks ahead of the registers | about 25 ps | +20.7 to +44.9 ps at SS, +0.9 to +23.8 ps at FF | F5 with W1's parasitics, scripts/check_clocks.tcl |
| SLVT share | at most 28% | 10.3% of cells | F5, scripts/check_floorplan.tcl |
| Static IR drop | at most 3% per rail | VDD 3.22%, VSS 2.56% | W1 |
| Power at TT on the workload | reported | 69.5 mW, of which macros 39.3 mW (33.6 mW of it the specification's per-macro figures, which sign-off adds as stated) | W1 |
| Outline | strip about 3:1 at 50% | core 445.39 x 146.88 um, die 449.71 x 151.20 um, utilization 50.1% | F5 |
| Scan chains | eight on clk within 5%, one on pclk, all flushed | 1,210 to 1,211 flops (0.08%) and 84; flush of 47,016 bits passes on the routed netlist | F5, scripts/run_scan_flush.sh |
| Global route | no overflow | no overflow, 15.4% of tracks | G5 |
| Detailed route | no violation | 4 M4 spacing violations at macro pins after 40 iterations | D2 |
| DRC, LVS | clean | pass (DRC on 144 of 720 windows, as the command samples them) | W1 |

## Closed and open

Closed at this commit:

* Specification, interface and review table; RTL of all nineteen units at
  CH = 3, frozen, with the outline derived from the measured area.
* Reference model, top-level testbench (ten runs) and its case files.
  Signoff's function checks pass: lock, design, bench, coverage (100% of
  lines, 99.4% of branches) and mutants (three survivors, below).
* The flow from RTL to GDS with the project's own scan insertion, a clock
  tree balanced by the flow, repair after the tree and after global
  routing, detailed routing, fill and the GDS stream.
* In the whole run W1 on the routed design, these checks passed (some
  marked FAIL there only for the stale pending rows): size, structure,
  design, bench, antenna (the kit has no antenna rules), coverage, equiv,
  crossings, mutants, gatesim (routed netlist, decoder bus at two cycles),
  lvs, grid, rtl, placement, power, parasitics, corners, drc,
  constrained, clocks, exceptions, sdc and macros.
* The project's own checks on the final database and netlist, each seen
  to fail once on a bad input: layout and floorplan (utilization, SLVT
  share, pin sides and order, chains, no signal on M8 or M9), four-state
  reset simulation (RTL and routed netlist), and scan flush of all nine
  chains (47,016 bits). The table of the 60 buses over 100 um with routed
  layers and slack at both corners (runs/bus_table_f5.rst).

Open (see signoff/pending):

* Slack: -15.5 ps at SS on the register read from the APB side
  (``u_cdc.access_addr`` to ``u_coef.rdata``, 943 ps set_max_delay) and
  -0.7 ps of hold at SS on one scan input. The routed-database repair
  (`flow/eco.tcl`) stopped in its one trial (E1) with global-route
  congestion, after repairing against its own extraction, which differs
  from sign-off's; it must read sign-off's parasitics (runs/route_full.rst).
* Electrical: six pins over the 0.32 ns slew limit at SS.
* IR drop: 3.22% on VDD against 3%, near the south edge, with the feed
  points on the 50 um M9 grid.
* Routing: the detailed route left four M4 spacing violations where wires
  reach read-data pins of four macros.
* The own clock check (scripts/check_clocks.tcl) fails on the final
  database with sign-off's parasitics: the decoder stations' registers
  arrive 45.7 ps (A) and 41.1 ps (B) before the mean of clk at SS against
  the 30 ps of specification section 8.2 (sign-off's clocks check allows
  47.15 ps, 5% of the period, and passes at the same 45.7 ps), and nine macro clocks lie outside 10 to 40 ps
  ahead (+0.9 to +44.9 ps). Sign-off hold at every macro input is met at
  FF (+4.7 ps worst). Output in runs/own_checks_f5.txt.
* The locked limits plan 100,000 cells, twice the 50,000 of the
  requirements, so signoff's size bar lies at 150,000 synthesized cells.
  At the requirements' figure it would lie at 75,000, which the 66,127
  cells of the synthesized design also meet.

Three mutants survive that no test at the ports reaches. Two are
equivalent in effect: the crossing's answer condition stuck at 1, whose
response registers hold the same value either way, and the last stage of
the APB reset synchronizer stuck at 0, since every APB-side register also
follows its inputs within two cycles. The third writes a slice of the
newest-sample register that nothing reads at the last input channel.

## Tools

The project needs the tools installed on the machine: Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, the ASAP7 platform of OpenROAD-flow-scripts (read in place), and
the machine's `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` is signed off.

## Test command

```
bash scripts/ci.sh
```

It runs the model self-test, the macro model test, signoff's function checks
(lock, design, bench, coverage, mutants), the flow through global placement,
`signoff run --early` on the placed database and the floorplan and scan
check, and closes with a passed/failed count. `.ci/run` calls it. On a clean
clone of e3da625 it took 34 minutes on 8 threads, 27 of them in the flow.

The whole build and sign-off is one command:

```
make signoff NUM_THREADS=8
```

It runs the flow to GDS (synthesis, floorplan, power grid, placement with
scan, clock tree, global and detailed routing, fill, GDS), then
`scripts/signoff.sh`: the whole `signoff run` and the project's own checks
(floorplan and layout check, clock arrivals, four-state reset simulation,
scan flush of every chain on the final netlist, table of long buses). Each
stage saves a database in build/flow and reruns only when the content of
its inputs changes. In the first full pass the tree stage took 17 minutes
and the global route 44 on 8 threads, the detailed route 2 h 42 min on 12
threads with a peak of 36.8 GB, the final stage and GDS 2 minutes, and the
whole sign-off run 67 minutes on 8 cores (14.5 GB).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and the macro models in rtl/sram/ |
| tb/ | top-level testbench, the four-state and scan flush benches, and the macro model test |
| model/ | reference model, self-test and case generator |
| tests/cases/ | generated bench case files, with their generator in model/ |
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | one Tcl script per stage, driven by the Makefile |
| signoff/ | sign-off configuration, locked limits and pending list |
| scripts/ | CI, sign-off driver and the project's own checks |
| doc/ | specification, interface, design review |
| runs/ | table of runs, run records, sign-off excerpts and the layout pictures |
