Release 1.2
===========

Release 1.2 is commit ``eebd9f0``: both levels laid out again from release
1.1's function, for area and power (``nse_top_respin.rst``). Both levels
were built from a clean clone and signed off in whole runs; the own checks,
the release checks, the hand-off views and their checks followed on the
same layouts, then ``signoff run --release`` at both levels.

An earlier candidate, ``f361a8a`` (1.2a below), was signed off the same way
but missed two of the release's own targets; ``eebd9f0`` changes the top's
flow settings and the top's views (``nse_top_respin.rst``, After the first
release run), not the RTL, the tile or the constraints' budgets.

What was run
------------

In a fresh clone of ``eebd9f0`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on twelve threads,
one after the other::

    make -k signoff THREADS=12
    make views-check THREADS=12
    signoff run signoff/nse_tile.toml --release --out build/signoff/release-tile
    signoff run signoff/nse_top.toml --release --out build/signoff/release-top

``make -k signoff`` ran from 06:45 to 07:39 UTC (53 min 52 s), the top's
DRC with the kit's extra rules 44 minutes of it, and ended with exit 0.
``make views-check`` took 37 s, the tile's ``--release`` run 3 min 11 s and
the top's 11 min 5 s. The tile's and the top's final DEFs are byte for byte
those of the earlier clone of ``86c5c92`` (below).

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
                                        at both levels (211 and 385 um of 400)
hand-off views                          both folders built; pin check PASS (213 and 274
                                        ports), timing check PASS port by port (484 ports,
                                        5,712 figures within 0.020 ns), model check PASS (6
                                        and 12 port paths within 0.5% of the period)
tile, ``--release``                     SIGNOFF PASS, 29 checks passed, record compared
top, ``--release``                      SIGNOFF PASS, 31 checks passed, record compared (a
                                        ``--release`` run leaves out the kit's extra DRC
                                        rules on a level of over 10,000 cells)
======================================= ====================================================

Main figures
------------

=============================== =============== =============== =============== ================
Figure                          nse_tile        nse_top         nse_top, 1.2a   release 1.1 (top)
=============================== =============== =============== =============== ================
setup slack, sign-off           +0.238 ns       +0.606 ns       +0.391 ns       +0.093 ns
hold slack, sign-off            +0.044 ns       +0.074 ns       +0.062 ns       +0.090 ns
setup / hold slack, flat                        +0.354 / +0.073 +0.354 / +0.062 +0.099 / +0.074
loops A / B, flat, each tile    +0.384 / +0.443 ns              +0.384 / +0.443 +0.464 / +0.379
flow's final setup / hold       +0.238 / +0.044 +0.606 / +0.074 +0.391 / +0.062
cell area                       296,315 um2     768,845 um2     774,845 um2     822,981 um2
power (top: with four tiles)    17.00 mW        108.92 mW       109.29 mW       119.8 mW
clock power                     2.21 mW         9.19 mW         9.28 mW         12.5 mW
static IR drop (worse net)      0.66 mV         0.96 mV         0.80 mV         1.27 mV
synthesized cells               19,727          27,208          27,208          27,631
hold buffers                    8               1,151           1,695
spare cells, clusters           160, 10         560, 35         544, 34
farthest logic cell from one    211 um          385 um          400.4 um
overflow after the tree                         6 tracks        15 tracks       13 tracks
update cycles (limit 36,000)                    32,160          32,160          32,160
mutants caught                  pass            27 of 30,       27 of 30,       26 of 30,
                                                17 of 20        17 of 20        17 of 20
=============================== =============== =============== =============== ================

The figures are those that the runs recorded in ``runs/signoff.csv`` and
printed; the report excerpts are ``nse_tile_signoff.txt`` and
``nse_top_signoff.txt``. The tile's layout is that of 1.2a. Area and power
by cell class are in ``cell_classes_release_1.2.csv``: of the top's own
40.93 mW, the scan flops take 15.33 mW (20.97 in release 1.1) and the clock
buffers 8.83 mW (12.21).

Scan: the 19 core_clk chains hold 691 or 692 flops each (the tile chains
395 or 396 of them), the apb_clk chain 219; the shift simulation passed
through all 20.

The first release run (1.2a)
----------------------------

``f361a8a`` was built in a clean clone of ``9ba9b8a`` pulled to it (that
commit changed only ``signoff/pending``), with ``make -k signoff
THREADS=12`` in 56 minutes: SIGNOFF PASS for the tile (28 checks) and the
top (30 checks), the own checks and the views' checks passed, and
``--release`` passed at both levels (29 and 31 checks). The release checks
failed on the top's spare clusters, a port buffer 400.4 um from its
cluster, and the overflow after the tree was 15 tracks on 10 edges.

A clean clone of the next candidate, ``86c5c92`` (the top's new flow
settings), gave the same two whole runs, own checks and release checks,
and ``--release`` at both levels passed (29 checks in 3 min 23 s, 31 in 11
min 48 s); its views' model check failed at the top's ``bist_start`` by 3.9%
of the period against 3%, which ``38e12ab`` traced to the top's views having
been written with input drivers (``handoff_views.rst``). ``eebd9f0`` holds
that change; the layouts are the same.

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
