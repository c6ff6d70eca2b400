Hand-off views
==============

Chip integration receives one folder a level, ``build/handoff/nse_tile`` and
``build/handoff/nse_top``, written by ``make views`` from the final layouts.
We checked that the written SDCs time like the flow's constraints, that the
pins of every view are the netlist's ports, and how closely the Liberty
models follow flat timing.

What was run
------------

From the project root, on two threads, on the layouts of commit 8f88d0a
(the tile as signed off, the top built on the tile's views from the slow
and fast corners' parasitics)::

    make views
    make views-check

======================= ======= ===============================================
Target                  Time    Work
======================= ======= ===============================================
``views-tile``          24 s    copies, extraction, two SDCs
``views-top``           63 s    copies, extraction, two SDCs
``views-check-pins``    1 s     both levels
``views-check-timing``  38 s    24 timing sessions
``views-check-model``   about   four sessions, the top's flat one the longest
                        1 min
======================= ======= ===============================================

Contents
--------

========================= ==================================================== =========================
File                      Source                                               Writer
========================= ==================================================== =========================
``LEVEL.gds``             the flow's GDS (the top's refers to the tile and     copy
                          SRAMs)
``LEVEL.def``             final DEF, written before the flow's extraction      copy
``LEVEL.lef``             ``views_final`` (tile), ``views`` (top)              copy
``LEVEL_CORNER.lib``      slow, typ and fast models from the same folders      copy
``LEVEL.v``               the DEF, without fill, taps and decap                ``handoff_extract.tcl``
``LEVEL_CORNER.spef``     the DEF, slow with maximum C, fast with minimum C    ``handoff_extract.tcl``
``LEVEL_MODE_CORNER.sdc`` the flow's SDC, func and shift, at each corner        ``handoff_sdc.tcl``
``LEVEL_MODE.sdc``        the slow corner's file of the mode                   copy
========================= ==================================================== =========================

The DEF is handed off too, since the checks below read it, and because a new
run of the flow cannot then mix two layouts in one folder.

Parasitics
~~~~~~~~~~

Sign-off extracts afresh with OpenROAD and the kit's rules
(``rcx_patterns.rules``, model 0) and scales every capacitance by 1.12 for
the slow corner and 0.88 for the fast one, keeping the resistance. We do the
same with OpenROAD's own extraction and ``adjust_rc``. On both levels our
typical SPEF is equal to sign-off's, apart from the date line, and our
netlist of the tile is equal to the one that sign-off writes. The sign-off
run's folders are therefore not needed.

Constraints
~~~~~~~~~~~

``handoff_sdc.tcl`` reads the flow's SDC with one corner loaded, writes the
constraints as the timer holds them and groups the port commands.
The files source nothing and read no variable. Each port budget keeps its
``-reference_pin``, naming the register that the flow's SDC picks at that
corner. A comment gives that register's arrival and the mean, for example
on the top at the slow corner::

    # core_clk budgets count from u_mb1.rdata[49]$_DFF_P_/CLK, the register nearest the mean
    # clock arrival at the slow corner, on nse_top.def with the parasitics of this hand-off:
    # 2.448 ns (mean 2.448) slow.

We kept the register rather than writing the arrivals into the delays,
because one figure cannot serve every corner. A copy of the tile's SDCs with
the slow corner's 0.931 ns added to the input delays and taken from the
output delays, and no reference pin, read the fast corner's hold as
-0.399 ns against +0.056 ns, a false miss of 0.525 ns on the input paths.

Results
-------

Worst slack in ns, flow's SDC / hand-off SDC of the same mode and corner,
on the hand-off DEF and SPEF, one corner a session. Port columns take only
paths that start or end at a port. The last column is the largest
difference of the four.

======== ===== ====== ================= =============== ================= =============== =========
Level    Mode  Corner Setup             Hold            Port setup        Port hold       Diff (ps)
======== ===== ====== ================= =============== ================= =============== =========
nse_tile func  slow   +0.297 / +0.297   +0.210 / +0.210 +1.550 / +1.550   +0.210 / +0.210 0.0
nse_tile func  typ    +2.606 / +2.606   +0.116 / +0.116 +2.606 / +2.606   +0.116 / +0.116 0.0
nse_tile func  fast   +3.205 / +3.205   +0.056 / +0.056 +3.205 / +3.205   +0.056 / +0.056 0.0
nse_tile shift slow   +21.050 / +21.050 +0.210 / +0.210 +21.050 / +21.050 +0.210 / +0.210 0.0
nse_tile shift typ    +22.105 / +22.105 +0.116 / +0.116 +22.105 / +22.105 +0.116 / +0.116 0.0
nse_tile shift fast   +22.706 / +22.706 +0.056 / +0.056 +22.706 / +22.706 +0.056 / +0.056 0.0
nse_top  func  slow   +0.092 / +0.092   +0.174 / +0.174 +0.286 / +0.286   +0.315 / +0.315 0.0
nse_top  func  typ    +1.224 / +1.224   +0.141 / +0.141 +1.224 / +1.224   +0.186 / +0.186 0.0
nse_top  func  fast   +1.663 / +1.663   +0.088 / +0.088 +1.663 / +1.663   +0.109 / +0.109 0.0
nse_top  shift slow   +1.002 / +1.002   +0.174 / +0.174 +1.002 / +1.002   +0.315 / +0.315 0.0
nse_top  shift typ    +3.411 / +3.411   +0.141 / +0.141 +3.411 / +3.411   +0.186 / +0.186 0.0
nse_top  shift fast   +4.764 / +4.764   +0.088 / +0.088 +4.764 / +4.764   +0.109 / +0.109 0.0
======== ===== ====== ================= =============== ================= =============== =========

