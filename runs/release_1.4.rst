Release 1.4
===========

Release 1.4 is commit ``edab3a4``: the 150 MHz speed grade, an all-layer
respin of both levels at a core_clk of 6.667 ns with release 1.3's function
and release 1.2's outlines, pins and macro places. One layout of each level
is signed off against the 150 MHz grade's limits (``nse_tile_150``,
``nse_top_150``) and against the specification's at 7.5 ns (``nse_tile``,
``nse_top``). Everything below was built from a clean clone of that commit.

What was run
------------

In a fresh clone of ``edab3a4`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on twelve threads::

    make -k signoff THREADS=12

It ran from 15:15:35 to 17:20:12 UTC (2 h 4 min 37 s) and ended with exit 0.
It built the tile and the top, then ran one after the other the whole
sign-off of ``nse_tile_150``, ``nse_top_150``, ``nse_tile`` and
``nse_top`` with ``--record``, the own checks, the release checks, the
abstract check, the views of release 1.4 with their checks, and the
``--release`` runs of all four configurations.

The clone's final DEFs are byte for byte those that the checkout built from
the same sources on eight threads (MD5 ``268d9f21`` for the tile and
``8894d6cc`` for the top).

Verdicts
--------

======================================= ====================================================
Run                                     Verdict
======================================= ====================================================
``nse_tile_150``, whole, ``--record``   SIGNOFF PASS, 28 checks passed
``nse_top_150``, whole, ``--record``    SIGNOFF PASS, 31 checks passed (DRC with the kit's
                                        extra rules, 2,914 s; LVS, equiv, rtl, gatesim,
                                        levels, goals, 18 planted faults)
``nse_tile``, whole, ``--record``       SIGNOFF PASS, 28 checks passed
``nse_top``, whole, ``--record``        SIGNOFF PASS, 31 checks passed (DRC with the kit's main
                                        rules: the extra rules ran on the same GDS above)
own checks                              all PASS (below)
release checks                          all PASS (below)
abstract check                          PASS at both levels
views of release 1.4 and their checks   PASS (below)
``--release``, all four                 SIGNOFF PASS: ``nse_tile_150`` 29, ``nse_top_150`` 32,
                                        ``nse_tile`` 29, ``nse_top`` 32 checks (record
                                        compared; a release run leaves out the kit's
                                        extra DRC rules on a level of over 10,000 cells)
======================================= ====================================================

``runs/release_1.4_signoff.txt`` has the check lines of the four whole runs
and the four release runs. CI (``.ci/run``) passed from another clean clone
of ``edab3a4`` with an empty ``HOME`` in 12 min 21 s.

Main figures
------------

=============================== ================ ================ ================ ================
Figure                          nse_tile_150     nse_top_150      nse_tile         nse_top
=============================== ================ ================ ================ ================
core_clk period                 6.667 ns         6.667 ns         7.5 ns           7.5 ns
setup slack, sign-off           +0.217 ns        +0.098 ns        +1.050 ns        +0.931 ns
hold slack, sign-off            +0.056 ns        +0.102 ns        +0.056 ns        +0.102 ns
cell area (goal)                311,977 um2      787,232 um2      the same         the same
                                (314,000)        (800,000)        (314,000)        (800,000)
power, workload (goal)          19.81 mW (20.3)  126.29 mW        17.61 mW (18.0)  112.42 mW
                                                 (129.0)                           (114.7)
clock power                     2.45 mW          10.95 mW         2.17 mW          9.76 mW
static IR drop                  0.70 mV          1.06 mV          0.63 mV          0.94 mV
update cycles, workload                          32,159                            32,160
mutants caught, all / control   30 of 30 /       27 of 30 /       30 of 30 /       27 of 30 /
                                17 of 20         17 of 20         17 of 20         17 of 20
=============================== ================ ================ ================ ================

The top's power counts each tile at its own grade's tile run (19.81 mW at
6.667 ns, 17.61 mW (18.0) at 7.5 ns).

Own checks
----------

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
reset, four-state               RESET CHECK PASS on the RTL and on the routed netlists of
                                both levels
scan shift                      SCAN CHECK PASS: the tile's 4 chains (395, 395, 395, 396
                                flops) and the top's 20 (691 or 692 through each tile
                                and its top segment, 692 in chains 16 to 18, 221 in the
                                apb_clk chain 19)
flat timing at 6.667 ns         setup +0.106, hold +0.077 ns (slow and fast); CORDIC A /
                                B +0.268 / +0.308 ns in every tile
flat timing at 7.5 ns           setup +0.939, hold +0.077 ns; CORDIC A / B +1.101 /
                                +1.141 ns in every tile
=============================== ==========================================================

The chains were stitched after the detailed placement; the flow's log gives
a mean hop of 14.0 to 14.6 um in the tile's chains and 17.7 to 28.9 um in
the top's segments.

Release checks
--------------

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
correlation at 6.667 ns         PASS at both levels: the flow's final timing equals
                                sign-off's to 0.000 ns in setup and hold, both modes
spare report                    PASS: tile 160 cells in 10 clusters, farthest logic cell
                                203.6 um from a cluster; top 560 in 35, 389.7 um; every
                                cluster holds every kind
cell classes                    tile 311,977 um2 and 19.81 mW; top 787,232 um2 and
                                126.30 mW, of which 47.06 mW in the top's own cells
abstract check                  PASS: 215 tile pins and 276 top pins equal release 1.2's
                                in order, direction, use and shape (antenna figures
                                follow the new routing)
views of release 1.4            both folders written, with SDC by mode and corner for
                                the grades 150 and 133; pin check PASS (213 and 274
                                ports), timing check PASS (24 mode and corner cases, 484
                                ports, 11,424 figures within 0.020 ns), model check PASS
                                (6 and 12 port paths within 3.0% of 6.667 ns)
=============================== ==========================================================

The abstract check's pin comparison was seen to fail: on the first tile
layout of release 1.4 (``0418708``) the pin placer had put 204 of the 215
pins elsewhere (``in_pair_parity`` at x = 179.9 um against release 1.2's
531.26 um), which is why both levels now place release 1.2's pins from
``flow/pins`` (``e08506b``).

The outlines, the macro and tile places and orientations are those of the
configuration files and equal release 1.2's (the top's component places of
the 20 SRAMs and four tiles compared with release 1.3's final DEF).

Function
--------

The locked top bench, its sweep_limit run included, and the locked tile
bench passed on the RTL and on the routed netlists in all four whole runs
(bench and gatesim), at 6.667 ns in ``nse_tile_150`` and ``nse_top_150`` and
at 7.5 ns in ``nse_tile`` and ``nse_top``. The workload's update took
32,159 cycles at 6.667 ns and 32,160 at 7.5 ns, as release 1.3's RTL does.
No bench run failed, so none is listed for the clock phase (DR-37). The 18
planted faults of the SWEEP_LIMIT interrupt each failed a run in both top
configurations.

Not run, or thin
----------------

- The top keeps one track of global-route overflow after the tree
  (``signoff/pending``, ``runs/nse_top_overflow.rst``).
- ``nse_top`` at 7.5 ns checks the GDS with the kit's main rules; the extra
  rules ran on the same GDS file in ``nse_top_150``'s whole run.
- The top's setup slack at 6.667 ns (+0.098 ns) rests on the post-route
  repair (``runs/nse_top_post_route.rst``); the tile's area goal is met by
  2,023 um2.
- ``make release-1.3`` was tried through its tile's sign-off in the
  checkout (SIGNOFF PASS, 27 checks, 4 min 31 s), not whole.
