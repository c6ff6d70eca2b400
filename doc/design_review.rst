Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported faults with a failing case each. The plan was fixed as below;
the fixes are now part of the specification. A second set of cases was found
later by reading the plan and the requirements, and is at the end of the
table (R2-1 to R2-4).

The results of the tests and runs named in the tables are listed at the end.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Q1.15 storage of the working matrix overflows for legal inputs,
       whose eigenvalues reach about 22. A = 0.5 a a^H with unit-magnitude
       a has lambda = 8, and A'pp saturates in the first step; the null
       toward the protected direction is only -2.6 dB deep.
     - high
     - Pass 1 of step 0 divides the loaded matrix by 2^s (rounded to
       nearest even), s programmed 0 to 5, 5 after reset; thresholds are in
       scaled units.
     - Model float check, case lambda = 8; top bench run workload
       (lambda_max of 8 or more).
   * - DR-2
     - Banks chosen by row index put both rows of 24 of the 120 pairs in one
       matrix bank; stalls push the update to about 39,600 cycles.
     - high
     - Storage by slot of the current step, for rows and columns, with the
       bank rotated by slot; every pass pattern hits four different banks
       each cycle (specification, Matrix layout).
     - RTL assertion in the bank selection that no bank sees two requests in
       a cycle; goal update_cycles.
   * - DR-3
     - The phase was stated two ways with opposite signs; with the wrong one
       the off-diagonal norm grows.
     - medium
     - One definition: D = diag(1, e^{-i phi}), the operation turns x_q by
       +phi, the phase CORDIC uses CORDIC A's directions inverted.
     - Model float check; tile bench vectors with pivots in all four
       quadrants and on both axes.
   * - DR-4
     - An upload armed during an update starts right after the swap into
       the set that the last burst is still reading; a single-port bank
       gets a read and a write in one cycle.
     - medium
     - After a swap up_ready stays low until the last burst from the set
       taken off the port has been read.
     - Top bench run upload (request in the cycle before completion with an
       armed upload).
   * - DR-5
     - core_rst_n at beam 64 of a projection resets the active-set bit, and
       the port can serve raw weights; bist_start during traffic overwrites
       the active banks.
     - high
     - A valid bit per weight set, cleared by core reset, BIST and
       when START is accepted, set at completion; BIST only while idle.
     - Top bench runs core_reset and bist.
   * - DR-6
     - Event toggles reset by their own domain only raise a false irq when
       the other domain alone is reset.
     - high
     - Both ends of every handshake and event toggle are cleared by either
       reset.
     - Top bench runs apb_reset and core_reset (irq checked).
   * - DR-7
     - A start accepted after 512 of 1,024 upload words projects a mixed
       set, and the rest of the upload lands in the live set.
     - medium
     - Start refused without a complete upload (see also R2-2); arming
       refused during an update; target fixed at arming.
     - Top bench run upload.
   * - DR-8
     - An odd CORDIC_STEPS misses the angle-solve bound (N = 15 gives 19
       cycles against 18.75).
     - high
     - N is 14, 16 or 18, checked at elaboration; latency N + 2.
     - Tile bench run latency; goal angle_latency_scaled.
   * - DR-9
     - CORDIC B's three-term loop takes about 7.4 ns of X1 cells at the slow
       corner, against 6.9 ns for cells and wire.
     - high
     - Both loops budgeted at about 6.0 ns of cells (one-hot shift selects
       decoded a cycle ahead, one XOR after the late operand).
     - Both loops timed alone after the first synthesis; placed timing of
       the tile; flat timing of all four instances.
   * - DR-10
     - SRAM stacks with 40 um channels fail global route; with 80 um
       channels two stacks do not fit.
     - medium
     - 80 um channels and three stacks of at most about 1,000 um.
     - Global route of the top, no overflow in the SRAM channels.
   * - DR-11
     - CORDIC B's input with its gain reaches about 15.5; a shared Q-format
       overflows.
     - medium
     - CORDIC B works in Q5.15, the others in Q3.17.
     - Tile bench vectors with full-scale pivots.
   * - DR-12
     - A maximum rank of 5 to 7 overruns the budget and the alpha buffer;
       alpha reaches 5.66 and saturates as Q1.15.
     - medium
     - Ranks above 4 refused; alpha is Q4.12.
     - Top bench run rank_cap; workload beams with large alpha.
   * - DR-13
     - apb_rst_n during the configuration copy mixes old and default bits.
     - medium
     - The configuration travels with the start request in holding
       registers that no reset clears.
     - Top bench run apb_reset (reset in each cycle of a start transfer).
   * - DR-14
     - An asynchronous core reset during a pass-2 write can move A_ADDR or
       A_WEN inside the macro's hold window and write into the loaded
       matrix.
     - medium
     - Both resets are synchronized for assertion too, and the SRAM request
       registers take the reset synchronously (see R2-1).
     - Top bench run core_reset (reset during pass 2, loaded matrix read
       back).
   * - DR-15
     - Metal5 runs the same way as the tile's Metal1 rails, so a sparse
       Metal5 strap reaches only the rail under it.
     - medium
     - A Metal5 strap over every rail.
     - Tile grid and IR checks.
   * - DR-16
     - The 64x64 macro's Metal4 supply stripes cover only parts of its
       height; a uniform Metal5 pitch can miss them.
     - medium
     - A Metal5 grid for each macro.
     - Top macros and grid checks.
   * - DR-17
     - SRAM read capture leaves about 1.1 to 1.2 ns, not 1.5.
     - medium
     - Capture flops beside the pins, on the macro's clock branch.
     - Slow-corner setup of every bank read after the clock tree.
   * - DR-18
     - With two or three micro-rotations per rotator stage the drain is 20
       to 25 cycles and the update 33,300 to 35,700 cycles.
     - medium
     - Angle solves start as pivots come from pass 2, rows written in order
       of new slot; the eigenvector pass fills the gaps between passes.
     - Model schedule estimate; goal update_cycles.
   * - DR-19
     - Without sign handling theta reaches 90 degrees when A_pp < A_qq.
     - low
     - CORDIC B's inputs are negated when A_pp < A_qq.
     - Tile bench vectors with A_pp < A_qq.
   * - DR-20
     - Energy taken from CORDIC A's magnitude carries its gain squared.
     - low
     - The energy is the exact sum of squared pivot parts, in units of
       2^-30, without CORDIC gain.
     - Top bench run threshold (just above and just below a sweep's
       energy).
   * - R2-1
     - core_rst_n falling just before an edge during a pass-2 write clears
       the address logic asynchronously while the SRAM request registers
       sample it, so working data is written into the loaded matrix.
       Simulation and static timing both miss it.
     - high
     - Reset assertion is synchronized in its own clock domain, so the
       whole domain, SRAM request registers included, enters reset on one
       clock edge.
     - Top bench run core_reset; the crossings check holds the raw reset to
       its synchronizer.
   * - R2-2
     - A second upload armed after a complete one, 500 words, then start:
       the start is accepted and projects a mixture; BIST after an upload
       likewise publishes test patterns.
     - high
     - An upload-complete flag, set by word 1,024, cleared by arming, BIST,
       when START is accepted and by core reset; start needs it set and no
       upload armed.
     - Top bench run upload.
   * - R2-3
     - apb_rst_n as the core copies the configuration launches an update
       with default or mixed settings; a window write can hit a wrong
       address.
     - medium
     - Request, address, data and configuration are held in registers that
       no reset clears while the request is pending.
     - Top bench run apb_reset.
   * - R2-4
     - No rule covered APB memory-window accesses while the engine uses the
       SRAMs; each unit could assume a different rule.
     - medium
     - Window accesses return pslverr during an update or BIST, without
       touching a bank; weight-window reads wait for a free bank cycle.
     - Top bench run windows.

