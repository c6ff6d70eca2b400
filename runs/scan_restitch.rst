Scan chains stitched on the detailed placement
==============================================

Both levels stitched their chains by location after the first global
placement and kept them to the end. The second global placement, the repair
and detailed placement then moved flops, some by several hundred microns, so
the chains no longer followed the flops. On the placed top of ``0418708``
the segment of chain 15 read a mean hop of 65.1 um, and the target file
allowed 100 um for that reason.

Change
------

The stitch hooks now run twice at each level. The first stitch after global
placement stays as it was, so that the repair after global placement sees
complete chains. After detailed placement the same hook traces every chain
from its ``scan_in`` port, reports it, takes it apart and stitches it again on
the final flop locations:

- The bands, tile segments and chain lengths are cut as before, from the new
  locations. Chain ports, clock domains, the order tile chain then top
  segment, and the rule that no chain ends on a first synchronizer stage are
  unchanged. No lockup latch is needed, since every chain stays on one clock.
- Each band order is shortened by reversing stretches of up to 40 flops
  where that helps, with both ends kept beside the scan pins.
- The port buffers and the nets in front of the first flop are kept. The
  chain's end is moved at the first pin that serves ``scan_out`` alone, since
  the repair may have put a buffer on the last flop that also drives
  functional loads.
- Buffers that only served the old links are removed (36 in the tile, 67 at
  the top), and the new links get the repair that the first stitch had after
  global placement, with the new buffers legalized.

The log of the detailed placement step gives each chain as before, with its
hops on the final placement::

    Scan: stitched after global placement, chain 15: 295 flops, mean hop 66.1 um, longest hop 1642.2 um
    Scan: chain 15 has 691 flops, from scan_in[15] to scan_out[15], core_clk, 396 in u_tile3 chain 3 and 295 in the top, 6642 um, mean hop 22.6 um, longest hop 491.8 um

The shift check, the top's floorplan check and the ECO now read the chain
lengths from that log. The tile's floorplan and equivalence
checks run on the placed layout, where the new chains are. The mean-hop
targets are 20 um for the tile and 35 um for the top.

Results
-------

Mean and longest hop in um, before (the chains of the first stitch, on the
detailed placement) and after (stitched on it), from the same run. Flops is
the chain's length and Hopped the flops of its level, whose hops are
counted: for a top chain through a tile, its top segment. The tile's part is
in the tile rows.

===== ===== ===== ====== ====== ======= ===== =======
Level Chain Flops Hopped Before Before  After After
                         mean   longest mean  longest
===== ===== ===== ====== ====== ======= ===== =======
tile  0       395    395   21.7   334.6  13.4   130.4
tile  1       395    395   29.1   191.8  13.6   130.2
tile  2       395    395   41.5   187.8  14.2    98.3
tile  3       396    396   31.5   150.8  13.6    96.4
top   0       692    297   30.5   178.9  21.7   107.7
top   1       691    296   30.9   389.2  22.7   241.4
top   2       691    296   29.1   344.7  20.3   184.9
top   3       691    295   24.9   129.8  21.7   257.0
top   4       691    296   27.9   364.1  23.9   247.1
top   5       691    296   33.0   246.7  22.4   166.8
top   6       691    296   33.0   327.1  21.3   219.8
top   7       691    295   29.3   370.5  20.6   238.1
top   8       691    296   40.9   512.2  22.3   264.6
top   9       691    296   51.7   887.8  24.6   265.6
top   10      691    296   36.4   407.8  23.1   399.4
top   11      691    295   36.1   513.5  24.8   325.6
top   12      691    296   46.7   754.1  20.9   324.8
top   13      691    296   40.0   813.8  23.1   346.2
top   14      691    296   38.1  1028.3  20.4   346.4
top   15      691    295   66.1  1642.2  22.6   491.8
top   16      692    692   32.3   979.5  20.6   225.0
top   17      692    692   34.6   738.9  17.8   249.1
top   18      692    692   28.6   899.2  21.9   455.2
top   19      221    221   37.1   976.3  27.8   941.3
===== ===== ===== ====== ====== ======= ===== =======

The core_clk chains keep 691 or 692 flops, at most 760. Chain 19 keeps its
longest link because a few ``apb_clk`` flops lie far from the rest.

