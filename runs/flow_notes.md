# Flow notes: synthesis through global placement

Raw notes for the run records. Figures are from build/flow/reports and
build/flow/logs unless a line says otherwise. All runs used 8 threads.

## 1. Detailed placement against partial blockages in the channels (scratch top)

Run: throwaway scratch top in build/flow_scratch (20 macros, about 28,000
cells), floorplan with a partial blockage (`create_blockage -max_density 60`)
over each of the eight logic channels.

Tool lines:

    [INFO DPL-0034] Detailed placement failed on the following 908 instances:
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis: the 908 cells sat in the L3 channels at y = 80 to 120 um, deep
inside the macro band. Global placement honours the partial blockage as a
density limit, but the detailed placer takes any blockage as hard and had
to move every channel cell out of the channel, further than its 100-row
limit. Deleting the blockages on the same database and legalizing again
gave no failure.

Fix: no partial blockage in the channels. Hard placement blockages now
cover each macro plus its 1.08 um halo, so no placer puts logic against a
pin edge or between macros standing back to back.

| | failures | max displacement | run time |
|---|---|---|---|
| partial blockages in channels | 908 | n/a | 880 s (failed) |
| no channel blockage | 0 | 19.0 um | 32 s |

## 2. Liberty in two corners

`read_liberty` without `-corner` stops once corners are defined:

    [ERROR STA-0103] -scene keyword required with multi-scene analysis.

Each macro view is now read once for each corner. The second read only warns
(`[WARNING STA-1140] ... library fakeram_256x128 already exists.`); a check
on the scratch netlist showed the macro arc (clk to rd_out, 218 ps) at both
the ss and the ff corner, so the FF corner does see the macros.

## 3. Layout picture

`save_image` fails on this machine with or without `-gui`, and with
QT_QPA_PLATFORM=offscreen:

    [WARNING GUI-0078] Failed to write image: .../4_place.png

KLayout's LayoutView drew the DEF but not the standard cells. flow/image.tcl
now draws the picture itself from the database (macros, cells by threshold
voltage, taps and signal pins) and writes the PNG with Tcl's zlib.

## 4. scan_out ties behind synthesis buffers

The RTL ties scan_out low. Synthesis gives each port its own TIELO and
`insbuf` puts a buffer between the tie and the port, so the stitcher first
found a buffer where it expected the tie:

    Error: place.tcl, 31 scan_stitch: scan_out[0] is driven by _50730_

Fix: the stitcher takes the port's driver as it comes. A buffer is kept as
the port buffer and fed from the chain's last flop, and the orphaned tie is
deleted. A bare tie is replaced by a new port buffer.

## 5. First full synthesis and the outline

| item | value |
|---|---|
| run time, peak memory | 391 s, 436 MB (second run 343 s, 446 MB) |
| cells | 80,080 (79,617 on the second run), of which 12,510 flops and 177 ICGs |
| standard cell area | 10,758 um2 |
| threshold voltage mix | LVT 18.1%, RVT 68.9%, SLVT 12.9% |

The cell count is about 60% over the 50,000 of the plan (limit 100,000 in
signoff/sru.limits.toml, so within it). At 50% utilization the core comes
out at 65,475 um2, or 443 x 148 um at three to one, against the 420 x 140 of
the plan. The floorplan uses 445.82 x 146.88 um (8,256 sites by 544 rows),
with the derivation in flow/floorplan.tcl.

## 6. Scan enable and resets strung as buffer chains

First placement of the full design (timing-driven global placement, then
repair_design and repair_timing). repair_timing started from:

    [INFO RSZ-0094] Found 12552 endpoints with setup violations.
       0* | ... | -1681.013 | -129991.4 | -8211610.5 | 12552 | u_l1.u_mac.accumulate_q\[3\]\[15\]$_DFF_P_/SE

and made no visible progress in several minutes, so the run was stopped.
A diagnostic run (plain global placement, then the same repair_design)
showed the cause. scan_en reached the SE pins through 21 buffers in a row
(load_slew and wire buffers of the wire repair, each driving 35 to 68
pins), an arrival of 2,259 ps against 848 ps required. The reset network
behind the scan_mode bypass of sru_rst_sync was built the same way
(rst_n to u_l4.u_linebuf.capture_q, 1,007 ps against a bound of 943 ps).

Both scan_en and scan_mode are constants in each sign-off mode, and the
flow leaves them free only so that shift paths are timed and get hold
repair. Fix, in flow/place.tcl and not in the SDC: their setup paths are
false in the flow, and a fanout limit of 24 makes repair_design build
trees instead of chains.

| diagnostic, after repair_design | WNS | TNS | violating endpoints |
|---|---|---|---|
| as first run | -1,411 ps (SE pins) | -5,374,667 ps | 12,552 |
| max fanout 24 | -492 ps | -782,392 ps | n/a |
| max fanout 24, scan_en and scan_mode setup false | -379 ps | -130,485 ps | 923 |

