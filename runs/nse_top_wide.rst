Compact derivative: floorplan, placement and route
===================================================

The compact derivative (``nse_top_wide``) lays out the top's netlist again
in a die of 3994.56 x 1999.62 um. This record gives each run that decided
its arrangement, with the cause it addressed and the figures before and
after. All runs are on the same netlist, tile views and SDC, at 12 threads
(8 in runs W1 to W15), and repeat exactly. Overflow is the global route's
``GRT-9038`` line: in W2 and W5 to W7 after the placement
(``make top-wide-groute``), elsewhere after the clock tree and its repair
(the route stage's first global route, the figure the target holds). GR
setup is the router's worst setup after its repair on the global routes;
final setup and hold are the flow's final timing at sign-off's RC at
6.667 ns (``top-wide-final-timing``).

Starting point
--------------

The first run took the plan's arrangement: the tile row flush east, MB0-MB5
beside it at the core's west edge, and above the strip MB6-MB7 with
EB0-EB3, then two weight stacks, with the free width shared 14% (west
region), 34% (projection), 36% (corridor between the weight stacks) and 16%
(east region), 130 um channels. Three things went wrong at once:

- The spare clusters could not reach the west ends of the west stack's
  channels (858 um, 79 clusters, 233 s of clustering), since a channel of
  784 um macros that the core's edge closes is reached only from its east
  mouth.
- With a 70 um gap west of the stack (W2), the channels' nets climbed that
  gap, and the global route overflowed by 642 tracks on 269 edges there::

      [INFO GRT-9011] Tightest area (37.8, 768.6) (63.0, 793.8) um: 117% of what detailed routing can fill

  The nets were the MB2-MB5 read data, whose capture flops had been pushed
  out of the channels by up to 118 um (``u_mb3.rdata[5]`` at 44.6, 582.1 um,
  above its macro instead of at its pin).
- The placement pulled the projection 1.5 to 2.5 mm east of the
  eigenvector banks and the beamformer port's registers 1.2 mm from their
  pins: after the first route the worst paths were ``bf_req_beam`` to
  ``u_weight_port.req_beam`` (-0.530 ns) and the feeder's read-slot stages
  to the tile-side registers (-0.254 ns).

Runs
----

===== ============================================ ============== ======= ===============
Run   Change (cause)                               Overflow       GR      Final setup /
                                                   tracks/edges   setup   hold ns
===== ============================================ ============== ======= ===============
W1    plan's arrangement                           (spares fail)  --      --
W2    70 um west gap (spare reach)                 642 / 269 *    --      --
W4    clusters held in channel middles             638 / 274      -0.93   -0.379 / +0.103
W5    no west gap (gap took the nets)              88 / 75 *      --      --
W6    projection 56%, corridor 10%                 3102 / 1297 *  --      --
W7    projection held in its region                12600 / 9245 * --      --
W8    W5 shares, two clusters a channel, 140 um    440 / 347      --      --
      west channels
W9    top west pair raised to the strip, 130 um    245 / 145      --      --
W10   MB6-MB7 channel widened by 23 um             338 / 203      --      --
W11   timing-driven placement                      953 / 349      -0.73   --
W12   east port registers at pins; west 22%,       1536 / 988     -3.32   --
      projection 26%
W13   west 14%, projection 44%, corridor 26%       178 / 117      +0.01   --
W14   west 10%, projection 50%, corridor 24%       29 / 21        +0.25   --
W15   projection 54%, corridor 20%                 9 / 9          +0.21   --
W16   projection 58%, corridor 16%                 7 / 6          +0.19   +0.186 / +0.101
W17   north margin 20 um                           20 / 19        +0.16   --
W18   140 um channels everywhere                   4 / 4          +0.29   --
W19   channel-middle blockages removed at the      309 / 182      +0.21   --
      floorplan
W20   the same, after the global placement         5 / 5          +0.19   --
W21   Metal2 reserve 0.40                          1 / 1          +0.21   +0.215 / +0.094
W22   SRAM clock driver sized up in the repair     1 / 1          +0.21   +0.230 / +0.094
===== ============================================ ============== ======= ===============

\* after the placement, before the tree. W3 (channel centres moved off by
the halos) and W12's first try (no register found behind the port buffers
of timing-driven placement) placed nothing new and are left out.

