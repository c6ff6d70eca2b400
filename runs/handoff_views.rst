Hand-off views
==============

Chip integration receives one folder a level, ``build/handoff/nse_tile`` and
``build/handoff/nse_top``, written by ``make views`` from the final layouts.
We checked that the written SDCs time like the flow's constraints, that the
pins of every view are the netlist's ports, and how closely the Liberty
models follow flat timing.

What was run
------------

From the project root, on four threads, on the release-1.0 layouts in
``build/`` with the working tree at commit 534bd0b (the tile as signed off,
the top built on the tile's views from the slow and fast corners'
parasitics)::

    make views THREADS=4
    make views-check THREADS=4

======================= ======= ===============================================
Target                  Time    Work
======================= ======= ===============================================
``views-tile``          12 s    copies, extraction, six SDCs
``views-top``           65 s    copies, extraction, six SDCs
``views-check-pins``    1 s     both levels
``views-check-timing``  31 s    24 timing sessions
``views-check-model``   63 s    four sessions, the top's flat one the longest
======================= ======= ===============================================

``make views-check`` passed in 1 min 37 s. The pins, the model errors and
the whole design's slack are the same as on the layouts of commit 8f88d0a,
where these checks were first run.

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

Each level, mode and corner is timed on the hand-off DEF and SPEF, one
corner a session, once with the flow's SDC and once with the hand-off SDC.
The check compares the worst setup and hold slack of the whole design and
the slack of every port (see Port groups and Port by port below), and each
figure must agree within 20 ps. The table gives the worst slack of each group
with the flow's SDC in ns, and the largest difference from the hand-off SDC
in the row. It is the func mode of the generated
``build/handoff/work/slack_table.rst``, whose shift rows agree to 0.0 ps as
well.

======== ===== ========== === ======== ========== ======= ======= ========= ====== ====== =========
Level    Mode  Group      Dir Clock    Setup slow typ     fast    Hold slow typ    fast   Diff (ps)
======== ===== ========== === ======== ========== ======= ======= ========= ====== ====== =========
nse_tile func  (design)                +0.297     +2.606  +3.205  +0.210    +0.116 +0.056 0.0
nse_tile func  scan_en    in  -        none       none    none    none      none   none   0.0
nse_tile func  test_mode  in  -        none       none    none    none      none   none   0.0
nse_tile func  core_rst_n in  core_clk +1.550     +2.606  +3.205  +0.412    +0.226 +0.129 0.0
nse_tile func  in_*       in  core_clk +3.010     +3.498  +3.773  +0.230    +0.125 +0.059 0.0
nse_tile func  out_*      out core_clk +3.038     +3.533  +3.825  +0.453    +0.254 +0.152 0.0
nse_tile func  scan_*     in  core_clk +3.628     +3.871  +4.013  +0.210    +0.116 +0.056 0.0
nse_tile func  scan_*     out core_clk +3.503     +3.795  +3.964  +0.411    +0.234 +0.135 0.0
nse_top  func  (design)                +0.092     +1.224  +1.663  +0.174    +0.141 +0.088 0.0
nse_top  func  scan_en    in  -        none       none    none    none      none   none   0.0
nse_top  func  test_mode  in  -        none       none    none    none      none   none   0.0
nse_top  func  \*_rst_n   in  apb_clk  +6.039     +6.579  +6.895  none      none   none   0.0
nse_top  func  \*_rst_n   in  core_clk +4.174     +5.400  +6.101  none      none   none   0.0
nse_top  func  up_*       in  core_clk +1.729     +2.738  +3.294  +0.315    +0.186 +0.109 0.0
nse_top  func  up_*       out core_clk +2.112     +3.001  +3.498  +1.367    +0.750 +0.437 0.0
nse_top  func  bf_*       in  core_clk +1.067     +1.594  +1.885  +0.542    +0.289 +0.151 0.0
nse_top  func  bf_*       out core_clk +0.286     +1.224  +1.663  +0.475    +0.337 +0.168 0.0
nse_top  func  bist_*     in  core_clk +2.443     +3.174  +3.596  +0.967    +0.538 +0.307 0.0
nse_top  func  bist_*     out core_clk +1.687     +2.726  +3.307  +1.564    +0.877 +0.531 0.0
nse_top  func  apb_p*     in  apb_clk  +6.676     +8.264  +9.165  +0.435    +0.232 +0.125 0.0
nse_top  func  apb_p*     out apb_clk  +9.885     +10.214 +10.418 +0.505    +0.281 +0.163 0.0
nse_top  func  irq        out apb_clk  +9.966     +10.260 +10.445 +0.627    +0.326 +0.191 0.0
nse_top  func  scan_*     in  apb_clk  +10.262    +10.894 +11.237 +1.005    +0.545 +0.314 0.0
nse_top  func  scan_*     in  core_clk +1.954     +2.930  +3.452  +0.393    +0.214 +0.119 0.0
nse_top  func  scan_*     out apb_clk  +9.254     +10.244 +10.812 +1.971    +1.143 +0.713 0.0
nse_top  func  scan_*     out core_clk +1.457     +2.625  +3.277  +0.922    +0.497 +0.288 0.0
======== ===== ========== === ======== ========== ======= ======= ========= ====== ====== =========

