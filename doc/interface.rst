Melilot-NSE interface
=====================

This document gives what is seen at the ports and registers of ``nse_top``
and ``nse_tile``, fully enough to verify the design from it. Formats and the
algorithm are in the Melilot-NSE specification. Release 1.4 has release
1.3's ports, registers and cycles at both of its speed grades, which differ
only in the period of ``core_clk`` and so in the time left inside the
engine at each port.

Top ports
---------

======================== ===== ===== ========= ===================================
Port                     Dir   Width Clock     Edge and use
======================== ===== ===== ========= ===================================
core_clk                 in    1               north; engine clock, 6.667 or 7.5 ns
core_rst_n               in    1               north; engine reset, active low
apb_clk                  in    1               north; register clock, 20 ns
apb_rst_n                in    1               north; register reset, active low
apb_psel                 in    1     apb_clk   north
apb_penable              in    1     apb_clk   north
apb_pwrite               in    1     apb_clk   north
apb_paddr                in    16    apb_clk   north; byte address, bits 1:0 ignored
apb_pwdata               in    32    apb_clk   north
apb_prdata               out   32    apb_clk   north
apb_pready               out   1     apb_clk   north
apb_pslverr              out   1     apb_clk   north
irq                      out   1     apb_clk   north; level, active high
up_valid                 in    1     core_clk  west; upload word valid
up_data                  in    64    core_clk  west; upload word
up_ready                 out   1     core_clk  west; upload ready
bf_req_valid             in    1     core_clk  east; beam request
bf_req_beam              in    7     core_clk  east; beam number
bf_wt_valid              out   1     core_clk  east; weight word valid
bf_wt_data               out   64    core_clk  east; two complex weights
bist_start               in    1     core_clk  south; a rising edge starts BIST
bist_done                out   1     core_clk  south; BIST has finished
bist_fail                out   1     core_clk  south; a bank failed
scan_en                  in    1               south; shift enable
test_mode                in    1               south; test mode
scan_in                  in    20              south; chains 15:0 in the tiles
scan_out                 out   20              south
======================== ===== ===== ========= ===================================

In functional mode ``scan_en`` and ``test_mode`` are 0. ``bist_done`` and
``bist_fail`` are levels: set when a BIST ends, cleared when the next BIST
starts and by a core reset.

Port timing
~~~~~~~~~~~

The engine is signed off at two speed grades on one layout:

=========== ============== ==========================================
Grade       core_clk       Sign-off configurations
=========== ============== ==========================================
150 MHz     6.667 ns       ``nse_tile_150``, ``nse_top_150``
133.33 MHz  7.5 ns         ``nse_tile``, ``nse_top``
=========== ============== ==========================================

``apb_clk`` is 20 ns and both clocks are 40 ns in scan shift at either
grade. Budgets count from the mean clock arrival at the registers. The
outside delays are the same in nanoseconds at both grades, so the inside
share, the period less the outside delay, is what changes. The clock
uncertainty (0.225 ns for setup) comes out of the inside share.

====================== ======== ========== ============= ============= =============================
Ports                  Clock    Outside    Inside at     Inside at     Note
                                           6.667 ns      7.5 ns
====================== ======== ========== ============= ============= =============================
bf_*                   core_clk 4.875 ns   1.792 ns      2.625 ns      registered at the east pins
up_*                   core_clk 3.0 ns     3.667 ns      4.5 ns        registered at the west edge
bist_*                 core_clk 3.0 ns     3.667 ns      4.5 ns        registered
apb_p*, irq            apb_clk  9.0 ns     11.0 ns       11.0 ns       registered at the north edge
scan_*[18:0], func     core_clk 3.0 ns     3.667 ns      4.5 ns        timed so that no port is free
scan_*[19], func       apb_clk  8.0 ns     12.0 ns       12.0 ns       timed so that no port is free
scan_*, shift          both     16 ns      24 ns         24 ns         40 ns period
====================== ======== ========== ============= ============= =============================

In shift mode the functional ports keep their func outside delays.

East port
~~~~~~~~~

A request is taken when ``bf_req_valid`` is high at a rising edge of
``core_clk``. Call the cycle after that edge cycle 0. The request reads the
set that is active in cycle 0. If that set is valid, ``bf_wt_valid`` is high
in cycles 4 to 11 and ``bf_wt_data`` carries words 0 to 7 of the beam, one a
cycle. If it is not valid, ``bf_wt_valid`` stays low for that request.

