.. ==========================================================================
.. release_1.0.1.rst : release record of Pirapora-SRU 1.0.1
.. ==========================================================================

============================
Pirapora-SRU release 1.0.1
============================

Release commit: 7c448ec (annotated tag ``v1.0.1``). RTL 57879d6, flow
45c4e30 (unchanged at the release commit), CH = 3.

Release 1.0.1 is not signed off. Its sign-off runs W18 and W19 ended
``SIGNOFF PASS``, but the project's own clock check failed on one item
(the SRAM ``u_l3.u_linebuf.u_bank1.u_ram_hi`` 9.8 ps ahead of the
registers' mean at FF, against the specification's 10 to 40 ps), and the
pending list held no row for that miss. Release 1.0.2
(``release_1.0.2.rst``) has the same RTL and a layout that meets the
window, and replaces it.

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
  port registers (1dcee18, 45c4e30).
* Layout: a new run of the whole flow (R5). Pins, their order and layers,
  outline, power grid, keep-outs and the register map are those of
  release 1.0; placement, clock tree, scan chains and routing are new.

How it was made
===============

* Run R5: ``make signoff NUM_THREADS=8`` in a clean clone of 57879d6 with
  an empty build folder, continued from its build folder after each flow
  commit listed above (``runs/reset_ports.rst`` sections 4 to 6).
* Run W18: ``make signoff NUM_THREADS=8`` with ``RECORD=1`` at 45c4e30:
  every stage's stamp matched, and ``scripts/signoff.sh`` ran the whole
  sign-off run and the project's own checks on F18. ``SIGNOFF PASS``, 28
  checks passed, six with nothing to judge (``runs/signoff_w18.txt``);
  own checks 8 of 9 passed (layout, four-state runs on the RTL and the routed netlist, scan flush of nine chains, bus table, views and their check); the clock check failed on one of its 29 items, the SRAM ``u_l3.u_linebuf.u_bank1.u_ram_hi`` 9.8 ps ahead of the registers' mean at FF (10 to 40 ps wanted). Its figures were committed as ``runs/signoff.csv``
  (7c448ec).
* Run W19: ``signoff run signoff/sru.toml --release`` in the same clone at
  7c448ec, on the same database: ``SIGNOFF PASS``, 29 checks passed (the record of figures among them), five with nothing to judge (``runs/signoff_w19.txt``).

Figures (W18, own checks on F18)
================================

==========================================  =================================================
Item                                        Figure
==========================================  =================================================
Setup at SS, 943 ps                         +5.2 ps (+159.8 ps at TT, +206.5 ps at FF)
Hold                                        +3.0 ps at FF, +11.9 ps at TT, +16.5 ps at SS
Clock slew at TT                            52.9 ps worst, against 60 ps
Port registers against mean clock arrival   within 27.7 ps, against 30 ps
SRAM clocks ahead of registers              19 of 20 within 10 to 40 ps; one at 9.8 ps at FF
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

* The project's clock check fails on one item: the SRAM
  ``u_l3.u_linebuf.u_bank1.u_ram_hi`` is 9.8 ps ahead of the registers'
  mean at FF, where the specification wants 10 to 40 ps (37.1 ps at SS;
  hold at its inputs +17.1 ps at FF). Sign-off's checks pass.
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
  signoff`` from an empty build folder) is not met.
* The netlist, timing views and scan patterns of the chip must be made
  again from this release; those of release 1.0 do not match its layout.
