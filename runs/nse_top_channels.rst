Top level, SRAM channels and scan chains
========================================

The top (``nse_top``) placed with its channels overflowing in global route:
7,389 gcell edges over their adjusted capacity by 24,467 tracks, 4,523 of
them inside the ten SRAM channels. The design review asks for none there
(DR-10). We stitched the top's scan chains first, since their wires cross the
channels too, and then judged each change of the floorplan by one global
route of the placed top (``make top-groute``, adjustments 0.65 on Metal2,
0.5 on Metal3 and 0.15 above).

Cause
-----

The SRAM LEF closes Metal1 to Metal4 over the whole macro, and all 342 signal
pins sit on Metal2 along its pin edge. No net can leave a channel through the
macros, so every net of a facing pair leaves by one of the two channel ends,
on Metal3 and Metal5. A pair brings about 300 such nets (write data, read
data from the capture flops, addresses and controls). An 80 um channel end
holds about 230 tracks at the adjusted capacity, 18 for each 6.3 um gcell::

    violation type: Horizontal congestion
      comment: capacity:18 usage:27 congestion:9
      bbox = (1197.0000, 1379.7000) - (1203.3000, 1386.0000)

Three things made it worse:

- The weight stack stood 10 um from the east edge of the core, so its
  channels had one open end. WB3/WB7 carried about 320 nets through 228
  tracks there.
- The read-capture flops were moved to their pins after the chains were
  stitched by the first placement, so each of the 1,280 flops added two
  chain wires from the channel to where it had first stood.
- At a placement density of 0.60 the bank logic gathered in clusters right at
  the channel ends and filled the corridor between the matrix and
  eigenvector stacks, whose bottom then overflowed vertically as well
  (4,300 tracks at one point).

Changes
-------

- ``scan_stitch.tcl`` moves the capture and request flops to their SRAM pins
  before it orders the chains, so that a chain enters and leaves a channel
  only a few times.
- ``sram_registers.tcl`` also moves the request registers (write data,
  address, mask, BIST data) beside their pins. The weight banks share their
  write-data nets, so one net a bit enters each of their channels in place
  of one a macro.
- The free width is shared out by the channel ends each region serves: 13%
  west of the matrix stack, 50% for the corridor, 27% for the projection
  region and 10% east of the weight stack, which opens its east ends.
- Channels are at least 130 um. The weight stack, the tallest, sets the
  stack base; the matrix and eigenvector stacks spend their spare height on
  their own channels (140 um and 200 um), so that all three end at the same
  height.
- ``PLACE_DENSITY`` is 0.30.

Results
-------

Global route of the placed top, whole design and the sum over the ten
channels (gcell edges over, tracks short):

=========================================== =============== =============== =========
Run                                         Whole design    Channels        Setup ns
=========================================== =============== =============== =========
as placed before (80 um, density 0.60)      7,389 / 24,467  2,380 / 4,523   +0.491
chains; free width 20/35/30/15%             7,694 / 15,715  3,887 / 9,094   +0.443
request registers beside the pins           13,059 / 33,735 6,184 / 14,330  +0.556
chains ordered with the flops at the pins   6,266 / 12,072  2,545 / 4,472   +0.574
density 0.35                                5,263 / 10,183  1,982 / 2,932   +0.683
corridor 45%, west 15%, east 12%            4,897 / 7,257   2,248 / 3,257   +0.572
channels 100 um, corridor 50%               1,295 / 1,434   not counted     +0.511
channels 110 um                             1,145 / 1,231   511 / 562       +0.822
channels 120 um                             332 / 345       67 / 68         +0.345
density 0.30                                188 / 264       164 / 239       +0.824
channels 130 um                             377 / 384       17 / 17         +0.600
density 0.25                                81 / 96         57 / 66         -0.694
routed tile views (710.64 um tile)          71 / 76         20 / 20         +0.512
channels by stack                           62 / 72         4 / 6           +0.703
final placement                             59 / 65         2 / 2           +0.654
=========================================== =============== =============== =========

Setup is the placed slack at the slow corner with ideal clocks. The channel
count of the 100 um run was lost to a bound in the counting script, since
widened. A density of 0.25 spread the feeders so far that paths from the
east tiles missed by 0.69 ns, so we kept 0.30. Keep-outs 30 um deep in
front of each channel end (at 120 um) moved the overflow rather than
removing it (314 tracks against 264) and were dropped. The last row differs
from the one above it only in the constant drivers of the scan outputs,
which the stitch now removes.

After the clock tree and the flow's repair, the global route of
``5_1_grt`` had 385 tracks over in the whole design and 22 in the channels,
on 18 edges of one to three tracks, half of them on gcells cut by a macro's
edge. The detailed route ended with no violations.

The four chains are 2,216, 2,217 and 2,217 flops long on ``core_clk`` (47, 54
and 53 mm from flop to flop, a mean hop of 21 to 24 um) and 219 on
``apb_clk`` (5.6 mm). None ends on a first synchronizer stage. Their order is in ``build/nse_top/scan_chains.txt`` and
was traced unchanged through the final database.

Not checked
-----------

``scripts/check_floorplan.tcl`` traces chains from ``scan_in[0]`` on and
reads no ``scan_first_chain``, so it reports the tiles' chains as missing and
the top's flops as on no chain. Its scan part does not apply to this level
until it starts at chain 16.
