Top, first placement
====================

The top was synthesized with the tiles and SRAMs as black boxes (26,959
cells), floorplanned at 52% on a 3543.8 x 2362.5 um die (1.5:1) and placed,
with the tile's views from its own placement. Timing is at the slow corner in
func mode, with scan flops, clock gates, 5% OCV and 225 ps of uncertainty,
and ideal clocks.

Floorplan
---------

- Tiles in a row along the south edge, 19.8 um apart, under a 548 um strip
  for the feeders and the scheduler.
- Stacks of facing SRAM pairs with 80 um channels: matrix banks 894.9 um
  tall, eigenvector banks with one weight pair 775.0 um, weight banks
  992.7 um at the east edge.
- Every SRAM has its own Metal5 grid; VDD! and VDDARRAY! get vias in R0 and
  MX, and check_power_grid passes.
- All 6,869 flops are swapped to scan flops; the top's own chains are not
  stitched yet.

Timing
------

The first placement missed by 2.86 ns on 445 endpoints:

- ``u_scheduler.shift`` to ``u_eigen_sort.above``: about 27 logic levels,
  -2.86 ns;
- ``u_projection.accumulator_re`` to ``u_scheduler.last_step``: a 30-level
  compare chain, -2.65 ns;
- the reset synchronizer's output to the SRAMs' BIST request registers, a
  long wire with large fanout, -2.3 ns.

That placement used an earlier engine RTL and no setup repair. With the
current RTL, buffering of the reset fanout, each SRAM's read-capture flops
moved to its pins after global placement and held there, and timing repair
after detailed placement, nothing fails.

==================== ============= ========
Figure               First try     Now
==================== ============= ========
worst setup          -2.863 ns     +0.491 ns
total negative       -245 ns       0
failing endpoints    445           0
worst SRAM read      -             +0.941 ns
==================== ============= ========

The worst paths now are the matrix feeder's write data and the projection
multipliers, +0.49 to +0.52 ns.

Global route (design review DR-10)
----------------------------------

With adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, 7,389
gcell edges were over capacity by 24,467 tracks in all. The worst channels
were MB2/MB3 (537 edges, 977 tracks) and WB3/WB7 (397 edges, 1,063 tracks).
Soft halos of 40 um around the macros cut the channel overflow by about
eight times against none; moving the capture flops into the channels
roughly doubled it again. DR-10's run is therefore not passed yet.
