Integration notes
=================

These notes are for the chip team that places ``nse_top``, one engine per
antenna panel, two in all. The ports, registers and timing are in
the Melilot-NSE interface; the floorplan and clocking in the Melilot-NSE
specification, section Floorplan, power and clock.

From release 1.4 one layout of each level serves two speed grades: 150 MHz,
with ``core_clk`` at 6.667 ns, and 133.33 MHz at the specification's 7.5 ns.
Both levels are built at 6.667 ns and signed off against the limits of both
grades. A chip uses the same GDS and abstracts at either grade and times the
engine with the SDCs of its own grade.

Hand-off views
--------------

``make views`` writes every view of a level into one folder,
``build/handoff/nse_tile`` and ``build/handoff/nse_top``, from the final
layout that the flow left, and ``make signoff`` writes release 1.4's into
``build/handoff/release_1.4`` from a clean checkout. ``make views-check``
then times the written SDCs against the flow's and compares the views with
each other. Nothing in these folders is committed.

Release 1.3's folder (release 1.2's tile beside the ECO top) is rebuilt by
``make release-1.3``, release 1.2's by ``make release-1.2`` and release
1.1's by ``make release-1.1``, each in its own work tree.

======================= ====================================== =============================================
View                    File                                   Note
======================= ====================================== =============================================
GDS                     ``NAME.gds``                           the top's refers to the tile and SRAM cells
DEF                     ``NAME.def``                           the final layout, which the SPEF describes
LEF                     ``NAME.lef``
Liberty                 ``NAME_slow.lib``, ``_typ``, ``_fast``  one corner a session
Scan-inserted netlist   ``NAME.v``                             without fill, taps and decap
SPEF                    ``NAME_slow.spef``, ``_typ``,          maximum C at slow, minimum C at fast, as
                        ``_fast``                              sign-off extracts them
SDC by mode and corner  ``NAME_GRADE_MODE_CORNER.sdc`` with    standalone; budgets count from the register
                        GRADE 150 or 133; ``NAME_GRADE_MODE``  that the flow picks at that corner
                        is the slow corner's
======================= ====================================== =============================================

Release 1.4 hands off one GDS, LEF, Liberty (slow, typical and fast),
scan-inserted netlist and SPEF for each level, and SDCs by mode (func and
shift) and corner for each grade. Only the SDCs differ between the grades.
They are written from the same constraints with the grade's ``core_clk``
period, and differ in that period in func mode and in the bound on the
clock-domain crossings and reset pins, which is one functional ``core_clk``
period of the grade in both modes. Time the engine in operation with the
func SDCs of the chip's grade and in scan shift with that grade's shift
SDCs, and use the other views unchanged at either grade.

The top's GDS contains the four tiles and the 20 SRAM macros as references
to their own cells. The SRAMs are the kit's ``RM_IHPSG13_1P_64x64_c2_bm_bist``
and ``RM_IHPSG13_1P_256x64_c2_bm_bist``; their GDS comes from the kit.

What release 1.2 changes
------------------------

Release 1.2 has release 1.1's function and register map, and the same
outlines, pins, pin order, ports, macro places and tile places, so the LEF
abstracts of both levels keep their shape. What changes for integration:

- The tile's Liberty views are new. Its functional outputs now leave within
  0.8 ns of its mean clock arrival at the slow corner, so the top's paths
  from the tiles to the feeders start earlier.
- The scan chains hold other flops: the top's core_clk flops follow the tile
  chains (see Test below), and a pattern is about 692 shifts long in place
  of 2,355.
- Spare cells: clusters of 16 cells named ``spare_<cluster>_*`` (two scan
  flops with their clock tied, seven gates, a mux and four tie cells), 10 in
  each tile and 35 at the top, so that a metal-only change finds one within
  400 um of any logic cell. Their outputs are open; a change must clear
  their dont_touch before it joins them.
- The SRAM wrappers clock their read-data registers only after a read, with
  20 more clock gates and flops, and each SRAM's clock pin hangs higher in
  the tree than its capture flops.