What each step showed:

- W4: spare clusters held in the middle of every SRAM channel covered the
  channels (34 clusters, farthest logic cell 385 um). One cluster a channel
  left the channel's far end 455 um out once the west gap was closed (W5),
  so W8 holds two, at a quarter and three quarters of the length
  (``SPARE_CHANNEL_CENTRES``; the main top leaves it unset and keeps its
  placement).
- W5 to W16: with the west gap closed, the overflow moved to the mouths of
  the upper stacks' channels, first that of MB6-MB7 into the projection
  region (W9, 134 of 245 tracks at x 1,000 to 1,100 um, y 1,200 to 1,300
  um). Widening that channel (W10) did not help: the nets were short of
  room outside the mouth, where they turn down to the strip. A wider
  projection region did, each step about halving the overflow, until the
  corridor between the weight stacks (160 um in W6) became the limit. The
  projection region of W16 is 928 um and that corridor 256 um.
- W7: an inclusive region for the projection's registers, between the
  eigenvector banks and the west weight stack, made the global placement
  crowd everything else and overflowed by 12,600 tracks; it was dropped.
  The eigenvector-to-projection paths keep more than 1.6 ns without it
  (table below).
- W11: timing-driven global placement raised the overflow to 953 tracks at
  the west stack and was dropped.
- W12: the beamformer port's registers are moved beside their pins after
  the global placement (``port_registers.tcl``, 146 flops and buffers);
  the east input group went from -0.530 ns (W4) to +0.241 ns (W22) on the
  routed layout.
- W16's whole run passed the 26 checks that ended before it was stopped
  (DRC with the extra rules was still running), but the spare report failed: a hold buffer at the west end of a
  west-stack channel lay 713 um from a cluster. The clusters at a quarter of
  the west channels had been moved 280 to 300 um east by the detailed
  placement, and a third of the read-capture flops up to 118 um.
- W18, W19, W20: the macro placer fills the middle of the west stack's
  channels with soft blockages between the two halos (the core's edge
  closes one end), and the router's detailed placer treats soft blockages
  as blockages. On the same placed database, with the soft blockages
  deleted, the displacement fell from 734,317 to 101,005 um in all and the
  clusters stayed (207 um instead of 489 um). Removed at the floorplan
  (W19), they also let the global placement put the write-data registers
  into the MB4-MB5 channel, which overflowed by 309 tracks at its mouth;
  removed after the global placement (W20), every capture flop stays at its
  pin (at most 51 um from its macro) and the overflow is 5 tracks.
- W21: the five edges over were single tracks in gcell columns under the
  core straps (capacity 13, use 14, at x = 976.5, 1,052.1, 1,543.5 and
  2,790.9 um), as in the main top. A Metal2 reserve of 0.40 in place of
  0.45, in the derivative's own layer adjustments, left one.
- W22: the first whole run of W21 failed the electrical check on one pin,
  ``u_eb0.u_macro/A_CLK`` at 0.6392 ns against 0.5952. The SRAM clock tap
  had moved that pin onto ``clknet_5_1_0_core_clk``, driven by a
  ``sg13g2_buf_2`` in the MB6-MB7 channel, which reaches the pin only round
  MB7 (0.13 pF of wire). The post-route repair now gives such a tap a
  ``sg13g2_buf_8``, which it did here alone; the check then passed
  (``--only electrical,slack,clocks``, setup +0.230 ns, hold +0.094 ns).

The one track left after the tree lies at x 976.5 um, y 1,096.2 um, a strap
column beside the south-east corner of the upper matrix stack, where the
MB6-MB7 channel's nets turn down to the strip (capacity 14, use 15, with
write-data register and read-data nets). Detailed routing is clean. It is
listed in ``signoff/pending``.

Path groups
-----------

