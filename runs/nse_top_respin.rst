Release 1.2 respin of the top
=============================

Release 1.2 lays out both levels again from release 1.1's RTL. This record
follows the top from the first respin run to the layout that was released.
Every row was a full run of the flow to GDS, with the flow's final timing on
parasitics extracted and scaled as sign-off scales them (``flow/set_rc.tcl``,
``flow/final_timing.tcl``), and the cell area by class from
``scripts/cell_classes.py`` on the final DEF. Sign-off's own slack, where a
row gives it, comes from ``signoff run --only slack,electrical,clocks`` on
the same layout.

Where the area went in release 1.1
----------------------------------

``runs/cell_classes_release_1.1.csv`` holds the breakdown of release 1.1's
tile and ECO top, with sign-off's per-instance power of the workload. It
reproduces the plan's figures within rounding, with two corrections: the
hold buffers are 40,033 um2 (4.9%), not 46,138, and the tie cells 24,320 um2.
Of the top's own 50.39 mW, 20.97 mW is in the scan flops and 12.21 mW in the
1,826 clock buffers. 7.37 mW of the flop power was in the 1,442 read-data
registers of the 20 SRAM wrappers, which were clocked every cycle.

Correlation
-----------

On the released top, the flow's final timing with the old method (the
nominal extraction, unscaled) and with sign-off's RC:

===================================== ============ ============
Final timing of the released top      setup, slow  hold, fast
===================================== ============ ============
nominal RC, as the flow had it        +0.716       +0.079
sign-off's RC (the flow now)          +0.391       +0.062
===================================== ============ ============

Sign-off's own figures on the same layout are in ``release_1.2.rst``.

The flow's estimates and extraction took the kit's nominal RC, with Metal1
at almost no capacitance in the estimates, while sign-off scales the nominal
extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast
one. ``flow/set_rc.tcl`` now scales the platform's estimates the same way
and gives Metal1 Metal2's capacitance; the final timing extracts at nominal
and scales per corner before timing.

Two faults of the router's own timer were found on the way:

- Layer values set a corner at a time read wires about 1.4 times heavier
  than the same values set once: the tile's global route read -0.93 ns in
  place of +0.09 ns. One set is used for a session, scaled for the slow
  corner.
- It reads a port budget against a reference pin with the pin's early
  latency at the slow corner, where sign-off's timer takes the late one: on
  the top's east port 2.048 ns against 2.265 ns. The final timing therefore
  runs in the open OpenROAD.

On the second respin layout (run 2 below), worst slack of the whole top:

===================================== ============ ============ ============
Source                                setup, slow  hold, fast   difference
===================================== ============ ============ ============
sign-off                              +0.709       +0.065
flow, router's timer, scaled RC       +0.531       +0.065       -0.178 setup
flow, open timer, scaled RC           +0.709       +0.065       0.000
===================================== ============ ============ ============

``scripts/correlation.py`` holds the difference to 0.10 ns (setup) and
0.05 ns (hold). It failed on a summary 0.2 ns off and passed on this one.
The tile's first respin read +0.235 / +0.033 ns at sign-off and +0.161 /
+0.033 ns in the router's timer (its worst path is an output port too).

Margins
-------

The setup margin follows from the gap between each repair's estimate and
the routed, extracted slack on the same run:

===== ================================ ============= ===============
Run   estimate after the last repair   routed slack  gap
===== ================================ ============= ===============
2     +0.884 (global route)            +0.709        -0.175
R1    +0.562 (global route)            +0.675        +0.113
R2    +0.838 (global route)            +0.929        +0.091
R3    +0.651 (global route)            +0.747        +0.096
R5    +0.778 (global route)            +0.748        -0.030
R5    +0.446 (after the tree)          +0.748        +0.302
===== ================================ ============= ===============

The global-route estimate lay from 0.175 ns above to 0.113 ns below the
routed slack, so that repair aims at 0.2 ns. The placement estimate after
the tree read the worst paths 0.3 to 0.4 ns low, so that repair aims at
-0.3 ns and leaves the rest to the global-route repair. The hold margin
stays at 0.15 ns: with 0.05 ns (run R8) the worst SRAM input kept +0.046 ns
at the fast corner, short of the 0.1 ns that the SRAM inputs need.

Runs
----

Area is the cell area of sign-off's definition (no fill, tap or macros),
spare cells included from R2 on. Overflow is the flow's global route after
the tree, in tracks.