- The top's reset ports take their zero input delay at the ideal clock
  edge; the bound of 7.5 ns on them is unchanged.
- Both levels' Liberty views are written without input drivers: give their
  inputs, the clock ports included, the chip's own drivers. An input's arcs
  start at its pin, whose capacitance includes the wire to the first cell
  (0.22 pF at ``bist_start``), so a driver adds its delay into that load.
  Earlier releases' top views were written with drivers, which left a data
  input's driver out but put the clock port's into every arc.

What release 1.3 changes
------------------------

Release 1.3 adds the SWEEP_LIMIT interrupt, IRQ_STATUS bit 3 and IRQ_ENABLE
bit 3, set with UPDATE_DONE by an update that ends at its eighth sweep
without converging (the Melilot-NSE interface, Registers). It is made on
release 1.2's routed top with spare cells and metal alone.

- Releases 1.0 to 1.2 read bit 3 of both registers as 0 and ignore writes
  to it. Software tells release 1.3 by writing 1 to IRQ_ENABLE bit 3 and
  reading it back. Reserved bits are to be written as 0: a driver of an
  earlier release that writes all ones to IRQ_ENABLE enables SWEEP_LIMIT
  here, and ``irq`` then stays high after an eight-sweep update until it
  clears IRQ_STATUS bit 3.
- Revised masks: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.
  Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base
  layer are release 1.2's, by a layer-by-layer comparison of the two GDS
  files and by sign-off's frozen check.
- Spare cells used: 18 of the top's 560, in clusters 10, 13, 16 and 17
  around the register files; the tile's spares are all free. 31 of the 35
  top clusters still hold a cell of every kind, and the farthest logic cell
  lies 814 um from one of them (a change beside the APB register file
  reaches farther than before).
- Scan chains: chain 19 (apb_clk) has 221 flops, with the two new bits
  ahead of ``u_apb_regs.max_rank[1]``, and chain 18 has 693, with the copy
  of CONVERGED ahead of ``u_read_select.select[12]``. A pattern is 693
  shifts long.
- Clock: the two new APB flops and ``u_apb_regs.irq_status[1]`` hang on a
  spare buffer that splits the IRQ_STATUS leaf, and the copy on the update
  toggle's leaf. Sign-off's slack is release 1.2's (+0.606 ns setup, +0.074
  ns hold at the worst corners).
- Views: the top's LEF has release 1.2's pins and obstructions (only the
  order of the pins in the file differs), and its pins lie where they were.
  Its Liberty, netlist, SPEF and SDCs are new. The tile's views are release
  1.2's.

Nothing else changes: the ports, the register offsets and the other bits,
the ID register, RESULT, every cycle count, the outlines, the tile and the
places of every cell.

What release 1.4 changes
------------------------

Release 1.4 is an all-layer respin of both levels for the 150 MHz grade,
with release 1.3's function and register map, bit for bit and cycle for
cycle at the ports. Nothing changes at the pins: the ports, the outlines,
the pin places and order and the macro and tile places are release 1.2's,
and the LEF pins of both levels equal release 1.2's. What changes for
integration:

- The period. The engine may run ``core_clk`` at 6.667 ns, and every
  signal port keeps its outside delay in nanoseconds (the Melilot-NSE
  interface, Port timing). At 6.667 ns the east port leaves 1.792 ns inside
  the engine, so its registers sit at the pins, and the west and BIST ports
  leave 3.667 ns.
- The timing views. Every view of both levels is new, since every layer is.
  The SDCs come in one set for each grade. The crossings between
  ``core_clk`` and ``apb_clk`` and the reset pins are bounded to one
  ``core_clk`` period of the grade, 6.667 ns at 150 MHz. The tile's
  functional outputs leave within 0.8 ns of its mean clock arrival at
  6.667 ns (an output delay of 5.642 ns).
- Software sees nothing new: the register map, SWEEP_LIMIT in bit 3 of
  IRQ_STATUS and IRQ_ENABLE, RESULT.CONVERGED and every cycle count of the
  core are release 1.3's. Release 1.3's change is now in the RTL itself, so
  its spare cells, its split of the IRQ_STATUS clock leaf and its chain
  positions of the new flops no longer apply.