``make path-groups GROUPS_LAYOUT=nse_top_wide`` on W22, at 6.667 ns and the
slow corner, with ideal clocks on the placement (before the tree and any
timing repair) and propagated clocks on the routed layout before and after
the post-route repair, parasitics extracted at sign-off's slow corner. The
main top's figures are the same command on its layout, which equals
release 1.4's. Port groups count their budgets in this timer from the
registers' mean arrival as the SDC sets it, and read about 0.06 ns below
sign-off's on the main top (+0.040 against +0.098 ns).

============================ ======== ======== ======== ========= ========
Group                        placed   routed   repaired main top  main top
                                                        routed    repaired
============================ ======== ======== ======== ========= ========
tiles to feeder              +0.004   +0.447   +0.447   +0.034    +0.207
feeder to tiles              -0.458   +2.265   +2.265   +1.667    +1.667
read slots to tile registers -4.414   +0.338   +0.338   +0.955    +0.955
eigenvectors to projection   -0.926   +1.664   +1.664   +1.443    +1.443
projection, own              -4.658   +0.451   +0.451   +0.663    +0.663
SRAM read data               +0.661   +1.297   +1.374   +1.082    +1.082
window reads                 -1.267   +0.750   +0.750   +0.811    +0.811
east inputs                  +1.087   +0.241   +0.152   +0.040    +0.040
east outputs                 +0.436   +0.664   +0.751   +0.665    +0.307
west inputs                  +1.129   +1.122   +1.033   +0.856    +0.856
top, any                     -4.658   +0.147   +0.152   +0.034    +0.040
============================ ======== ======== ======== ========= ========

- The tile-to-feeder paths start at +0.447 ns before the repair, against
  +0.034 ns on the main top: the write-data registers stand at the mouths of
  the west stack's channels, beside tile 0, and the strip is 367 um tall.
  The worst now ends in ``u_pivot_capture.hold_apq`` from tile 3.
- The placed column has no tree and no timing repair; its negative groups
  (read slots, projection, window reads) are long nets before buffering and
  close after the tree's repair.
- The eigenvector-to-projection group keeps 1.664 ns with the projection
  where the placer put it; the worst projection path is its own
  ``operand_c`` to ``k1_low`` (+0.451 ns).

Checks on bad inputs
--------------------

- Floorplan targets of the other level: the derivative's placed DEF against
  the main top's targets gives ``MISS die aspect 1.9977, target 1.5000`` and
  50 misses in all, and the main top's against the derivative's ``MISS die
  aspect 1.5001, target 2.0000`` and 58 misses (``make
  top-wide-check-floorplan TOP_TARGETS=flow/nse_top/targets.tcl`` and the
  reverse).
- Pin edges: the derivative's LEF with ``up_valid`` moved to the east edge
  fails ``lef_compare.py --edges`` against release 1.4's pins with ``FAIL
  pin up_valid is INPUT SIGNAL west and INPUT SIGNAL east``; the LEF as
  written passes (east 73, north 90, south 45, west 66 pins).

Not done
--------

- Each SRAM and its capture flops should hang on one branch of the tree.
  The tree report of the flow (``SRAM branch`` lines of the clock tree
  stage) gives 0 buffers for 19 SRAMs and 17 for ``u_mb4``: its clock pin
  and its capture flops meet only at the root. The SRAM clock tap moved the
  pin up from a leaf that the tree builder had not shared with those flops
  (``clknet_5_3_0_core_clk``, 0.396 ns earlier). The read path keeps
  +1.778 ns at 6.667 ns and hold passes in both whole runs; the fix, a tap
  taken from the capture flops' own branch, needs a new layout and is
  listed in ``signoff/pending``.

- No step places the feeders' tile-side registers against the
  tile-to-feeder paths: with the paths at +0.447 ns before the repair on
  the final arrangement, the placement was left to the placer, and the
  paths rest on this netlist's placement.
- No further attempt at the last track: a Metal2 reserve below 0.40 or
  strap-column changes were not tried (on the main top, strap-column
  blockages and region adjustments made the overflow worse).
- The projection region is not fenced; its distance to the eigenvector
  banks rests on the placement of this netlist.