====== ================================================ ========== ======= ======= ========
Run    Change                                           area um2   setup   hold    overflow
====== ================================================ ========== ======= ======= ========
1.1    release 1.1, ECO top                             822,981    +0.093  +0.090  13
2      sign-off's RC, new chains, tile outputs 0.8 ns   828,285    +0.709  +0.065
3      setup margin 0.25 in place of 0.6                827,630    +0.658  +0.104
V1     timing-driven placement                          841,248    +0.645  +0.004  210
V2     timing-driven placement at density 0.45          812,548    +0.238  +0.030  727
V3     tree with -max_skew 0.3                          843,525    +0.583  +0.068  16
P1     no setup repair on the placement                 820,853    +0.438  +0.047  16
R1     P1 and SRAM clock taps                           813,357    +0.675  +0.056  18
R2     R1, shared ties and spare clusters               793,310    +0.929  +0.049  16
R3     R2, read-data gating, reset input delay          800,328    +0.747  +0.046  19
R5     R3, shift repair by sizing, tree margin 0        795,658    +0.748  +0.080  18
R6     R5, tree margin -0.3, route margin 0.2           786,668    +0.440  +0.093  15
R8     R6, hold margin 0.05                             781,586    +0.513  +0.046  22
R10    R6, a site of padding on every cell              793,791    +0.609  +0.042  28
R11    R8, SRAM hold as clock uncertainty               793,272    +0.493  -0.012  18
1.2a   R6's settings, reset selects kept (first release 774,845    +0.391  +0.062  15
       run, ``f361a8a``)
S1     1.2a, tree rules on root nets, spare bound 390   777,523    +0.481  +0.030  5
S2     1.2a, tree rules on root nets                    770,512    +0.502  +0.077  8
S3     S2, ports 10 um inside the spare bound           814,334    +0.292  +0.080  8
S4     S3, tree of buffers only                         781,896    +0.546  +0.079  1
S5     S4, hold repaired on the global routes only      768,845    +0.606  +0.074  6
1.2    S5's settings (released, ``eebd9f0``)            768,845    +0.606  +0.074  6
====== ================================================ ========== ======= ======= ========

R6's settings were released first (1.2a). That row is the top of ``make
signoff`` in a clean clone of its commit, after the reset bypass
selects became kept cells (sign-off's crossings check had failed on the
consensus term that synthesis had built into them). Its synthesis also
gave a netlist that needed fewer hold buffers: 1,695 (17,384 um2) against
2,436 in R3, on 832 scan inputs, 213 data inputs and about 270 SRAM inputs. R8 would have kept 5,100 um2 more but broke the
SRAM inputs' hold need, and R11, which put that need into the constraints
as extra hold uncertainty on the SRAM clock pins, was repaired worse by the
router and missed hold.

What each change did:

- Placement without setup repair (P1): the repair on the placement's ideal
  clocks rebuilt and buffered the long paths from the tiles to the SRAM
  request registers for slack that the tree gives anyway.
- SRAM clock taps (R1): each SRAM's clock pin moves up the tree to the first
  net of its polarity whose earlier edge covers its input hold need (0.10 to
  0.37 ns). SRAM input endpoints under hold buffers fell from 1,550 to about
  550 and the hold buffers from 41,000 to 33,000 um2.
- Shared ties (R2): 3,353 tie cells became 1,244 (24,335 to 9,029 um2). The
  8,893 tied loads, 2,324 of them SRAM mask and delay pins, allow no fewer
  than 1,112 at a fanout of eight, so the plan's figure of about 420, which
  took one load a tie, cannot be reached.
- Spare clusters (R2): 34 clusters of 16 cells, 8,442 um2.
- Reset input delay (R3): the reset ports' zero input delay against the mean
  arrival put the tree's 2.6 ns into the 7.5 ns bound; in shift mode the
  repair after the tree added about 2,600 buffers to the reset tree. With
  the delay at the ideal edge, sizing alone took that path to +0.8 ns (R5).
- Read-data gating (R3): see Power below.

Until the release run, the area over the goal lay mostly in hold buffers
on scan inputs (1,074 endpoints in R3): with a 0.15 ns hold margin every
scan hop between flops of equal clock arrival needs one. The released top
meets the goal by 155 um2, so the margin is thin.

After the first release run
---------------------------

