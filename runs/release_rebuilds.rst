Release rebuilds from the checkout
==================================

We tried ``make release-1.0`` for the first time, the way a new user would,
and added ``make release-1.4`` (``2028142``). Both ran from this checkout at
``2a60bc3``, the second with the release-1.4 target in place, with
``build/`` a link to an empty folder under ``/var/cache/melilot-nse`` and
on four threads, while other heavy runs used the machine. Each target
checked out its release's commit as a detached work tree under
``build/releases`` and ran that release's own Makefile there.

Before the first run we read ``make help`` and release 1.0's README. It
asks for the sign-off command, the flow tools with OpenROAD-flow-scripts in
``$FLOW_HOME``, the kit in ``$PDK_ROOT`` and Python with NumPy, all of
which the machine has. It also asks for ``build/`` to be a link to a folder
outside the checkout. The work tree's own ``build/`` is a plain folder, but
it lies inside our linked ``build/`` and so is outside every checkout too.

What was run
------------

::

    make release-1.0 RELEASE_TARGET=signoff-tile THREADS=4
    make release-1.4 RELEASE_TARGET=signoff-tile-150 THREADS=4

We did not run release 1.0's whole ``make signoff``. Its record
(``release_1.0.rst``) gives about 98 minutes for the top's sign-off alone on
eight threads, so the whole run would take well over 80 minutes here. Each
release therefore stopped at its tile's sign-off target, ``signoff-tile``
in release 1.0 and ``signoff-tile-150`` in release 1.4. The logs are
``/var/cache/melilot-nse/release-1.0-signoff-tile.log`` and
``release-1.4-signoff-tile-150.log`` beside it.

====================================== ========== ========== ========== ==== ========================================
Run                                    Start, UTC End, UTC   Time       Exit Verdict
====================================== ========== ========== ========== ==== ========================================
``release-1.0``, ``signoff-tile``      18:25:05   18:29:15   4 min 10 s 0    SIGNOFF PASS ``nse_tile``, 27 passed
``release-1.4``, ``signoff-tile-150``  18:43:58   18:48:47   4 min 49 s 0    SIGNOFF PASS ``nse_tile_150``, 27 passed
====================================== ========== ========== ========== ==== ========================================

Neither run failed, so the ``release-%`` recipe needed no fix for the new
user's path. It already drops ``CORE_PERIOD_NS`` before it calls the
release's make, and release 1.4's Makefile sets its own 6.667 ns.

The table below gives the steps as each work tree's ``build/steps.log``
timed them, and the time at which the sign-off run finished its last check.

=============================== =========== ===========
Step                            Release 1.0 Release 1.4
=============================== =========== ===========
synthesis                       5 s         5 s
floorplan and scan flops        3 s         2 s
global placement, scan chains   3 s         3 s
detailed placement              2 s         3 s
clock tree                      6 s         8 s
global route                    2 s         3 s
detailed route                  2 s         2 s
final layout and GDS            7 s         6 s
routed views                    8 s         8 s
whole sign-off run, last check  204 s       229 s
=============================== =========== ===========

Lines from the logs
-------------------

Release 1.0::

    signoff run signoff/nse_tile.toml --record
    PASS  slack        42 of 42 items passed, 36 s
    PASS  lvs          8 of 8 items passed, 144 s
    PASS  drc          3 of 3 items passed, 201 s
    SIGNOFF PASS nse_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Release 1.4::

    6_final slow: worst setup slack 0.152 ns, total negative 0.000 ns
    signoff run signoff/nse_tile_150.toml --record
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nse_tile_150: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Against the release records
---------------------------

The releases were first signed off in clean clones beside the checkout. The
figures below come from their records and from what the runs here wrote
into each work tree's ``runs/signoff.csv``. That file came out byte for
byte as each release had committed it, so ``--record`` changed no row.

=================== ============ ============ ================ ================
Figure              1.0 record   1.0 here     1.4 record       1.4 here
=================== ============ ============ ================ ================
configuration       ``nse_tile`` ``nse_tile`` ``nse_tile_150`` ``nse_tile_150``
checks passed       28           27           28               27
lock                PASS         N/A          PASS             N/A
setup slack         +0.297 ns    +0.297 ns    +0.217 ns        +0.217 ns
hold slack          +0.056 ns    +0.056 ns    +0.056 ns        +0.056 ns
synthesized cells   20,227       20,227       21,080           21,080
power               17.4 mW      17.36 mW     19.81 mW         19.81 mW
=================== ============ ============ ================ ================

The one check fewer is the lock. The sign-off compares the lock only where
it lies beside the project's root, and nothing lies beside a work tree
under ``build/releases``. We linked the lock there by hand for one
``signoff lock`` in each work tree and removed the link afterwards.

- Release 1.0 gave LOCK FAIL, with 4 of today's 6 locked files missing. Those
  are the limits of ``nse_tile_150``, ``nse_top_150``, ``nse_top_wide`` and
  ``nse_top_wide_150``, all added after release 1.0. Its own two limits
  files match the lock.
- Release 1.4 gave LOCK FAIL, with the two ``nse_top_wide`` limits files
  missing, which came after release 1.4.

A lock beside the work trees would thus fail every earlier release on files
that it never had. We left the recipe without one, and its comment now says
why.

Not run
-------

- Release 1.0's top, its own checks and its views, the rest of its
  ``make signoff``.
- Release 1.4 beyond ``signoff-tile-150``. Its top at both grades, the
  tile at 7.5 ns, the own, release and abstract checks, the views and the
  ``--release`` runs were left out.
- Releases 1.1 to 1.3 were not rebuilt again.
- The locked limits were not compared in either work tree's sign-off run.
