Release 1.3 ECO of the routed top
=================================

Release 1.3 adds the SWEEP_LIMIT interrupt to release 1.2's routed top with
its spare cells and metal only. The start is release 1.2's ``6_final.odb``
of the top, built from this checkout by ``make top-final``; its final DEF is
byte for byte that of the release 1.2 run (``release_1.2.rst``). The
figures below are from ``make eco-top``, ``make eco-views`` and partial
sign-off runs (``--only``) of ``signoff/nse_top_eco.toml`` on the files of
commit ``04fd9f6`` with the patch of ``7a73ebc``; the whole run is in
``release_1.3.rst``.

Where the copy goes
-------------------

The plan put the copy of CONVERGED beside the register files, with the
published flag and the update event's toggle. Release 1.2's final DEF shows
otherwise:

============================================ ===================== =============
Register                                     Place (um)            Cluster near
============================================ ===================== =============
``u_apb_regs.irq_status[0..2]``, ``irq``     1095 to 1176, 2090 to 13
                                             2158
``u_core_regs.update_done_toggle``           1329, 1950            17 (276 um)
``u_engine.u_energy_record.converged``       1304, 1535            16
``u_engine.u_scheduler.done`` (the toggle's  1361, 1535            16
enable)
``u_engine.u_energy_record.sweep_below``     1333, 1444            16
============================================ ===================== =============

The published flag and the scheduler's ``done`` lie 416 um south of the
toggle, and the record's own sweep flag is 90 um from them, not 3 mm. The
copy loads from the published flag where ``done`` toggles the event, so
both its inputs are local in cluster 16 (1422, 1722), and only its output
crosses to the APB logic in cluster 13: 702 um, 308 on Metal3 and 391 on
Metal4. Sign-off's capacitance and slew checks pass on it.

The patch
---------

``eco/release_1.3_cells.tcl`` lists 3 flops and 14 gates. Each term uses the
nets that release 1.2's netlist uses for bits 0 to 2: the write strobes of
IRQ_STATUS and IRQ_ENABLE, the event pulse of the update synchronizer and
its core-up gate, the read selects of both registers, the local-read term
that excludes the end of a core wait, and the two D inputs that gain a
term (``irq`` and ``prdata[3]``). The connection stage
(``flow/nse_top/eco_spares.tcl``) maps each group of gates that serves one
register onto the nearest cluster that holds the whole group.

============================ ===================== =========================================
Patch cell                   Spare                 Function
============================ ===================== =========================================
sweep_limit                  spare_13_sdfrbp_0     IRQ_STATUS bit 3
sweep_limit_enable           spare_13_sdfrbp_1     IRQ_ENABLE bit 3
update_converged             spare_16_sdfrbp_0     copy of CONVERGED, reset tied off
status_keep                  spare_13_nand2_0      not (write strobe and pwdata[3])
update_event_n               spare_13_o21ai_0      NAND2 of the update pulse and core up
status_event                 spare_13_nor2_0       update pulse and not the copy
status_next_n, status_next   spare_13_a21oi_0,     next value of bit 3
                             spare_13_inv_0
enable_next                  spare_13_mux2_0       next value of enable bit 3
irq_next_n, irq_next         spare_10_a21oi_0,     release 1.2's irq term or bit 3 and
                             spare_10_inv_0        enable 3
enable_read, read_n          spare_17_and2_0,      the two read selects with their bits
                             spare_17_a21oi_0
local_read_n, rdata_old_n    spare_17_inv_0,       inverted local read and release 1.2's
                             spare_17_inv_1        read data 3
rdata_next                   spare_17_o21ai_0      new read data 3
copy_next                    spare_16_mux2_0       load of the copy where ``done`` is high
(clock split)                spare_13_buf_0        second buffer of the IRQ_STATUS leaf
============================ ===================== =========================================

Cluster 13 holds nine of them; it has one AOI21, OAI21 and MUX2 each, so the
irq and read-data groups go to the nearest clusters that hold theirs, 10 and
17, about 300 um away. ``make release-checks`` gives the spares used and
left by cluster (each of the other 31 clusters keeps its 12 gates and flops,
four tie cells aside):

======= ==== ==== ========== ==========================================
Cluster Used Left Every kind Used cells
======= ==== ==== ========== ==========================================
10      2    10   no         a21oi_0 inv_0
13      9    3    no         a21oi_0 buf_0 inv_0 mux2_0 nand2_0 nor2_0
                             o21ai_0 sdfrbp_0 sdfrbp_1
