Top level, mutants
==================

Sign-off draws 30 mutants of the top's RTL and a control set of 20, and
each must be caught by a failing run of the top bench: 26 of the 30 and 70%
of the control set. The first draw caught 24.

What was run
------------

From the project root, after each bench change::

    signoff run signoff/nse_top.toml --only coverage,mutants --out build/signoff/mutants-top-tb
    signoff run signoff/nse_top.toml --only lock,design,bench --out build/signoff/bench-top-tb

Survivors and the tests added
-----------------------------

- A window request to WB1 (mutant 18). The windows run read every weight
  bank only while set 0 was active. It now reads beams 40 and 41 of both
  sets after the update has made set 1 active, with a new image uploaded
  into set 0. On the mutant the WB1 elements read 0.
- The vector feeder's flush state after a core reset (mutant 6). The
  core_reset run now keeps row 15 of eigenvector copy X, starts a second
  update and resets the core 240 cycles after START, early in step 0, and
  reads row 15 back unchanged. On the mutant six slots of the row read
  wrong. The test relies on step 0 writing X in row order, which the RTL
  does and the specification does not state.
- BIST's start rule. Writing a test for BIST's fail path showed that an
  edge of ``bist_start`` started BIST while a weight-window read was
  waiting for the east port, against the specification (Scan and BIST). The
  windows run now gives the pin an edge during such a read; it failed on the
  frozen RTL with 44 mismatches and passes since the pin's start condition
  also waits out the window access.

Result: 26 of 30 caught, and 17 of 20 in the control set (one set aside by
the command's own rule), with line coverage 99.3% and branch coverage
98.0%. The bench's ten runs take about 34 s of the 40 s allowed.

Mutants that survive
--------------------

In release 1.2's whole run of the top (``release_1.2.rst``) 27 of 30 and 17
of 20 control mutants were caught. The survivors are those below with the
draw's new numbers: 0, 10 (12 below), 23 (24 below), and 95, 101 and 104 in
the control set. Mutant 1 no longer survives: its select is now a kept
cell, and the draw took another mutant in its place. Mutant 104 has been
caught since the bench checks BIST's length (see Mutant 104).

=========== ================================= =============================================
Mutant      Change                            Why no bench run sees it
=========== ================================= =============================================
0           ``read_slot[1]`` inverted in      Only a tile that receives three pivots within
            tile 3's angle solver             one CORDIC A solve (about 16 cycles) reaches
                                              the third queue slot. At the top a tile gets
                                              two pivots a step, one a local pair, 16 cycles
                                              apart, and two more at the start of an update;
                                              the last step issues none, so updates do not
                                              overlap. The tile bench, which drives the
                                              queue directly, is where it can be caught.
1           the APB link reset's early block  The core-side link reset takes effect at most
            stuck inactive                    22.5 ns after ``apb_rst_n`` falls, and the APB
                                              side cannot clear its request toggle before its
                                              third edge, 40 ns after. A request in the one
                                              core cycle between enters DECODE at the edge
                                              that resets the state machine. It could show
                                              only with ``core_clk`` slower than ``apb_clk``.
12; 101 in  BIST's fail flag and its first-   No bank can be made to fail from the ports.
the control failure capture                   While A_BIST_EN is high the macro serves only
                                              its BIST port, and window, beam and upload
                                              accesses stop within about 8 cycles of BIST
                                              starting. The bench may not reach inside the
                                              design to force a fault.
24          MB4's request stuck high          It adds reads of MB4 in idle cycles. Reads do
                                              not change the bank, MB4 is never a window
                                              bank, BIST checks it only while its functional
                                              port is blocked, and the engine takes MB4's
                                              data at a fixed latency after its own
                                              requests.
95 in the   tile 1's rotator ``out_valid``    It changes no port of the top. Tile 1 keeps
control     inverted                          its last pair one cycle longer, in a cycle
                                              that no feeder reads (see Mutant 95).
=========== ================================= =============================================

Mutant 95
---------

In ``nse_rotator`` the register ``out_valid`` follows ``theta_gain_valid``
by one cycle (``rtl/nse_rotator.sv``, line 270). ``out_xp`` and ``out_xq``
are clocked through ``u_output_gate``, enabled by ``theta_gain_valid |
out_valid``, so the gate stays open for one cycle after the last pair of a
burst and the outputs are cleared in that cycle. In the mutants' netlist
this enable is the only reader of tile 1's ``out_valid``. The tile port
``out_pair_valid`` (``tile_out_valid[1]`` at the top) is read only by the
two assertions of ``nse_matrix_feeder.sv`` (lines 671 and 675), and sign-off
builds its mutants without assertions.

With the mutant the gate is closed in the cycle after a burst and open in
every idle cycle, so tile 1 holds its last pair for one more cycle and then
clears.

============================================ ============================== ===============================
Signal                                       Design                         Mutant 95
============================================ ============================== ===============================
``u_tile1.u_rotator.out_valid``              high while a pair leaves       inverted at its reader
``u_tile1.u_rotator.u_output_gate`` enable   open for pairs and for one     open for pairs and in every idle
                                             cycle after a burst            cycle but the one after a burst
``u_tile1.u_rotator.out_xp``, ``out_xq``     zero in every cycle without a  last pair held one more cycle
                                             pair
every port of ``nse_top``                                                   unchanged
============================================ ============================== ===============================

``out_xp`` and ``out_xq`` drive the tile ports ``out_pair_xp`` and
``out_pair_xq``.

No run of the top bench can see it:

- The bench sees only the top's ports and may not reach inside ``dut``.
- The feeders read tile outputs only in the cycles that the matrix feeder's
  delay line (``out_kind``) marks. Rows and columns are taken while
  ``out_kind`` is ``KIND_ROW`` or ``KIND_COLUMN``, the cycles in which all
  four tiles return a pair. In the vector passes tiles 1 and 3 are fed in
  odd slots only, and the vector feeder reads tile 1 only on those
  arrivals. The cycle that tile 1 holds is none of these.
- The condition that would show it, a tile returning a pair while
  ``out_kind`` is ``KIND_NONE``, is checked only by an assertion.
- Sign-off replaces a mutant that a proof shows to change no output, but
  the proof for 95 on the whole top does not finish within its limit, so it
  stays a survivor.

In the mutants check of the release 1.1 ECO top, run in a work tree of
``e331c40`` by ``make release-1.1``, every run passed with mutant 95 on and
its proof log was empty::

    PASS  mutants      2 of 2 items passed, 483 s
            note: survivor 95 (control): build/eco/src/rtl/nse_rotator.sv:270: u_tile1.u_rotator.out_valid inverted

The tile bench already has the check that shows this change. Its
``check_outputs`` task, called on every clock while a run judges the
outputs, fails when ``out_pair_xp`` or ``out_pair_xq`` is not zero while no
pair is due
(``tb/nse_tile_tb.sv``). At the top no port changes, so a test can catch
mutant 95 only through a register that the bench can read. The test we
plan is a top run that completes an update and then reads, over APB, a
sticky flag of the matrix feeder's two checks (a pair returned with no pair
due, or a row or column pair missing), which must read clear. With the
mutant the flag would set in the first idle cycle after reset. The flag is
a design change and the top bench is locked for this release, so the flag
and the test are to be added after release 1.2.