Every figure agrees to 0.1 ps. The flow's SDC lets the sign-off helper
pick, at each corner, the register nearest the mean clock arrival as the
reference of its port budgets, and the budgets of a port path also depend
on how much of the tree that reference shares with the port's own register,
through the clock reconvergence credit. A single file a mode therefore
cannot match every corner. Two earlier forms were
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

Port groups
~~~~~~~~~~~

The first form of the timing check compared only the worst slack over all
port paths. On the tile that is the recovery check of ``core_rst_n``
(+1.550 ns at the slow corner in func), so a budget changed on any group
with more slack went unseen. A copy of the tile's func slow SDC with the
output budget raised by 0.5 ns passed that check.

The check now times every group of ports below by direction and by the
clock of the port's budget, and compares the worst setup and hold slack of
each. A port joins the first pattern that it matches, clock sources join
none, and a port outside every group stops the timing session. The groups
follow the port prefixes of ``flow/constraints/*.sdc`` and the port budgets
of ``signoff/*.toml``.

======== ====================================================================
Level    Groups, in the order they are matched
======== ====================================================================
nse_tile ``scan_en``, ``test_mode``, ``core_rst_n``, ``in_*``, ``out_*``,
         ``scan_*``
nse_top  ``scan_en``, ``test_mode``, ``*_rst_n``, ``up_*``, ``bf_*``,
         ``bist_*``, ``apb_p*``, ``irq``, ``scan_*``
======== ====================================================================

A group with no constrained path is written as ``none`` and noted in the
check's output, and it must be so with both SDCs. The test controls are
held by case analysis in both modes and are the only such groups. The
top's resets have no hold figure, because its SDC checks no hold from them.
Its ``scan_*`` and ``*_rst_n`` groups come out once for each clock, since
``scan_in[19]``, ``scan_out[19]`` and ``apb_rst_n`` are timed on apb_clk.
The check fails on a line it cannot read, on a group reported with one SDC
only, and on a figure that one SDC constrains and the other does not.

We repeated the raised output budget on a copy under ``build/``, pointing
the check at it with ``HANDOFF_CHECK_SDC_DIR``::

    mkdir -p build/handoff/work/bad_sdc/nse_tile
    cp build/handoff/nse_tile/nse_tile_*_*.sdc build/handoff/work/bad_sdc/nse_tile/
    sed -i 's/^set_output_delay 3\.000000 \(-clock .* -max \)/set_output_delay 3.500000 \1/' \
        build/handoff/work/bad_sdc/nse_tile/nse_tile_func_slow.sdc
    make views-check-timing HANDOFF_CHECK_LEVELS=nse_tile \
        HANDOFF_CHECK_SDC_DIR=build/handoff/work/bad_sdc THREADS=4

It failed in 7 s with::

    HANDOFF TIMING FAIL nse_tile func slow out_* out core_clk setup: flow's +3.038 (out_pair_xq[26]), hand-off +2.538 (out_pair_xq[26]), 0.500 ns apart
    HANDOFF TIMING FAIL nse_tile func slow scan_* out core_clk setup: flow's +3.503 (scan_out[0]), hand-off +3.003 (scan_out[0]), 0.500 ns apart

Both output groups moved, because the hand-off SDC sets every output budget
of the tile in one command. The whole design's setup slack stayed at
+0.297 ns. The clean check that followed passed::

    HANDOFF TIMING PASS: 12 mode and corner cases, 48 port groups by mode, within 0.020 ns

=============================== ======================================= ========
Check on the raised output copy Compared at func slow (flow / hand-off) Result
=============================== ======================================= ========
worst port slack (earlier form) +1.550 / +1.550 (``core_rst_n``)        passed
worst slack of each port group  ``out_*`` +3.038 / +2.538,              failed
                                ``scan_*`` out +3.503 / +3.003
=============================== ======================================= ========

Port by port
~~~~~~~~~~~~

The check by group still compared only the worst port of each group, so a
budget changed on a port that does not bind its group went unseen. The
timing session now prints the setup and hold slack of every port by mode,
corner and budget clock, together with the port's group, and the comparison
holds each of these figures to the same 20 ps. A port or a figure that only
one SDC reports fails as before. Faults are printed once for each group,
clock and check, with the number of ports that fail and the worst of them.
The table by group is kept, with the largest difference of any port in the
group, and a second table lists the largest port differences. The run takes
as long as before, because each port was already searched alone.

We ran the new check on release 1.1's tile, built by ``make release-1.1``
in ``build/releases/1.1`` (commit ``e331c40``). The views were written into
a build folder of their own from that work tree's layout, views and SDC,
since the main line's tile SDC has changed since release 1.1::

    R=build/releases/1.1
    V="BUILD_DIR=build/views-1.1 HANDOFF_CHECK_LEVELS=nse_tile THREADS=4 \
       TILE_RESULTS=$PWD/$R/build/nse_tile/results/ihp-sg13g2/nse_tile/base \
       TILE_FINAL_VIEWS=$R/build/nse_tile/views_final TILE_SDC=$R/flow/constraints/nse_tile.sdc"
    make views-tile $V
    make views-check-pins views-check-timing $V

The views took about 10 s and both checks passed in 6 s, with the same table by
group as above::

    PINS PASS nse_tile: 213 ports (142 in, 71 out) agree in the LEF and the slow, typ, fast Liberty
    HANDOFF TIMING PASS: 6 mode and corner cases, 212 ports, 2520 port figures within 0.020 ns, largest difference 0.0 ps

For the bad input we raised the output budget of ``out_pair_valid`` alone
from 3.0 to 3.2 ns in a copy of the func slow SDC. The port has +3.305 ns of
setup slack there, against +3.038 ns at ``out_pair_xq[26]``, the worst of
``out_*``, so the raised port still does not bind its group::

    H=build/views-1.1/handoff
    mkdir -p $H/work/bad_sdc/nse_tile
    cp $H/nse_tile/nse_tile_*_*.sdc $H/work/bad_sdc/nse_tile/
    F=$H/work/bad_sdc/nse_tile/nse_tile_func_slow.sdc
    grep -o '^set_output_delay 3\.000000 .* -max -add_delay -reference_pin \[get_pins {[^}]*}\]' $F \
        | sed 's/^set_output_delay 3\.000000/set_output_delay 3.200000/; s/$/ [get_ports {out_pair_valid}]/' >> $F
    make views-check-timing $V HANDOFF_CHECK_SDC_DIR=$H/work/bad_sdc

The check by group, run on the same files with the scripts of the previous
commit, passed with ``out_*`` at +3.038 ns for both SDCs. The new check
failed in 5 s, and its table of differences held that one figure::

    HANDOFF TIMING FAIL nse_tile func slow out_* out core_clk setup: 1 of 67 ports more than 0.020 ns apart, worst out_pair_valid: flow's +3.305, hand-off +3.105, 0.200 ns apart

=============================== ======================================= ========
Check on the raised port copy   Compared at func slow (flow / hand-off) Result
=============================== ======================================= ========
worst slack of each port group  ``out_*`` +3.038 / +3.038               passed
slack of each port              ``out_pair_valid`` +3.305 / +3.105      failed
=============================== ======================================= ========

Slack files edited by hand also failed, with a port dropped with one SDC, a
hold figure dropped with one SDC, a port under another clock and a line cut
short. The top was not run with the new check, and ``views-check-model`` was
not run on these views.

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
  the input budget raised from 3.0 to 3.5 ns failed by 0.500 ns. With the
  output budget raised by 0.5 ns instead, the check by port group failed on
  both output groups (see Port groups).
- Timing, port by port: release 1.1's tile with the output budget of
  ``out_pair_valid`` alone raised by 0.2 ns failed by 0.200 ns on that port,
  where the check by group passed (see Port by port).
- Timing: with ``scan_*`` left out of the tile's groups, the session stopped
  (``port scan_in[0] is in no group of HANDOFF_PORT_GROUPS``). Slack files
  edited by hand, with a line cut short, a group dropped with one SDC, a
  group with no path with one SDC, a group under another clock and a whole
  design line missing, each failed the comparison.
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
- The check port by port has run on the tile only. The top was last
  compared by group, on release 1.1's ECO top.
- The crossings of the top's SDC were checked only through the whole
  design's worst slack, and the resets by port, not path by path.
- The slow and fast SPEF follow sign-off's scaling by construction; only
  the typical one was compared with sign-off's file.

Release 1.2: the top's input drivers
------------------------------------

On release 1.2's layout (commit ``86c5c92``) ``views-check-model`` failed at
the top's ``bist_start``: the model's setup time read -0.114 ns against
+0.180 ns flat, 3.9% of the period. The top's model was written from an SDC
with ``sg13g2_buf_4`` drivers on every input and compared without a driver,
while the flat design got one. The timing model leaves a data input's
driver out of its arcs: ``bist_start``'s pin carries 0.22 pF of wire to its
first buffer, and the driver's delay into it, 0.314 ns, stood only on the
flat side. The clock port's driver, which the model does count into every
arc, made the clock-to-output arcs read up to 0.054 ns low in the same
way. This is also where the untraced 0.11 ns of the first model check
(Models against flat timing) came from.

The top's views are now written without drivers, as the tile's are, and
the check gives both designs the same driver on every input, as a reader of
the model gives its pins (``38e12ab``). On the same layout, and identically
in the release run of ``eebd9f0`` (``release_1.2.rst``):

============== ======== ========= ========== ========== ==========
Port           Clock    Flat (ns) Model (ns) Error (ns) Of period
============== ======== ========= ========== ========== ==========
up_valid       core_clk -0.128    -0.113     +0.016     +0.2%
up_data[0]     core_clk -1.287    -1.260     +0.027     +0.4%
bf_req_beam[0] core_clk -1.402    -1.377     +0.025     +0.3%
bist_start     core_clk 0.180     0.217      +0.037     +0.5%
up_ready       core_clk 4.193     4.196      +0.003     +0.0%
bf_wt_data[0]  core_clk 3.424     3.428      +0.004     +0.0%
bist_done      core_clk 4.358     4.361      +0.003     +0.0%
apb_psel       apb_clk  2.075     2.073      -0.002     -0.0%
apb_pwdata[0]  apb_clk  2.858     2.855      -0.003     -0.0%
apb_paddr[2]   apb_clk  3.129     3.130      +0.001     +0.0%
apb_prdata[0]  apb_clk  1.692     1.700      +0.008     +0.0%
irq            apb_clk  1.735     1.743      +0.008     +0.0%
============== ======== ========= ========== ========== ==========

Every error is now at most 0.5% of the period, and on the setup side the
model reads a little more than flat timing. The tile's check, whose views
and flat design both have no driver, is unchanged (within 1 ps).