- Spare cells are placed again, and every cluster holds every kind of spare
  cell, with every logic cell within 400 um of one.
- The scan chains are stitched after the detailed placement, with at most
  760 flops a chain (692 at most, see Test).
- Every mask is new.

The power goals on the bench's workload are below. The top's figure
includes its four tiles, taken from the tile's own run at the same grade.

=========== ========== ===========
Level       133.33 MHz 150 MHz
=========== ========== ===========
tile        18.0 mW    20.3 mW
top         114.7 mW   129.0 mW
=========== ========== ===========

Release 1.4 measured 17.61 and 19.81 mW in the tile and 112.4 and
126.3 mW in the top, at 133.33 and 150 MHz. The setup and hold slack of each
grade are in the run record of release 1.4.

The compact derivative
----------------------

Release 1.5 adds a second layout of the top for the payload's compact
variant, which carries the engine in a region 4.0 mm wide and 2.0 mm tall
beside its beamformer. It is the same module with the same netlist, SDC,
function, cycles, port budgets and grades, and the same four tiles. Its cell
name is ``nse_top`` as well, so it replaces release 1.4's top in a
library and never joins it: a chip uses one of the two. Its views are in
``build/handoff/release_1.5_wide`` (the tile beside it is release 1.4's),
with SDCs by mode for each grade.

What differs for integration is the outline and the pin positions:

- Outline: 3994.56 x 1999.62 um (7,987,600 um2), against release 1.4's
  3458.88 x 2305.80 um. Tiles, SRAMs and keep-outs are placed anew inside
  it; nothing else of the chip should depend on them.
- Pins keep their names, directions, uses, layers (Metal3 and Metal4) and
  edges. Their positions along each edge follow the derivative's own
  placement:

  ================= ===== ======= =============================== ===============================
  Pins              Edge  Count   Release 1.4 (um along the edge) Derivative (um along the edge)
  ================= ===== ======= =============================== ===============================
  ``apb_p*``,       north 87      2.1 to 942.1                    2.1 to 963.9
  ``apb_clk``,
  ``apb_rst_n``
  ``irq``           north 1       891.7                           957.2
  ``core_clk``,     north 2       1556.9, 1574.6                  1798.0, 1798.9
  ``core_rst_n``
  ``up_*``          west  66      1028.6 to 2249.8                1742.9 to 1972.3
  ``bf_*``          east  73      2044.3 to 2218.1                1285.9 to 1835.0
  ``scan_in``,      south 40      22.3 to 3267.2                  825.3 to 3799.7
  ``scan_out``
  ``scan_en``,      south 5       68.5 to 535.5                   982.4 to 1051.3
  ``test_mode``,
  ``bist_*``
  ================= ===== ======= =============================== ===============================

  Positions are from the west or south end of the die, from release 1.8's
  layout (the ends of release 1.7's groups lay up to 303.4 um away); the LEF
  gives each pin's shape. The east edge's pins lie above the tile row, and
  the beamformer's fan-out is assumed to start there, as on release 1.4.
- Power pins are the TopMetal2 straps over the whole core, as on release
  1.4.

The loops inside the tiles do not see the top's layout: flat timing of the
derivative (sign-off's netlists and slow parasitics, as for release 1.4)
gives each tile's CORDIC A and B loops the same slack as release 1.4's top.

============ ===================== =====================
Instance     Derivative, 6.667 ns, Derivative, 7.5 ns,
             A / B                 A / B
============ ===================== =====================
``u_tile0``  +0.268 / +0.308       +1.101 / +1.141
``u_tile1``  +0.268 / +0.308       +1.101 / +1.141
``u_tile2``  +0.268 / +0.308       +1.101 / +1.141
``u_tile3``  +0.268 / +0.308       +1.101 / +1.141
============ ===================== =====================

The derivative's static drop at 150 MHz is 1.21 mV (0.10%) over its 28
TopMetal2 pin shapes a net, its setup and hold slack at the two grades are in
the run record of release 1.5, and its power on the workload is within 1%
of release 1.4's top.

What release 1.6 changes
------------------------

Release 1.6 lays out both of release 1.4's tops again. Their function,
pins, SDCs, grades and tiles are unchanged, and the main top's pins keep
their positions. Two things moved their layouts: the weight banks of the
netlist now stand in the generate scope ``g_wb256`` (``g_wb256.u_wb0`` in
place of ``u_wb0``; the netlist is otherwise release 1.4's), and each SRAM's
clock is taken from its read-capture flops' branch of the tree. A chip that
refers to SRAM instances by name must add the scope.

The memory derivative
---------------------

Release 1.6 adds ``nse_top_wb512``, the engine with each weight set in two
512x64 macros (``RM_IHPSG13_1P_512x64_c2_bm_bist``, WB0-WB3), 16 SRAMs in
place of 20, for payloads that fly the 133.33 MHz grade only. It has its
own cell name, so it can stand in one library beside ``nse_top``. Its views
are in ``build/handoff/release_1.6_wb512`` with SDCs by mode for the
133.33 MHz grade alone, beside the same tile.

For software:

- ID reads 0x4E534502 (``nse_top``: 0x4E534501). Every other register, the
  windows' addresses and the ports' cycles are ``nse_top``'s.
- BIST takes 28,257 ``core_clk`` cycles from the command (28,258 from
  ``bist_start``), against 28,281.
- BIST_RESULT numbers WB0-WB3 as banks 12 to 15; 16 to 19 never occur.

For integration:

- Grade: 133.33 MHz only. The 512-word macro's slow clock-to-output
  (6.42 to 6.73 ns) leaves no margin at 6.667 ns.
- Outline 3373.44 x 2245.32 um (7,574,452 um2), 400,600 um2 less than
  ``nse_top``'s.
- Power: every read of a 512-word macro costs about 39% more, so the
  derivative's power goal is 117.5 mW against ``nse_top``'s 114.7 mW. On
  the bench's workload at 7.5 ns it drew 112.60 mW against ``nse_top``'s
  112.41 mW (run record of release 1.7); its smaller clock tree took back
  most of the macros' extra. The derivative trades this power for area.
- Pins keep their names, directions, uses, layers and edges, with their
  own positions along each edge:

  ================= ===== ======= ===============================
  Pins              Edge  Count   Memory derivative (um along the
                                  edge)
  ================= ===== ======= ===============================
  ``apb_p*``,       north 87      2.1 to 931.1
  ``apb_clk``,
  ``apb_rst_n``
  ``irq``           north 1       860.6
  ``core_clk``,     north 2       1518.3, 1547.7
  ``core_rst_n``
  ``up_*``          west  66      1166.9 to 2057.8
  ``bf_*``          east  73      1922.4 to 2107.7
  ``scan_in``,      south 40      40.7 to 3336.1
  ``scan_out``
  ``scan_en``,      south 5       95.3 to 430.5
  ``test_mode``,
  ``bist_*``
  ================= ===== ======= ===============================

  Positions are from release 1.8's layout (the ends of release 1.7's groups
  lay up to 61.4 um away).
- Flat names carry the wrapper's instance: the tiles are
  ``u_core.u_tile0`` to ``u_core.u_tile3`` and the weight banks
  ``u_core.g_wb512.u_wb0.u_macro`` and so on.

What release 1.7 changes
------------------------

Release 1.7 mends two behaviours of the top's RTL and lays out all three
tops again, with release 1.4's tile. Outlines, floorplans, SDCs, grades and
the register map are unchanged, and the main top's pins keep their
positions; the derivatives' pins moved along their edges (tables above).

- ``bist_start``: a pin held high through a core reset, or raised while the
  core is in reset, starts no BIST; a rise that the third rising edge of
  ``core_clk`` after ``core_rst_n`` rises samples, or a later edge, starts
  one. Release 1.6 started BIST after such a reset, which overwrote the
  loaded matrix.
- RESULT: the rank field loads with the other fields and the energies, so a
  read during an update gives the previous update's RESULT until the new
  one is loaded. On release 1.6 a read in the last step could give the new
  rank with the old fields.

What release 1.8 changes
------------------------

Release 1.8 mends the west port's ``up_ready`` and lays out all three tops
again, with release 1.4's tile. Outlines, floorplans, SDCs, grades, port
budgets and the register map are unchanged, and the main top's pins keep
their positions; the derivatives' pins moved along their edges (tables
above).

- ``up_ready``: with 1,023 words of an upload taken, it stays high until
  the 1,024th word is taken, so the last word goes at the next edge where
  ``up_valid`` offers it, whatever the sender's pace. Release 1.7 lowered
  it after every edge where it was high and raised it at the next; a
  sender that offered at every second edge, in step with that, never had
  its last word taken, and the upload stayed armed.
- ``up_valid`` now reaches the ``up_ready`` register as well as the port
  register's clock gate, within the west port's budget at both grades.

Placing the engine
------------------

- Keep the pin edges: APB, irq, clocks and resets north, upload west, weight
  port east, scan and BIST south. The east port's 4.875 ns outside delay,
  at either grade, assumes the beamformer's fan-out starts at the east
  edge. Signal pins are on Metal3 and Metal4.
- Power: connect VDD and VSS to the top's TopMetal2 straps (32 pin shapes a
  net). The engine's static drop is budgeted at 2% in the top and 1% in the
  tiles, 3% (36 mV) in all, measured from those straps; the chip grid's
  drop comes on top of it. Sign-off, fed ideally at those pins, read
  0.70 mV in the tile and 1.06 mV in the top at 150 MHz in release 1.4
  (0.63 and 0.94 mV at 133.33 MHz).
- Keep-outs: route nothing over the engine below TopMetal2. The engine uses
  Metal1 to Metal5 for signals and Metal5 to TopMetal2 for its grid, and the
  tiles close Metal1 to Metal5 over their whole area.

Loop timing
-----------

The angle solver's two CORDIC loops must close in one cycle in every tile
instance, with no multicycle exception, at 6.667 ns as well as at 7.5 ns.
Flat timing of the routed levels (both netlists linked, each tile's slow
parasitics read under its instance, slow corner, func mode) gives each
loop's slack by instance. Release 1.2's figures are from the own checks in
its run record, those of release 1.4 from the own checks of its run record.

============ ================= ===================== =====================
Instance     Release 1.2,      Release 1.4,          Release 1.4,
             7.5 ns, A / B     6.667 ns, A / B       7.5 ns, A / B
============ ================= ===================== =====================
``u_tile0``  +0.384 / +0.443   +0.268 / +0.308       +1.101 / +1.141
``u_tile1``  +0.384 / +0.443   +0.268 / +0.308       +1.101 / +1.141
``u_tile2``  +0.384 / +0.443   +0.268 / +0.308       +1.101 / +1.141
``u_tile3``  +0.384 / +0.443   +0.268 / +0.308       +1.101 / +1.141
============ ================= ===================== =====================

The slacks are in nanoseconds. The loops lie inside the tile and start and
end on the same registers, so the top's clock tree does not move them, and
useful skew cannot help them either.

Antennas at the tile's edge
---------------------------

The tile's LEF carries no antenna areas for its pins. The top therefore puts
an ``sg13g2_antennanp`` diode beside each tile input that a top cell drives
and beside each gate that a tile output drives, 1,226 in release 1.2, before
global routing. Anyone who places the tile elsewhere must do the same, or add the
pins' gate and diffusion areas to a copy of the LEF and let the router's
antenna repair use them.

Clocks and resets
-----------------

- ``core_clk`` (6.667 ns at 150 MHz, 7.5 ns at 133.33 MHz) and ``apb_clk``
  (20 ns) are asynchronous. The chip may skew them freely. The crossings
  between them and the paths from the reset pins are bounded to one
  ``core_clk`` period of the grade, without a hold check.
- Both resets are synchronized inside the engine for assertion as well as
  deassertion, in their own domain and in the other. Both clocks must
  therefore run while a reset is held, and a reset must stay low for at
  least 100 ns: five ``apb_clk`` cycles, and thirteen ``core_clk`` cycles
  at 7.5 ns or fifteen at 6.667 ns, which covers each two-flop synchronizer
  in the slower domain with margin. They may be asserted in any order.
- The engine's clock tree starts at the ``core_clk`` pin; its insertion
  delay is in the top's Liberty view.

Test
----

Scan has 20 chains, one clock domain a chain. Shift at 25 MHz with
``scan_en`` and ``test_mode`` at 1, at either grade; in functional mode both
must be 0. Chain k below 16 runs through chain k mod 4 of tile k div 4 and
then through a segment of the top's flops.

====================== ========= =====================================
Chains                 Clock     Path
====================== ========= =====================================
``scan_in[4t+3:4t]``   core_clk  through tile t, then the top
``scan_in[18:16]``     core_clk  top
``scan_in[19]``        apb_clk   top
====================== ========= =====================================

No chain holds more than 760 flops, so a pattern takes at most 760 shifts,
30.4 us at 25 MHz. In release 1.4 chains 0 to 15 hold 691 or 692 flops (395
or 396 in the tile, the rest in the top), chains 16 to 18 hold 692 and chain
19 holds 221, as counted by the shift simulation of the routed netlists.
They are stitched after the detailed placement, with a mean hop of 14.0
to 14.6 um in the tile and 17.7 to 28.9 um in the top's segments.

BIST: a rising edge of ``bist_start`` while the engine is idle and no window
access is pending, or the BIST command, runs March C- on all 20 banks;
``bist_done`` rises at the end and ``bist_fail`` says whether a bank failed.
The first failing bank is in BIST_RESULT. A BIST clears both weight sets and
the upload-complete flag, and leaves the banks' contents undefined.

Firmware
--------

- Load the steering matrix through the MATRIX window, program SHIFT, the
  thresholds and MAX_RANK, arm and send an upload of 1,024 words at the west
  port, then write START. UPDATE_DONE in IRQ_STATUS marks the swap.
- Program the smallest shift that the matrix's norm allows: the null gets
  deeper with every bit of headroom not wasted (see the specification,
  section Accuracy).
- A full update of eight sweeps and 128 beams at rank 4 takes 32,160 cycles
  of ``core_clk`` in the top bench's workload run at 7.5 ns, about 241 us,
  and 32,159 cycles at 6.667 ns, about 214 us. The core's schedule is the
  same at both grades, and the one cycle comes from the phase of the APB
  crossing that the count includes.

Release 1.1 register map
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 maps LAST_ENERGY at 0x02C and MIN_ENERGY at 0x030 (read-only
core registers) and adds MIN_SWEEP (bits 11:8) and CONVERGED (bit 12) to
RESULT; the interface, section Registers, defines them. In release 1.0 the
two addresses answer pslverr and RESULT bits 15:8 read 0. Firmware that
follows the guidance on null depth reads MIN_ENERGY after an update at
ENERGY_THRESHOLD = 0 and programs the threshold just above it.

What was not checked
--------------------

- The SRAMs have the kit's slow, typical and fast Liberty views and its
  simulation model; their internal timing and BIST fail behaviour were not
  checked beyond those. No bench can make a bank fail.
- Power and IR drop were computed at the typical corner with the activity of
  the bench's workload run, and static drop only. The tiles enter the top's
  power with the figure of their own run at the same grade.
- The top bench cannot hold one phase between ``core_clk`` and ``apb_clk``
  at 6.667 ns, because no whole number of picoseconds puts three periods
  into 20 ns. Its alignment then falls back to the next edge, so the phase
  of the crossings drifts through a run at that period instead of repeating.
- The tile enters the top's sign-off as its LEF abstract and Liberty model.
  Only the own flat timing links both levels' netlists and parasitics.
- The timing models carry the 5% late derate on their setup arcs and not on
  their clock-to-output arcs; the reader's own derate completes them, as the
  model check does.
- The hand-off views were compared as the run record Hand-off views lists;
  the GDS was not compared with the LEF.