After release 1.2 the specification states the rule (zero pair outputs in
every cycle without a valid pair, from reset on), and the tile bench checks
it in every judged cycle, the latency runs included, where a latency run
had left it out. With the change of mutant 95 made by hand in a copy of the
tile's RTL, all ten tile runs fail, the first at cycle 47 of the latency
run (``out_pair_xp 7fff7c90 out_pair_xq 64b66c3e while out_pair_valid is
low``); on the RTL all pass. At the top, mutant 95 stays a survivor of
release 1.3's mutant run, since that run uses the top's benches only; the
sticky flag above would be an RTL change for the next all-layer release.

Mutant 104
----------

Mutant 104 holds ``!single`` at 1 in ``nse_bist`` (``rtl/nse_bist.sv``, line
146). The two single-operation elements of March C- then take two cycles a
word, and BIST runs 5,632 cycles longer with the same verdict. It survived
while the specification gave no BIST duration.

The specification (Scan and BIST) now gives BIST's length, 28,281
``core_clk`` cycles from the edge at which BIST leaves idle to the edge at
which ``bist_done`` rises. The top bench checks it on each of the six BISTs
that its bist, upload and windows runs wait for:

- A start on ``bist_start`` is counted from the edge that took the pin.
- A command is counted from the fall of ``bist_done`` when an earlier BIST
  left it high. The first BIST of a run has no such fall, and the bench only
  knows that the command was decoded during its APB transfer. It then checks
  that the specified length ends within that span, 17 edges at 7.5 ns and 20
  at 6.667 ns.

We ran the two bench grades on the RTL, the bench on a copy of the RTL whose
BIST is one cycle longer, and the mutants check of the top::

    signoff run signoff/nse_top.toml --only design,bench --out build/signoff/bench-top
    signoff run signoff/nse_top_150.toml --only design,bench --out build/signoff/bench-top-150
    signoff run signoff/nse_top.toml --only coverage,mutants --out build/signoff/mutants-top -j 4