Review of the revised plan
--------------------------

The plan was revised before the RTL: storage in slot order with pairs (2k,
2k+1) and a fixed round-robin permutation, pass 2 as a column rotation by
conjugation instead of transposed writes, the eigenvector matrix V instead of
W = V^H, new bank layouts, the energy without CORDIC gain, resets synchronized
for assertion, and the configuration held with the start request. The revised
plan went through the same review, by a reviewer with only the requirements
and the plan, who also rebuilt the arithmetic from the text. The ordering, the
conjugation identity, the CORDIC ranges (CORDIC B peaks at 506,921 of
524,287), the accumulator widths, every bank pattern, the east latency and
the reset lengths held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - RV-1
     - The plan had no floorplan, grid or clock plan, so area, pins, the
       channel rule and the outline could not be checked.
     - high
     - Section Floorplan, power and clock added, sized from the macros'
       LEFs and the estimates.
     - Placement of both levels; floorplan check in CI.
   * - RV-2
     - Pass 2 writing rows in plain slot order gives tile 3 both pivots four
       cycles apart; local pair 1 waits for CORDIC A and is done 22 cycles
       after its input register, against 20.
     - medium
     - Rows are written in the order 0, 1, 4, 5, 8, 9, 12, 13, 2, 3, ...,
       so local pair 1 comes 16 cycles after local pair 0.
     - Top bench (update_cycles); tile bench run latency.
   * - RV-3
     - BIST while an upload is armed left it armed; the rest of the upload
       then completed it over BIST residue, and a start was accepted.
     - medium
     - BIST disarms the upload.
     - Top bench run upload.
   * - RV-4
     - A weight-window read waits without bound while beam requests come
       every cycle, because bank 0 is read every cycle.
     - medium
     - The bound was stated wrongly; the wait ends when the requests stop.
     - Top bench run windows.
   * - RV-5
     - A core reset during a window write returns pslverr although the
       element may have been written.
     - medium
     - Stated as order free.
     - None needed; the outcome table states it.
   * - RV-6
     - A zero pivot with A_pp = A_qq gives theta = 99.9 degrees, not at most
       45.
     - low
     - The claim now excludes such pivots; the rotation stays exact for that
       block.
     - Tile bench vectors (zero pivot).
   * - RV-7
     - Several colliding requests had no stated outcome (write-1-to-clear
       against an event, bist_start as a level, re-arming mid-stream, the
       swap edge).
     - low
     - Each is in the outcome table; bist_start acts on its rising edge.
     - Top bench runs upload, bist and port.
   * - RV-8
     - A refused START can reload the holding registers during an update.
     - low
     - The core copies the configuration when it accepts START.
     - Top bench run apb_reset.
   * - RV-9
     - The latency from the reset pins to the ports was not given.
     - low
     - Given in cycles of each clock in the interface.
     - Top bench run core_reset.
   * - RV-10
     - The step table left the eigenvector pass two cycles short.
     - low
     - Table corrected to about 134 cycles a step, 33,800 an update.
     - Model schedule estimate; goal update_cycles.

Release 1.1
-----------

