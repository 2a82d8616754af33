# Pirapora-SRU

Pirapora-SRU is the 2x luma super-resolution upscaler of a 4K TV display
processor. It takes one half of a 1080p60 picture as 10-bit luma on an
AXI4-Stream and returns one 2x2 quad of 10-bit pixels per input pixel.
Four 3x3 INT8 convolution layers (dense, dilated by 2, dilated by 4, and a
sub-pixel output layer) run concurrently over twenty line-buffer SRAMs,
paced to one input pixel every 3*CH cycles. The 288-bit write bus of the
frame-compression decoder crosses the block through two pipeline stations.
The block is taken flat from SystemVerilog to layout in ASAP7 at 943 ps with
the project's own Yosys and OpenROAD Tcl flow.

![Placed layout](runs/img/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL and testbench are complete at full
size and the flow reaches global placement. Clock tree, routing, GDS and a
whole sign-off run are not done yet. The figures below come from commit
e3da625 (RTL of 13e4307), and each row names the run behind it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input pixel interval within a line | at most 12 cycles | 9 (CH = 3) | bench `+test=workload` |
| Quad latency, padding counted at slot start | at most 72 cycles | 50 (CH = 4: 56) | bench `+test=workload` |
| Interior quad latency | reported | 50 | bench `+test=workload` |
| Decoder bus latency | exactly 2 cycles | 2 in every cycle of every run | bench, all runs |
| Macro area | 21,067 um2 | 21,067 um2 (twenty macros) | synthesis |
| Cells at CH = 3 | about 50,000 | 66,127 after synthesis, 73,045 placed (CH = 4: 79,617) | runs/synthesis_ch.rst, P4 |
| Setup at SS, 943 ps, placed, ideal clocks | worst slack no worse than -47 ps | -11.0 ps, TNS -73.8 ps | P4, runs/place_trial.rst |
| Setup and hold at SS and FF, routed | no negative slack | not run | - |
| SLVT share | at most 28% | 8.9% of cells, placed | P4 |
| Static IR drop | at most 3% per rail | not run | - |
| Outline | strip about 3:1 at 50% | trial core 445.8 x 146.9 um (3.04:1), 48.0% | P4 |
| Scan chains | eight on clk within 5%, one on pclk | 1,210 to 1,211 flops (0.08%), 84 | P4 |

## Closed and open

Closed at this commit:

* Specification, interface and review table, with the five later review
  cases settled in the specification.
* Bit-exact reference model with its self-test, and the case files of the
  bench for CH = 3 and CH = 4.
* Full-size RTL of all nineteen units, at CH = 3 as set from the counted
  synthesis.
* Top-level testbench, written from the specification, passing all ten runs
  under `signoff run --only lock,design,bench`. Mutants: the bars are met
  (signoff `mutants` passes). Coverage: 100% of lines and 99.4% of branches.
* Constraints for modes `func` and `shift`, and the flow through global
  placement with the project's own scan insertion. Placed timing at SS is
  within 5% of the period (run P4).

Open (see signoff/pending):

* Clock tree, routing, antenna repair, fill and GDS; the whole sign-off run
  in both modes at both corners; gate-level simulation; the bus plan; IR
  drop; DRC and LVS; the scan shift simulation and the four-state
  simulation.
* RTL freeze and the outline derived from the measured area.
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
read_slang), OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts (read in place), and the machine's
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off.

## Test command

```
bash scripts/ci.sh
```

It runs the model self-test, the macro model test, signoff's function checks
(lock, design, bench, mutants), the flow through global placement, `signoff
run --early` on the placed database and the floorplan and scan check, and
closes with a passed/failed count. `.ci/run` calls it. On a clean clone of
e3da625 it took 34 minutes on 8 threads, 27 of them in the flow, and
reproduced the placed figures of run P4 exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and the macro models in rtl/sram/ |
| tb/ | top-level testbench and the macro model test |
| model/ | reference model, self-test and case generator |
| tests/cases/ | generated bench case files, with their generator in model/ |
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | one Tcl script per stage, driven by the Makefile |
| signoff/ | sign-off configuration, locked limits and pending list |
| scripts/ | CI, the macro model test and the floorplan check |
| doc/ | specification, interface, design review |
| runs/ | table of runs, run records and the layout picture |