A new request ends the running burst. The old burst's words stop in the cycle
where the new burst's word 0 appears (the new request's cycle 4), so requests
every eight cycles give a gapless stream. Requests in consecutive cycles are
allowed; each then shows only its first word, except the last. ``bf_wt_data`` is 0 whenever ``bf_wt_valid`` is
low.

A request taken in the cycle of a swap, or earlier, reads the old active set
to its end. A request taken after it reads the new one.

West port
~~~~~~~~~

A word is taken at a rising edge where ``up_valid`` and ``up_ready`` are both
high. ``up_ready`` is high exactly while an upload is armed and has taken fewer
than 1,024 words, no update or BIST is running, the core is out of reset, and
no burst from the staging set is still being read, one cycle late because the
port is registered. Up to two words can be
taken after the edge at which ``up_ready`` falls is decided, because the port
is registered, so the sender must stop at the first edge where ``up_ready`` is
low. Words offered while ``up_ready`` is low are not taken.

Word n of an upload (n = 0 to 1,023) is written to beam n/8, word n mod 8 of
the target set. After the 1,024th word ``up_ready`` falls, the upload is no
longer armed and the upload-complete flag is set.

Registers
---------

All registers are 32 bits. Reserved bits read 0 and ignore writes, and
software writes them as 0. Registers marked core live in the core domain: an
access to them, and to every window, waits for a request and acknowledge
handshake with ``apb_pready`` held low, and returns ``apb_pslverr`` while the
core is in reset.

======= ===================== ====== ======= ==========================================
Offset  Name                  Access Domain  Contents
======= ===================== ====== ======= ==========================================
0x000   ID                    RO     apb     0x4E534501 (0x4E534502 on the memory
                                             derivative ``nse_top_wb512``)
0x004   CONTROL               WO     core    bit 0 START, bit 1 ARM_UPLOAD, bit 2 BIST
0x008   STATUS                RO     core    see below
0x00C   IRQ_STATUS            RW1C   apb     bit 0 UPDATE_DONE, bit 1 UPLOAD_DONE, bit 2
                                             BIST_DONE, bit 3 SWEEP_LIMIT (release 1.3)
0x010   IRQ_ENABLE            RW     apb     same bits, reset 0
0x014   SHIFT                 RW     apb     bits 2:0, 0 to 5, reset 5
0x018   ENERGY_THRESHOLD      RW     apb     bits 31:0, units 2^-24, reset 0
0x01C   EIGEN_THRESHOLD       RW     apb     bits 15:0 signed Q1.15, reset 0
0x020   MAX_RANK              RW     apb     bits 2:0, 0 to 4, reset 4
0x024   RESULT                RO     core    bits 2:0 rank, bits 7:4 sweeps, bits 11:8
                                             MIN_SWEEP, bit 12 CONVERGED, bits 31:16 steps
0x028   BIST_RESULT           RO     core    bits 4:0 first failing bank, bit 8 fail
0x02C   LAST_ENERGY           RO     core    bits 31:0, the last sweep's energy, units 2^-24
0x030   MIN_ENERGY            RO     core    bits 31:0, the update's lowest sweep energy,
                                             units 2^-24
0x040   EIGENVALUE0..15       RO     core    sorted entry j at 0x040 + 4j: bits 15:0 value,
                                             bits 19:16 slot
0x1000  MATRIX window         RW     core    loaded matrix element (i, j) at 0x1000 + 64i + 4j
0x2000  EIGENVECTOR window    RO     core    V element (row k, slot s) at 0x2000 + 64k + 4s
0x4000  WEIGHT window         RO     core    set w, beam b, element k at
                                             0x4000 + 0x2000w + 64b + 4k
======= ===================== ====== ======= ==========================================

STATUS bits: 0 BUSY (update running), 1 UPLOAD_ARMED, 2 UPLOAD_COMPLETE, 3
ACTIVE_SET, 4 SET0_VALID, 5 SET1_VALID, 6 BIST_BUSY, 7 BIST_DONE, 8 BIST_FAIL,
9 START_REFUSED (the last start was refused), 10 ARM_REFUSED (the last arming
was refused). Bits 9 and 10 clear at the next accepted command of their kind.
A core reset clears bits 7 to 10 (BIST_DONE, BIST_FAIL, START_REFUSED,
ARM_REFUSED).

