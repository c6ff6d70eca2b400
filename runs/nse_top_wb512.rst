Memory derivative: floorplan, placement and route
=================================================

The memory derivative (``nse_top_wb512``) holds the top's engine with each
weight set in two 512x64 macros, 16 SRAMs in all, in a die of
3373.44 x 2245.32 um (derivation in the specification, Outline). It is
synthesized and laid out at 7.5 ns, its only grade. This record gives each
run that decided its layout. All runs are on the same netlist, tile views
and SDC, at 8 threads, and repeat exactly: the clean build in ``build/``
gave the same post-route repair figures as the first trial build in a
separate folder. Overflow is the global route's total after the placement
(``make top-wb512-groute``) and after the clock tree (the route stage's
first global route, the figure the target holds). Final setup and hold are
the flow's final timing at sign-off's RC (``make top-wb512-final-timing``).

Arrangement
-----------

We started from the main top's arrangement, as the plan proposed, and kept
it after the first global route:

- The tiles in one row on the south edge, flush with the east end of the
  core, 20 um apart.
- Three stacks above the strip, all reaching 30 um under the north edge:
  MB0-MB7 in four facing pairs (1,089 um, channels of 128.5 um), EB0-EB3 in
  two pairs, and both weight pairs of 512-word banks by the east port (WB0
  with WB2, WB1 with WB3, one bank of each set in every pair, 1,088 um,
  channels of 151 um).
- The eigenvector stack is 537 um tall on its own, so its two channels
  take the spare height (408 um each) and hold logic. We did not move a
  weight pair into it: the weight stack then shrinks to one pair with a
  711 um channel, and the second pair's read data would cross the
  projection region to reach the east port's registers.
- The free width of 980 um is shared as on the main top (13% west, 50%
  corridor, 27% projection, 10% east).
- Pins on release 1.4's edges, placed along each edge from the global
  placement (``flow/nse_top_wb512/pins.tcl``): APB, irq and the clocks on
  the north edge (the clocks between 45% and 55% of the width), the upload
  port on the west and the beamformer port on the east, both above the
  tile row, each tile's chains below it and the other test pins west of
  tile 0.

Runs
----

Overflow is given as tracks over / gcell edges over (``GRT-9038``).

===== ============================================ ========= ========= ==================
Run   Change (cause)                               Overflow  Overflow  Final setup /
                                                   placed    after     hold ns
                                                             tree
===== ============================================ ========= ========= ==================
B1    main top's arrangement, built at the         --        --        --
      Makefile's default 6.667 ns
B2    period forced to 7.5 ns for this layout      1 / 1     1 / 1     +0.252 / +0.086
B3    B2 with a Metal2 reserve of 0.40 (the        --        1 / 1     --
      compact derivative's fix for a strap column)
B4    B2 with 8% west and 55% corridor (wider      --        474 / 213 --
      corridor for the channel mouths)
B5    B2 with 140 um channels (wider mouths)       --        1 / 1     --
===== ============================================ ========= ========= ==================

B1 placed at the main top's build period, since the Makefile sets 6.667 ns
for both levels; the placed report read -4.605 ns and an SRAM read path of
-0.676 ns, both against 6.667 ns. The derivative is offered at 7.5 ns only
(specification, Memory derivative), so ``tools/top.mk`` now forces
``CORE_PERIOD_NS`` to 7.5 for ``TOP_LAYOUT=nse_top_wb512``, synthesis
included. B1 was discarded before its clock tree.

B2 is the released layout. At placement one gcell edge was one track over,
in the corridor east of the matrix stack::

    [INFO GRT-9011] Tightest area (1058.4, 1461.6) (1083.6, 1486.8) um: 108% of what detailed routing can fill; 0.1% of the die is above 100%.

After the tree the same spot reads 109% of what detailed routing can fill,
one track over on one edge::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (1058.4, 1461.6) (1083.6, 1486.8) um: 109% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest gcell lies 87 um east of the matrix stack, at the mouth of
the MB2-MB3 channel, where that channel's nets turn down the corridor to
the strip.
Three attempts on that cause missed it:

- B3 lowered the Metal2 reserve to 0.40, which took the compact
  derivative's strap column from 13 tracks to 1. Here the tightest gcell
  moved by one gcell (1058.4, 1449.0) and one track stayed over.
- B4 moved the matrix stack 49 um west to widen the corridor. The channels'
  west ends then overflowed by 474 tracks on 213 edges at the core's west
  edge (``(37.8, 1134.0)``, 121%), so the west region carries the channels'
  west exits as on the main top.
- B5 widened every channel to 140 um (the strip fell from 363 to 321 um).
  The tightest gcell moved 38 um west (1020.6, 1461.6) and one track
  stayed over.

B2 is kept, with the miss listed in ``signoff/pending``. Detailed routing
ended with no violation and no antenna fault, after 1,381 diodes at the
tiles' pins. Every SRAM's clock pin hangs
on its read-capture flops' branch, four to six buffers below the root
(``SRAM branch:`` lines of the clock-tree stage). The post-route repair
ended at +0.406 / +0.266 ns (slow) and +1.731 / +0.113 ns (fast) on its own
extraction.

Path groups
-----------

``make path-groups GROUPS_LAYOUT=nse_top_wb512 TOP_LAYOUT=nse_top_wb512`` at
7.5 ns, worst setup slack of each group in ns: on the placement with ideal
clocks, after the tree on the placement's estimates, routed before the
post-route repair and after it at sign-off's slow RC.

==================================== ======= ======= ======= ========
Group                                Placed  Tree    Routed  Repaired
==================================== ======= ======= ======= ========
tiles to feeder                      +0.561  +0.609  -0.295  +0.252
feeder to tiles                      +1.503  +2.830  +2.312  +2.312
read slots to tile registers         -2.296  +1.075  +0.834  +0.835
eigenvectors to projection           +1.455  +2.392  +2.367  +2.794
projection, own                      -3.249  +0.123  +0.784  +0.784
SRAM read data                       +0.164  +1.035  +0.987  +0.987
window reads                         -0.562  +0.976  +0.692  +0.692
east inputs                          +0.866  +1.263  +0.786  +0.894
east outputs                         +0.675  +0.884  +1.055  +0.951
west inputs                          +1.778  +1.336  +1.537  +1.645
==================================== ======= ======= ======= ========

The SRAM read data group is the 512-word banks' read capture. With ideal
clocks at placement it keeps +0.164 ns (``u_wb1`` bit 10), below the plan's
estimate of +0.5 ns, because the placement report times the macro's clock
pin and the capture flops on the same ideal edge. After the tree the SRAM
clock taps move each macro's clock pin up its flops' branch for hold, which
gives the read path the same time: +1.035 ns after the tree and +0.987 ns
routed (``u_wb0`` bit 62). The placed figures before the repair come from an
unrepaired netlist and are not a margin.