16      2    10   no         mux2_0 sdfrbp_0
17      5    7    no         a21oi_0 and2_0 inv_0 inv_1 o21ai_0
======= ==== ==== ========== ==========================================

31 of the 35 clusters still hold a cell of every kind, and the farthest
logic cell lies 814 um from one of them (``load_slew11375``, beside the APB
register file).

Clocks and chains
-----------------

- The two APB bits take ``clknet_leaf_5_apb_clk``, the ungated leaf of
  IRQ_STATUS bits 0 and 1, which had 8 sinks. Spare buffer
  ``spare_13_buf_0`` splits it: it hangs on the leaf and drives the two new
  flops and ``u_apb_regs.irq_status[1]``, its sink nearest the buffer. The
  leaf keeps 8 loads. The frozen check lists the buffer, the three flops
  and the moved sink as its exceptions.
- The copy takes ``clknet_leaf_167_core_clk``, the toggle's own ungated
  leaf, which goes from 7 to 8 sinks.
- Both APB flops join chain 19 (apb_clk) ahead of
  ``u_apb_regs.max_rank[1]``, which grows from 219 to 221 flops; the copy
  joins chain 18 (core_clk) ahead of ``u_read_select.select[12]``, 692 to
  693. The shift simulation passes through all 20 chains of the ECO
  netlist.

Nets and masks
--------------

The connection stage changes 48 nets: 18 new, 14 tapped (they gain pins
only), 15 that lose a pin (the tie nets that the spares leave, the chain link
and the IRQ_STATUS leaf, and the two D nets that the patch takes over) and
one tie net left with its tie cell alone. The goal of 50, set from the
patch before the first run, holds: sign-off counts 48 rerouted nets, no cell
added, removed, moved or resized.

The router (``flow/nse_top/eco_route.tcl``) works in a scratch session read
from the connected DEF. Every other net's wiring is turned into fixed
special wiring, and nets outside the changed nets' window are cleared. It
routes on Metal1 to Metal4 only. A tapped net keeps its wiring: the middle
of its wire segment nearest the new pins becomes the branch's end, and
``scripts/eco_splice.py`` adds the new paths to the net's old ones in the
connected DEF. The new wiring is 6.0 mm long (4.5 mm on Metal3, 1.5 mm on
Metal4).

``scripts/mask_compare.py`` compares the ECO's GDS with release 1.2's layer
by layer: Metal1 to Metal4 and Via1 to Via3 are revised, and Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, with every
standard cell, SRAM and tile in its place. On a copy of the ECO's GDS with
one added Metal5 box it fails. The sign-off frozen check agrees (Via4 and
above, base layers, pins, pin order, outline and ports unchanged).

Failures on the way
-------------------

- The first routes ended each branch on the tapped net's old pin nearest
  the new ones. The router then placed a second via on that pin beside the
  old one, and ``detailed_route -check_only`` on the spliced layout found
  42 violations (Via1 cut shorts and spacing, Metal1 spacing and shorts,
  overlaps). Each scratch route took six minutes, since the router kept
  trying to clear the old wiring's contact with the branch. Four long
  Metal3 branches also broke the antenna rule (ratios of 234 to 322 against
  200). The branch now ends on the middle of a wire segment; the route
  takes 5 seconds, and the spliced layout has no violation and no antenna
  fault.
- Extraction in the final report stopped with RCX-0577 on the first
  spliced layout (two nets touching another net's metal, the same
  violations).
- The frozen check failed on ``u_apb_regs.irq_status[1]``, the sink that
  the split buffer took from the leaf, which was not among the exceptions.
- The first mapping placed each gate at the mean of its neighbours and
  spread the gates of IRQ_STATUS bit 3 over clusters 7, 10 and 13; grouping
  the gates by the register they serve keeps that group in cluster 13.

Before and after
----------------

======================================= =============== ===============
Figure                                  release 1.2     release 1.3
======================================= =============== ===============
setup slack, sign-off (worst corner)    +0.606 ns       +0.606 ns
hold slack, sign-off (worst corner)     +0.074 ns       +0.074 ns
cell area                               768,845 um2     768,845 um2
power of the top's own cells            40.93 mW        40.93 mW
static IR drop (worse net)              0.96 mV         0.96 mV
cells added, removed, moved, resized                    0, 0, 0, 0
nets rerouted                                           48
spares used, in clusters                                18, in 4
chain 19 / chain 18                     219 / 692       221 / 693
router violations (check only)          0               0
======================================= =============== ===============

The worst paths are release 1.2's; the new bits' paths are on apb_clk's 20
ns period, and the copy's output is a crossing that the update pulse
qualifies (sign-off's crossings check lists it as such).