RESULT, LAST_ENERGY and MIN_ENERGY are loaded together when an update's
results are loaded, before its projection. A sweep's energy in these
registers is the specification's sweep energy (units of 2^-30) shifted right
by six, the units of ENERGY_THRESHOLD, so the update stops after the first
sweep whose LAST_ENERGY would be below ENERGY_THRESHOLD. MIN_SWEEP is the
sweep (1 to 8) whose energy was lowest, the earlier sweep on a tie.
CONVERGED is set when the update stopped because its last sweep's energy
was below the threshold, and clear when it stopped because the eighth sweep
ended. A converged update has MIN_SWEEP equal to the sweep count and
MIN_ENERGY equal to LAST_ENERGY. RESULT's steps (bits 31:16) are the steps
that the update ran, 15 a sweep. RESULT, LAST_ENERGY and MIN_ENERGY read 0
until the first update ends and after a core reset. A refused START and an update in
progress leave them unchanged, and an update cut by a core reset loads
nothing.

Release 1.0 does not have LAST_ENERGY, MIN_ENERGY, MIN_SWEEP and CONVERGED:
its RESULT bits 15:8 read 0 and 0x02C and 0x030 answer pslverr as addresses
outside the map. Everything else is the same in both releases, the ID
register included.

EIGENVALUE0..15 hold the sorted list of the last update that ended. They
are undefined before the first update, while an update runs and after an
update cut by a core reset, since they are the sort's working list, which
has no reset. BIST_RESULT reads 0 after a core reset until a BIST ends, and
its bits 4:0 read 0 when no bank failed.

Window elements are Q1.15 complex, real part in bits 15:0. The eigenvector
window reads the copy that the last update finished in. Bank numbers in
BIST_RESULT count MB0-MB7 as 0-7, EB0-EB3 as 8-11 and WB0-WB7 as 12-19.
The memory derivative (``nse_top_wb512``) has four weight banks, WB0-WB3,
numbered 12-15, and never reports 16 to 19. Its ports, registers and
windows are otherwise those of ``nse_top``, and its BIST takes 28,257
cycles in place of 28,281 (Melilot-NSE specification, Scan and BIST).

``irq`` is high while any bit of IRQ_STATUS & IRQ_ENABLE is set, and follows
IRQ_STATUS & IRQ_ENABLE one ``apb_clk`` cycle later, for events and writes
alike. A write to IRQ_STATUS or IRQ_ENABLE takes effect at the edge that
samples its setup phase, so ``irq`` changes at the edge that completes the
transfer. An event sets its IRQ_STATUS bit two to four ``apb_clk`` cycles
after the core raises it. The core raises UPLOAD_DONE at the second
``core_clk`` edge after the one that takes the 1,024th word, BIST_DONE at
the edge at which ``bist_done`` rises, and UPDATE_DONE at the swap.

Release 1.3 adds SWEEP_LIMIT. An update that ends with CONVERGED clear, having
stopped because its eighth sweep ended, sets SWEEP_LIMIT at the same
``apb_clk`` edge as UPDATE_DONE. A converged update sets UPDATE_DONE alone.
SWEEP_LIMIT is enabled, cleared and reset like the other three bits.
Release 1.4 keeps the bit and the whole register map of release 1.3.

Releases 1.0 to 1.2 read bit 3 of IRQ_STATUS and IRQ_ENABLE as 0 and ignore
writes to it. Software tells the releases apart by writing 1 to IRQ_ENABLE
bit 3 and reading it back. A driver of an earlier release that writes all
ones to IRQ_ENABLE enables SWEEP_LIMIT on release 1.3 and later. After an
update that runs its eight sweeps, ``irq`` then stays high until the driver
clears bit 3 of IRQ_STATUS.

Error responses
~~~~~~~~~~~~~~~

``apb_pslverr`` is high, and nothing changes, for:

- an address outside the map, a write to a read-only register or window, and
  a read of CONTROL;
- SHIFT above 5 and MAX_RANK above 4;
- any core register or window while the core is in reset;
- any window access while an update or BIST runs (no bank is touched);
- START refused: an update or BIST is running, the upload-complete flag is
  clear, or an upload is armed;
- ARM_UPLOAD refused: an update or BIST is running;
- BIST refused: an update or BIST is running.

