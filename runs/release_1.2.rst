Release 1.2
===========

Release 1.2 is commit ``f361a8a``: both levels laid out again from release
1.1's function, for area and power (``nse_top_respin.rst``). Both levels
were built from a clean clone and signed off in whole runs; the own checks,
the release checks and the hand-off views followed on the same layouts.

What was run
------------

In a fresh clone of ``9ba9b8a`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on twelve threads::

    make -k signoff THREADS=12

The tile was built and signed off (SIGNOFF PASS) and the top's whole run had
begun when the top's area came out under its goal, which left the pending
row of that goal with nothing failing under it. The run was stopped, the
row removed (``f361a8a``, which changes only ``signoff/pending``), the clone
pulled to that commit and ``make -k signoff THREADS=12`` started again. The
tile's layout and the top's were content-identical and not rebuilt; the
tile's sign-off ran again. That second run took 56 minutes, from 03:20 to
04:16 UTC, the top's DRC with the kit's extra rules 50 of them. Then, in the
same clone::

    make views-check THREADS=6

An earlier clone, of ``a20900e``, had failed the top's crossings check (see
below) and was stopped.

Verdicts
--------

======================================= ====================================================
Run                                     Verdict
======================================= ====================================================
tile, whole run with ``--record``       SIGNOFF PASS, 28 checks passed
top, whole run with ``--record``        SIGNOFF PASS, 30 checks passed (DRC with the kit's
                                        extra rules, LVS, levels and goals among them)
own checks                              reset check PASS on the RTL and routed netlists of
                                        both levels; scan check PASS, 4 and 20 chains; flat
                                        timing PASS at the slow and fast corners
release checks                          correlation PASS at both levels; spare clusters PASS
                                        in the tile, FAIL at the top (400.4 um against 400)
hand-off views                          both folders built; pin check PASS (213 and 274
                                        ports), timing check PASS port by port (484 ports,
                                        5,712 figures within 0.020 ns), model check PASS
======================================= ====================================================

``make -k signoff`` ended with exit 2 on the release checks' spare-cluster
miss, after running every other target; ``signoff/pending`` lists it.

Then, in the same clone::

    signoff run signoff/nse_tile.toml --release --out build/signoff/release-tile
    signoff run signoff/nse_top.toml --release --out build/signoff/release-top

gave SIGNOFF PASS for the tile (29 checks, record compared, about 5 minutes)
and the top (31 checks, record compared, about 19 minutes; a ``--release``
run leaves out the kit's extra DRC rules on a level of over 10,000 cells).

Main figures
------------

=============================== =============== =============== ================
Figure                          nse_tile        nse_top         release 1.1 (top)
=============================== =============== =============== ================
setup slack, sign-off           +0.238 ns       +0.391 ns       +0.093 ns
hold slack, sign-off            +0.044 ns       +0.062 ns       +0.090 ns
setup / hold slack, flat                        +0.354 / +0.062 +0.099 / +0.074
loops A / B, flat, each tile    +0.384 / +0.443 ns              +0.464 / +0.379
flow's final setup / hold       +0.238 / +0.044 +0.391 / +0.062
cell area                       296,315 um2     774,845 um2     822,981 um2
power (top: with four tiles)    17.00 mW        109.29 mW       119.8 mW
clock power                     2.21 mW         9.28 mW         12.5 mW
static IR drop (worse net)      0.66 mV         0.80 mV         1.27 mV
synthesized cells               19,727          27,208          27,631
update cycles (limit 36,000)                    32,160          32,160
mutants caught                  pass            27 of 30,       26 of 30,
                                                17 of 20        17 of 20
=============================== =============== =============== ================

The figures are those that the runs recorded in ``runs/signoff.csv``; the
report excerpts are ``nse_tile_signoff.txt`` and ``nse_top_signoff.txt``.
Area and power by cell class are in ``cell_classes_release_1.2.csv``: of the
top's own 41.30 mW, the scan flops take 15.37 mW (20.97 in release 1.1) and
the clock buffers 8.92 mW (12.21), the share of the clock network in the
top's own power falling from 24% to 22%.

Scan: the 19 core_clk chains hold 691 or 692 flops each (the tile chains
395 or 396 of them), the apb_clk chain 219; the shift simulation passed
through all 20.

The crossings failure
---------------------

The first whole run of the top (clone of ``a20900e``) failed one check::

    FAIL  crossings    5 of 6 items passed, 80 s
            fail reset/core_rst_n: core_rst_n reaches u_engine.u_energy_record
            .u_publish_gate.u_gate.GATE, which is no flip-flop, ... and 561 more

Synthesis had built the reset bypass of ``nse_reset_sync`` with the
consensus term ``rst_q & core_rst_n``, so that the reset pin reached 564
registers and gates in func mode although test_mode blocked it in function.
The selects are now kit cells behind the wrapper ``nse_test_mux``, which
synthesis keeps (``5e78d84``); the crossings check then passed.

Not done
--------

- The try of ``make release-1.0``; ``make release-1.1`` was tried as a new
  user through its tile's sign-off (SIGNOFF PASS, 27 checks, in 4 min 24 s).
