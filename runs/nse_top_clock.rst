Top level, clock tree and repair in both modes
==============================================

The top's clock tree was built on the placement of ``nse_top_channels.rst``,
with the tile's routed views, whose timing model gives a ``core_clk``
insertion of 0.81 ns at the slow corner. The trial before it had 889 ps of
skew at 1.34 to 2.23 ns of latency, a clock-gate enable 0.455 ns short, and a
setup repair that took itself back (RSZ-9930).

Settings
--------

- Leaves of at most 8 sinks (``CTS_CLUSTER_SIZE``), the Liberty fanout
  limit.
- No ``CTS_BUF_DISTANCE``. The router's tree builder spaces its own trunk
  buffers; at 150 um it built 33 to 48 levels and 2.48 to 3.70 ns of latency,
  against 6 to 17 levels and 1.40 to 2.71 ns without, on the same placement.
- ``HOLD_SLACK_MARGIN`` 0.15 ns: the SRAM inputs need 0.1 ns, and at 0.1
  the routed top kept none of it at the slow corner. ``SETUP_SLACK_MARGIN``
  0.4 ns (see below).
- ``cts.tcl`` reads the SDC again with the tree built, repairs shift mode for
  setup, then func mode for setup and hold. ``shift_repair.tcl`` does the
  same on the global routes after the flow's own repair.

Shift mode
----------

In shift mode ``test_mode`` passes ``core_rst_n`` straight to the reset tree,
and the port's 7.5 ns bound then covers the whole tree, not only the path to
the synchronizer. The flow repairs func mode only, so the first routed top
missed shift setup::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_wb5.ren$_DFF_P_
      6    0.244    0.771    0.739    6.259 ^ load_slew12382/X (sg13g2_buf_2)
                                    -0.890   slack (VIOLATED)

A shift repair that could also size cells down broke func mode (down to
-5.79 ns after the tree), since every path has 40 ns there. It now only
sizes up and buffers, rebuilding no logic, and func is repaired after it. A shift hold repair
with the clocks left ideal put nine delay cells on each ``bf_req_beam``
input and cost func 4.5 ns; hold is left to func mode, which times the scan
inputs of the chains too.

Results
-------

=================================== ========= ========= ========= =========
Stage                               func      func      shift     shift
                                    setup     hold      setup     hold
=================================== ========= ========= ========= =========
clock tree, placement parasitics    +0.48     +0.15
global route                        +0.93     +0.15
final, flow's extraction            +0.522    +0.048    +1.432    +0.048
=================================== ========= ========= ========= =========

Setup is at the slow corner and hold at the fast one; the slow corner's hold
is +0.016 ns in both modes. ``core_clk`` has 1,983 buffers on 8 to 17
levels, 1.22 to 2.37 ns of latency, a largest slew of 87 ps at a register
and 269 mm of wire; ``apb_clk`` has 52 buffers, 0.68 to 0.70 ns. The spread
includes the tiles' clock pins, which the tree reaches 0.81 ns early to
balance the tile's own insertion. Every SRAM meets its capture flops on the
last buffer above them (``SRAM branch`` lines of the tree's log). The
clock-gate enable that failed in the trial (``u_core_regs.active_set`` to
``u_wb0.u_request_gate``) is no longer among the ten worst paths.

Sign-off's first timing run on a routed top (``--only slack,electrical``)
found func setup at the slow corner 0.034 ns short, where the flow's own
extraction read +0.224 ns. The setup margin went from 0 to 0.4 ns for that.
The electrical check passed all 19 items, with no SRAM ``A_DOUT`` pin over
its capacitance limit, so no ``[[timing.macro_pin]]`` entry was needed.

SRAM clock taps and their branch (release 1.6)
----------------------------------------------

Release 1.5's record of the compact derivative said that ``u_mb4``'s clock
pin and its capture flops met only at the root of the tree, 17 buffers above
the flops, while the other 19 SRAMs shared a leaf with theirs. Both figures
came from a report in ``cts.tcl`` that was wrong: at the wrapper's read clock
gate it followed the first input pin, GATE, into the ``read_pending`` logic
instead of CLK up the tree, and where it found no shared buffer its search
gave -1, which ``max(0, -1)`` printed as 0.

``flow/nse_top/sram_branches.tcl`` now finds the read-capture flops by
connectivity (the flops in the SRAM's wrapper that its A_DOUT pins reach
through buffers, 64 for every SRAM) and follows a clock net up through
buffers and through a clock gate's CLK pin. Read that way, release 1.5's
clock-tree databases show:

=================== ================================== =================================
Layout              Clock pin off its flops' branch    Meets its flops only at the root
=================== ================================== =================================
``nse_top``         u_eb1, u_eb2, u_eb3, u_mb2, u_wb3  u_eb1, u_eb2 (at
                                                       ``clknet_1_0_0_core_clk``)
``nse_top_wide``    u_eb0, u_mb4, u_wb2, u_wb3, u_wb6  none (u_mb4 two levels below it)
=================== ================================== =================================

No SRAM shared a leaf with its flops in either layout. The hold walk of
``sram_clock.tcl`` moves each pin up from its own leaf, and where the tree
builder had put that leaf on another branch the walk never met the flops'
branch.

Fix
~~~

- ``sram_clock.tcl`` keeps its hold walk. Where the walk ends off the
  read-capture flops' branch, or a pin that needs no move sits on a leaf
  off it, the tap is taken from that branch instead: from the flops' own
  leaf up, the first net of the same polarity with fewer than eight loads,
  below the root, whose earlier edge covers the hold need.
- ``check_sram_branches.tcl`` runs in the clock-tree stage after the taps
  and fails it when an SRAM's clock pin is off its flops' branch or meets
  them only at the root (the port's net and the single buffers after it,
  down to the first split). It prints one ``SRAM branch:`` line a SRAM.

On release 1.5's saved clock-tree databases the check fails both layouts
(exit 1)::

    Error: check_sram_branches.tcl, 61 check_sram_branches.tcl: u_eb1.u_macro meets its read-capture flops only at the root (clknet_1_0_0_core_clk); u_eb2.u_macro meets its read-capture flops only at the root (clknet_1_0_0_core_clk); u_eb3.u_macro's clock pin is off its read-capture flops' branch; ...
    Error: check_sram_branches.tcl, 61 check_sram_branches.tcl: u_eb0.u_macro's clock pin is off its read-capture flops' branch; u_mb4.u_macro's clock pin is off its read-capture flops' branch; ...

On release 1.6's layouts every SRAM's pin hangs on its flops' branch, four to
eight buffers below the root, and the stage passes on all three tops::

    SRAM branch check: all 20 SRAMs hang on their read-capture flops' branch below the root.
    SRAM branch check: all 16 SRAMs hang on their read-capture flops' branch below the root.

The change moves taps on both of release 1.4's layouts, so their final DEFs
differ from release 1.5's. Both were laid out again from synthesis, which
their netlist needed anyway (the weight banks now stand in the generate
scope ``g_wb256``). The figures of each layout are in ``runs/release_1.6.rst``.