A write to CONTROL with more than one command bit set is refused at the APB
side and changes neither START_REFUSED nor ARM_REFUSED. A write to CONTROL
with no command bit set does nothing and answers without ``apb_pslverr``. The
configuration (SHIFT, both thresholds, MAX_RANK) is copied with the START
request into holding registers that no reset clears. The core copies it from
them into its own registers in the cycle it accepts the START and uses only
that copy, so an update always runs with one whole programmed configuration.

Outcome where requests meet
---------------------------

================================================ ================================================
Case                                             Outcome
================================================ ================================================
APB window access during an update or BIST       pslverr, no bank access
Window read of a weight bank that the east       waits for a cycle in which that bank is free;
port or the upload uses                          with requests every cycle, a read of the bank
                                                 that holds word 0 waits until they stop
Window read of a word being uploaded             old or new word (order free)
Beam request across the swap                     the set active in cycle 0 is read to the end
Beam request mid-burst                           ends the old burst (see East port)
START while busy, or without a complete upload   refused, START_REFUSED set
ARM_UPLOAD during an update or BIST              refused, ARM_REFUSED set
ARM_UPLOAD while armed                           restarts the upload: words taken before the
                                                 command reaches the core keep their places, the
                                                 next word taken is word 0; flag cleared
BIST pin or command while busy                   ignored (pin) or refused (command)
BIST pin and BIST command in one cycle           one BIST run
BIST while an upload is armed                    runs; the upload is disarmed
IRQ_STATUS write-1-to-clear at the edge where    the event wins: the bit stays set
the event sets that bit
``core_rst_n`` while an update's event crosses   UPDATE_DONE and SWEEP_LIMIT both set or
to the APB domain                                neither, and never SWEEP_LIMIT for a
                                                 converged update
``apb_rst_n`` alone                              IRQ_STATUS and IRQ_ENABLE cleared, bit 3
                                                 included
``core_rst_n`` alone after an update has set     both bits kept
UPDATE_DONE and SWEEP_LIMIT
Swap at the edge that takes a beam request       order free: that request reads either set
Core reset during a window write                 order free: the element is written or not;
                                                 pslverr in both cases
Two requests to one bank in one cycle            cannot occur; an RTL assertion checks it
================================================ ================================================

Resets
------

Each reset must be held low for at least 100 ns, which is five ``apb_clk``
cycles and thirteen ``core_clk`` cycles at 7.5 ns (fifteen at 6.667 ns),
with both clocks running. That covers the two-flop synchronizer of each
reset in its own domain and in the other.

``core_rst_n`` alone aborts an update or BIST, empties every pipeline, drops
``up_ready`` and ``bf_wt_valid``, disarms the upload, clears the
upload-complete flag, both weight-set valid bits and the active-set pointer
(set 0), and makes core register and window accesses return pslverr. It
leaves SRAM contents as they are, so the loaded matrix survives. An APB
access waiting for the core completes with pslverr. An event already crossing
to the APB domain may still be taken, and no new event is raised.

``apb_rst_n`` alone returns the APB registers (IRQ_STATUS, IRQ_ENABLE, SHIFT,
the thresholds, MAX_RANK) to their reset values and lets a running update or
BIST finish. A command in flight is lost: either it has reached the core and
acts there, or it does nothing. Its completion event is lost if it comes
during the reset.

No port takes a transfer while the logic behind it is in reset. Because each
reset is synchronized, the logic enters reset at the third rising edge of its
clock after the pin falls and leaves it at the third rising edge after the
pin rises. Transfers taken at the three edges after ``core_rst_n`` falls are
discarded, except that an upload word taken at the first of them is written
to the target set (the upload is void after the reset either way);
``up_ready`` and ``bf_wt_valid`` are low after the third edge. The first
access after a reset ends is served normally: the third rising edge of
``core_clk`` after ``core_rst_n`` rises can take a beam request, an upload word
or a rise of ``bist_start``, and the third rising edge of ``apb_clk`` after
``apb_rst_n`` rises can sample the setup phase of an APB access. A
``bist_start`` held high through a core reset, or raised while the core is in
reset, has no rise after it and starts no BIST. After a core reset the
eigenvector window reads copy X as the last step that wrote it left it: V
only if that step was an update's last, and otherwise conj(V) of that step.

