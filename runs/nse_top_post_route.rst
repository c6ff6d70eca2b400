Post-route repair of the top
============================

The chains stitched again on the detailed placement (``runs/scan_restitch.rst``)
left the routed top at +0.034 ns setup and -0.003 ns hold at the slow
corner in the flow's final timing at sign-off's RC. The worst setup path ran
from ``u_tile2/out_pair_xq[27]`` across the die into the matrix feeder's
write-data register, through a ``sg13g2_buf_2`` that drives 0.325 pF
(1.02 ns of slew) and a ``sg13g2_nor2_1`` on 0.088 pF. The global route's
estimate had put these nets above the repair's 0.2 ns margin; three chain
orders of the same netlist gave +0.026, -0.066 and +0.320 ns on the same kind
of path. The hold miss was an SRAM BIST address input of ``u_eb3``.

Both are mended on the routed database (``flow/nse_top/eco_repair.tcl``, the
stage ``top-eco``): the routed DEF is extracted by the open OpenROAD at
sign-off's slow and fast corners, the repair runs in the router's session on
those parasitics, and only the nets whose pins changed or moved lose their
wires and are routed again. The rows are then filled and the final stages
run on the result.

======================================= ============ ============ ============
Flow's final timing, sign-off's RC      before       margin 0.05  margin 0.2
======================================= ============ ============ ============
setup, slow corner                      +0.034       +0.061       +0.098
hold, slow corner                       -0.003       +0.199       +0.199
hold, fast corner                       +0.019       +0.102       +0.102
cells resized (setup / hold)                         1 / 110      2 / 110
hold buffers added                                   211          211
nets routed again                                    391          391
router violations after the repair                   0            0
======================================= ============ ============ ============

The repair's own timing at the start (+0.032 / -0.003 ns at the slow
corner) matched the flow's final timing of the same layout, so it works
from sign-off's view. With the setup margin of the global-route repair
(0.2 ns) it resized two drivers on the tile-to-feeder nets; further steps
cost more area than they gained by its own measure, and it stopped. The
worst path of the result is the east input ``bf_req_beam[3]``, whose hold
delay cell takes 0.615 ns of its 1.792 ns inside the engine.

The repair is timed on the extracted parasitics, but the nets that it
routes again are estimated from the layer values there, so its "after"
figures are not used; the final timing after the fill and GDS stages is.
