Top level, overflow after the clock tree in release 1.4
=======================================================

Release 1.4 lays out both levels again at core_clk 6.667 ns (150 MHz). The
first top run from commit ``0418708`` left the global route after the
clock tree with 14 tracks over on 13 gcell edges, against none wanted. This
record finds where they lay and why, and gives each run that was tried. All
runs start from the same netlist and tile views. Overflow is read from the
``GRT-9010`` line of the route stage's first global route, which follows the
tree and its setup repair. Setup and hold are the flow's final timing at
sign-off's RC in func mode (hold is the worse of the slow and fast corner),
and area is the cell area of sign-off's definition from the final DEF.

Where the overflow lay
----------------------

The first run printed::

    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
    Metal2          759938        179084           23.57%             0 /  1 /  5
    Metal3          983851        267598           27.20%             2 /  0 /  7
    Metal4         1503698        248581           16.53%             0 /  1 /  1
    Metal5         1532188        405693           26.48%             1 /  0 /  1

The congestion report gives a capacity and usage for both layers of a
direction together (Metal3 with Metal5, Metal2 with Metal4). Per layer, the
use was counted from the route guides of the same global route. Its 12 markers
fell into five places:

======================================= ======================= ===== ========== ====== ==========
Place                                   x, y (um)               edges direction  tracks capacity
======================================= ======================= ===== ========== ====== ==========
north-west corner of tile 0             529, 731                1     horizontal 3      9
strip north of tile 1                   1,273, 750              1     horizontal 1      17
west mouth of the u_eb2-u_eb3 channel   1,468, 1,518 to 1,543   4     horizontal 4      16, 17
corridor beside the east end of u_mb2   939 to 983, 1,399 to    5     vertical   5      6, 12, 21
                                        1,462
between eigenvector and weight stacks   2,381, 1,682            1     vertical   1      21
======================================= ======================= ===== ========== ====== ==========

A typical marker of the corridor::

    violation type: Vertical congestion
        srcs: net:_03000_ net:_03001_ net:_03441_ net:clknet_4_0_0_core_clk ... net:u_mb3.rdata\[16\]
        comment: capacity:12 usage:13 congestion:1
        bbox = (976.5000, 1423.8000) - (982.8000, 1430.1000) on Layer -

Diagnosis
---------

- Every marker except the corner of tile 0 lies in, or on the edge into, a
  gcell column under a TopMetal1 strap of the core grid (x = 33.76 +
  37.8 k um). Each strap drops a via stack to every Metal1 rail. After the
  reserves, its landing pads leave 12 vertical tracks of 21 in that column,
  and 16 or 17 horizontal ones. The strap pitch is six gcells, so each
  strap lies inside exactly one column.
- Around those columns the layers ran at their adjusted capacity. In the
  corridor Metal2 carried 7 of 7 tracks in almost every column and Metal4
  12 or 13 of 14. In the rows just north of tile 0, Metal3 carried 8 or 9
  of its 9 tracks and Metal5 10 to 12 of 12.
- The corridor carries the read data of u_mb2 to u_mb5 to a column of
  read-select gates (sg13g2_a22oi_1) at x = 976 to 993 um, where the
  macros' soft halo ends. That column coincides with the strap at 978.8 um.
  The macros close Metal1 to Metal4 above the stack, so every vertical net
  of the stack's span passes beside it.
- At tile 0's north-west corner the gcell row from 730.8 to 737.1 um is cut
  by the tile's top edge (733.3 um). The tile's 64 pair inputs have their
  pins at that corner (x = 538 to 599 um), and their feeder registers stand
  west of the tile. They turn the corner in that row, with tile 0's outputs
  that fan out to select gates on both sides of the strip.
- Each marker was one track over, three at the tile corner, and every edge
  still had real tracks ("all have free tracks"), so the overflow was
  against the reserves alone. Metal4 and Metal5 hold no cell pins, yet
  their reserve of 0.05 takes a whole track from each of their gcell edges
  once the capacity is rounded down (15 to 14 on Metal4, 13 to 12 on
  Metal5).

Runs
----

Later global routes are the incremental ones after repair_design, after
the global-route repair, after power recovery, and the last one after the
shift-mode repair.

===== ============================================ ========== ================ ======= ======= ========
Run   Change                                       after tree later            setup   hold    area um2
===== ============================================ ========== ================ ======= ======= ========
1.4a  ``0418708`` as it is                         14         14, 21, 16, 14   +0.185  -0.037  786,796
O1    cells kept out of the strap columns, before  497                                         
      global placement
O2    O1, the columns stopping at the SRAM         458
      channels
O3    O2's columns, made after global placement    7          10, 20, 13, 10   -0.226  +0.057  774,123
O4    O3, no reserve on Metal4 and Metal5          0          3, 6, 6, 9       +0.099  +0.061  780,190
O5    no reserve on Metal4 and Metal5 alone        0          13, 10, 4, 14    +0.152  +0.053  783,015
===== ============================================ ========== ================ ======= ======= ========

O1 and O2 were judged at the global route after the tree and taken no
further. The other rows went to GDS with no antenna violations, and O4 and
O5 with no detailed route violations (the count was not kept for 1.4a and
O3).

- Strap columns, before global placement (O1, O2): with a sixth of the open
  area taken out in columns, the placer moved the read-select logic of the
  matrix stack from the corridor into the channel between u_mb0 and u_mb1,
  which then overflowed horizontally by up to five tracks an edge. Stopping
  the columns at the channels did not change that.
- Strap columns, after global placement (O3): the blockages were made in
  POST_GLOBAL_PLACE_TCL, so that detailed placement only moved the cells in
  the columns aside. The overflow after the tree halved,
  and the later routes kept less of it, but setup fell to -0.226 ns. The
  failing paths ran from tile 2 and tile 3 to the write-data registers of
  the matrix feeder. A sg13g2_buf_1 drove 1,012 um of Metal5 there with
  0.236 pF routed, where the global-route estimate had 0.148 pF and read
  +0.524 ns on the path.