===================================== ==============================================
Run                                   Result
===================================== ==============================================
bench at 7.5 ns and 6.667 ns          pass, every exact count 28,281
bench at 7.5 ns, BIST a cycle longer  the bist, upload and windows runs fail, each
                                      exact count 28,282
mutant 104                            caught by the upload run, 33,913 cycles after
                                      leaving idle
mutants over all modules              27 of 30 caught, survivors 0, 10 and 23
control mutants                       18 of 20 caught, survivors 95 and 101, 102 set
                                      aside by the command's rule
line and branch coverage              99.3% and 98.5%
===================================== ==============================================

The one-cycle change kept BIST in its setup state for two cycles. The
commands whose start only the transfer bounds passed with it, so a change of
a few cycles is caught by the pin starts and the later commands.

Not done: a fault hook in the bank wrapper for the fail path, which would
change the design.

Memory derivative (release 1.6)
-------------------------------

The mutants check of ``nse_top_wb512`` in its first whole run drew its own
mutants over the derivative's RTL and caught 27 of 30 over all modules and
16 of 20 in control logic, both over the bars. We read each survivor and
tried it on a copy of the RTL with the bench in the simulator, the way
sign-off runs it:

====== ===================================================== ===========================================
Mutant Change                                                Outcome
====== ===================================================== ===========================================
1      ``nse_matrix_feeder.sv:133``, ``e[31:16] == 16'h8000``  caught by a new case: ``near_diagonal`` in
       with bit 2 of the constant inverted                   the threshold run (a diagonal matrix with
                                                             a01 = -5j at shift 0, one sweep) leaves an
                                                             imaginary part of 0x8004 for steps 0 to 7;
                                                             the mutant stores 0x8005 and the eigenvector
                                                             row 1 slot 1 reads d42c87bc, not d42c87b9
4      ``u_wb0``'s BIST address bit 1 inverted               cannot be seen at the ports: it reorders
                                                             addresses within the whole bank, a
                                                             fault-free bank passes March C- in any
                                                             order, and BIST leaves every word 0 either
                                                             way, with the same length and result
12     ``u_apb_reset``'s test-mode select value stuck at 0   caught: both_resets now ends in test mode
                                                             (``scan_en`` low), pulses ``core_rst_n`` and
                                                             expects the core registers to refuse a read
                                                             during the pulse and serve it after;
                                                             ``read of 0008: pslverr 1, expected 0``
90     ``u_wb3``'s ``read_pending`` stuck at 1               cannot be seen: the macro's output changes
                                                             only on a read, so loading the read-data
                                                             flops every cycle loads the same value
103    ``phase == RUN`` stuck at 1 in bank 8's BIST request  cannot be seen: the extra requests are reads
                                                             of address 63 in ENABLE and DRAIN, and the
                                                             one in DISABLE reaches the macro after its
                                                             BIST enable has fallen; no word changes and
                                                             the check reads only RUN-phase reads
105    the energy record's ``start`` stuck at 1 in the        cannot be seen: ``clear`` then rises in every
       scheduler's clear                                     idle cycle, and it resets only control state
                                                             that nothing reads while idle; results and
                                                             weights are loaded before the scheduler
                                                             returns to idle
108    ``begin_step`` stuck at 1 as the condition of the     cannot be seen: STATUS.BUSY is ``running``
       engine's busy flag                                    or the engine's busy flag, and ``running``
                                                             rises a cycle before that flag and falls a
                                                             cycle after it under the same reset
====== ===================================================== ===========================================

The new case is written by ``model/gen_cases.py`` with the others (``make
cases-check`` passes), and both new tests run on both tops. With them the
twelve runs take 35 to 37 s one after another, under the bench's 40 s. The
whole runs of release 1.6 give the mutant figures on the new bench
(``runs/release_1.6.rst``). The new test-mode block of both_resets runs in
the two-state bench only; the four-state windows check does not cover it.

Main top after the parameter (release 1.6)
------------------------------------------

With the weight banks' depth as a parameter the main top draws the same
mutants as before, except that mutant 102, which the command had set aside
by rule in release 1.5, is now drawn and survives on both layouts (27 of 30
and 17 of 20 caught, over the bars):

- 102, ``nse_top.sv:574``: the projection's ``wb_req[2]`` stuck at 1 in the
  staging set's request of its bank 2. That bank then takes a read in every
  cycle that the staging set is staged. The bank's address select gives the
  window, the east port and the upload their own addresses ahead of the
  engine's, an upload still writes (its write wins), and the projection
  reads the bank's data only in the cycles it asked for, with its own
  address. No port changes. The bank-conflict assertion would fire, but the
  mutants check runs the RTL without assertions.
