Top level, routing congestion after the clock tree
===================================================

After the channels were widened (``nse_top_channels.rst``) the placed top
routed globally with 65 tracks over, but the global route that follows the
clock tree and its repair, the one that detailed routing starts from, still
had 428 tracks over on this machine's rebuild (385 in the run of
``nse_top_route.rst``). Detailed routing finished clean, but the global
route should show no overflow before it starts.

What was run
------------

From the project root, on the rebuilt layouts of commit a9a6685::

    make top-final top-timing THREADS=8
    make top-groute THREADS=4

The congestion report of the flow's global route
(``congestion_post_recover_power.rpt``) was sorted by place, and the nets on
each overflowing gcell edge were traced to their drivers and loads in
``5_1_grt.odb``.

Diagnosis
---------

The overflow was not at the channel ends. Of the 428 tracks, 338 were on
Metal2 and most lay in the column between the EB stack and the east WB
stack (x 2,200 to 2,500 um, y 1,400 to 1,700 um), with smaller groups
beside the MB stack and at the tiles' north edges::

    Layer    Resource  Demand   Usage   Max H / Max V / Total
    Metal2   545389    169302   31.04%      0 /  3 / 338
    Metal3   682914    240054   35.15%      2 /  0 /  64
    Metal4  1291266    268908   20.83%      0 /  1 /  21
    Metal5  1578707    463951   29.39%      2 /  0 /  5

The nets there are the 64-bit write data from the upload buffer and the
projection unit to the bank request registers (``u_wb*.wdata_q``,
``u_eb*.wdata_q``, split two banks a buffer by the slew repair), the read
selection of the EB and WB banks (rows of ``sg13g2_a22oi_1``) and a few clock
leaves. They run north and south, so they need vertical tracks, and the
router put them on Metal2 while Metal4, the other vertical layer, stayed at
21% use. The cause was our own layer adjustments: Metal2 was derated by 65%
and Metal4 by 15%, although Metal4 and Metal5 hold no cell pins and need
no reserve for pin access. Neither the clock buffers nor the hold buffers
were among the overflowing edges' nets in any number.

Fix
---

The adjustments became 0.50 on Metal2, 0.30 on Metal3 and 0.05 on Metal4
and Metal5 (``flow/nse_top/route_layers.tcl``). A global route of the
clock-tree database alone was tried at seven settings first; each lower
reserve on Metal4 and Metal5 moved the vertical nets off Metal2.

====================================== ========= ========== =========
Setting (Metal2 / Metal3 / Metal4-5)   Tracks    Edges      Route
====================================== ========= ========== =========
0.65 / 0.50 / 0.15 (before)            389       377        18 s
0.55 / 0.50 / 0.15                     192       184        16 s
0.65 / 0.50 / 0.05                     53        44         7 s
0.50 / 0.40 / 0.05                     21        19         5 s
0.65 / 0.40 / 0.05                     24        19         5 s
0.50 / 0.30 / 0.05 (chosen)            7         7          5 s
0.45 / 0.35 / 0.00                     4         4          5 s
====================================== ========= ========== =========

Those routes had no tile antenna diodes and no repair. In the whole flow,
0.45 on Metal2 ended with 9 tracks over after repair against 3 at 0.50, and
a second whole global route after the last repair ended with 11, so
neither was kept.

Results
-------

The first rebuild with the new reserves timed -0.013 ns at sign-off's slow
corner with maximum RC (``signoff run --only slack,electrical``), on a path
from ``u_tile1/out_pair_xp[27]`` through a ``sg13g2_buf_1`` that drives
0.17 pF to ``u_engine.u_vector_feeder.slot_f[18]``. The flow read the same
path at +0.475 ns with nominal RC, so its repair, aiming at a margin of
0.4 ns, had left the small drivers in place. The setup margin went to
0.6 ns (``flow/nse_top/config.mk``), which cost ten tracks of overflow
after the clock tree, mostly in the strip north of tile 0.

================================ ========== ========== ==========
Figure                           Before     Reserves   Margin 0.6
================================ ========== ========== ==========
placed, global route overflow    65         3          3
after clock tree and repair      428        3          13
gcell edges over (after repair)  389        2          12
tightest area                               109%       106%
detailed route violations        0          0          0
antenna violations               0          0          0
func setup, slow (flow)          +0.522     +0.475     +0.676
hold, slow (flow)                +0.016     +0.024     +0.018
hold, fast (flow)                +0.048     +0.054     +0.051
setup, sign-off slow max RC      +0.192     -0.013     +0.145
hold, sign-off                   +0.078                +0.057
================================ ========== ========== ==========

The "before" column is the run of ``nse_top_route.rst`` and its sign-off;
the other two are rebuilds at a9a6685 with the changes above, timed by
``signoff run signoff/nse_top.toml --only slack,electrical``. The tile's
global route has no overflow (0 of 271,736 tracks).

Open
----

Thirteen tracks stay over on the top, on twelve gcell edges, each short by
one or two tracks against a capacity that the reserve has already reduced.
Seven lie in the strip just north of tile 0's west end, where the crossbar
nets to the MB stack turn west, three at the EB stack's west end where
gcells are cut by the macros' edges, and one each beside MB3 and in the
column east of the EB stack. Detailed routing closes all of them without a
violation. Spreading the cells of those areas by a placement density limit
was not tried.
