Release 1.4: timing at 6.667 ns
================================

Release 1.4 closes both levels at a core_clk of 6.667 ns. Before any
change we timed release 1.2's routed layouts at the new period, then
synthesized and placed both levels at 6.667 ns with release 1.3's RTL and
read the same path groups again. Every figure below is setup slack at the
slow corner, with scan flops, clock gates, 5% OCV and 0.225 ns of setup
uncertainty in, on parasitics extracted and scaled as sign-off scales them.
``scripts/path_groups.tcl`` gives the worst path of each group and
``scripts/loop_path.tcl`` traces the CORDIC loops stage by stage (sta, one
corner).

Release 1.2 at 6.667 ns
-----------------------

Release 1.2's tile (sign-off's netlist and slow parasitics of its whole
run) and release 1.3's top, with nothing changed but the period:

======================= ============ ==========================================
Path group              slack ns     worst path
======================= ============ ==========================================
CORDIC A loop           -0.449       ``u_cordic_phase.y[19]`` to ``y[18]``
CORDIC B loop           -0.390       ``u_cordic_angle.y[11]`` to ``y[10]``
phase rotator stages    -0.465       ``input_select[1]`` to stage 0 ``out_v[19]``
theta rotator stages    -0.479       ``phase_gain_v[1]`` to stage 0 ``out_x_im[19]``
gain correction         -0.454       theta stage 4 to ``theta_gain[3][17]``
tile outputs            +0.262       ``solve_pair`` to ``out_solve_pair``
top, own worst          -0.227       ``operand_a[10]`` to ``k2_high[23]`` (projection)
east inputs             +0.308       ``bf_req_beam[5]`` to ``req_beam[5]``
east outputs            +0.407       ``bf_wt_data[11]`` to its pin
tiles to top            +0.153       ``u_tile1/out_pair_xp[16]`` to the matrix feeder
======================= ============ ==========================================

CORDIC A binds among the loops, as the review had it (DR-39). Its worst path
starts 0.955 ns after the edge on ``y[19]`` and takes 6.535 ns of data
through 32 cells: the flop, an inverter and a buffer to the first shift
select, an XNOR for the direction, then two carry chains of AOI, OAI and
NAND cells, each ending in an XNOR for the sum, and the final OAI into
``y[18]``. The tile's groups were all 7% short of the period, the top's
own logic 3%, and the east port already had its registers at the pins.

Synthesized and placed at 6.667 ns
----------------------------------

Synthesis at 6.667 ns maps the same RTL to faster structures (21,080 cells,
269,558 um2, against 20,292 cells and 261,699 um2 for the same RTL at
7.5 ns). After placement the
router's own timer read the tile at +0.094 ns worst and the loops at
+0.250 and +0.286 ns. Routed, with release 1.2's pins (``e08506b``):

======================= ============ ============ ==================================
Path group              release 1.2  at 6.667 ns  worst path at 6.667 ns
======================= ============ ============ ==================================
CORDIC A loop           -0.449       +0.307       ``x[17]`` to ``x[7]``
CORDIC B loop           -0.390       +0.350       ``y[19]`` to ``x[9]``
phase rotator stages    -0.465       +0.309       stage 1 ``out_v[12]`` to stage 2
theta rotator stages    -0.479       +0.298       ``phase_gain_v[2]`` to stage 0
gain correction         -0.454       +0.374       phase stage 4 to ``phase_gain_v[19]``
tile outputs            +0.262       +0.231       ``out_xp[24]`` to its pin
tile inputs             +2.008       +2.044       ``in_pivot_valid`` to a slot gate
top, own worst          -0.227       +0.246       ``pivot_apq[17]`` to ``sum_cd[16]``
east inputs             +0.308       +0.273       ``bf_req_beam[4]`` to ``req_beam[4]``
east outputs            +0.407       +0.503       ``bf_wt_data[61]`` to its pin
west inputs             +0.957       +1.101       ``up_valid`` to the port's clock gate
BIST inputs             +0.653       +1.675       ``bist_start`` to ``u_bist.pin``
tiles to top            +0.153       +0.272       ``u_tile3/out_pair_xp[16]`` to the feeder
top to tiles            +1.592       +1.321       ``pivot_app[15]`` to ``u_tile3``
SRAM read data          +1.393       +1.183       ``u_mb5`` ``A_DOUT[17]`` to ``rdata[17]``
======================= ============ ============ ==================================

CORDIC A's worst path now takes 5.768 ns of data from 0.991 ns after the
edge, through 32 cells, 0.767 ns less than release 1.2's: the carry chains
are built of two-input AOI and NOR cells with a few of drive 2 in place of
the three-input NAND and A21O cells, and the direction XNOR drives one
level less. No group stays more than 5% short, so the RTL keeps release
1.3's structure: two micro-rotations a cycle in each CORDIC, no logic moved
across registers and no stage added.

Port budgets
------------

The east port keeps 4.875 ns outside, so its registers have 1.792 ns
inside. They sit at their pins (``u_weight_port``), and their paths have
+0.27 to +0.50 ns at 6.667 ns. The tile's budgets follow from the top's
paths:

- The tile's functional outputs leave within 0.8 ns of the mean clock
  arrival (5.642 ns outside at 6.667 ns). The top's paths from the tile
  outputs to the feeders then keep +0.272 ns, the tightest of the top's
  tile paths, and the tile's own output paths +0.231 ns.
- The inputs keep 3.0 ns outside, 3.442 ns inside at 6.667 ns. The top's
  paths into the tiles keep +1.321 ns and the tile's input paths +2.044 ns,
  so neither side needs a tighter budget.

The same budgets in nanoseconds serve the 7.5 ns grade, where each side has
0.833 ns more.