The check allows 20 ps, and every case agrees to 0.1 ps. The flow's SDC
lets the sign-off helper pick, at each corner, the register nearest the
mean clock arrival as the reference of its port budgets, and the budgets of
a port path also depend on how much of the tree that reference shares with
the port's own register, through the clock reconvergence credit. A single
file a mode therefore cannot match every corner. Two earlier forms were
tried on this layout:

- one file a mode with the register picked over all three corners
  (``u_engine.u_projection.wb_req[3]``): it arrives at the mean but shares
  a branch with the east port's registers, and the top's func SDC gave
  ``bf_wt_data[54]`` a required time of 4.89 ns against the flow's
  4.77 ns at the slow corner, 0.114 ns too lenient;
- one file a mode with the slow corner's register (``u_mb1.rdata[49]``):
  exact at the slow corner, hold at the fast corner within 6 ps, and port
  setup at the typical and fast corners 25 to 76 ps tighter than the
  flow's.

The hand-off now holds one file a mode and corner, each written with that
corner's reference, and the mode's plain file is the slow corner's, exact
where setup binds and conservative elsewhere.

Every port of both levels is a pin of the LEF and of all three Liberty
files, with the same direction: 213 on the tile (142 in) and 274 on the top
(151 in). VDD and VSS are supply pins of both LEFs.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A few port paths were timed through each level's slow Liberty model and
flat from the hand-off netlists and slow SPEF, with port delays counted from
the clock port and the flow's 5% derates applied to both, as the level that
reads a model applies its own. The figure is the setup time at an input and
the clock-to-output time at an output. The check allows 3% of the period,
and both levels pass.

============== ======== ======================================= ========= ========== ========== ==========
Port           Clock    Register (flat)                         Flat (ns) Model (ns) Error (ns) Of period
============== ======== ======================================= ========= ========== ========== ==========
up_valid       core_clk u_upload.u_port_gate.u_gate/GATE        -0.024    -0.164     -0.139     -1.9%
up_data[0]     core_clk u_upload.in_data[0]$_DFF_P_/D           -0.786    -0.903     -0.117     -1.6%
bf_req_beam[0] core_clk u_weight_port.req_beam[0]$_DFF_P_/D     -1.305    -1.394     -0.089     -1.2%
bist_start     core_clk u_bist.pin$_DFF_PP0_/D                  -0.740    -0.898     -0.159     -2.1%
up_ready       core_clk u_upload.up_ready$_DFF_PP0_/Q           4.535     4.386      -0.149     -2.0%
bf_wt_data[0]  core_clk u_weight_port.bf_wt_data[0]$_DFF_PP0_/Q 3.507     3.357      -0.150     -2.0%
bist_done      core_clk u_bist.done$_DFFE_PP0P_/Q               4.960     4.816      -0.145     -1.9%
apb_psel       apb_clk  u_apb_regs.u_config_gate.u_gate/GATE    1.357     1.401      +0.043     +0.2%
apb_pwdata[0]  apb_clk  u_apb_regs.u_config_gate.u_gate/GATE    2.303     2.380      +0.076     +0.4%
apb_paddr[2]   apb_clk  u_apb_regs.u_config_gate.u_gate/GATE    2.629     2.684      +0.055     +0.3%
apb_prdata[0]  apb_clk  u_apb_regs.prdata[0]$_DFF_PP0_/Q        1.579     1.453      -0.126     -0.6%
irq            apb_clk  u_apb_regs.irq$_DFF_PP0_/Q              1.617     1.490      -0.126     -0.6%
============== ======== ======================================= ========= ========== ========== ==========

The tile's six port paths agree within 1 ps. The first run of this check,
on views written from the flow's nominal extraction and compared without
derates on the model side, failed on the top's three core_clk outputs by
0.51 to 0.66 ns (6.8% to 8.8% of the period). Two causes were found and
fixed: the views now come from the slow and fast corners' own parasitics
(``extract_corners`` in ``tools/flow.mk``), and the model, whose
clock-to-output arcs carry no derate while its setup arcs do, is read with
the derate applied as any reader applies it. About 0.11 ns of that first
gap was never traced; what is left now is up to 2.1% of the period.

Checks seen to fail
-------------------

- Timing: the tile's func SDC with the input budget cut from 3.0 to 2.5 ns
  failed by 0.500 ns in every corner. Note that the whole-design slack at
  the slow corner did not move, only the port setup did. The copy with
  single figures in place of the reference register failed by 0.525 ns.
- Timing, on the files by mode and corner: the tile's func slow SDC with
  the input budget raised from 3.0 to 3.5 ns failed by 0.500 ns. The same
  file with the output budget raised by 0.5 ns passed, since the outputs
  keep 3.1 ns of slack and the check compares the worst port slack only: a
  budget changed on a port group that does not bind is not seen.
- Timing: hand-off parasitics from an older DEF than the one timed stopped
  the session (``2489 drivers are annotated in part``).
- Pins: a tile LEF without ``scan_out[3]`` and a typical Liberty with
  ``in_pivot_valid`` as an output were both reported. A missing Liberty
  file failed too.
- Views: ``views-top`` stopped on a LEF older than the final DEF.
- Model: the top's outputs on the first views, above.

Not compared
------------

- The GDS is copied as the flow wrote it. Its cells and the LEF's outline
  were not compared, and the tile and SRAM GDS that it refers to are not in
  the top's folder.
- Liberty at the typical and fast corners was not compared with flat timing,
  and no hold arcs were compared.
- Exceptions of the top's SDC (crossings and resets) were checked only
  through the worst slack, not path by path.
- The slow and fast SPEF follow sign-off's scaling by construction; only
  the typical one was compared with sign-off's file.
