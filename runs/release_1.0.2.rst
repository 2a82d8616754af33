.. ==========================================================================
.. release_1.0.2.rst : release record of Pirapora-SRU 1.0.2
.. ==========================================================================

============================
Pirapora-SRU release 1.0.2
============================

Release commit: f49e1b9 (annotated tag ``v1.0.2``). RTL 57879d6, flow
8ef3d73 (unchanged at the release commit), CH = 3.

Release 1.0.2 is signed off: its sign-off run W20 ended ``SIGNOFF PASS``
with an empty pending list, the project's own checks that followed
passed 9 of 9, and the release run W21 ended ``SIGNOFF PASS``. It
replaces release 1.0.1, which has the same RTL and is not signed off
(``release_1.0.1.rst``).

What changed from release 1.0
=============================

* RTL (57879d6): from the assertion of ``rst_n`` or ``presetn`` until the
  domain reset clears, the domain's ports take no transfer (specification
  section 6.2). Release 1.0 could complete an APB transfer after a short
  ``presetn`` pulse with the cut transfer's answer, and pass a pixel or a
  quad after a short ``rst_n`` pulse.
* Bench: ``apb_hold`` and ``core_pulse`` cut transfers with short reset
  pulses, and APB_STATUS's wait states are checked exactly (628dc88,
  ab5f7f9). They fail on release 1.0's RTL.
* Flow: the tree's repair runs in a session of its own (4ca19c0); timing
  repair on the routed database keeps the placement parasitics source
  (2935b5e); a fix of the second round's tap removal (02cc8b4); a third
  repair round (d1b120b); the clock flavour step for late SRAM clocks and
  port registers (1dcee18, 45c4e30); the clock sizing step for SRAM
  clocks still outside their window (8ef3d73).
* Layout: a new run of the whole flow (R5). Pins, their order and layers,
  outline, power grid, keep-outs and the register map are those of
  release 1.0; placement, clock tree, scan chains and routing are new.
* Interface specification, section 2.1: the bound on taking pixels
  outside a frame now states the three cycles after a first pixel that
  starts no frame or a discarded one, and the five cycles after a frame
  has drained (9ebad0e). The RTL is unchanged by it.

What changed from release 1.0.1
===============================

* The clock sizing step (``make clocksize``) gave the gate's first clock
  buffer above the two macros of L3 bank 1
  (``clkbuf_0_u_l3.u_linebuf.g_capture[1].u_macro_cg.gated_clk``) the
  BUFx6f RVT cell in place of BUFx12 SLVT, and routed its two nets again.
  ``u_l3.u_linebuf.u_bank1.u_ram_hi`` now leads the registers' mean by
  36.1 ps at SS and 12.1 ps at FF (37.1 and 9.8 in release 1.0.1), and
  ``u_ram_lo`` by 37.0 and 12.9 ps (37.9 and 10.6). No other cell or net
  changed, and every sign-off figure but the cell area (11,752.3 to
  11,752.2 um2) and the power (74.0704 to 74.07 mW) is that of release
  1.0.1.

How it was made
===============

* Run R5: ``make signoff NUM_THREADS=8`` in a clean clone of 57879d6 with
  an empty build folder, continued from its build folder after each flow
  commit listed above (``runs/reset_ports.rst`` sections 4 to 8).
* Run W20: ``make signoff NUM_THREADS=8`` with ``RECORD=1`` at 8ef3d73:
  every stamp up to the flavour step matched; the clock sizing step (E22)
  and the final stage (F19) ran, and ``scripts/signoff.sh`` ran the whole
  sign-off run and the project's own checks on F19. ``SIGNOFF PASS``, 28
  checks passed, six with nothing to judge; own checks 9 of 9 passed
  (layout, clock arrivals with 29 of 29 items, four-state runs on the RTL
  and the routed netlist, scan flush of nine chains, bus table, views and
  their check) (``runs/signoff_w20.txt``). Its figures were committed as
  ``runs/signoff.csv`` (f49e1b9).
* Run W21: ``signoff run signoff/sru.toml --release`` in the same clone
  at f49e1b9, on the same database: ``SIGNOFF PASS``, 29 checks passed
  (the record of figures among them), five with nothing to judge
  (``runs/signoff_w21.txt``).

Figures (W20, own checks on F19)
================================

==========================================  =================================================
Item                                        Figure
==========================================  =================================================
Setup at SS, 943 ps                         +5.2 ps (+159.8 ps at TT, +206.5 ps at FF)
Hold                                        +3.0 ps at FF, +11.9 ps at TT, +16.5 ps at SS
Clock slew at TT                            52.9 ps worst, against 60 ps
Port registers against mean clock arrival   within 27.7 ps, against 30 ps
SRAM clocks ahead of registers              all 20 within 10 to 40 ps: 25.4 to 39.3 at SS, 12.1 to 25.4 at FF
Static IR drop                              1.80% worst rail (VSS), against 3%
Power at TT on the workload                 74.1 mW (macros 39.3 mW, clock 10.8 mW)
Cells                                       66,470 synthesized, 87,920 placed
Cell area, SLVT share                       11,752 um2, 11.5% SLVT
Die                                         449.71 x 151.20 um (67,996 um2)
Bench                                       pixel interval 9, quad latency 50, decoder bus 2
Routing, DRC, LVS                           pass (DRC on 144 of 720 windows, as sign-off samples)
==========================================  =================================================

Open items at the release
=========================

* The SRAMs' timing and power views are typical-only estimates; sign-off
  adds the specification's per-macro power figures whatever the clock
  does (doc/macro_power.rst gives the estimate from the workload).
* Mutant 101 survives in sign-off's mutants check (within its bars); the
  proof that it is equivalent assumes no core reset on the cycles of
  channels 0 and 1, which is argued, not proven.
* The grid stage builds a VDD strap of M8 over each VSS feed row, which
  the repair stage moves.
* The locked limits plan 100,000 cells, twice the requirements' 50,000;
  the design has 66,470 synthesized cells.
* Finding 3 of the review of release 1.0 (one uninterrupted ``make
  signoff`` from an empty build folder) was not met at the release. Run
  R6 met it later in a clean clone of 2e68c2f, whose RTL, flow and
  configuration are this release's; its results repeat F19's, W20's and
  the own checks' (``runs/reset_ports.rst`` section 9).
* The netlist, timing views and scan patterns of the chip must be made
  again from this release; those of releases 1.0 and 1.0.1 do not match
  its layout.