The first release run (1.2a) left two items open: 15 tracks of overflow
after the tree, and a port buffer 400.4 um from its spare cluster. Rows S1
to S5 were laid out from the same netlist, each to GDS, with the flow's
final timing (which equals sign-off's on these layouts). Hold buffers,
which make most of the spread in area, are counted by their loads.

- Tree rules (S2): the global route's congestion report listed the nets on
  each gcell edge over capacity. On the vertical ones five or six nets
  used seven to nine tracks, one or two of them clock nets: the tree
  builder puts a non-default rule (double spacing) on the upper half of
  the tree's levels, 764 nets, and each took about three tracks. With the
  rule on the root nets alone the overflow fell to 5 to 8 tracks, each
  edge one track over, none short of real tracks.
- Spare bound (S1): a bound of 390 um added a 35th cluster, which moved the
  placement enough for 470 more hold buffers; the area went over the goal.
  S3 held only the ports 10 um inside the bound, which is where the miss
  came from: the port buffers are placed after the clusters.
- Tree cells (S4): in S3 the builder built the tree of inverters (1,682),
  and the repair took 3,856 hold buffers. Buffers only (-no_inverters) gave
  back release 1.2a's kind of tree.
- Hold repair (S5): of S4's 2,188 hold buffers, 1,709 came from the repair
  after the tree, 539 of them on SRAM data inputs. On S4's database after
  the tree, each SRAM's worst input hold read 0.150 to 0.211 ns on the
  placement's estimates and 0.092 to 0.457 ns on a global route of the
  same cells: the placement's estimates put the SRAM clock pins, which the
  taps join to nets higher up the tree, up to 0.35 ns later. The top now
  repairs only setup after the tree and hold on the global routes, with
  the same 0.15 ns margin: 1,151 hold buffers (10,665 um2 against 24,369),
  the worst SRAM input at +0.074 ns routed.

S5's settings were taken for release 1.2, whose ``make signoff`` in a clean
clone gave the same layout (row 1.2). Its overflow lies in one place,
six edges one track over, in the corridor beside the east end of the
channel between u_mb2 and u_mb3 (x = 951 to 1,033 um, y = 1,417 to
1,462 um).

Power
-----

Sign-off's power of the top's own cells on the workload (typical corner):

=================================== ============= ============= =============
Class                               release 1.1   R6, first     release 1.2
=================================== ============= ============= =============
top's own cells and SRAMs           50.39 mW      41.71 mW      40.93 mW
clock power of the top              12.50 mW                    9.19 mW
tile (each of four)                 17.36 mW      17.10 mW      17.00 mW
=================================== ============= ============= =============

The R6 figures are from ``signoff run --only placement,power`` on the first
layout with R6's settings, the release figures from the whole sign-off runs
of the release (``release_1.2.rst``); the clock power is sign-off's
``clock_power_mw``.

Grid: Metal5 straps in the core
-------------------------------

The grid generator cannot lay Metal5 straps in the top core: the macros'
halos cut them into pieces that it cannot join (PDN-0179). Their cost to
the router was measured instead with ``flow/nse_top/strap_cost.tcl``, which
draws each strap (2.2 um every 75.6 um, between the macros) as a Metal5
blockage before the global route, on R3's settings:

==================================== =============== ===============
Global route after the tree          without straps  with straps
==================================== =============== ===============
Metal5 capacity (gcell tracks)       1,532,188       1,485,368
strap length                                         53,244 um
overflow                             19 on 16 edges  25 on 21 edges
==================================== =============== ===============

The straps take 3.1% of Metal5 and add overflow, so the core stays without
them (DR-25).

Overflow
--------

The global route after the tree keeps 15 to 23 tracks of overflow on 12 to
19 gcell edges, one to three tracks each, at the SRAM pin edges (x = 541,
1,474 and 2,929 um) and around the north-west corner of tile 0 (x = 529 to
567 um, y = 730 to 850 um). Lower reserves on Metal2 and Metal3 (0.45 and
0.25: 15 tracks), a site of padding on every cell (R10: 28) and up to 100
congestion iterations (16) did not clear it. Detailed routing is clean.

The congestion report of the first release run named, for each edge over
capacity, the nets that cross it: on the vertical edges five or six nets
took seven to nine tracks, and one or two of them were clock nets under the
tree builder's spacing rule, about three tracks each. With the rule on the
root nets only (S2 on), the overflow after the tree fell to between 1 and 8
tracks, each edge one track over and none short of real tracks; the
release has 6 tracks on 6 edges, all in the corridor beside the east end of
the channel between u_mb2 and u_mb3; the named nets there include read data
of u_mb2 to u_mb5. Four of those edges lie on the columns where the
TopMetal1 straps (x = 978.8 and 1,016.5 um) drop via stacks to every
Metal1 rail, whose landing pads take about nine of the 21 vertical tracks
of a gcell edge (capacity 12). A try after the release with the stacks held
to two columns of cuts (``add_pdn_connect -max_columns 2``, run F1) left 5
tracks on 5 edges, moved to the tiles' north edge and to u_mb2's corner, and
its hold came out at +0.005 ns; it was not taken. The overflow stays at a
few single tracks whose places move from layout to layout. The item stays
open in ``signoff/pending``.

Not done
--------

- Re-stitching the chains after the last global placement, which would cut
  the mean hop of chain 15 (91 um) and some scan hold buffers.
- A tree built for power beyond the clock taps: the -max_skew and
  -no_inverters trials with release 1.2a's settings cut the tree's power
  estimate by up to 13% but added hold buffers (V3), and were not taken.
  The released tree is of buffers only, as the builder had chosen for 1.2a,
  and its clock power is 9.19 mW against 9.28 mW.