The plan for release 1.1, sweep-energy telemetry made as a functional ECO of
release 1.0's routed top, was reviewed against the requirements in one pass,
by reading and arithmetic. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-21
     - One clock gate opened only by the result load also clocks the running
       minimum, which then never sees sweeps 1 to 8 and is never cleared at
       START; with T = 0 and sweep energies 9000, 700, 240, 230, 235, 238,
       241, 239 it must give 230 at sweep 4. One gate would also drive about
       100 flops at both ends of the die, against a fanout limit of eight.
     - high
     - One gate for the last-energy and running-minimum group, enabled at
       the energy compare and at START, and one for the published group,
       enabled by the result load, each beside its flops, with gated nets
       buffered to eight.
     - Patched top bench runs workload (minimum in sweep 5 of 8, then a
       second update) and telemetry; scan check through chain 18; sign-off
       clocks and electrical checks of the ECO level.
   * - DR-22
     - No register held the last sweep's energy, so LAST_ENERGY read the
       accumulator at the result load, about 17,600 cycles after the last
       sweep of an update that stops at sweep 3. Loaded a cycle late, the
       running minimum misses the last sweep of every converged update.
     - high
     - A last-energy register, loaded with the running minimum in the cycle
       and under the condition of the stop compare.
     - Patched top bench runs threshold (thresh_above, thresh_below and
       early_stop, which stops at sweep 3 and is then projected).
   * - DR-23
     - MIN_SWEEP of 1 to 8 needs four bits, so it and CONVERGED do not fit
       RESULT bits 11:8, and an offset code collides with reading 0 before
       the first update.
     - low
     - MIN_SWEEP in bits 11:8, CONVERGED in bit 12.
     - Patched top bench run telemetry (late_minimum, eight sweeps with the
       minimum in sweep 8, and late_converged).
   * - DR-24
     - A pipeline register added in the layout alone is in no RTL, so
       equivalence fails and the cells-added goal is missed.
     - low
     - Every register of the ECO is in the patched RTL; a stage that timing
       needs goes into the patch, model and bench first.
     - The patch rounds of ``make eco-patch`` prove the patched connectivity
       equal to the patched synthesis; sign-off equiv and rtl of the ECO
       level.

Review of release 1.0
---------------------

Release 1.0 was reviewed after its sign-off. These findings are work for a
later release that may change every layer. The frozen base of release 1.1
does not change for them, except the last, which is a check of ours.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - RR-1
     - The tile's output ports are driven over long wires inside the tile.
       At the slow corner output1558/X drives 155 fF with a 0.98 ns slew,
       and the top's worst path starts at a tile output
       (u_tile2/out_pair_xp[25] to the vector feeder, +0.093 ns).
     - medium
     - None in release 1.1, whose tile is frozen. Output buffers at the
       tile's edge belong to the next tile layout.
     - Top sign-off slack; flat timing.
   * - RR-2
     - The flow's parasitics read the slow corner up to 0.49 ns kinder than
       sign-off's maximum RC, so the top repairs to a 0.6 ns setup margin,
       which costs area, power and overflow.
     - medium
     - None in release 1.1. Sign-off's maximum RC is the kit's nominal
       extraction with capacitance times 1.12, which the flow can apply
       itself in a later layout.
     - Top sign-off slack against the flow's final report.
   * - RR-3
     - The top has no spare cells, so no metal-only ECO is possible on it.
     - low
     - None in release 1.1, which adds cells in place of fill.
     - None yet.
   * - RR-4
     - The top's core_clk chains hold about 2,217 flops against the tile's
       395, and set the shift time, about 89 us a pattern at 25 MHz.
       Release 1.1 lengthens chain 18 to 2,355.
     - low
     - None in release 1.1. A later layout can split the top's chains.
     - Scan check of both levels.
   * - RR-5
     - The hand-off timing check compared only the worst port slack, so a
       budget changed on a port group that does not bind went unseen.
     - medium
     - The check compares the worst slack of every port group by mode and
       corner.
     - ``make views-check``, seen to fail on a raised output budget of the
       tile, which does not bind (``runs/handoff_views.rst``).

Release 1.2
-----------

The plan for release 1.2, an all-layer respin of both levels for area and
power with release 1.1's function, was reviewed against the requirements in
one pass, by reading and arithmetic on the run records and the kit's
Liberty. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-25
     - Metal5 straps in the top core run the same way as the Metal1 rails, so
       they feed nothing that the TopMetal1 via stacks do not. Through the
       374 um strip between the tiles and the SRAM stacks (about 780 Metal5
       tracks) each strap takes about six tracks, and seven of release 1.1's
       13 overflowing edges lie there, one or two tracks short.
     - high
     - No Metal5 straps in the top core. The SRAM grids and the tiles carry
       the grid's Metal5 level; the specification gives the reason with the
       IR figure. One global route with core straps records their cost.
     - Global route after the clock tree with no overflow; sign-off grid
       and ir; the recorded global route with core straps.
   * - DR-26
     - A buffer moved to each tile output pin leaves the 155 fF wire on the
       output register (sdfrbp_1), whose clock to output goes from about
       1.12 to 1.37 ns at the slow corner; the top's worst path (tile output
       to the vector feeder, +0.093 ns) falls to about -0.15 ns while the
       tile's own flow sees about 2.9 ns of slack on its outputs.
     - high
     - The tile's output budget is set from the top's need: every
       functional output within 0.8 ns of the mean clock arrival at the slow
       corner (output delay 6.475 ns), which keeps the output registers by
       their pins.
     - Tile sign-off slack with the new output budget; top sign-off slack
       and flat timing on the tile-output paths.
   * - DR-27
     - The 0.15 ns hold margin serves the SRAM inputs, which need 0.1 ns
       after the clock tree. A margin derived from the flow-to-sign-off gap
       (0.05 ns or less) leaves them 0.05 to 0.08 ns negative and sign-off's
       hold check fails. The area estimate had also counted the hold
       buffers.
     - medium
     - The hold margin stays at 0.15 ns until a routed run shows every SRAM
       input at +0.1 ns with less; hold buffers are reduced only at their
       cause. The area target is set at 775,000 um2 without them.
     - Sign-off hold at both corners; a run record of the SRAM input hold
       slack.
   * - DR-28
     - Top flops stitched ahead of a tile's scan_in make that tile input a
       functional flop's output where the RTL has a free port; equivalence
       compares macro inputs in functional mode, so equiv and rtl fail on up
       to 16 pins.
     - medium
     - Each tile chain is followed by its top segment: tile scan_out, then
       the top's flops, then scan_out[k].
     - Sign-off equiv and rtl at the top; the CI scan check holds the order;
       scan shift through all 20 chains.
   * - DR-29
     - 1% of release 1.1's 47,022 placed top cells is 470, not 300, and one
       cluster covers at most 0.32 mm2 within 400 um of routed distance, so
       the top's logic needs about 27 clusters, not 20.
     - low
     - About 450 top spare cells in about 28 clusters of 15 to 17, within
       400 um of routed distance of every logic cell.
     - The spare-cell check (count, mix, spacing) and sign-off structure,
       equiv and LVS with the spares in.

