Top level, routing to GDS
=========================

The top went from the clock tree of ``nse_top_clock.rst`` through global and
detailed routing, fill and the GDS merge with the SRAMs' and tiles' GDS. Each
stage took under a minute on eight threads; the whole flow from synthesis to
GDS took under three.

What was run
------------

From the project root::

    make top-final top-timing top-picture THREADS=8

``top-final`` runs the flow's routing and final stages with our hooks and
copies the final DEF (written before extraction), the netlist and the GDS to
``build/nse_top/final``. ``top-timing`` times the final database at both
corners in func and shift mode from the flow's extraction, and checks that
every SRAM and tile reaches both supply nets.

Settings
--------

- Signals on Metal2 to Metal5, global-route adjustments of 0.65, 0.5 and
  0.15 (Metal4 and Metal5), set just before the global route.
- One ``sg13g2_antennanp`` beside each tile input that a top cell drives and
  beside each gate that a tile output drives, 1,057 in all, before global
  routing (``tile_antennas.tcl``), since the tile's abstract carries no
  antenna figures. The router's own repair then added 33 diodes after global
  routing and 70 after detailed routing.
- Shift-mode setup repair on the global routes, then func repair again
  (``shift_repair.tcl``).
- Plain fill cells only, no decap.

Results
-------

Setup at the slow corner, hold at the fast corner unless noted; the final
rows are from the flow's extraction with nominal RC.

======================= ========= ========= ========== ===== ============
Stage                   Setup ns  Hold ns   Overflow   DRC   Cells um2
======================= ========= ========= ========== ===== ============
placed (ideal clocks)   +0.654              65                623,758
clock tree              +0.48     +0.15                       701,462
global route            +0.93     +0.15     385                716,869
detailed route                                         0
final, func             +0.522    +0.048
final, func, slow hold            +0.016
final, shift            +1.432    +0.048
======================= ========= ========= ========== ===== ============

The clock-tree and global-route figures are the flow's estimates at the end
of each stage, where hold stands at the repair margin of 0.15 ns. Detailed
routing ended with no violations and 6.87 m of wire. The slow corner keeps
the least hold slack, 0.016 ns, on write data into the SRAMs: their hold
time there is 0.96 ns and their clock comes 0.55 ns before that of the
request registers beside them.

The top grid is the core's Metal1 rails with TopMetal1 and TopMetal2 straps,
a Metal5 grid over each SRAM, and the tiles' Metal5 pins joined from
TopMetal1. ``check_power_grid`` finds both nets connected to every SRAM and
tile. The flow's static analysis, fed over all top straps, gave 3.4 mV
(0.28%) on VDD and 3.3 mV on VSS, against 24 mV (2%) allowed at this level.

Open
----

The specification puts core straps on Metal5 as well. They are left out:
Metal5 runs along the SRAM channels, whose ends need every horizontal track
(``nse_top_channels.rst``), and an earlier grid with them stopped with
PDN-0179 where the macros' halos cut them. The drop is far below its budget
without them. Sign-off's own drop and antenna checks are in
``nse_top_signoff.rst``.