Final layouts, ``make tile-final tile-views-final tile-final-timing`` and
``make top-final top-final-timing``, against the same targets on ``0418708``:

================================== =============== ===============
Figure                             0418708         Restitched
================================== =============== ===============
tile setup / hold (ns)             +0.186 / +0.054 +0.200 / +0.053
top setup / hold (ns)              +0.185 / -0.037 +0.320 / +0.034
tile cell area (um2)               317,382         316,304
top cell area (um2)                4,158,147       4,150,274
tile global-route wire (mm)        936.8           904.6
top global-route wire (mm)         7,981.7         7,969.3
top global-route overflow (tracks) 14              15
scan-only buffers, tile            60 (421 um2)    42 (298 um2)
hold buffers on scan links, tile   0               0
scan-only buffers, top             688 (6,993 um2) 669 (6,285 um2)
hold buffers on scan links, top    559 (5,915 um2) 546 (5,356 um2)
router violations, both levels     0               0
================================== =============== ===============

The buffer counts are from ``scripts/scan_buffers.tcl`` on the final DEFs.
The tile's worst hold path is an input port (``in_pivot_apq[3]`` into
``u_solver.g_slot[1].apq[3]``) at the repair's 0.05 ns margin, as the
reference's was (``in_pivot_apq[9]``, +0.054 ns). The top's worst hold, at
the fast corner, is now +0.034 ns, and every SRAM input holds at +0.046 ns
or more.

Spread of the top's setup
-------------------------

The top's setup slack moved far between versions of this change that differ
only in the chain order: +0.026 ns without the shortening of the band order,
-0.066 ns with it in the first stitch as well, and +0.320 ns with it in the
restitch alone (taken). The tile read +0.185/+0.047, +0.223/+0.052 and
+0.200/+0.053 ns in the same three versions. Each worst path of the top ran
from a ``u_tile2`` or ``u_tile3`` output into the matrix feeder's write-data
registers or the pivot capture, through long nets on weak drivers that the
repair left in place, as in the -0.066 ns version::

    u_tile2/out_pair_xq[23] (nse_tile)    8    0.251    0.800    2.008
    _30062_/Y (sg13g2_nor2b_1)            3    0.140    1.789    1.484
    load_slew13127/X (sg13g2_buf_2)       4    0.230    0.734    0.991

No scan link is on these paths. They are a weakness of the top's repair,
which any change of the layout can expose, and the +0.320 ns here should not
be counted on as margin.

Checks
------

- Equivalence on the placed netlists (``make tile-equivalence top-equivalence``):
  EQUIVALENT at both levels. A first version moved the chain's end at the last
  flop's output pin, and so took a buffer that also fed functional logic away
  from its flop. The tile's check on the placed netlist failed on it, which the
  check on the globally placed netlist could not have seen.
- Shift through every chain (``make scan-check`` with ``LEVEL=nse_tile`` and
  ``LEVEL=nse_top``): SCAN CHECK PASS, 4 and 20 chains, on the placed layouts
  and on the final ones (``TILE_CHECK_DEF`` and ``TOP_CHECK_DEF`` at the final
  DEFs).
- ``make tile-check-floorplan top-check-floorplan``: all targets met. With the
  new targets the same checks miss on the placed layouts of ``0418708``: the
  four tile chains at 21.7 to 41.5 um, and ten top chains at 36.9 to 65.1 um.
- The floorplan check took the first port that a chain's last flop reaches
  as the chain's end. Chain 12 once ended on a flop that also drives
  ``bf_wt_data[48]``, which the check read as a wrong end, so it now looks
  for the chain's own ``scan_out`` among those ports.

The runs above placed the pins with the pin placer, before both levels took
release 1.2's pins. On release 1.4's layouts (``make signoff`` in a clean
clone, ``runs/release_1.4.rst``) the restitched chains have a mean hop of
14.0 to 14.6 um in the tile (longest hop 102.5 to 172.1 um) and 17.7 to
28.9 um in the top's segments (longest 141.1 to 921.5 um, the latter on
the apb_clk chain 19), with the same lengths. Sign-off, the shift through
every chain and flat timing passed there. Release 1.3's ECO flow, which
read the chain log, has left the main build.
