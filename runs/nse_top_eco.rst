Release 1.1 ECO of the routed top
=================================

Release 1.1 adds the sweep-energy registers to release 1.0's routed top as a
functional ECO. The start is release 1.0's ``5_route.odb`` of the top, built
from this checkout by ``make top-final``. The figures below are from
``make eco-route eco-final THREADS=8`` and ``signoff run
signoff/nse_top_eco.toml --only parasitics,slack,electrical,frozen`` on the
files of commit ``59e68c0``; the whole sign-off run of release 1.1 is in
``release_1.1.rst``.

How the patch is found
----------------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` does it
from text dumps of both netlists.

- The equivalence checker pairs the registers of the routed netlist and of
  the patched synthesis by name and lists the data inputs that differ: 82
  points, all in the APB register file (``hold_addr``, ``hold_wdata``,
  ``prdata``, ``pready``, ``pslverr``, ``req_toggle``, ``waiting``). The 32
  response-data bits of the core register file and the inputs of the 138 new
  registers and two clock gates are added to them, since they read new
  registers.
- Each such cone is rebuilt from the patched synthesis. A gate whose output
  the routed netlist already has is not added: nets are matched by
  signatures of 65,536 random patterns, and by structure (through buffers,
  inverter pairs, sizes and swapped symmetric pins) where a signature shows
  too few ones or zeros to tell functions apart.
- A routed net is reused only where a copy of it is driven within 600 um
  of the register group that its cone feeds; farther, its gate is added
  again beside the group (43 nets, mostly inverted accumulator bits and
  the compare's terms). Constant pins join routed tie cells with room
  within 60 um (41 pins), and a net with room counts the loads that the
  patch gives it.
- Routed gates left without loads are removed (11).
- The patched connectivity is written before any placement and proved equal
  to the patched synthesis. A point that differs was matched by a signature
  that random patterns could not tell apart, so the next round rebuilds it
  by structure alone. Round 1 left six points (the APB transfer control and
  two clock-gate enables), round 2 one (the input of the converged flag,
  the threshold compare), and round 3 was proved equal.

Two changes to the patch made the ECO smaller. The first version of the RTL
patch let synthesis merge the new read data into the response multiplexer
and the new decode into the APB transfer control; the patch then rebuilt
866 gates and removed 462. With release 1.0's response word and transfer
terms kept as nets (``(* keep *)``) and the new terms ORed after them, it
added 558 gates (with the flops, ties, clock gates and clock buffers, 738
cells) and removed 27; with the rules above it adds 601 gates, 776 cells in
all, and removes 11. The new compare was first built as a 32-stage
ripple, which missed the period by 10.5 ns once placed; a bound of 3.0 ns on
it for the ECO's synthesis (``flow/constraints/nse_top_eco.sdc``) took its
depth from 34 to 13 gates.

The ECO round
-------------

``flow/nse_top/eco.tcl`` clears fill in 10 um bins round every added cell,
applies the patch and legalizes with every start cell locked.

- Registers: the published values (69 flops) sit by the register file's
  response data, which reads them, and the running record (69 flops) 150 um
  below them in the same channel between the SRAM columns
  (``flow/nse_top/eco_groups.toml``). Only the 32 bits of the sweep's energy
  then cross the die from the accumulator, about 2.2 mm.
- Gates settle at the mean of their neighbours; a gate whose outputs reach
  only one group's registers stays in that group's area, and one whose
  outputs reach only one routed cell (the new terms ORed into the response
  register) stays within 15 um of it: 463 of the 601 gates.
- Clock: the two clock gates take their clock from the tree nets of the
  eigenvalue list's gate and of the response register's gate, and their
  registers hang on 22 buffers in clusters of eight. The new scan flops join
  chain 18 at the links nearest each group, which grows from 2,217 to 2,355
  flops.

Repair then runs with every start cell locked and dont_touch:

- A routed net whose added loads lie over 400 um from its driver drives them
  through one ``buf_8`` beside the driver (71 nets: the accumulator bits, the
  sweep count's decode and the APB decode terms), and a routed net that the
  patch takes over the fanout limit keeps its routed loads and drives the
  added ones through one buffer (2 nets).
- Every other touched net of a routed driver is held where the paths
  through the driver have 1 ns of slack or more (194 nets, the reset tree
  among them); 43 are left to repair.
- The repair reads placement estimates: sizing aims at 0.35 ns of setup
  slack, buffers and rebuilt logic at 0.15 ns, in func and then in shift
  mode, and hold at the flow's 0.15 ns.
- Then incremental global and detailed routing of the touched nets, antenna
  repair and fill.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Worst setup, global route (ns)  -0.90        +0.51
Worst hold, global route (ns)   +0.14        +0.12
Cells added                     776 (patch)  871
Start cells moved               0            0
Detailed-route violations       1,090        0
Antenna violations              18 (global)  0
=============================== ============ ============

Sign-off's check on the result passes: setup +0.093 ns and hold +0.090 ns
over both modes and three corners (the worst setup is release 1.0's tile
output path; the worst ECO endpoint is ``resp_rdata[5]`` at +0.191 ns),
electrical (slew, capacitance, fanout, port buffers) and frozen.

How the repair was brought under the goals
------------------------------------------

The first layout that passed sign-off's timing (commit ``30d05d4``) added
1,330 cells and rerouted 2,098 nets, against goals of 900 and 1,500. Each
change below was judged on the ECO round's cell count and then on sign-off's
slack, electrical and frozen checks of the result.

- Record group beside the accumulator, published values by the register
  file: 69 nets crossed 2.3 mm between the groups, and the mean placement
  strung the compare and the publish gates along the way. Moving the
  record by the register file and confining each group's cone to its area
  took the cells from 1,330 to 1,245; rebuilding the far reused nets beside
  the group, to 1,119.
- The remaining repair was mostly repair_design on the 32 accumulator nets
  (two to four buffers each) and setup repair to the flow's 0.6 ns margin.
  One ``buf_8`` beside each routed driver, sizing before buffering and a
  0.3 ns buffer margin on global-route estimates gave 925; holding the
  touched routed nets, so that repair_design no longer rebuilt the reset
  tree (which then needed 40 buffers of shift-mode repair), gave 883 and
  1,481 nets rerouted, with both goals met.
- That layout failed sign-off's setup by 0.384 ns on 35 record endpoints:
  a held routed ``nand4_1`` of the sweep count's decode drove 107 fF to
  the record group, which the global-route estimate in the ECO round had
  read as fast. Against sign-off's extraction of that layout, the
  global-route estimate read the added paths up to 0.9 ns kinder, and the
  placement estimate within 0.13 ns on all but a few paths, which it read
  worse. The repair now reads placement estimates, holds only nets on paths
  with 1 ns of slack, and buffers added loads from 400 um instead of 600:
  one step with a 0.35 ns hold threshold failed by 0.318 ns on
  ``resp_rdata[5]``, where the new OR stood 150 um from the register, and
  one with the 1 ns threshold by 0.231 ns on the record; keeping the OR
  beside its register and the crossing buffers from 400 um closed both
  (this record).

Other failures on the way
-------------------------

- The first ECO round tapped the port net of ``core_clk`` for both new
  clock gates, because the nearest net of the clock's tree was taken, and
  the port net has no driver cell to be far from. The gates now take the
  tree nets of named neighbours.
- Legalization moved cells up to 270 um where the mean of a cell's
  neighbours lay over a macro. Such cells now start at the nearest edge of
  the macro's keep-out.
- The clock buffers and ties had nets of their own names, which the final
  Verilog cannot hold, so the frozen check could not read it.
- The decode reused the APB address ports' own nets, which sign-off's port
  buffer check failed (17 ports), and shift mode missed setup by 1.90 ns
  from ``core_rst_n`` to ``pslverr``, which the ECO round had not repaired.
- Repair moved 474 start and fill cells to make room for its buffers, 18 of
  them logic cells (frozen placement failed). Start cells and fill are now
  locked during repair.
- An APB address buffer ended with nine loads (the patch's four added to
  its five), which sign-off's fanout check failed; such nets now keep the
  added loads behind one buffer.

Frozen check and goals
----------------------

::

    PASS  frozen   6 of 6 items passed
    cells_added 871, cells_removed 11, cells_resized 0, cells_moved 0,
    nets_rerouted 1467

Pins, pin order, outline and ports are unchanged, and no start cell is moved
or resized. The 11 placement changes are the gates removed as dead logic,
which the configuration lists under ``except`` with their reason. The fill
cells that were taken out are not counted. Both size goals are met:
871 cells added (at most 900) and 1,467 nets rerouted (at most 1,500).

Sign-off and own checks of the ECO level
----------------------------------------

In the clean clone of commit ``e331c40`` (``runs/release_1.1.rst``), the ECO
round gave the same layout, 871 cells added. The whole run with
``--record`` passed 31 checks, DRC with the kit's extra rules among them
(102 minutes), and wrote the level's 17 figures to ``runs/signoff.csv``
(excerpt in ``nse_top_eco_signoff.txt``):

- slack: setup +0.093 ns, hold +0.090 ns over both modes and three corners;
- frozen: pins, pin order, outline, ports and placement unchanged but for the
  11 removed gates; cells_added 871, cells_moved 0, nets_rerouted 1,467;
- goals: all six pass; power 119.8 mW, static IR drop 1.27 mV;
- equiv and rtl against the resynthesized patched RTL, LVS, gate-level
  simulation, coverage and mutants (26 of 30, 17 of 20 control) pass.

The own checks on the same layout pass: the four-state reset check on the
patched RTL and on the ECO netlist; the scan check through all 20 chains,
chain 18 at 2,355 flops; and flat timing of the tile's and the ECO top's
signed-off netlists and parasitics, setup +0.099 ns and hold +0.174 ns at
the slow corner, setup +1.693 ns and hold +0.074 ns at the fast one, CORDIC
A +0.464 ns and B +0.379 ns in each of the four tiles. The ECO top's
hand-off views (``make views-eco``) pass the pin check (274 ports) and the
timing check (6 mode and corner cases, 34 port groups, within 0.020 ns).
