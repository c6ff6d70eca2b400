Rotation tile, clock tree to sign-off
=====================================

The rotation tile (``nse_tile``) now has 14 micro-rotations a CORDIC, so we
rebuilt it from synthesis and took it through the clock tree, routing and the
final stages on eight threads, then ran the whole sign-off once. Synthesis gave
20,227 cells with 1,581 registers and 261,506 um2. The die is 710.64 um square,
and the routed tile holds 21,891 cells of 299,539 um2, 60.6% of the core.

What was run
------------

From the project root::

    make -f tools/flow.mk tile-synth tile-place tile-cts tile-global-route THREADS=8
    make -f tools/flow.mk tile-route tile-final tile-views-final tile-picture THREADS=8
    signoff run signoff/nse_tile.toml -j 8

We judged the global route before the detailed route: no overflow, and every
slack positive at both corners. The back-end settings are in
``flow/nse_tile/config.mk`` and its hooks:

- tracks at 0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the cells'
  pin grid (``make_tracks.tcl``);
- global-route adjustments of 0.65 on Metal2 and 0.15 on Metal3 and Metal4,
  set just before the global route so that placement is not affected;
- a hold margin of 0.05 ns with both corners loaded, and repair after the tree
  against port budgets that follow the tree (``cts.tcl``);
- a tree with at most 8 sinks a leaf and a skew bound of 0.15 ns;
- plain fill cells, no decap.

Results
-------

Setup is at the slow corner and hold at the fast one. The stage figures come
from ``report_stage.tcl`` with the flow's parasitics, nominal RC at the final
stage; the last row is sign-off's, with maximum RC at the slow corner and
minimum RC at the fast one.

=========================== ========= ========= ================ ============
Stage                       Setup ns  Hold ns   Loops A / B ns   Area um2
=========================== ========= ========= ================ ============
placed, 16 steps            +0.451              +0.64 / +0.55
placed, 14 steps            +0.268              +0.268 / +0.458
placed, 14 steps, tracks    +0.381              +0.464 / +0.493  294,473
clock tree                  +0.382    +0.050    +0.460 / +0.394  298,861
global route                +0.207    +0.059    +0.358 / +0.329  299,485
final                       +0.305    +0.054    +0.501 / +0.468  299,539
sign-off                    +0.297    +0.056                     299,539
=========================== ========= ========= ================ ============

Placed figures use ideal clocks, the first row from the earlier placement at
16 micro-rotations. The 14-step netlist placed 0.18 ns worse on the
platform's tracks and 0.11 ns better again on the new ones, with nothing
else changed. The fast corner has 3.2 ns of setup slack, and the slow corner
0.21 ns of hold slack. Scan shift has 21 ns of setup slack and the same hold
slack as functional mode.

- Clock tree: 401 buffers on 7 levels for 1,581 sinks. Insertion delay is
  0.93 ns at the slow corner (0.58 ns typical, 0.39 ns fast), skew 0.057 ns,
  the farthest port register 0.021 ns from the mean, and clock slew 47 ps.
- Routing: no overflow at the global route (Metal2 50% used). The detailed
  route was clean after three iterations. Antenna repair added 17 diodes at
  the global route and 10 after it. The tile has 590 mm of wire and 140,000
  vias, with no signal above Metal4.
- Power and drop: 16.5 mW at the typical corner on the bench's workload,
  with a static drop of 0.41 mV on VDD and 0.32 mV on VSS against 12 mV. The
  flow's own analysis read 13.4 mV at the final stage, because it prices the
  tile at 160 mW from default activities. Sign-off's figure, from the
  workload, is the one that counts, so the grid was left as it is.
- Electrical: ``scan_en`` reaches its 1,581 flops through a buffer tree from
  the placement repair, and no net drives more than 8 pins.
- DRC: the router's checker and KLayout's deck (862 rules) found nothing. LVS
  passed.

Each stage took seconds:

=================== ======
Step                Time
=================== ======
synthesis           11 s
floorplan and grid  4 s
global placement    6 s
placement           4 s
clock tree          10 s
global route        3 s
detailed route      3 s
final and GDS       11 s
final views         4 s
sign-off            13 min
=================== ======

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 26 checks passed and three failing
lines, none of them in the layout or the constraints::

    fail sync/core_rst_n: the design's JSON says "sync": true, but core_rst_n resets registers only asynchronously
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    error run: runs/signoff.csv has no row for nse_tile: run once with --record, and commit it

- ``rtl``: the RTL resets 213 registers asynchronously, on the falling edge
  of ``core_rst_n``, while ``designs/nse_tile.json`` calls the reset synchronous. Either the
  JSON or the RTL must change.
- ``structure``: the tile does not read ``test_mode``, because its 30 clock
  gates are forced by ``scan_en`` alone. The port belongs to the interface, so
  it needs an ``[[allow]]`` entry or a use in the RTL.
- ``record``: ``runs/signoff.csv`` has no row for the tile yet. It should be
  written with ``--record`` once the two items above are settled.

All three are listed in ``signoff/pending``. Runs of ``structure``,
``record`` and ``rtl`` with the list in place showed each as open.
A second run of the flow from the floorplan, after comment edits in
``config.mk``, gave the same DEF byte for byte and a GDS that differs only in
its time stamps. Excerpts of the report
are in ``runs/nse_tile_signoff.txt``, and ``runs/nse_tile.png`` shows the
routed tile without its supply straps and fill cells (reduced to 256 colours).

Not checked
-----------

- Metal density, which sign-off leaves out for a block. The tile has no metal
  fill, which the top will need.
- The stricter antenna deck, which matters only for nets that cross the edge
  of a hardened block at the top.
- The fast-corner stage reports read the nominal extraction, so only sign-off's
  row gives hold at minimum RC.