- No reserve on Metal4 and Metal5 (O4, O5): the global route after the tree
  ended with no overflow on either placement. With the columns (O4) the
  later routes kept 3 to 9 tracks, against 4 to 14 without, but setup came
  out at +0.099 ns. That path goes to the output bf_wt_data[43], whose port
  buffer lies 985 um from its port and was resized to a
  sg13g2_dlygate4sd1_1 by the hold repair. O5 kept +0.152 ns.

O5 was taken: ``flow/nse_top/route_layers.tcl`` sets the Metal4 and Metal5
adjustment to 0.0 and leaves Metal2 and Metal3 at 0.50 and 0.30. The strap
columns lost setup in both runs that had them, so they are not taken. Their
script, ``flow/nse_top/strap_blockages.tcl``, was removed again after
commit ``27fbbcc``, in which it can be read.

Result
------

================================ ============= =============
Figure                           1.4a          O5
================================ ============= =============
overflow after the tree          14 on 13      0
overflow, last global route      14 on 14      14 on 13
tightest area                    108%          109%
die above 100%                   0.1%          0.3%
detailed route violations                      0
route stage (4 threads)          26 s          27 s
func setup, slow                 +0.185        +0.152
func hold, slow                  -0.037        +0.053
func hold, fast                  +0.024        +0.070
shift setup, slow                +1.503        +1.151
cell area                        786,796       783,015
================================ ============= =============

O5 was built again from commit ``27fbbcc`` with the same figures. The
tightest area is the router's own share of what detailed routing can fill.
The removed reserve shows there: its worst gcells read 109% against 108%,
and 0.3% of the die lies above 100% against 0.1%. Detailed routing was
clean and no slower. Shift-mode setup lost 0.35 ns, which its 40 ns clock
covers many times over.

On release 1.2's pins
---------------------

The runs above placed the top's and the tile's pins with the pin placer.
Release 1.4 keeps release 1.2's pins (``e08506b``), which moved the
congestion. Each row below went to GDS with the flow's final timing:

========== ====================================== ======== ============ ======= ======= =========
Run        Change                                 after    later        setup   hold    area um2
                                                  tree     routes
========== ====================================== ======== ============ ======= ======= =========
P0         release 1.2's pins, reserves 0.50,     6 on 6   6, 9, 6, 6   +0.210  +0.084
           0.30, 0.05
P1         P0, no Metal4 and Metal5 reserve       1 on 1   1, 2         +0.289  +0.076
P2         P1, Metal2 reserve 0.45                0        2, 2, 2, 2   +0.189  +0.069  779,606
========== ====================================== ======== ============ ======= ======= =========

P1 left one vertical edge (x = 1,090 to 1,096 um, y = 1,455 um), one track
over a capacity of 13, on the strap column at x = 1,092 um, where a block of
the read-select multiplexers (a22oi and and4 cells) sits beside the east end
of u_mb2. The via stacks of the strap leave 12 of the column's 21 vertical
tracks, and Metal2's reserve of half its tracks then counted the column as
full with real tracks free. A reserve of 0.45 gives such a column its track
back, and the global route after the tree ends with no overflow (P2). The
incremental routes after the repairs end two tracks over, one an edge: at
tile 0's north-west corner (the matrix feeder's pair inputs) and on the
strap column at x = 147 um (matrix feeder write data). Detailed routing is
clean in every row.

After the scan restitch
-----------------------

With the chains stitched again on the detailed placement (``adbdab1``) the
placement moved once more, and the global route after the tree on P2's
settings kept one track on one horizontal edge (x = 2,255 um, y = 1,518 um,
beside a strap column, two clock nets and projection operands among its
nets). Two more attempts, each judged at the global route after the tree:

========== ============================================== ======== ============
Run        Change                                         after    later
                                                          tree     routes
========== ============================================== ======== ============
P3         P2 on the restitched placement                 1 on 1   1, 3, 1, 1
P4         P3, Metal3 reserve 0.25                        1 on 1   1, 6, 3, 4
P5         P3, no Metal2 reserve in the 91 strap columns  10 on 9  9, 13, 11, 10
           (region adjustments)
========== ============================================== ======== ============

P4 moved the edge to a vertical one on the strap column at x = 2,377 um
(weight-bank read data), so the horizontal reserve was not its cause. P5
gave each strap column its Metal2 reserve back as a region adjustment; the
router's total capacity fell by 111,000 tracks instead of rising, and the
overflow grew tenfold, so the region adjustment does not do here what its
name says. Neither was taken, and the top keeps P3's settings with one track
over after the tree. Every edge that went over in P0 to P5 lay on a strap
column or at tile 0's north-west corner, and each had real tracks free.

Open
----

- The incremental global routes after the repairs still end two tracks
  over on release 1.2's pins (P2), one an edge, at the tile-0 corner and on
  a strap column, where the repair and hold buffers land. The strap columns
  removed most of it in O4 but cost setup.
- The setup loss of O3 lay on a path whose global-route estimate read
  0.75 ns above the routed slack, and O4's path was not traced back to its
  estimate. Whether the columns cause such losses, or only shuffle which
  long Metal5 nets get weak drivers, was not settled. It would take more
  placements of each kind.
- Sign-off itself was not run on O5. The grid was not changed, so IR drop
  was not checked again.
- When the global route ends with no overflow, the router writes no
  congestion report, and ``congestion.rpt`` of an earlier run stays in the
  reports folder. Read the ``GRT-9010`` line and the final congestion table
  of the log instead.
