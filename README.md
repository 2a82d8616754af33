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

![Layout after global routing](runs/img/grt.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The flow now runs from RTL through the
clock tree and global routing, and has scripts for detailed routing, fill
and the GDS, but the first detailed route (run D1) was stopped in its
second iteration with 15,346 violations, so no routed database, final
netlist or GDS exists yet, and no whole sign-off run has been made. The
RTL is frozen and the outline is derived (specification, section 9.4).
The figures below come from commit 007c00f (RTL unchanged since 13e4307),
and each row names the run behind it. The runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input pixel interval within a line | at most 12 cycles | 9 (CH = 3) | bench `+test=workload` |
| Quad latency, padding counted at slot start | at most 72 cycles | 50 (CH = 4: 56) | bench `+test=workload` |
| Interior quad latency | reported | 50 | bench `+test=workload` |
| Decoder bus latency | exactly 2 cycles | 2 in every cycle of every run, on the RTL and on the synthesized, tree and global-route netlists (no routed netlist yet) | bench, sign-off gatesim (C4, G4) |
| Macro area | 21,067 um2 | 21,067 um2 (twenty macros) | synthesis |
| Cells at CH = 3 | about 50,000 | 66,127 after synthesis, 86,506 after the tree and repair (CH = 4: 79,617 synthesized) | runs/synthesis_ch.rst, G4 |
| Setup at SS, 943 ps, placed, ideal clocks | worst slack no worse than -47 ps | -11.0 ps, TNS -73.8 ps | P4, runs/place_trial.rst |
| Setup at SS after the tree, placement parasitics | - | -13.0 ps, TNS -17.2 ps | C4, runs/clock_tree.rst |
| Setup and hold, global-route parasitics | no negative slack (at sign-off) | setup -31.1 ps (TNS -138 ps), hold +9.9 ps at FF | G4, runs/route_trial.rst |
| Setup and hold at SS and FF, routed | no negative slack | not run | - |
| Port registers against the mean clock arrival | within 30 ps at every corner | -24.4 to +14.0 ps (placement parasitics) | G4, scripts/check_clocks.tcl |
| SRAM clocks ahead of the registers | about 25 ps | 8 to 48 ps at SS, -11 to +30 ps at FF | G4, scripts/check_clocks.tcl |
| SLVT share | at most 28% | 9.9% of cells | G4, scripts/check_floorplan.tcl |
| Static IR drop | at most 3% per rail | not run | - |
| Outline | strip about 3:1 at 50% | derived core 445.39 x 146.88 um, die 449.71 x 151.20 um; run on the trial core 445.82 x 146.88 um at 49.9% | G4, specification 9.4 |
| Scan chains | eight on clk within 5%, one on pclk, all flushed | 1,210 to 1,211 flops (0.08%) and 84; flush of 47,016 bits passes | G4, scripts/run_scan_flush.sh |
| Global route | no overflow | no overflow, 14.6% of tracks | G4 |
| Detailed route | no violation | stopped with 15,346 violations | D1, runs/route_trial.rst |

## Closed and open

Closed at this commit:

* Specification, interface and review table; RTL of all nineteen units at
  CH = 3, frozen, with the outline derived from the measured area.
* Reference model, top-level testbench (ten runs) and its case files.
  Signoff's function checks pass in CI: lock, design, bench, coverage
  (100% of lines, 99.4% of branches) and mutants (three survivors, below).
* Constraints for modes `func` and `shift`; the flow through global
  routing with the project's own scan insertion, a clock tree balanced by
  the flow (runs/clock_tree.rst) and repair after the tree and after
  global routing.
* On the netlists of the tree (C4) and the global route (G4), signoff's
  gatesim (every run from three random starts and from all ones, on the
  synthesized and the tree netlist, with the decoder bus at exactly two
  cycles in all 40 runs of the tree netlist), equiv, rtl, structure,
  crossings, placement, macros and grid checks pass; these partial runs are
  excerpted in runs/signoff_partial.txt.
* The project's own checks, each seen to fail once on a bad input: layout
  and floorplan (utilization, SLVT share, pin sides and order, chains),
  clock arrivals, four-state reset simulation (RTL and synthesized
  netlist), scan flush of all nine chains, and the table of long buses.
  Their outputs on run G4 are in runs/own_checks_g4.txt and
  runs/bus_table_g4.rst.

Open (see signoff/pending):

* Detailed routing: run D1 was stopped with 15,346 violations after its
  first iteration took 53 minutes. The logic band is crowded in its
  middle (up to 67% of a 20 um bin against 49.9% overall), which is the
  likely cause. The flow now places at a target density of 0.50, which
  left the fullest bin at 45% at the same slack (placement P5 on the
  frozen outline, commit 6015b6e); whether the router then converges is
  not yet known (runs/route_trial.rst).
* Everything that needs the routed design: antenna check, fill and GDS of
  the routed database, the whole sign-off run in both modes at both
  corners, power and IR drop, DRC and LVS, the bus table with routed
  layers and extracted slack, the scan flush and four-state runs on the
  routed netlist. `flow/final.tcl` and `flow/gds.sh` were run only on the
  global-route database, and `flow/eco.tcl` has not been run.
* Setup misses by 31.1 ps on global-route parasitics, on the path from the
  L4 accumulator into the PReLU product register (a 22 by 8 multiply in
  one cycle). If extraction and repair on the routed design do not close
  it, that path calls for an RTL change after freeze.
* The own clock check fails on the macro clocks: at FF they range from
  11.1 ps behind to 30.1 ps ahead of the registers, against 10 to 40 ps
  ahead.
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
its inputs changes. On 8 threads the tree stage took 23 minutes
and the global route 41; the first detailed-route iteration took 53
minutes and 32 GB.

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
