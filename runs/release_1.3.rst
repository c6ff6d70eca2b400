Release 1.3
===========

Release 1.3 is commit ``d205ee6``: the SWEEP_LIMIT interrupt made on
release 1.2's routed top with spare cells and metal only
(``release_1.3_eco.rst``). The tile and the top's base layers are release
1.2's. Everything below was built from a clean clone of that commit and
signed off in whole runs; the own checks, the release checks, the ECO
checks and the hand-off views followed on the same layouts, then
``signoff run --release`` on both configurations.

What was run
------------

In a fresh clone of ``d205ee6`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on twelve threads,
one after the other::

    make -k signoff THREADS=12
    signoff run signoff/nse_tile.toml --release --out build/signoff/release-tile
    signoff run signoff/nse_top_eco.toml --release --out build/signoff/release-eco

``make -k signoff`` ran from 09:54 to 11:12 UTC (77 min 38 s) and ended with
exit 0. It built the tile, release 1.2's top and the ECO top, signed off the
tile (SIGNOFF PASS, 28 checks) and the ECO top (SIGNOFF PASS, 32 checks, DRC
with the kit's extra rules in, 56 minutes of the run), then ran the own
checks, the release checks, the ECO checks and the views of release 1.3
with their checks. The tile's ``--release`` run took 3 min 50 s
(11:16:57 to 11:20:47) and the ECO top's 20 min 21 s (to 11:41:08).

The clone's tile DEF and release 1.2 top DEF are byte for byte those of
release 1.2's run, and its ECO top DEF that of the ECO record.

Verdicts
--------

======================================= ====================================================
Run                                     Verdict
======================================= ====================================================
tile, whole run with ``--record``       SIGNOFF PASS, 28 checks passed
ECO top, whole run with ``--record``    SIGNOFF PASS, 32 checks passed (DRC with the kit's
                                        extra rules, LVS, equiv, rtl, frozen, goals, levels
                                        and 18 planted faults among them)
own checks                              reset check PASS on the patched RTL and the routed
                                        netlists of both levels; scan check PASS, 4 and 20
                                        chains; flat timing PASS at the slow and fast corners
release checks                          correlation PASS at both levels; spare report PASS
                                        at both levels (211 and 385 um of 400; 18 spares
                                        used in 4 top clusters)
ECO checks                              masks PASS (Metal1 to Metal4 and Via1 to Via3
                                        revised, Via4 to TopMetal2 unchanged); abstract PASS
                                        (276 pins and the obstructions equal release 1.2's)
hand-off views of release 1.3           both folders built; pin check PASS (213 and 274
                                        ports), timing check PASS port by port (484 ports,
                                        5,712 figures within 0.020 ns), model check PASS (6
                                        and 12 port paths within 3.0% of the period)
tile, ``--release``                     SIGNOFF PASS, 29 checks passed, record compared
ECO top, ``--release``                  SIGNOFF PASS, 33 checks passed, record compared (a
                                        ``--release`` run leaves out the kit's extra DRC
                                        rules on a level of over 10,000 cells)
======================================= ====================================================

``runs/release_1.3_signoff.txt`` has the ECO top's check lines, with the
frozen and goals items.

Main figures
------------

=============================== ================= ================= =================
Figure                          nse_tile          ECO top           release 1.2 top
=============================== ================= ================= =================
setup slack, sign-off           +0.238 ns         +0.606 ns         +0.606 ns
hold slack, sign-off            +0.044 ns         +0.074 ns         +0.074 ns
setup / hold slack, flat                          +0.354 / +0.073   +0.354 / +0.073
loops A / B, flat, each tile    +0.384 / +0.443                     +0.384 / +0.443
flow's final setup / hold       +0.238 / +0.044   +0.606 / +0.074   +0.606 / +0.074
cell area                       296,315 um2       768,845 um2       768,845 um2
power (top: with four tiles)    17.00 mW          108.92 mW         108.92 mW
clock power                     2.21 mW           9.19 mW           9.19 mW
static IR drop (worse net)      0.66 mV           0.96 mV           0.96 mV
cells added, removed, moved,                      0, 0, 0, 0
resized
nets rerouted (goal 50)                           48
spare cells used                0                 18 in 4 clusters
longest scan chain              396               693               692
update cycles (limit 36,000)                      32,160            32,160
mutants caught                  pass              27 of 30,         27 of 30,
                                                  17 of 20          17 of 20
planted faults of the new bits                    18 of 18
=============================== ================= ================= =================

The flat hold slack is release 1.2's; the ECO top's own run reads +0.074 ns
at the fast corner, the flat check +0.073. The figures of release 1.2's top
are from its own release run (``release_1.2.rst``), whose final DEF the
clone rebuilt byte for byte.
