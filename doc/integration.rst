Integration notes
=================

These notes are for the chip team that places ``nse_top``, one engine per
antenna panel, two in all. The ports, registers and timing are in
the Melilot-NSE interface; the floorplan and clocking in the Melilot-NSE
specification, section Floorplan, power and clock.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout, and ``make
top-views`` the top's LEF and Liberty. Nothing below but the SDC is
committed; the other paths are under ``build/``.

======================= =========================================================== =========
View                    Path                                                        Level
======================= =========================================================== =========
GDS                     ``nse_tile/results/ihp-sg13g2/nse_tile/base/6_final.gds``   tile
                        ``nse_top/final/nse_top.gds``                               top
LEF                     ``nse_tile/views_final/nse_tile.lef``                       tile
                        ``nse_top/views/nse_top.lef``                               top
Liberty (slow, typ,     ``nse_tile/views_final/nse_tile_CORNER.lib``                tile
fast)                   ``nse_top/views/nse_top_CORNER.lib``                        top
Scan-inserted netlist   ``signoff/NAME/layout/final.v``                             both
SPEF                    ``signoff/NAME/parasitics/CORNER.spef``                     both
SDC by mode             ``flow/constraints/nse_tile.sdc`` and                       both
                        ``flow/constraints/nse_top.sdc`` (committed), with
                        ``SIGNOFF_MODE`` set to func or shift
======================= =========================================================== =========

The top's GDS contains the four tiles and the 20 SRAM macros as references
to their own cells. The SRAMs are the kit's ``RM_IHPSG13_1P_64x64_c2_bm_bist``
and ``RM_IHPSG13_1P_256x64_c2_bm_bist``; their GDS comes from the kit.

Placing the engine
------------------

- Keep the pin edges: APB, irq, clocks and resets north, upload west, weight
  port east, scan and BIST south. The east port's 4.875 ns outside delay
  assumes the beamformer's fan-out starts at the east edge.
- Power: connect VDD and VSS to the top's TopMetal2 straps. The engine's own
  static drop is budgeted at 2% in the top and 1% in the tiles, 3% (36 mV)
  in all, measured from those straps; the chip grid's drop comes on top.
- Route nothing over the engine below TopMetal2; the engine uses Metal1 to
  Metal5 for signals and Metal5 to TopMetal2 for its grid.

Clocks and resets
-----------------

- ``core_clk`` (7.5 ns) and ``apb_clk`` (20 ns) are asynchronous. The chip
  may skew them freely.
- Both resets are synchronized inside the engine for assertion and
  deassertion, so they need the clocks running and must be held low for at
  least 100 ns. They may be asserted in any order.
- The engine's clock tree starts at the ``core_clk`` pin; its insertion delay
  is in the top's Liberty view.

Test
----

- Scan: 20 chains, ``scan_in[15:0]`` through the tiles (four a tile),
  ``scan_in[18:16]`` on ``core_clk`` and ``scan_in[19]`` on ``apb_clk``. Shift
  at 25 MHz with ``scan_en`` and ``test_mode`` at 1. Chain lengths are in
  ``build/nse_top/scan_chains.txt`` after the flow.
- BIST: a rising edge of ``bist_start`` while the engine is idle runs March C-
  on all 20 banks; ``bist_done`` rises at the end and ``bist_fail`` says
  whether a bank failed. The first failing bank is in BIST_RESULT.

Firmware
--------

- Load the steering matrix through the MATRIX window, program SHIFT, the
  thresholds and MAX_RANK, arm and send an upload of 1,024 words at the west
  port, then write START. UPDATE_DONE in IRQ_STATUS marks the swap.
- Program the smallest shift that the matrix's norm allows: the null gets
  deeper with every bit of headroom not wasted (see the specification,
  section Accuracy).
- A full update of eight sweeps and 128 beams at rank 4 takes about 32,200
  cycles of ``core_clk`` (4.3 us).