The APB side learns of the core reset through a synchronizer, so core
registers and windows keep answering pslverr for up to 300 ns after
``core_rst_n`` rises. A beam request or an upload word in the first cycle
after a core reset is served by the rules above: the request returns no
words, because both sets are invalid, and the word is not taken, because no
upload is armed. The response to an APB transfer cut by ``apb_rst_n`` is
undefined, since the bus master is reset with it, and a transfer that the
master still presents after the reset ends is a new transfer, which takes
the registers' values from after the reset.

Tile ports
----------

The tile is clocked by ``core_clk`` and reset by the top's synchronized core
reset on ``core_rst_n``. Every ``in_`` port is registered at the tile's edge,
and every ``out_`` port comes from a flop.

================== ===== ===== ==================================================
Port               Dir   Width Use
================== ===== ===== ==================================================
core_clk           in    1     clock
core_rst_n         in    1     reset, active low, synchronous to core_clk
in_pivot_valid     in    1     a pivot for one local pair
in_pivot_pair      in    1     local pair 0 or 1
in_pivot_parity    in    1     direction buffer to write
in_pivot_app       in    16    real part of A_pp, Q1.15
in_pivot_aqq       in    16    real part of A_qq, Q1.15
in_pivot_apq       in    32    A_pq, complex Q1.15
in_pair_valid      in    1     an element pair to rotate
in_pair_select     in    1     local pair whose directions apply
in_pair_parity     in    1     direction buffer to use
in_pair_xp         in    32    x_p, complex Q1.15
in_pair_xq         in    32    x_q, complex Q1.15
out_pair_valid     out   1     a rotated pair
out_pair_xp        out   32    x_p', complex Q1.15
out_pair_xq        out   32    x_q', complex Q1.15
out_solve_done     out   1     pulse: the directions of one local pair are written
out_solve_pair     out   1     which local pair
scan_en            in    1     shift enable
test_mode          in    1     test mode
scan_in            in    4     chains
scan_out           out   4     chains
================== ===== ===== ==================================================

A pivot presented with ``in_pivot_valid`` in cycle 0 has its directions
written into buffer ``in_pivot_parity`` so that an element pair presented in
cycle ``ANGLE_LATENCY`` (N + 2, 16 at N = 14) uses them, and
``out_solve_done`` is high in that cycle. A second pivot may follow in any
later cycle; the tile starts it as soon as CORDIC A is free, N/2 cycles after
the one before, so pivots given in consecutive cycles are done in cycles 16,
23, 30 and 37. At most one pivot per local pair and parity may be pending.
The next pivot for the same local pair and parity may be given from the cycle
after its predecessor's ``out_solve_done``.

An element pair presented in cycle c appears at ``out_pair_*`` in cycle c +
``ROTATE_LATENCY`` (14 at N = 14), one pair a cycle without back-pressure. A pivot for
parity P must not be given while pairs of the same local pair that use
parity P are in the tile.
``out_pair_xp`` and ``out_pair_xq`` are 0 when ``out_pair_valid`` is low, and
``out_solve_pair`` is 0 when ``out_solve_done`` is low. Pending pivots are
solved in the order they arrive. Pairs of the other local pair may use a
parity while a pivot of that parity is pending for this one. After a reset
each direction buffer must be loaded by a pivot before pairs use it. A reset of the tile needs one
cycle of ``core_clk``; the top holds it far longer.

In the top, tile t takes ``scan_in[4t+3:4t]`` and drives
``scan_out[4t+3:4t]``.

Tile port timing
~~~~~~~~~~~~~~~~

The tile's budgets count from its mean clock arrival and are the same in
nanoseconds at both grades.

===================================== ====== ========== ============= =============
Ports                                 Mode   Outside    Inside at     Inside at
                                                        6.667 ns      7.5 ns
===================================== ====== ========== ============= =============
``in_*``, ``core_rst_n``, ``scan_in`` func   3.0 ns     3.667 ns      4.5 ns
``scan_out``                          func   3.0 ns     3.667 ns      4.5 ns
``out_*``                             func   5.642 ns   1.025 ns      1.858 ns
every port                            shift  16 ns      24 ns         24 ns
===================================== ====== ========== ============= =============

The functional outputs have the short budget because the top carries them
across the die to the feeders. Less the setup uncertainty, an output must
leave the tile within 0.8 ns of the clock at 6.667 ns, so the output
registers are placed beside their pins.
