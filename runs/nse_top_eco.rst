Release 1.1 ECO of the routed top
=================================

Release 1.1 adds the sweep-energy registers to release 1.0's routed top as a
functional ECO. The start is release 1.0's ``5_route.odb`` of the top, built
from this checkout by ``make top-final``. The figures below are from
``make eco-final THREADS=8`` and ``signoff run signoff/nse_top_eco.toml
--only slack,electrical,frozen,goals`` on the files of the commit that adds
this record.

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
- Routed gates left without loads are removed (27).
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
adds 558 gates (with the flops, ties, clock gates and clock buffers, 738
cells) and removes 27. The new compare was first built as a 32-stage
ripple, which missed the period by 10.5 ns once placed; a bound of 3.0 ns on
it for the ECO's synthesis (``flow/constraints/nse_top_eco.sdc``) took its
depth from 34 to 13 gates.

The ECO round
-------------

``flow/nse_top/eco.tcl`` clears fill in 10 um bins round every added cell,
applies the patch, places the new registers in two groups (the running
record beside the energy accumulator, the published values beside the
response register) and their logic at the mean of its neighbours, and
legalizes with every start cell locked. The two clock gates take their clock
from the tree nets of the accumulator's and the response register's own
gates (one and two loads before), and their registers hang on 22 buffers in
clusters of eight. The new scan flops join chain 18 at the links nearest
each group, which grows from 2,217 to 2,355 flops.

Repair then runs with every start cell and untouched net held by dont_touch
and every start cell and fill cell locked, then incremental global routing,
detailed routing, antenna repair and fill. Setup is repaired in both modes,
since in shift mode ``test_mode`` passes the reset pins to the new APB
decode, and hold in both.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Worst setup, global route (ns)  -4.50        +0.79
Worst hold, global route (ns)   +0.14        +0.14
Cells added                     738 (patch)  1,330
Start cells moved               0            0
Detailed-route violations       812          0
Antenna violations              0            0
=============================== ============ ============

Sign-off's timing on the result (``--only slack,electrical``) passes in both
modes at the three corners: setup +0.089 ns, hold +0.094 ns, and slew,
capacitance, fanout and port buffers clean.

What failed on the way
----------------------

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
  locked during repair, which took the cells added from 1,275 to 1,330.

Frozen check and goals
----------------------

::

    OPEN  frozen   4 of 5 items passed
          fail placement: 11 changes: _21715_ (removed), _41217_ (removed), ...
    fail cells_added: 1330 (at most 900)
    fail nets_rerouted: 2098 (at most 1500)
    cells_moved: 0 (at most 0)

Pins, pin order, outline and ports are unchanged, and no start cell is moved
or resized. The 11 placement changes are the gates removed as dead logic,
which the configuration now lists under ``except`` with their reason. The
fill cells that were taken out are not counted. Two goals are missed and
stand in ``signoff/pending``:

- Cells added: the patch adds 738 cells and repair 592 more, mostly buffers
  on the 69 nets that cross between the two register groups (about 2.3 mm),
  on the compare and on the rebuilt APB decode.
- Nets rerouted: the repair buffers split the long nets, and the router
  moves neighbours of the touched nets.

Own checks on the ECO layout
----------------------------

On ``build/eco/final/nse_top.v`` with the tile's signed-off netlist:

- the four-state reset check passes on the patched RTL and on the netlist;
- the scan check shifts through all 20 chains, chain 18 at 2,355 flops. With
  the chain's length given as 2,354 it fails: ``scan chain 18: FAIL, 2354
  flops expected, the pattern comes out after 2355``.

Sign-off checks of the ECO level
--------------------------------

``signoff run signoff/nse_top_eco.toml --only lock,design,bench,equiv,rtl,
structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals`` on the same layout passed 24 checks and left goals open::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      5 of 5 items passed
    OPEN  goals        4 of 6 items passed
    figures: power_mw=119.93 setup_slack_ns=0.088623 hold_slack_ns=0.094419
    SIGNOFF PARTIAL nse_top_eco (not signed off): 24 passed; open: goals;
      not run: coverage, mutants, gatesim, size, drc, lvs, rebuilt, faults, record

A second part, ``--only size,lvs,gatesim,coverage,mutants``, passed all
five: LVS 12 of 12 items (19 minutes), gate-level simulation 22 of 22,
mutants and coverage. A third part, ``--only drc`` from a scratch copy of the configuration with
``[decks] extra_rules = false``, passed in about 21 minutes; sign-off notes
that the kit's extra rules and density were not checked then. DRC with the
extra rules, as the configuration asks, ``rebuilt``, ``faults`` and
``record`` have not run on the ECO level.

Flat timing of the tile's and the ECO top's signed-off netlists and
parasitics (``make flat-timing`` with the ECO's files) passes: setup
+0.095 ns and hold +0.174 ns at the slow corner, setup +1.693 ns and hold
+0.075 ns at the fast one, CORDIC A +0.464 ns and B +0.379 ns in each of the
four tiles, as in release 1.0. The hand-off views of the ECO top
(``make views-eco``) pass the pin check (274 ports) and the timing check
(6 mode and corner cases, 34 port groups, every one within 0.020 ns).

Not run yet
-----------

A whole sign-off run of the ECO level with ``--record``, and with it the
kit's DRC with its extra rules, and the release record. The checks of the
last paragraph ran as parts, not as one whole run.