What is left is logic depth in the RTL. The worst path of the
diagnostic, u_l2.u_act.prelu_q[2] to u_l2.u_act.high_part_q[30], runs
through 36 cells (1,264 ps of arrival against 884 ps required), and the
MAC accumulators of every layer follow.

## 7. Early sign-off run on the diagnostic database

    FAIL  sdc  19 of 21 items passed
      fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
      fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns

The locked limits budget the test ports only in shift. signoff/sru.toml
now gives them the budget of their neighbours in functional mode (chain 8
with APB at 2.0 ns, chains 0 to 7 with the input stream at 0.380 ns).
constrained (19 of 19), exceptions (3 of 3), lock and the tap rule
passed. A note says that design.json's flow.sdc names shift.sdc, which the
main mode does not list.

## 8. Placement with the flow-only settings

Synthesis of the RTL as it stood at 15:22 (66,127 cells, 9,765 flops,
146 ICGs, 8,716 um2 of cells), then floorplan, grid and placement with the
settings of section 6. repair_timing now started from 230 violating
endpoints and ended with four:

    0* | ... | -121.491 | -10983.4 | -7049.2 | 230 | u_l1.u_linebuf.enable_q\[2\]$_SDFF_PP0_/D
    final | 7 | 846 | 171 | 3 | 96 | +0.1% | -10.382 | -6103.9 | -35.0 | 4 | u_l2.u_act.high_part_q\[28\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 846 instances: 167 up, 0 up match, 0 down, 679 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

Detailed placement moved no cell further than 18.7 um and failed none.

| item | first full run (stopped) | this run |
|---|---|---|
| violating endpoints at repair_timing start | 12,552 | 230 |
| WNS after repair (SS, ideal clocks) | n/a | -11.4 ps |
| TNS | n/a | -115.0 ps |
| SLVT share | n/a | 8.9% |
| utilization (cells, taps, macros) | n/a | 48.0% |
| chains | n/a | 8 x 1,210 to 1,211 on clk, 84 on pclk |
| run time of the placement stage | stopped after 24 min | 1,019 s, 1.55 GB |

The remaining paths end in the activation and MAC registers of the layers
(u_lN.u_act.high_part_q, u_lN.u_mac.product_q), 23 to 29 cells deep, and
all lie within -12 ps. The placed picture showed both decoder stations in
the logic band, 60 to 80 um from the west pins, so the stations now have
regions of their own (section 9).

## 9. Own floorplan check, seen to fail

scripts/check_floorplan.tcl passed on the database of section 8 (20 of 20
items). On a scratch copy in which one L3 macro was turned to R180
(build/flow/diag/bad_orient.tcl), it failed with exit code 1:

    FAIL  macro orientations N or FN only {u_l3.u_linebuf.u_bank0.u_ram_hi.u_macro R180}
    FAIL  macros inside the north band u_l3.u_linebuf.u_bank0.u_ram_hi.u_macro
    FAIL  15 macros flush with the north edge, 16 expected
    FAIL  no cell within the macros' 1.08 um keep-out (3084 found) ...
    CHECK FAIL: 4 failed

Earlier, on the unlegalized scratch database, it failed the utilization
bound (43.5%) and the keep-out (442 cells), as expected before detailed
placement.

## 10. Early sign-off run on the placed database

With the test-port budgets of section 7:

    PASS  lock, placement (taps), constrained (19 of 19), exceptions (3 of 3), sdc (21 of 21)
    SIGNOFF PARTIAL sru (not signed off)

The effective func SDC shows set_case_analysis 0 on scan_en and scan_mode,
so sign-off applies the functional values that the flow leaves free.

## 11. Decoder stations: region constraint abandoned

The first try grouped each station's 288 flops into an INCLUSIVE region
12 um wide beside its edge, at the height of the macro band. Global
placement stopped at once:

    [INFO GPL-0033] ---- Initialize Nesterov Region: station_a
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The same happened with the regions made EXCLUSIVE. flow/place.tcl now
puts each station flop in the row at the height of its own pin, 2.16 um
inside the core edge, holds the flops FIRM during global placement and
frees them for repair and legalization.

## 12. Placement with the stations beside their pins

RTL as it stood at about 16:40 (68,297 cells, 10,518 flops, 146 ICGs,
9,041 um2 of cells, SLVT 12.6% after synthesis). Synthesis 310 s, floorplan
34 s, grid 155 s, placement 1,307 s (1.58 GB peak).

    [INFO RSZ-0094] Found 297 endpoints with setup violations.
        0* | ... | -123.531 | -19989.7 | -9539.0 | 297 | u_axis_out.m_axis_tvalid$_SDFF_PP0_/D
     final | 17 | 1734 | 396 | 9 | 346 | +0.1% | -80.277 | -9326.6 | -393.2 | 17 | u_l2.u_act.total_q\[37\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

| item | section 8 (RTL of 15:22) | this run (RTL of 16:40) |
|---|---|---|
| cells after synthesis | 66,127 | 68,297 |
| WNS at SS, ideal clocks | -11.4 ps | -79.1 ps |
| TNS | -115.0 ps | -477.0 ps |
| endpoints failing after repair | 4 | 17 |
| SLVT share after placement | 8.9% | 8.8% |
| utilization | 48.0% | 48.7% |
| clk chains | 1,210 to 1,211 | 1,304 to 1,305 (0.08%) |

The picture shows both stations as columns of flops at the west and east
edges, at the height of the macro band. The own check passed (20 of 20),
and the early sign-off run gave SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passed. The worst paths are all inside
the layers' activation and MAC units, 24 to 31 cells deep
(reports/worst_paths.txt). The five worst end in u_l2.u_act.total_q[32]
to [38], from u_l2.u_act.part_q[1][1], at -36 to -79 ps, beyond the
target of -47 ps. The same path in L3 has -5.8 ps, so placement spread
plays a part, but the depth is the RTL's.

The worst-path report first named the clock port, then a clock gate, as
the startpoint, because a path's pin list runs back through the clock
network. It now stops at the path's own start pin, and the report of this
run was written again from the same database with the corrected code.

## 13. Crossings on the placed database

    signoff run signoff/sru.toml --only crossings -D layout=build/flow/4_place.odb

All seven crossing items passed. The one failure is the pending row
sru:crossings, under which nothing fails any more:

    fail pending/*: nothing fails under the pending row sru:crossings: remove the row

crossings.tsv shows every path matched to an entry: rst_n and presetn to
the meta and held stages of their sru_rst_sync (reset), the request,
acknowledge and core reset state through their sru_sync (synchroniser),
and access_addr, access_write, access_wdata, response_rdata and
response_error as qualified data.

## 14. Clean run with the final scripts

One `make place` from the stamps of the final scripts, on the RTL of
about 17:15 (66,127 cells, 9,765 flops, 146 ICGs, 8,716 um2 of cells, SLVT
13.4% after synthesis). A second `make place` afterwards ran nothing
(0.4 s). M8 and M9 now get their resistance in every stage
(8.4e-3 and 8.9e-3 kohm per um, 0.336 and 0.356 ohm a square in the
database), after a first try in pdn.tcl, which reads no Liberty, put
3.4e-10 into the database.

| stage | run time | peak memory |
|---|---|---|
| synthesis | 284 s | 376 MB |
| floorplan (with scan swap and pins) | 33 s | 894 MB |
| taps and power grid | 176 s | 1.63 GB |
| placement, stitching, repair, legalization | 1,057 s | 1.55 GB |
| picture | 4 s | 285 MB |

    [INFO RSZ-0094] Found 242 endpoints with setup violations.
        0* | ... |  -82.978 | -11143.3 | -6356.7 | 242 | u_l1.u_act.high_part_q\[26\]$_DFF_P_/D
     final | 5 | 953 | 173 | 9 | 109 | +0.1% | -8.973 | -6009.0 | -14.0 | 2 | u_l4.u_act.prelu_q\[21\]$_SDFF_PN0_/D

| figure | value |
|---|---|
| WNS at SS, ideal clocks, 5% OCV, 30 ps uncertainty | -11.0 ps (target -47 ps) |
| TNS | -73.8 ps |
| cells placed (without taps) | 73,045 (LVT 22,256, RVT 44,261, SLVT 6,528) |
| SLVT share | 8.9% |
| utilization (cells, taps, macros over the core) | 48.0% |
| chains | 7 x 1,210 and 1 x 1,211 on clk (0.08%), 84 on pclk |
| own check | 20 of 20 passed |
| early sign-off | lock, placement, constrained, exceptions, sdc passed; SIGNOFF PARTIAL |
| crossings (-D layout=4_place.odb) | 7 of 8; the stale pending row sru:crossings fails |
| global route (diagnostic, adjustment 0.25) | no overflow, 13.6% of resources, M6 23.6% |

The worst endpoints are u_l4.u_act.prelu_q[21] and [19] (-11.0 and
-6.7 ps, 27 cells from u_l4.u_act.slope_q[4]).

Not run or not checked in this session: the kit's DRC deck on the power
grid (the cut pitches of M6 to M7 and M8 to M9 follow the notes in
'signoff help closing' and are unverified), hold at FF (left to the clock
tree stage), and the flow on the RTL that lands after 17:15. The outline
comes from the first full synthesis (10,758 um2 of cells and 12,514
flops); the RTL of this run would give 60,991 um2 of core, or 428 x 143 um,
at 50%.
