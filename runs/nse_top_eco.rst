Release 1.1 ECO of the routed top
=================================

Release 1.1 adds the sweep-energy registers to release 1.0's routed top as a
functional ECO. The start is release 1.0's ``5_route.odb`` of the top, built
from this checkout by ``make top-final``. The figures below are from
``make eco-final THREADS=8`` on commit ``bcf8094``'s files with the names of
the clock-buffer and tie nets made distinct from their cells, and from
``signoff run signoff/nse_top_eco.toml --only frozen,goals`` on its result.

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

Repair then runs with every start cell and untouched net held by dont_touch,
then incremental global routing, detailed routing, antenna repair and fill.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Worst setup, global route (ns)  -4.29        +0.82
Worst hold, global route (ns)   +0.06        +0.14
Cells added                     738 (patch)  1,183
Detailed-route violations       812          0
Antenna violations              0            0
=============================== ============ ============

Frozen check and goals
----------------------

::

    FAIL  frozen   4 of 5 items passed
          fail placement: 41 changes: _21680_ (was 1065.12 2097.9 MX, is 1065.6 2097.9 MX),
          _21715_ (removed), ...
    fail cells_added: 1183 (at most 900)
    fail cells_moved: 14 (at most 0)
    fail nets_rerouted: 2018 (at most 1500)

Pins, pin order, outline and ports are unchanged, and no start cell is
resized. The 41 placement changes are the 27 removed gates and 14 start
cells moved by 0.5 to 12 um. The fill cells that were taken out are not
counted. All three goals are missed and stand in ``signoff/pending``:

- Cells added: the patch adds 738 cells and repair about 445 more, mostly
  buffers on the 69 nets that cross between the two register groups (about
  2.3 mm) and on the compare.
- Nets rerouted: the repair buffers split the long nets, and the router
  moves neighbours of the touched nets.
- Cells moved: the moved cells keep their masters, and the step that moves
  them (the legalization after repair or the antenna repair) has not been
  found yet.

Not run yet
-----------

The whole sign-off of the ECO level, the own checks on its layout (flat
timing, the scan check at the new chain length, the four-state reset
check), its hand-off views and the release record.
