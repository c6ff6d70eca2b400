Release 1.1
===========

Release 1.1 is commit ``e331c40``: release 1.0's tile, and release 1.0's
top with the sweep-energy telemetry added as a functional ECO of its routed
database (``nse_top_eco.rst``). Both released levels were built from a clean
clone of it and signed off in whole runs, the own checks passed on the same
layouts, the hand-off views were built, and the ECO top's passed their pin
and timing checks (the tile's views check was not rerun; the tile is
unchanged since release 1.0, whose check passed).

What was run
------------

In a fresh clone of ``e331c40``, with ``build/`` a link to an empty folder,
on eight threads::

    make signoff THREADS=8
    make views-check-pins views-check-timing HANDOFF_DIR=build/handoff/release_1.1 \
        HANDOFF_CHECK_LEVELS=nse_top THREADS=4
    signoff run signoff/nse_tile.toml --release --out build/signoff/release-tile
    signoff run signoff/nse_top_eco.toml --release --out build/signoff/release-eco

``make signoff`` synthesizes and lays out the tile, writes its views, runs
the tile's whole sign-off with ``--record``, lays out release 1.0's top on
those views, applies the patch, synthesizes the patched RTL, finds and proves
the ECO patch (three rounds), runs the ECO round and the final stages, runs
the ECO top's whole sign-off with ``--record``, then the own checks of both
levels and the hand-off views of the tile and of the ECO top. It took 124
minutes, from 18:03 to 20:07 UTC: about 19 for the flows of both levels and
the ECO, and the ECO top's sign-off from 18:22, of which DRC with the kit's
extra rules took 102 minutes; the own checks and views took the last few.

Verdicts
--------

====================================== ======================================================
Run                                    Verdict
====================================== ======================================================
tile, whole run with ``--record``      SIGNOFF PASS, 28 checks passed
ECO top, whole run with ``--record``   SIGNOFF PASS, 31 checks passed (record written, not
                                       compared: the level's first)
own checks                             reset check PASS on the RTL and routed netlists of
                                       both levels (the patched RTL for the top); scan check
                                       PASS, 4 and 20 chains; flat timing PASS at the slow
                                       and fast corners
hand-off views                         both folders built; the ECO top's pin check (274
                                       ports) and timing check (34 port groups) PASS
tile, ``--release``                    SIGNOFF PASS, 29 checks passed (record compared), 5 min
ECO top, ``--release``                 SIGNOFF PASS, 32 checks passed (record compared), 25 min
====================================== ======================================================

A ``--release`` run leaves out the kit's extra DRC rules on a level of over
10,000 cells; the whole runs above kept them in.

Main figures
------------

=============================== =============== ================
Figure                          nse_tile        nse_top (ECO)
=============================== =============== ================
setup slack, sign-off           +0.297 ns       +0.093 ns
hold slack, sign-off            +0.056 ns       +0.090 ns
setup / hold slack, flat                        +0.099 / +0.074 ns
loops A / B, flat, each tile    +0.464 / +0.379 ns
synthesized cells               20,227          27,631 (own logic)
cells added / moved by the ECO                  871 / 0
nets rerouted by the ECO                        1,467
cell area                       299,539 um2     822,981 um2
die area                        505,009 um2     7,975,486 um2
static IR drop (worse net)      0.415 mV        1.27 mV
power, typical                  17.4 mW         119.8 mW
update cycles (limit 36,000)                    32,160
mutants caught                  pass            26 of 30, 17 of 20 control
=============================== =============== ================

The figures are those that the runs recorded in ``runs/signoff.csv``; the
report excerpts are ``nse_tile_signoff.txt`` (the tile is unchanged since
release 1.0 and its run gave the same figures) and
``nse_top_eco_signoff.txt``. CI passed from a clean clone of ``779b31f``
with an empty ``HOME`` in 10 min 54 s, while the sign-off above shared the
machine.

After the release commit
------------------------

Later commits changed no RTL, patch, constraint or layout setting. They hold
the records of these runs, the ECO picture and its script (``make
eco-picture``), the README, and ``make views``, which now writes release
1.1's top views too (``views-eco``, as ``make signoff`` did above); in the
same clone, ``make top-views views`` then wrote all three folders in 3
minutes.