Release 1.3
-----------

The plan for release 1.3, the SWEEP_LIMIT interrupt as a metal-only ECO of
release 1.2's routed top on its spare cells, was reviewed in one pass by
working its cases through release 1.2's RTL, its final DEF and the kit's
Liberty. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-30
     - The flag's copy, loaded at the result load from the sweep flag, goes
       into a cluster beside the energy record's sweep logic, about 3 mm
       from the APB register file. Its output net is about 0.55 pF on
       Metal3 (0.61 pF at sign-off's 1.12), against 0.3 pF for the spare
       flop's Q and a buf_1 and 0.6 pF for a buf_2, and with Metal5 and
       every other net held it must cross the feeder strip on Metal3 alone.
     - high
     - The copy is loaded from the published CONVERGED at the edge where
       the update's event toggles, in the cluster nearest its inputs and
       the register files; the placement is confirmed from release 1.2's
       DEF first.
     - Sign-off capacitance, slew and timing on the ECO top; the ECO record
       gives the copy's cluster and its net lengths.
   * - DR-31
     - The new bits reset by the link reset: a core reset after an update
       that stopped at the sweep limit clears SWEEP_LIMIT and leaves
       UPDATE_DONE set.
     - medium
     - Both bits are reset by the reset of IRQ_STATUS and IRQ_ENABLE bits 0
       to 2, never by the link reset.
     - Top bench: a core reset alone after a sweep-limit update, both bits
       read.
   * - DR-32
     - A spare flop clocked from a gated apb_clk leaf (the read-data gate's)
       clocks only on an APB response and misses the event pulse. A spare
       buffer added as a leaf breaks the clock_tree keep. A branch of 300
       to 400 um adds 55 to 75 fF and delays every sink of that leaf.
     - medium
     - The APB bits take the ungated leaf of IRQ_STATUS bits 0 to 2, the
       copy an ungated core_clk leaf; an added buffer is listed under the
       frozen exceptions; every path of a chosen leaf is timed.
     - Top bench event tests on the ECO netlist; sign-off frozen and
       timing.
   * - DR-33
     - Copying whole fan-in cones puts the APB decode and the response
       multiplexer (dozens of gates) into the patch. A read-data term gated
       by the write strobe alone returns resp_rdata[3] OR SWEEP_LIMIT when
       a core wait ends with paddr at 0x00C, where the RTL returns
       resp_rdata[3], so equivalence fails.
     - medium
     - A difference patch whose terms are gated by the RTL's own conditions
       for bits 0 to 2 (write strobe, read select, end of a core wait).
     - Sign-off equiv and rtl on the ECO top.
   * - DR-34
     - The spare script set dont_touch on the spares, their ties and tie
       nets, which stops every connection change on them.
     - low
     - The ECO clears dont_touch on the used spares and the tie nets they
       leave, and sets it again on the rest.
     - The ECO stage's log; sign-off structure and LVS.
   * - DR-35
     - "Every release 1.2 target still met" holds no overflow after the
       tree, which release 1.2 missed and the plan keeps open.
     - low
     - Every target that release 1.2 met is still met, and its open items
       stay as listed.
     - The README table and the pending list of release 1.3.
   * - DR-36
     - Reserved bits ignore writes, so an earlier driver may write all ones
       to IRQ_ENABLE. On release 1.3 that enables SWEEP_LIMIT, and a handler
       that clears only the bits it knows leaves irq high.
     - low
     - Reserved bits are to be written as 0; the interface and the
       integration notes name the case.
     - Top bench: an all-ones write to IRQ_ENABLE, then a sweep-limit
       update.

Release 1.4
-----------

The plan for release 1.4, the 150 MHz speed grade as an all-layer respin of
both levels with release 1.3's function, the same outlines, pins and macro
places, was reviewed before the respin. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-37
     - The top bench starts its updates on a common phase of ``core_clk``
       and ``apb_clk``. At 6.667 ns three core periods cannot equal one
       20 ns ``apb_clk`` period in whole picoseconds, so the alignment
       falls back to the next edge and the phase slips by a few
       picoseconds a cycle. An update whose cycle count changes, as with
       one more stage on the path from the tiles to the feeders (about 240
       cycles), can then move the edges of ``irq`` and fail the
       sweep_limit run's comparison of its updates, and the bench is
       locked.
     - medium
     - No stage is added at either level. The ports see release 1.3's
       cycles, and the update count at each period stays release 1.3's
       (32,160 at 7.5 ns, 32,159 at 6.667 ns). The locked bench passes at
       6.667 ns on release 1.3's RTL, so it repeats while that behaviour
       is kept. A run that fails only from the phase is listed with its
       trace.
     - The locked top bench, its sweep_limit run included, at 6.667 and
       7.5 ns on the RTL and on the routed netlists: sign-off's bench and
       gatesim checks in the whole runs of both grades; the update cycles
       at each period in the run record of release 1.4.
   * - DR-38
     - Port budgets taken as 65% of the period would leave the beamformer
       4.334 ns outside at 6.667 ns in place of 4.875 ns, although its
       fan-out to 16 lanes runs on the same wires at either clock. 0.541 ns
       of the 0.833 ns would then be taken outside the engine, where
       neither level's sign-off looks.
     - medium
     - Every port keeps its outside delay in nanoseconds (east 4.875 ns,
       west and BIST 3.0 ns, APB 9.0 ns). The engine takes the whole
       0.833 ns at the east port, 1.792 ns inside, with the east port's
       registers at their pins. The grade's locked limits carry these
       budgets.
     - Sign-off's sdc and slack checks of ``nse_top_150``; the port paths
       in the run record of release 1.4.
   * - DR-39
     - The plan's table of release 1.2's slacks had the loops the wrong
       way round. Release 1.2 has CORDIC A at +0.384 ns and B at
       +0.443 ns, so A binds at 6.667 ns (about -0.45 ns), and the traced
       path of 6.54 ns that the plan quoted was release 1.0's CORDIC B.
     - low
     - Table corrected. The loop work is sized on CORDIC A, whose release
       1.2 path is traced with sign-off's parasitics before the work
       starts.
     - Flat timing with each tile's loop slack at 6.667 and 7.5 ns; the
       trace of CORDIC A's release 1.2 path at 6.667 ns with sign-off's
       parasitics.
   * - DR-40
     - The power goals did not follow the rule the plan gave for them, and
       the tile was allowed 2.5% more power but 6% more area. A tile at its
       area goal, with power in proportion, draws about 18.0 mW at
       133.33 MHz against a goal of 17.8 mW.
     - low
     - Goals from release 1.2's measured power, with each level's area
       allowance as its sizing allowance, scaled by the frequency: the tile
       18.0 and 20.3 mW, the top with four tiles 114.7 and 129.0 mW. The top
       of each grade counts its tiles from the tile's run at that grade.
     - Sign-off's power and goals checks in all four configurations.
   * - DR-41
     - The plan kept every cycle count and also let the top add a stage,
       which contradict each other: one stage on the path from the tiles to
       the feeders adds about 240 cycles to an update.
     - low
     - Resolved with DR-37: no stage at either level. Logic may move across
       the existing registers where the ports see the same cycles.
     - As DR-37.

Release 1.5
-----------

The plan for release 1.5, a second layout of the top in a 2:1 outline
within 4,000 x 2,000 um with release 1.4's netlist, tiles and grades, was
reviewed before the layout. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-42
     - A first table put EB0-EB1 in the westmost stack and the projection
       by the weight stacks, 1.9 to 2.7 mm apart. The projection's operand
       registers load eigenvector words through a word select, an element
       select, a saturating negate and a 17-bit add in one cycle, and were
       the top's worst own endpoints at 6.667 ns (+0.246 ns) with the banks
       within about 0.9 mm.
     - high
     - The eigenvector banks share a stack with MB6-MB7 next to the
       projection region, which lies between them and the weight stacks.
     - Sign-off setup of ``nse_top_wide_150``; the derivative's
       path-group table at placement, before and after the post-route
       repair (``runs/nse_top_wide.rst``).
   * - DR-43
     - Four stacks above the strip leave 816 um of width for the corridors
       that take 20 channel ends down to the strip, since the macros close
       Metal1 to Metal4; release 1.4 needed more and still overflowed at a
       strap column and at tile 0's corner.
     - high
     - MB0-MB5 stand beside the tile row at the west, their channels
       opening toward tile 0 and the strip; the three upper stacks share
       1,600.8 um. Corridor widths come from the global routes.
     - Global-route overflow after the tree on the derivative with the
       congestion markers in its run record; detailed routing clean;
       sign-off's routing and antenna checks.
   * - DR-44
     - The tile-to-feeder paths read +0.034 ns before the post-route repair
       on release 1.4's layout and -0.066 ns in one of three chain orders;
       the derivative's tiles are no nearer to the farthest write
       registers.
     - medium
     - The plan starts from +0.034 ns: the paths are given at placement,
       before and after the post-route repair, and the repair stays a
       scripted stage of the derivative's flow.
     - The derivative's path-group table; sign-off setup at 6.667 ns; flat
       timing.
   * - DR-45
     - The requirements give the top about 1.5:1 and the floorplan check
       held the die to 1.5, so a 2:1 layout of the same module failed it,
       and the plan did not say which requirement holds.
     - medium
     - The 2:1 outline within 4,000 x 2,000 um is the derivative's own
       requirement, locked for ``nse_top_wide`` only; ``nse_top`` keeps
       1.5:1, and each level's floorplan check holds its own aspect.
     - The floorplan check of each level in CI, seen to fail with the other
       level's targets; the locked die width, height and area goals.
   * - DR-46
     - The feeders, crossbar, bank selection and scheduler (about 260,000
       um2) were planned under the matrix stacks in about 950 x 377 um, a
       local density of about 0.72, where release 1.0's bank logic at 0.60
       clustered at the channel ends and overflowed.
     - medium
     - The feeders spread along the whole strip over the four tiles, with
       the write logic at the mouths of the matrix channels.
     - The derivative's placement in its run record; global-route
       overflow.
   * - DR-47
     - "2% of the IR-drop limit" reads as 0.72 mV, which release 1.4's
       1.06 mV would fail; and the SRAM capture path loses 0.83 ns at
       6.667 ns, not 0.3 ns.
     - low
     - 2% of the supply (24 mV) is the top's share of the 3% limit; the
       SRAM capture path has 0.83 ns less at 6.667 ns than at 7.5 ns, and
       release 1.4 measured +1.183 ns there.
     - Sign-off's ir check of the derivative; the SRAM read-data path
       group at 6.667 ns.

Release 1.6
-----------

The plan for release 1.6, a memory derivative of the top (``nse_top_wb512``)
with each weight set in two 512x64 macros, 16 SRAMs in all, at 133.33 MHz
only, was reviewed before the RTL. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-48
     - The power goal of 114.7 mW was kept on the ground that weight
       accesses are few. Sign-off's power window is the bench's sustained
       workload, which streams the active set at one weight read a cycle
       (about 33,000 reads, beside 5,120 projection reads and 2,048
       writes). A read of the 512x64 macro costs 68.90 pJ against 49.63 pJ
       (39% more), so the stream adds about 2.57 mW and the rest 0.53 mW,
       less about 0.3 mW for four fewer wrappers: about 115.2 mW against
       release 1.4's measured 112.42 mW, over the goal.
     - medium
     - The derivative is synthesized and laid out at 7.5 ns, its only
       grade. Its power goal is 117.5 mW, release 1.4's 114.7 mW and the
       macros' 2.8 mW on the workload, with the reason beside it. The
       integration notes state the trade of power for area.
     - Sign-off's power and goals of ``nse_top_wb512``; the power by cell
       class in the release checks.
   * - DR-49
     - The plan let the bench learn the variant from the design's
       parameter. Sign-off runs the bench on netlists, which carry no
       parameters, and forbids overriding parameters or reaching inside
       the design. The bench instantiates ``nse_top`` and holds BIST to
       28,281 cycles, which the derivative's 28,257 fails by 24, and it
       already has the twelve runs that sign-off allows.
     - medium
     - The derivative's design file gives the bench a define that selects
       the module under test and the expected ID, BIST length and bank
       numbering. The bench reads the ID over APB and fails on one that
       does not match the define. Every run runs on the derivative.
     - Sign-off bench, gatesim and mutants of ``nse_top_wb512``; the bench
       seen to fail once with the main top's expected values on the
       derivative.
   * - DR-50
     - The plan said the projection reads a beam in two cycles and writes
       it in two, and allowed the update to grow to about 32,700 cycles.
       The projection reads one word every second cycle and writes one
       every 2r cycles, reads on even and writes on odd cycles, so the
       bank count never enters its schedule. Its only meeting of two reads,
       at rank 1, falls on the two banks of the set. A bound of 32,700
       cycles would let a regression of 540 cycles through.
     - low
     - Only the projection's bank index and address change. The derivative
       is held to release 1.4's 32,160 cycles at 7.5 ns exactly, with a
       rank-1 update among its runs.
     - Sign-off bench (workload) and goals of ``nse_top_wb512``; a rank-1
       update in the derivative's runs.
   * - DR-51
     - The derivative's wrapper puts a level into every flat name
       (``u_core.u_tile0``). The flat timing script listed ``u_tile0`` to
       ``u_tile3``, the floorplan targets key the chain table by them, the
       view scripts list them, and the macro script stopped on an
       unplanned macro, so the per-tile loop slack and the floorplan would
       fail on the derivative.
     - low
     - Constraints, layout scripts, own checks and view scripts find the
       tiles and SRAMs by master and by path suffix, so one script serves
       all three tops.
     - The derivative's floorplan check, flat timing with each tile's loop
       slack, and views checks; the unmatched-constraint check of CI on
       it.
   * - DR-52
     - The outline estimate took about 10,000 um2 for four wrappers'
       cells, where their scan flops, capture and hold cells are about
       39,000 um2. The plan also said one facing pair fewer, where there
       are two.
     - low
     - The outline is derived in the specification from the derivative's
       netlist, and the text says two pairs.
     - The outline derivation in the specification; the locked die-area
       goal.
   * - DR-53
     - A ``bist_start`` that is high when a core reset ends (held through
       the reset, high from power-up, or raised during the reset) reads as
       a rise in the first cycle after it and starts BIST, which overwrites
       the loaded matrix.
     - high
     - The pin's two history registers sample it in every cycle with no
       reset; the BIST state, held in reset, keeps a rise inside the reset
       from starting anything.
     - Top bench run bist (pin high from power-up, through a core reset
       with the matrix read back, and raised inside a core reset).
   * - DR-54
     - RESULT's rank loads while the sort runs, from the 16th eigenvalue
       on, before sweeps, steps and the energies load on result_load; a
       read in between returns a RESULT that no update produced.
     - low
     - The rank loads on result_load with RESULT's other fields and the
       energies.
     - Top bench run telemetry (RESULT read back to back across two
       updates' ends, the first after a core reset).
   * - DR-55
     - The flat-timing check printed the whole design's worst setup and
       hold slack and judged only the tiles' loops, so it passed at any
       whole-design slack; the rows that name flat timing as the test of
       the tile-output paths rested on it.
     - medium
     - Worst setup below 0 at the slow corner, worst hold below 0 at
       either corner and a slack that is no number fail the check.
     - Own checks' flat timing of every top and period; the flat-timing
       probe on inputs made to fail.
   * - DR-56
     - ``up_ready`` was decided a cycle ahead by counting a word at every
       edge where it was high, offered or not. With 1,023 words taken it
       then fell after each edge where it was high and rose again, so a
       sender offering at every second edge met it low at each offer: the
       1,024th word was never taken, the upload stayed armed and START was
       refused.
     - high
     - The count adds the word of the next edge only when ``up_valid`` is
       high there; both outcomes are compared ahead, and ``up_valid``
       selects between them.
     - Top bench run upload (senders offering at every second edge at
       either phase and at random edges, each word held until taken;
       ``up_ready`` high at every edge until the 1,024th word, none taken
       after it, every word read back in place).

Results
-------

Each line names the run that gave the result. Bench runs are the top and tile
testbenches on the RTL, through the sign-off command's bench check.

========= ================================================================
ID        Result
========= ================================================================
DR-1      passed: model float check, case lambda = 8 (null -47.7 dB);
          top bench workload, lambda_max 8.9, bit-exact
DR-2      passed: the bank assertions never fired in any bench run;
          update_cycles 32,160 against 36,000
DR-3      passed: model float check; tile bench vectors in all quadrants
DR-4      passed: top bench upload
DR-5      passed: top bench core_reset and bist
DR-6      passed: top bench apb_reset and core_reset
DR-7      passed: top bench upload
DR-8      passed: tile bench latency, 16 cycles at 14 micro-rotations,
          18.3 scaled against 20
DR-9      passed: both loops alone after the first synthesis (+1.38 and
          +1.28 ns before wires); flat timing of the routed, extracted
          levels gives +0.464 and +0.379 ns in each of the four tiles, again on
          the release layouts of 8f88d0a
DR-10     open, reduced: channels widened to 130 to 200 um took the
          placed overflow from 24,467 tracks to 65; lighter routing
          reserves on Metal3 to Metal5 then took it to 3, and the global
          route after the clock tree from 428 to 13 tracks on 12 gcell
          edges, one or two an edge, none inside an SRAM channel; detailed
          routing has no violation (``runs/nse_top_congestion.rst``); in
          release 1.2, with the tree's spacing rules on its root nets only,
          6 tracks on 6 edges, all beside the east end of the channel
          between u_mb2 and u_mb3 (``runs/nse_top_respin.rst``)
DR-11     passed: tile bench vectors with full-scale pivots
DR-12     passed: top bench rank_cap; workload beams with alpha up to 5.09
DR-13     passed: top bench apb_reset
DR-14     passed: top bench core_reset
DR-15     passed: tile sign-off grid and ir checks, 0.41 mV of 12 mV
DR-16     passed: the top's sign-off grid check, every SRAM and tile on
          both nets; IR drop 1.27 mV in the release run
DR-17     passed: the top's sign-off slack check at every corner and
          mode (setup +0.093 ns, hold +0.088 ns in the release run of
          8f88d0a), bank reads included
DR-18     passed: model estimate 32,838 cycles, bench 32,160
DR-19     passed: tile bench vectors with A_pp < A_qq
DR-20     passed: top bench threshold
R2-1      passed: top bench core_reset, which also keeps eigenvector
          copy X across a core reset in step 0
R2-2      passed: top bench upload
R2-3      passed: top bench apb_reset
R2-4      passed: top bench windows, which now reads every weight bank
          with either set active and gives ``bist_start`` an edge while a
          window read waits; the latter failed on the frozen RTL and led
          to the one RTL change since the freeze
          (``runs/nse_top_mutants.rst``)
RV-1      passed: both levels placed on the planned floorplan; CI places
          both and checks the floorplan, macros, constraints and scan
          chains of each
RV-2      passed: top bench workload (steps of 129 cycles); tile bench
          latency
RV-3      passed: top bench upload; it fails on the RTL without the fix
RV-4      passed: top bench windows
RV-7      passed: top bench upload, bist and port
RV-8      passed: top bench apb_reset
RV-9      passed: top bench core_reset
RV-10     passed: model schedule estimate
DR-21     passed: patched top bench runs workload and telemetry; scan
          check through chain 18 (2,355 flops); the ECO level's sign-off
          clocks and electrical checks in the whole run of release 1.1
DR-22     passed: patched top bench run threshold
DR-23     passed: patched top bench run telemetry
DR-24     passed: ``make eco-patch`` proved the patched connectivity
          equal in round 3; the ECO level's sign-off equiv and rtl
          checks in the whole run of release 1.1
RR-5      passed: ``make views-check`` on release 1.0's layouts
DR-25     passed in part: the top has no Metal5 core straps and its grid
          and ir checks pass in release 1.2's whole run; the recorded
          global route with straps drawn as blockages took 3.1% of Metal5
          and raised the overflow from 19 to 25 tracks
          (``runs/nse_top_respin.rst``); open: the global route after the
          tree keeps 6 tracks on 6 edges, one track each (15 on 10 before
          the tree's spacing rules were kept to its root nets), listed in
          ``signoff/pending``
DR-26     passed: the tile's func output budget of 6.475 ns holds in its
          whole sign-off run (+0.238 ns); the top's slack and flat timing
          in ``runs/release_1.2.rst``
DR-27     passed: the hold margin stays at 0.15 ns; with 0.05 ns the
          routed top kept +0.046 ns at its worst SRAM input (run R8); the
          hold buffers were cut at their cause by the SRAM clock taps and
          by repairing hold on the global routes only, whose estimates
          read the tapped SRAM clocks as routing does (run S5: 1,151 hold
          buffers, the worst SRAM input +0.074 ns in the release run)
DR-28     passed: the CI floorplan check holds each tile chain's top
          segment after the tile and failed on a top flop ahead of a tile;
          equivalence of the placed top passes; the top's sign-off equiv
          and rtl and the scan shift through all 20 chains are in
          ``runs/release_1.2.rst``
DR-29     passed: 35 top clusters (560 cells) and 10 tile clusters (160),
          every logic cell within 385 and 211 um of a cluster
          (``make release-checks`` in the release run; the first release
          run had 34 clusters and a port buffer at 400.4 um, since the port
          buffers are placed after the clusters); the sign-off structure,
          equiv and lvs checks pass with them in
DR-30     passed: release 1.2's DEF put the published flag 416 um south
          of the toggle, beside the scheduler's done flop, so the copy
          went to cluster 16 beside both inputs; its output to the APB
          logic is 702 um on Metal3 and Metal4, and the ECO top's
          electrical, slack and crossings checks pass in the whole run of
          release 1.3 (``runs/release_1.3_eco.rst``)
DR-31     passed: patched top bench run sweep_limit (core reset alone
          after a sweep-limit update keeps both bits; planted fault
          copy_core_reset fails it)
DR-32     passed: the APB bits on the IRQ_STATUS leaf, split by
          ``spare_13_buf_0``, the copy on the toggle's leaf; frozen (the
          buffer, the new flops and the moved sink listed), slack, clocks
          and gatesim (the bench on the ECO netlist) pass in the whole run
          of release 1.3
DR-33     passed: equiv proved the ECO top equal to the patched RTL's
          synthesis, and rtl matched it to the RTL (137 of 27,353 points
          on random cycles, the projection's accumulators), in the whole
          run of release 1.3
DR-34     passed: the connection stage clears dont_touch on the spares
          and tie nets it uses and sets it again on the rest
          (``flow/nse_top/eco_spares.tcl``, read, not logged); structure,
          routing and LVS pass in the whole run of release 1.3
DR-35     passed: the README's release 1.3 column and
          ``signoff/pending``, whose overflow row is release 1.2's
DR-36     passed: patched top bench run sweep_limit (all-ones IRQ_ENABLE,
          then a sweep-limit update; irq high until bit 3 is cleared)
DR-37     passed: the locked top bench, sweep_limit included, passes at
          6.667 ns and 7.5 ns on the RTL (bench) and on the routed
          netlists (gatesim) in the whole runs of ``nse_top_150`` and
          ``nse_top``, with 32,159 and 32,160 update cycles; no run failed
          from the clock phase
DR-38     passed: sdc and slack of ``nse_top_150`` in its whole run; the
          east inputs keep +0.098 ns (``bf_req_beam[3]``, whose hold delay
          cell takes 0.615 ns of the 1.792 ns), the east outputs about
          +0.5 ns, with the port registers at their pins
DR-39     passed: release 1.2's CORDIC A path traced at 6.667 ns on its
          sign-off parasitics, -0.449 ns (6.535 ns of data); flat timing of
          release 1.4, A / B +0.268 / +0.308 ns at 6.667 ns and
          +1.101 / +1.141 ns at 7.5 ns in every tile
DR-40     passed: power on the workload against the goals, tile 19.81 mW
          (20.3) and 17.61 mW (18.0), top with four tiles 126.29 mW (129.0)
          and 112.42 mW (114.7), each top counting its tiles at its own
          grade's tile run
DR-41     passed, with DR-37: no stage added, update cycles as release 1.3
DR-42     passed: sign-off setup of ``nse_top_wide_150`` +0.230 ns; the
          eigenvector-to-projection group keeps +1.664 ns after routing
          and the projection's own worst path +0.451 ns
          (``runs/nse_top_wide.rst``)
DR-43     missed by one track: 1 track on 1 gcell edge after the tree, in a
          strap column by the upper matrix stack (638 in the first
          arrangement), listed in ``signoff/pending``; detailed routing
          clean; routing and antenna pass in both whole runs
DR-44     passed on the arrangement alone: tile-to-feeder paths +0.004 ns
          placed (ideal clocks, no repair), +0.447 ns routed and after the
          post-route repair (main top +0.034 and +0.207 ns); sign-off setup
          +0.230 ns; flat timing +0.245 ns at 6.667 ns. No step places the
          feeders' tile-side registers on its own; the write-data registers
          stand where the placement put them, at the west channels' mouths
DR-45     passed: each floorplan check holds its own aspect in CI and fails
          with the other level's targets (1.9977 against 1.5, 1.5001
          against 2.0); die 3994.56 x 1999.62 um, 7,987,602 um2 within the
          locked goals
DR-46     passed: the feeders spread over the strip above the four tiles,
          the write-data registers at the west stack's channel mouths; no
          overflow in the strip after the tree
DR-47     passed: sign-off ir of the derivative 1.21 mV (0.10%) at 6.667 ns
          against the top's 24 mV; SRAM read-data group +1.374 ns after
          the repair at 6.667 ns
DR-48     passed: power of ``nse_top_wb512`` on the workload 112.68 mW
          against its goal of 117.5 mW (``nse_top`` 111.82 mW at 7.5 ns);
          its clock tree draws 0.91 mW less than the main top's; power by
          cell class in its release checks
DR-49     passed: all twelve runs pass on the derivative in its whole run
          (bench 16 of 16, gatesim 24 of 24, mutants 29 of 30 and 16 of
          20); with ``nse_top``'s expected values every derivative run fails
          at its first read, ``ID reads 4e534502, expected 4e534501``
DR-50     passed: update 32,160 cycles on the derivative's workload, held
          to exactly 32,160 by its goals; the threshold run's early_stop
          case is a rank-1 update
DR-51     passed: the derivative's floorplan check keys the chains by path
          suffix (``u_core.u_tile0``), flat timing gives each tile's loops
          +1.101 / +1.141 ns at 7.5 ns, and its views checks pass; the
          placed constraints read without warnings in CI
DR-52     passed: outline derived in the specification, 582 rows of 6,944
          sites, die 3373.44 x 2245.32 um (7,574,452 um2) within the locked
          7,700,000 um2
DR-53     passed: top bench run bist on ``nse_top`` and ``nse_top_wb512``,
          RTL and routed netlists (release 1.7's whole runs); on release
          1.6's RTL the same run failed with BIST_BUSY after all three
          resets and the matrix overwritten after two
DR-54     passed: top bench run telemetry on both tops (1,084 and 1,002
          back-to-back reads); on release 1.6's RTL it read 00000001 and
          00780684 between the old and the new RESULT
DR-55     passed: flat timing of every top and period on release 1.7's
          sign-off netlists and parasitics (``nse_top`` +0.200 / +0.095 ns
          at 6.667 ns, as sign-off); the probe's setup, hold and no-clock
          inputs each fail it, and release 1.6's script passed two of them
DR-56     passed: top bench run upload on all five top configurations, RTL
          and routed netlists (bench and gatesim of release 1.8's whole
          runs); paced senders done in 2,047 edges at 7.5 ns and 2,048 at
          6.667 ns. On release 1.7's RTL the same run failed on
          ``nse_top`` and ``nse_top_wb512`` with 1,023 words taken in
          2,048 edges at both paces
========= ================================================================
