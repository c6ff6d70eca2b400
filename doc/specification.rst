Melilot-NSE specification
=========================

Melilot-NSE is the null-steering engine of one antenna panel. Ground control
loads a 16x16 Hermitian steering matrix that describes the region to be
protected. The engine finds the matrix's dominant eigenvectors by cyclic
Jacobi and projects each of 128 beams of 16 complex weights onto their
orthogonal complement. The beamformer reads the projected weights at the east
port.

The design has two levels on IHP SG13G2. The rotation tile (``nse_tile``) is
hardened once and placed four times. The top (``nse_top``) holds the 20 SRAMs,
the control, the feeders and the projection. Everything runs on ``core_clk``
except the APB register file on ``apb_clk`` (20 ns).

Release 1.4 has release 1.3's function and register map, bit for bit and
cycle for cycle at the ports of both levels. One layout of each level serves
two speed grades, 150 MHz (``core_clk`` 6.667 ns) and 133.33 MHz (7.5 ns,
the period of releases 1.0 to 1.3), which differ only in the period (see
Speed grades).

The ports, registers and the outcome of colliding requests are in
the Melilot-NSE interface. This document gives the algorithm exactly enough that the
reference model and the RTL agree bit for bit, and the budgets that size the
implementation.

Number formats
--------------

We store every matrix, eigenvector and weight element as complex Q1.15: 32
bits, real part in bits 15:0 and imaginary part in bits 31:16, each a 16-bit
two's complement number in units of 2^-15. Two elements share a 64-bit word,
the lower-numbered element in bits 31:0.

The following operations are used throughout.

``rne(x, n)``
   Divide the integer ``x`` by 2^n and round to the nearest integer, ties to
   even. ``rne(x, 0) = x``.

``sat16(x)``
   Clamp to the range -32768 to 32767.

``x >>> n``
   Arithmetic shift right, that is floor(x / 2^n). For n at or above the word
   width the result is 0 or -1.

``conj(e)``
   ``(re, sat16(-im))``. The imaginary part -1.0 becomes 1 - 2^-15.

The CORDICs work on 20-bit two's complement numbers. The phase and theta
CORDICs use Q3.17 (units of 2^-17, range -4 to 4). A Q1.15 value enters them
shifted left by 2 bits. CORDIC B uses Q5.15 (units of 2^-15, range -16 to 16),
because its input and gain reach about 15.5.

The CORDIC gain for N micro-rotations is K = prod(sqrt(1 + 2^-2i)), i = 0 to
N-1, which is 1.64676 for every allowed N. Two integer constants are derived
from it:

======================= ========= =======================================
Constant                Value     Definition
======================= ========= =======================================
``GAIN_INVERSE``        79594     round(2^17 / K)
``GAIN``                107922    round(2^16 * K)
======================= ========= =======================================

Gain correction of a Q3.17 value ``v`` is ``(v * GAIN_INVERSE) >>> 17``, with
the full product kept before the shift.

N, the number of micro-rotations of every CORDIC, is the package parameter
``CORDIC_STEPS``. It must be 14, 16 or 18, and the tile refuses other values at
elaboration. We chose 14 after the first synthesis, because it brings the
tile nearest its estimate of 17,000 cells (about 18,300 at 14, 20,400 at 16
and 22,200 at 18 micro-rotations), and the model's float check gives the
same or a deeper null at 14 as at 16.

Jacobi rotation
---------------

For a pair of indices (p, q) with pivot a = A_pq = \|a\| e^{i phi}, the rotation
is J = D R with D = diag(1, e^{-i phi}) and R the real rotation by theta, where
tan(2 theta) = 2 \|a\| / (A_pp - A_qq) and \|theta\| is at most 45 degrees.
J^H A J zeroes the pivot.

The tile performs one operation on an element pair, the rotation operation

   (x_p, x_q) -> R^T (x_p, e^{i phi} x_q),

which is J^H applied to a column of the two rows p and q. Every other use is
built from it in the top:

- Rows p and q of a matrix are rotated (J^H from the left) by applying the
  operation to (A_pj, A_qj) for every column j.
- Columns p and q of a matrix are rotated (J from the right) by applying the
  operation to (conj(A_ip), conj(A_iq)) and conjugating the result, for every
  row i. The eigenvector matrix V is updated the same way, V' = V J.

Angle solver
~~~~~~~~~~~~

The angle solver receives three Q1.15 numbers: ``app`` and ``aqq`` (the real
parts of A_pp and A_qq) and ``apq`` = (ar, ai). It produces the phase
directions (one pre-rotation bit ``dpre`` and N bits ``d``) and the theta
directions (N bits ``f``). A direction bit 1 means +1 and 0 means -1.

CORDIC A, vectoring in Q3.17::

   x = ar << 2
   y = ai << 2
   if ai >= 0:  dpre = 1;  (x, y) = (y, -x)      # turn by -90 degrees
   else:        dpre = 0;  (x, y) = (-y, x)      # turn by +90 degrees
   for i in 0 .. N-1:
       d[i] = (y >= 0)
       s = +1 if d[i] else -1
       (x, y) = (x + s * (y >>> i), y - s * (x >>> i))
   m = x                                         # about K |apq|

CORDIC B, vectoring in Q5.15 with double-angle micro-rotations::

   neg = (app < aqq)
   dif = (aqq - app) if neg else (app - aqq)     # 17 bits, not negative
   x = (dif * GAIN) >>> 16
   y = -(m >>> 1) if neg else (m >>> 1)
   for i in 0 .. N-1:
       f[i] = (y >= 0)
       s = +1 if f[i] else -1
       (x, y) = (x + 2 * s * (y >>> i) - (x >>> 2i),
                 y - 2 * s * (x >>> i) - (y >>> 2i))

Both assignments in a loop body use the values from before the step. CORDIC A
and CORDIC B each perform two micro-rotations a cycle. The direction of the
second comes from the sign of the first result in the same cycle, so each
CORDIC holds a one-cycle loop that timing must close without exception.

Negating both of B's inputs when A_pp < A_qq keeps \|theta\| at or below 45
degrees, up to the CORDIC's resolution, for a nonzero pivot. A pivot of zero,
or one whose vector lies exactly on an axis, can give a larger angle (99.9
degrees for A_pq = 0 and A_pp = A_qq); the rotation is still exact for that
block and only costs convergence. Multiplying the difference by the gain while A runs lets B start from
A's last cycle.

Rotation operation
~~~~~~~~~~~~~~~~~~

Inputs x_p = (a, b) and x_q = (c, d), each part Q1.15, and the pair's
direction bits. Phase rotation of x_q by +phi in Q3.17::

   (u, v) = (c << 2, d << 2)
   if dpre: (u, v) = (-v, u)                      # turn by +90 degrees
   else:    (u, v) = (v, -u)                      # turn by -90 degrees
   for i in 0 .. N-1:
       s = +1 if d[i] else -1
       (u, v) = (u - s * (v >>> i), v + s * (u >>> i))
   u = (u * GAIN_INVERSE) >>> 17
   v = (v * GAIN_INVERSE) >>> 17

Theta rotation, done twice, for (x, y) = (a << 2, u) and (x, y) = (b << 2,
v)::

   for i in 0 .. N-1:
       s = +1 if f[i] else -1
       (x, y) = (x + s * (y >>> i), y - s * (x >>> i))
   x = (x * GAIN_INVERSE) >>> 17
   y = (y * GAIN_INVERSE) >>> 17

The results are rounded and saturated to Q1.15, ``sat16(rne(x, 2))``. The
first rotation gives the real parts of x_p' (from a) and x_q' (from u); the
second gives the imaginary parts.

The tile presents the rotated pair on ``out_pair_xp`` and ``out_pair_xq`` in
the cycle in which ``out_pair_valid`` is high. From reset on, both ports are
zero in every cycle in which ``out_pair_valid`` is low, which includes the
cycle after a burst and every idle cycle.

The phase CORDIC therefore uses A's directions inverted, and the theta
CORDICs use B's directions as they are. No intermediate value leaves its
range for Q1.15 inputs: the phase CORDIC peaks at sqrt(2) K = 2.33 and the
theta CORDICs at sqrt(3) K = 2.85.

Ordering
--------

One step rotates eight disjoint pairs. The engine keeps the matrix permuted so
that the pairs of the current step are always the slots (2k, 2k+1), k = 0 to
7, for rows and for columns alike. Slot s of step 0 holds index s, so the
first step rotates the pairs (0, 1), (2, 3) up to (14, 15).

Between steps every slot moves by the fixed permutation sigma of the
round-robin (parallel cyclic) ordering. Slot 0 stays put and the other 15
slots form one cycle:

======== == == == == == == == == == == == == == == == ==
s         0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
sigma(s)  0  2  4  1  6  3  8  5 10  7 12  9 14 11 15 13
======== == == == == == == == == == == == == == == == ==

Every pair of indices meets exactly once in 15 steps, which make a sweep, and
after a sweep the slots are back in index order. Because sigma is fixed, the
column permutation is wiring in the feeders.

Pair k of a step is rotated by tile k / 2 (integer division). Tile t solves
the angles of its own two pairs, 2t and 2t + 1, called its local pairs 0 and
1.

Update
------

An update runs as follows.

1. Scale. Before step 0 the loaded matrix is copied into copy A with every
   real and imaginary part divided by 2^s, ``rne(x, s)``, with s the
   programmed shift (0 to 5, 5 after reset). This takes 128 word cycles. A legal Q1.15 matrix can have eigenvalues up to about 22;
   with s = 5 no element of any rotated copy can exceed the spectral norm
   divided by 32, so nothing saturates. The pivots of step 0 are read from
   copy A.
2. Steps. Each step has an angle solve, pass 1, pass 2 and the eigenvector
   pass, defined below. The pivots of step k+1 are taken from pass 2 of step
   k as it writes them.
3. Energy and stop. The off-diagonal energy of a sweep is the sum of
   ``ar*ar + ai*ai`` over its 120 pivots, the exact Q1.15 integers that enter
   the angle solver, so it is in units of 2^-30 and carries no CORDIC gain.
   After the 15th step of a sweep the energy is compared with the programmed
   threshold T (units of 2^-24). The update stops after that sweep if the
   energy is below T * 64, or if it was the eighth sweep. With T = 0 all eight
   sweeps run. From release 1.1 the same compare also records the sweep's
   energy (see Sweep-energy telemetry).
4. Sort and rank. The eigenvalues are the real parts of the diagonal of the
   final matrix, in slots. They are sorted in descending order, ties going to
   the lower slot. The rank r is the number of eigenvalues at or above the
   programmed eigenvalue threshold (16-bit signed, same units as the scaled
   matrix), capped at the programmed maximum rank (0 to 4). The eigenvectors
   of the first r sorted entries are selected: sorted entry j has slot s_j,
   and its eigenvector is column s_j of V.
5. Projection. Every beam of the staging weight set is projected in place
   (below). With r = 0 no beam is rewritten.
6. Swap. The staging set becomes the active set.

Pass 1 rotates rows: for each pair k and each column slot j, the operation is
applied to (A_{2k,j}, A_{2k+1,j}) with pair k's directions. The result is
written to the working copy B in the same places.

Pass 2 rotates columns of copy B: for each row slot i and pair k, the
operation is applied to (conj(B_{i,2k}), conj(B_{i,2k+1})) and the result is
conjugated. Each resulting row i is written to copy A as row sigma(i), with the
element of column slot u moved to column slot sigma(u). Copy A then holds the
rotated matrix in the slots of the next step.

The eigenvector pass updates V, which is 16 rows (antenna elements, never
permuted) by 16 columns (in slots). For each row r and pair k the operation is
applied to (conj(V_{r,2k}), conj(V_{r,2k+1})) and the result is conjugated. The
row is written to the other copy of V with column slot u moved to sigma(u).
Before step 0 V is (1 - 2^-15) times the identity (0x00007FFF on the
diagonal), which the feeder supplies without reading memory.

Copy B and the copies of V between steps are held conjugated, stored as
conj(conj(y)) of the rotator's output y (an imaginary part of -1.0 becomes
-1 + 2^-15), which matches the definition bit for bit; the last step writes
V itself, which the eigenvector window shows.

The pivots of the next step's pair k are taken from the rows that pass 2
writes: A_pp is the real part of the new row 2k at column 2k, A_qq the real
part of the new row 2k+1 at column 2k+1, and A_pq the new row 2k at column
2k+1. The eigenvalues after the last step are the real parts of the same
diagonal elements.

Projection
~~~~~~~~~~

For each beam with weights w_0 to w_15 and each selected eigenvector v_j =
column s_j of V, j = 0 to r-1::

   acc_j  = sum over k of conj(V[k][s_j]) * w_k        # units of 2^-30
   alpha_j = sat(rne(acc_j, 18)) in Q4.12                # 16 bits per part

   acc_k  = (w_k << 12) - sum over j of V[k][s_j] * alpha_j   # units of 2^-27
   w'_k   = sat16(rne(acc_k, 12))                        # per part

Each product is a complex product of 16-bit parts, so the unit does one
complex 16x16 multiply-accumulate a cycle, 32r a beam. The accumulators hold
every product exactly (37 bits for alpha, 36 for the output). alpha
has a sign, three integer bits and 12 fraction bits, because \|alpha\| can reach
the norm of w (up to 5.66). Its saturation to -32768 to 32767 never acts for
legal inputs.

Accuracy
~~~~~~~~

The model is checked against a floating-point eigendecomposition (``make
model``). The figures below come from that check at N = 14, on matrices with the
largest eigenvalues that a legal Q1.15 input allows. The null depth is the largest
ratio, over beams, of \|u_j^H w'\| to \|w\|, where u_j is a floating-point
eigenvector of the loaded matrix.

=========================== ===== ====== ===================== ============
Case                        Shift Rank   Worst null, per u_j   Median
=========================== ===== ====== ===================== ============
0.5 a a^H, lambda 8         5     1      -47.7 dB              -56.0 dB
same, stopped at sweep 2    5     1      -55.0 dB              -63.4 dB
full-scale, lambda 20.4     5     1      -56.6 dB              -65.1 dB
rank-4 subspace, lambda 8.1 5     4      -52, -43, -38, -33 dB -49.2 dB
same, shift 4               4     4      -58, -47, -45, -42 dB -54.8 dB
=========================== ===== ====== ===================== ============

The weaker eigenvectors set the depth. Every rotation rounds the scaled
working matrix to 16 bits, which adds up to 30 to 70 LSB over 120 rotations,
and an eigenvector moves by about that error over its eigenvalue gap. The
truncating CORDIC shifts also bias the matrix slowly, so the off-diagonal
energy stops falling after three or four sweeps and then creeps up. Firmware
gets the deepest null by programming the smallest shift that the matrix's
norm allows and an energy threshold just above the floor that the first
sweeps reach.

Sweep-energy telemetry
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 lets firmware see that floor. The shifted energy of a sweep is
its energy in units of 2^-30 shifted right by six, truncated, which puts it
in the threshold's units of 2^-24. It fits 32 bits for every legal input (at
most 120 x 2^31 / 64 = 0xF0000000), so nothing saturates, and the stop rule
reads exactly "shifted energy below T".

In the cycle of each stop compare, and under its condition, the core loads:

- the last energy, the sweep's shifted energy;
- the running minimum and its sweep number (1 to 8), when the shifted energy
  is below the minimum so far or the sweep is the update's first, so that the
  earlier sweep wins a tie;
- the converged flag, set when the shifted energy is below T.

START clears the last energy and the running minimum. When the update's
results are loaded (where RESULT's sweeps and steps are loaded), the core
publishes the four values together as LAST_ENERGY, MIN_ENERGY, MIN_SWEEP and
CONVERGED. An update that stops because the eighth sweep ended without
meeting the threshold is not converged, and an eighth sweep that meets it
is. A converged update therefore has MIN_SWEEP equal to RESULT's sweep count
and MIN_ENERGY equal to LAST_ENERGY, because every earlier sweep was at or
above the threshold. The published values read 0 until the first update
ends and after a core reset, a refused START or an update in progress leaves
them as they are, and an update cut by a core reset publishes nothing.

The workload matrix of the top's testbench shows the shape (energies in
2^-30, from the reference model):

===== ============== =======
Sweep Energy (2^-30) Shifted
===== ============== =======
1     39,952,164     624,252
2     1,931,389      30,177
3     265,546        4,149
4     12,065         188
5     9,816          153
6     10,951         171
7     11,683         182
8     12,831         200
===== ============== =======

With T = 0 it reads LAST_ENERGY 200 (12,831 >> 6), MIN_ENERGY 153 and
MIN_SWEEP 5, with CONVERGED clear. Firmware then programs T just above 153.

Sweep-limit interrupt
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the interrupt SWEEP_LIMIT, IRQ_STATUS bit 3 with its enable
in IRQ_ENABLE bit 3. An update that ends with CONVERGED clear sets it together
with UPDATE_DONE, and the Melilot-NSE interface (Registers) gives its rules.
Releases 1.0 to 1.2 read bit 3 of both registers as 0 and ignore writes to
it, so software tells release 1.3 and later releases by writing IRQ_ENABLE
bit 3 and reading it back. Reserved bits are to be written as 0: a driver of
an earlier release that writes all ones to IRQ_ENABLE enables SWEEP_LIMIT on
release 1.3 or 1.4, and irq then stays high after an eight-sweep update
until that driver clears bit 3.

The APB side does not read the published CONVERGED, because the core reset
clears it while the update's event may still be on its way. The core keeps a
copy, ``update_converged`` in ``nse_core_regs``. It is a ``core_clk`` register
without reset, loaded from the published CONVERGED in the cycle in which the
update event toggles and held otherwise. The APB side reads it only in the
cycle of the update synchronizer's pulse, more than two ``apb_clk`` cycles
after the load, so the pulse qualifies the crossing. A core reset during the
crossing therefore leaves both bits set or neither.

Memories
--------

========== =============================== ==========================================
Banks      Macro                           Contents
========== =============================== ==========================================
MB0-MB3    RM_IHPSG13_1P_64x64_c2_bm_bist  words 0-31 loaded matrix L, 32-63 copy A
MB4-MB7    RM_IHPSG13_1P_64x64_c2_bm_bist  words 0-31 copy B, 32-63 not used
EB0-EB1    RM_IHPSG13_1P_64x64_c2_bm_bist  eigenvector copy X
EB2-EB3    RM_IHPSG13_1P_64x64_c2_bm_bist  eigenvector copy Y
WB0-WB3    RM_IHPSG13_1P_256x64_c2_bm_bist weight set 0
WB4-WB7    RM_IHPSG13_1P_256x64_c2_bm_bist weight set 1
========== =============================== ==========================================

Every macro sits behind a wrapper (``nse_sram_64x64``, ``nse_sram_256x64``)
that registers the request beside the macro's pins, ties A_DLY high and
registers the read data beside the pins. A request presented in cycle c is
taken by the macro at the end of cycle c+1 and its read data is available in
cycle c+3. The macro's clock-to-output of 5.3 ns at the slow corner leaves
about 1.1 ns for the capture flops at 7.5 ns and 0.833 ns less at 6.667 ns,
so they share the macro's clock branch.

Matrix layout
~~~~~~~~~~~~~

Word m (m = 0 to 7) of a row holds column slots 2m and 2m+1, that is both
columns of pair m. Row slot s, word m of a matrix copy is in bank
(s + m/2) mod 4 of its group at address base + 2s + (m mod 2), with base 0 for
L and B and 32 for A. The loaded matrix is written by index, which is the slot
order of step 0.

With this layout every access pattern of the passes hits four different banks
each cycle:

- Pass 1, tile t, pair 2t + h, cycle n of the pass: row slot 4t + 2h + (n mod
  2), word ((n/2 mod 8) + 2t) mod 8. The four tiles are in different banks.
- Pass 2: two cycles a row, words 2t and 2t+1 to tile t; the four words of a
  cycle are in banks s, s+1, s+2 and s+3.
- Pass 2 writes: the even words of a row in one cycle and the odd words in the
  next.

Pass 1 reads A in MB0-MB3 and writes B in MB4-MB7, and pass 2 reads B and
writes A, so the reads and writes of a pass never meet in one bank. The
scaling copy reads L and writes A in the same four banks, and alternates its
reads and writes so that each bank has one request a cycle.

Eigenvector layout
~~~~~~~~~~~~~~~~~~

Row r (antenna element) word m of a copy is in the copy's bank m / 4 at address
4r + (m mod 4). The pass reads words m and m+4 of one row in one cycle, two
words a cycle, and writes the new row's words in the same pairs. Copy X is
read while Y is written, and the copies alternate every step; step 0 reads the
identity and writes X.

Weight layout
~~~~~~~~~~~~~

Beam b word m holds elements 2m and 2m+1 and is in bank m mod 4 of its set at
address 2b + m/4. A burst reads words 0 to 7 in order, one bank a cycle. The
upload writes word n of its 1,024 to beam n/8, word n mod 8.

Memory derivative
~~~~~~~~~~~~~~~~~

The memory derivative (``nse_top_wb512``) is the same engine with each
weight set in two 512-word banks in place of four 256-word banks, for
payloads that fly the 133.33 MHz grade only. It has 16 SRAMs in place of
20, 145,035 um2 less macro area, and two facing pairs fewer:

========== =============================== ==========================================
Banks      Macro                           Contents
========== =============================== ==========================================
MB0-MB7    RM_IHPSG13_1P_64x64_c2_bm_bist  as the top
EB0-EB3    RM_IHPSG13_1P_64x64_c2_bm_bist  as the top
WB0-WB1    RM_IHPSG13_1P_512x64_c2_bm_bist weight set 0
WB2-WB3    RM_IHPSG13_1P_512x64_c2_bm_bist weight set 1
========== =============================== ==========================================

Its wrapper (``nse_sram_512x64``) has the three cycles of read latency of
the others. The module ``nse_top_wb512`` holds one ``nse_top`` whose
parameter ``WB_DEPTH`` is 512 (256 by default). The parameter sets the number
of weight banks, their mapping, BIST's bank list and the ID, so the
derivative's views carry their own cell name and both tops can stand in one
library.

- Weight layout: beam b word m is in bank m mod 2 of its set at address
  4b + m/2. A burst still reads words 0 to 7 in order, one bank a cycle,
  now alternating between the two banks of the set. The upload writes word
  n of its 1,024 to beam n/8, word n mod 8, as on the top.
- Projection: it reads one word every second cycle and writes one every 2r
  cycles, reads on even and writes on odd cycles, so its schedule does not
  depend on the number of banks. Only its bank index (word bit 0 in place of
  bits 1:0) and its address change. Its two read streams meet only at rank
  1 (word 7 of beam b and word 0 of beam b+1), and those words are in the
  two different banks of the set. The update takes exactly the top's cycles
  (32,160 at 7.5 ns on the workload).
- The east port, its latency of four cycles, every port budget and the
  weight window's addresses are the top's.
- BIST covers 16 banks, WB0-WB3 numbered 12 to 15 in BIST_RESULT (16 to 19
  never occur), in 28,257 cycles (see Scan and BIST).
- The ID register reads 0x4E534502 (0x4E534501 on ``nse_top``), so software
  can tell the bank arrangement and BIST's length apart.

The 512-word macro's clock-to-output at the slow corner is 6.42 to 6.73 ns,
against 5.15 to 5.46 ns for the 256-word macro. With the capture flops at
the pins the read-capture path keeps about 0.5 ns at 7.5 ns and misses by
about 0.25 ns at 6.667 ns, so the derivative is offered at 133.33 MHz only.
No multicycle path or pipeline stage is added, because a two-cycle read
would need an exception inside ``core_clk`` and a stage would break the
east port's four cycles.

Schedule and budget
-------------------

The rotators take one element pair a cycle in each tile and return it
``ROTATE_LATENCY`` cycles later (14 at N = 14: input register, five phase
stages of three micro-rotations, gain, five theta stages, gain, rounding). The
angle solve of a pair takes ``ANGLE_LATENCY`` = N + 2 cycles from the input
register to the directions; the second local pair's CORDIC A starts as soon
as the first leaves it.

Within a step the tiles are fed as follows:

- Pass 1: 32 cycles, every tile every cycle.
- Pass 2: 32 cycles. It reads copy B, so it starts once pass 1's last word is
  written.
- Eigenvector pass: 64 cycles at two words a cycle, in the cycles that the
  matrix passes leave free (the wait before pass 2 and after it).
- The next step's pass 1 starts when the eigenvector pass has issued its last
  pair and all eight next angle solves are done.

Pass 2 writes the new rows in the order of new slots 0, 1, 4, 5, 8, 9, 12, 13,
2, 3, 6, 7, 10, 11, 14, 15. The pivots of every tile's local pair 0 then come
first and those of local pair 1 sixteen cycles later, so no pivot waits for
CORDIC A and every angle solve takes ``ANGLE_LATENCY`` cycles from the tile's
input register, within the limit of 20 x N / 16.

With the wrapper's three cycles of read latency and two cycles of feeder
registers, pass 2 starts about 23 cycles after pass 1 ends, and the last
angle solve ends about 40 cycles after pass 2 has issued its last pair. The
eigenvector pass needs 64 issue cycles, so it sets the end of the step at
about 134 cycles:

=============================== ============= ================================
Item                            Cycles        Note
=============================== ============= ================================
pass 1                          32
wait for pass 1's writes        23            eigenvector pass runs
pass 2                          32
rest of the eigenvector pass    41            angle solves end within it
step                            about 134
120 steps                       about 16,100
projection, 128 beams           about 17,400  128 MACs and turnaround a beam
start, sort, rank, swap         about 300
full update                     about 33,800  limit 36,000
=============================== ============= ================================

The bench measures the real figure (``update_cycles``), and the model's
schedule estimate is kept beside it. The bench counts from the end of the
START write to the rise of ``irq``, so the count includes the done event's
crossing into the APB domain. That crossing's phase against ``core_clk``
depends on the period: with the same core schedule the workload run counts
32,160 cycles at 7.5 ns and 32,159 at 6.667 ns. These counts are one phase
of the crossings; at another phase the count differs by up to three cycles.

Weight sets and the ports
-------------------------

The two weight sets ping-pong. The active set serves the east port; the other
is the staging set. An upload writes the staging set, an update projects the
staging set in place, and at completion the roles swap for every request
accepted after that cycle. A new update therefore needs a new upload.

Each set has a valid bit. It is cleared by the core reset, by BIST and when
START is accepted for an update that projects that set, and set when the
projection completes. A request to a set
that is not valid returns no words.

An upload-complete flag is set by the 1,024th word. Arming an upload, BIST,
the acceptance of START and the core reset clear it. BIST also disarms an armed
upload, so the rest of that upload is never taken. A start is refused unless
the flag is set and no upload is armed. Arming is refused during an update and
during BIST, and the upload's target set is fixed from arming to its last
word. After a swap the upload port stays not ready until the last burst from
the set just taken off the port has been read.

Clocks, resets and modes
------------------------

======== ================ ============================================
Clock    Period           Use
======== ================ ============================================
core_clk 6.667 or 7.5 ns  everything except the register file
apb_clk  20 ns            APB register file, asynchronous to core_clk
======== ================ ============================================

``core_clk``'s period is set by the speed grade.

Both clocks run at 25 MHz (40 ns) in scan shift, with ``scan_en`` and
``test_mode`` at 1.

Each reset is sampled by a two-flop synchronizer on its own clock, for
assertion as well as deassertion, so every flop of a domain enters and leaves
reset on the same clock edge. An access already taken by an SRAM's request
register therefore completes with a consistent address, and no access is
started from logic that is being cleared. Each reset is also synchronized into
the other domain, where it clears that domain's end of every handshake and
event toggle. In test mode the synchronizers are bypassed and the pins reset
the logic directly.

Clock gates are ``nse_clock_gate`` (sg13g2_slgcp_1, enable forced by
``scan_en``). Synchronizers are ``nse_sync``.

Speed grades
~~~~~~~~~~~~

Both levels are built at 6.667 ns, and the same layouts are signed off
against the limits of each grade. The grades share the ``apb_clk`` period,
the scan shift period, the clock uncertainty (0.225 ns setup, 0.05 ns hold)
and every port's outside delay in nanoseconds, so a port's inside share is
the period less its outside delay.

=========== ======== ========================== ================= =================
Grade       core_clk Sign-off configurations    bf_* inside /     up_*, bist_*
                                                outside           inside / outside
=========== ======== ========================== ================= =================
150 MHz     6.667 ns ``nse_tile_150``,          1.792 / 4.875 ns  3.667 / 3.0 ns
                     ``nse_top_150``
133.33 MHz  7.5 ns   ``nse_tile``, ``nse_top``  2.625 / 4.875 ns  4.5 / 3.0 ns
=========== ======== ========================== ================= =================

The memory derivative (``nse_top_wb512``) has the 133.33 MHz grade only
(see Memory derivative), and is synthesized and laid out at 7.5 ns.

The east port keeps 4.875 ns outside at 150 MHz, because the beamformer's
fan-out to its 16 lanes runs on the same wires at either clock. The engine
therefore takes the whole 0.833 ns of the shorter period there, and the
east port's registers are placed at their pins. The west, BIST and APB
ports keep their outside delays in the same way, since the logic beyond them
does not speed up with the engine's clock. The Melilot-NSE interface (Port
timing) gives every port's budget.

No pipeline stage is added at either level, so every latency and cycle
count of the core holds at both grades. The two loops of the angle solver
must close in one 6.667 ns cycle in every tile, without exception.

Floorplan, power and clock
--------------------------

The figures here follow the routed layouts; each run record in ``runs/``
gives how they were reached. Utilization is taken as OpenROAD's floorplan computes
it: standard cells, SRAMs and tiles over the core area, after the scan flops
are in and before repair.

The tile is square, logic only, at 58% utilization, which gives about 700 to
800 um a side for 17,000 cells of 15 to 20 um2. Its data pins are on the north
edge, facing the crossbar strip of the top, and its scan pins on the south
edge. Signals use Metal1 to Metal4. The grid is the Metal1 rails and Metal5,
which carries the tile's supply pins. Metal5 runs the same way as the rails,
so a Metal5 strap lies over every rail; Metal5 is then full over the tiles and
no top signal crosses them. A via stack from a rail straight to the strap
above it would close Metal2 to Metal4 along the whole row, so narrow Metal4
straps across the rails every 36 um carry the stacks.

The top is a rectangle of about 1.5:1, long side east-west, at 52%::

            north: APB, irq, clocks and resets
   +----------------------------------------------------------------+
   | APB file, | MB stack     | EB stack,     | proj. | WB stack     |
 W | upload    | MB0-MB7      | one WB pair   | unit, | three WB     | E
   | buffer,   | (4 facing    | (3 facing     | port  | pairs        |
   | BIST,     |  pairs)      |  pairs)       | pipe  |              |
   | sort      |              |               |       |              |
   |----------------------------------------------------------------|
   |   feeders, crossbar, sweep scheduler (strip over the tiles)    |
   |----------------------------------------------------------------|
   |   T0     |   T1     |   T2     |   T3     (30 um channels)     |
   +----------------------------------------------------------------+
            south: scan, BIST

- The macros total 1.351 mm2 (twelve 64x64 of 784.48 x 64.36 um and eight
  256x64 of 784.48 x 118.78 um). With four tiles of about 0.55 mm2 and 13,000
  cells of top logic the die was first estimated at 3.6 to 4.3 mm2 at 52%.
  The top's own logic came out at about 27,000 cells, and the die is
  3458.88 x 2305.80 um (1.50:1), as derived under Outline below.
- Tiles sit in one row along the south edge, west to east, unrotated, with
  channels of at most 30 um.
- SRAMs are R0 or MX, never rotated, and stacked in facing pairs with their
  pins toward a shared channel that holds the capture flops and the hold
  buffers of their inputs. The macros close Metal1 to Metal4 over their
  whole area, so every net of a pair, about 300, leaves by the two channel
  ends, and an 80 um end holds only about 230 tracks. The channels are
  therefore 130 um at least, and the shorter stacks spend their spare height
  on wider channels (140 and 200 um); the free width is shared out by the
  channel ends that each stack serves.
- Matrix banks sit nearest the crossbar, eigenvector banks next and weight
  banks at the east edge by the weight port, whose four-cycle path runs
  from the WB channels to the east pins.
- Pins: APB, irq, clocks and resets north; upload west; weight port east;
  scan and BIST south.
- Power: straps on TopMetal1 and TopMetal2 over the core. Each SRAM has its
  own Metal5 grid across its Metal4 supply stripes, which cover only parts of
  the 64x64 macro's height. The tiles' Metal5 pins are joined from TopMetal1.
  The core has no Metal5 straps of its own. Metal5 runs the same way as the
  Metal1 rails, which the TopMetal1 via stacks already feed, and straps
  would take 3.1% of Metal5 where the global route is short of tracks
  (measured in ``runs/nse_top_respin.rst``); the top's drop was 1.27 mV of
  its 24 mV share in release 1.1. The
  static IR drop limit of 3% (36 mV) per rail is shared out as 2% at the top
  and 1% in the tile, since their drops add.
- core_clk is one tree from the north edge. It balances the SRAM clock pins,
  the top's flops and the tiles' clock pins against the tile's own insertion
  delay, taken from its timing view. Each SRAM's clock pin is then moved up
  the tree to the first net of the same polarity whose earlier edge covers
  the hold that its inputs ask (0.31 to 0.39 ns at the fast corner), with
  the hold margin. The read path gains that time, since the macro's 5.3 ns
  clock-to-output leaves little of the period for the capture (see
  Memories), and the write path, with several nanoseconds to spare, loses
  it. The tree is of buffers only, with a non-default rule (double
  spacing) on its root nets alone: with the rule on the upper half of its
  levels, 764 clock nets took three routing tracks each where the global
  route was short of tracks.
- Each SRAM wrapper clocks its read-data registers through a clock gate
  only in the cycle after a read (functional or BIST), because the macro's
  output changes only on a read. Sign-off's per-instance power of release
  1.1 put 7.37 mW of the top's own 50.39 mW in these registers.
- The tile's functional outputs leave within 0.8 ns of its mean clock
  arrival at the slow corner at 6.667 ns, because the top carries them
  across the die to the feeders and a long wire inside the tile would slow
  the output register itself. With the setup uncertainty this is an output
  delay of 5.642 ns (6.667 - 0.225 - 0.8), which is kept at 7.5 ns.
- Spare cells for metal-only changes: clusters of 16 (two scan flops, a
  NAND2, NOR2, AND2, two inverters, two buffers, an AOI21, an OAI21 and a
  MUX2, with four tie cells that they share) named ``spare_<cluster>_*``, at
  least 10 in the tile and 28 at the top, and more until every logic cell
  and every free row has a cluster within 400 um (Manhattan). At the top
  the ports are held 10 um inside that bound, since their buffers are
  placed after the clusters and legalized away from the pins. Their flops'
  clock pins are tied, so they are the only unclocked registers. Every
  cluster holds every kind of spare cell when it is placed. Release 1.3
  used 18 of release 1.2's top spares (see Metal-only change below), and
  release 1.4 places all clusters again.
- Tie cells are shared up to the kit's fanout of eight within 60 um.

Metal-only change
~~~~~~~~~~~~~~~~~

Release 1.3 is made on release 1.2's routed top without a change of the base
layers, since those would cost a full mask set. Its RTL change was kept as a
patch on release 1.2's RTL, which make applied to a copy, so that the main
RTL and flow still rebuilt the ECO's start. Release 1.4 folds the change
into the main RTL, and release 1.3 is built from its own commit.

- The layout takes a difference patch, not rebuilt cones: the three new
  registers and 14 gates that add their terms to release 1.2's nets. Each
  term is gated by the nets that release 1.2 uses for IRQ_STATUS bits 0 to
  2 (the write strobes, the read selects and the local-read term that
  excludes the end of a core wait), so that the patched layout is
  equivalent to the patched RTL.
- The gates that serve one register go to the nearest cluster that holds
  them all; a NAND2 may take an OAI21 or AOI21 with its third input on its
  tie, and an inverter a NAND2 or NOR2 with joined inputs. The change clears
  dont_touch only on the spares and tie nets it uses.
- A new flop takes an ungated leaf: the leaf of IRQ_STATUS for the APB bits
  and the update toggle's for the copy. A leaf that would pass eight sinks
  is split by a spare buffer, which takes the new flops and the leaf's
  nearest sinks. Each new flop joins the nearest chain of its clock.
- The changed nets are routed on Metal1 to Metal4 while every other net's
  wiring is held; a net that only gains pins keeps its wiring, and its new
  branch ends on one of its own wire segments. Via4 and the layers above
  stay release 1.2's.
- Hold on new paths would be repaired with spare buffers and inverter
  pairs; release 1.3 needs none (+0.074 ns, release 1.2's worst path).

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``nse_top_wide``) is a second layout of ``nse_top``
for a region 4.0 mm wide and 2.0 mm tall, with the beamformer to the east
and the computer bridge to the west. Netlist, SDC, tiles, pin names,
directions, uses and edges are the top's; its outline, macro places and pin
positions are its own, and its floorplan check holds its own 2:1 aspect::

            north: APB, irq, clocks and resets
   +-------------------------------------------------------------------+
   |    | MB6-MB7, |                          | WB0/4, |    | WB2/6, |  |
   |    | EB0-EB3  |  projection, sort,       | WB1/5  |    | WB3/7  |  |
 W |----+----------+  APB file, upload        +--------+    +--------+  | E
   | MB4-MB5 (channel  |   feeders, crossbar, scheduler (strip)         |
   | at the strip)     |------------------------------------------------|
   | MB0-MB3           |  T0     |  T1     |  T2     |  T3  (20 um)     |
   +-------------------------------------------------------------------+
            south: scan, BIST

- The tile row (2902.56 um) is flush with the core's east end, and MB0-MB5
  stand beside it at the west edge in three facing pairs with 140 um
  channels. The top pair is raised so that its channel opens at the strip's
  level and its nets turn east into the strip; only the lower pairs' nets
  climb the 267 um corridor beside tile 0.
- Above the strip, 30 um under the north edge, stand MB6-MB7 with the
  eigenvector banks (three pairs), then the projection region, then two
  weight stacks of two pairs each, one bank of each set in every pair. The
  free width of 1,600.8 um is shared 10%, 58%, 16% and 16% (west region,
  projection region, corridor between the weight stacks, east region).
- The beamformer port's registers are placed beside their pins after the
  global placement.
- Every channel holds two spare clusters, at a quarter and three quarters of
  its length, since the west stack's channels end at the core's edge.

The arrangement and the runs that led to it are in
``runs/nse_top_wide.rst``.

Memory derivative floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory derivative keeps the top's arrangement in its own outline: the
tiles in one row on the south edge, flush with the east end of the core,
and three stacks above the strip, all reaching 30 um under the north edge.

- Matrix stack: MB0-MB7 in four facing pairs, 1,089 um tall with
  channels of 128.5 um.
- Eigenvector stack: EB0-EB3 in two pairs. The stack is 537 um tall on its
  own and spreads the spare height over its two channels (408 um each),
  which hold logic.
- Weight stack by the east port: two pairs of 512x64 macros, WB0 with WB2
  and WB1 with WB3, one bank of each set in every pair, 1,088 um tall
  with channels of 151 um.
- The free width of 980 um is shared as on the top: 13% west of the
  matrix stack, 50% for the corridor, 27% for the projection between the
  eigenvector and weight stacks, 10% east.
- Pins keep release 1.4's edges, placed along each edge from the global
  placement.

The first global route of this arrangement left one track over on one
gcell edge after the tree, at the mouth of the MB2-MB3 channel. Three
attempts on it missed (a lower Metal2 reserve, a wider corridor and wider
channels), so the arrangement was kept with the miss listed; the run
record is ``runs/nse_top_wb512.rst``.

Outline
~~~~~~~

Both outlines were fixed at RTL freeze and are held as figures in the flow
settings (DIE_AREA and CORE_AREA), so that a resynthesis cannot move the die.
They were derived once from the frozen netlists as follows, with rows of
3.78 um and sites of 0.48 um.

- Tile: 261,560 um2 of cells and 22,949 um2 of growth when the scan flops are
  swapped in, over 58% utilization, give a core of about 490,500 um2. The
  square root rounded up to whole rows is 186 rows, and a margin of one row
  and eight sites on each side gives a die of 188 rows, 710.64 um square,
  with a core of 1,464 sites by 186 rows (702.72 x 703.08 um, 494,068 um2,
  57.6% utilization).
- Top: standard cells, scan growth, the 20 SRAMs and the four tiles over 52%
  utilization, at a height of two thirds of the width, with margins of 42
  sites and 6 rows (20.16 and 22.68 um), give the smallest core of whole rows
  and sites that reaches the area: 7,122 sites by 598 rows (3418.56 x
  2260.44 um). The die is 3458.88 x 2305.80 um (7,975,000 um2).

The die-area goals of the specification's limits are these outlines with row
and site rounding only (506,000 and 7,990,000 um2).

- Memory derivative (``nse_top_wb512``): its frozen netlist floorplans to
  493,312 um2 of standard cells, 92,868 um2 of scan growth and
  3,226,316 um2 of SRAMs and tiles, 3,812,496 um2 in all, so 52% asks for a
  core of 7,331,723 um2. With the top's margins, no count of whole rows
  gives a die within 0.002 of 1.5:1 at the fewest sites that reach the
  area. The nearest is 582 rows (2199.96 um) of 6,944 sites (3333.12 um,
  7,332,731 um2 of core, 52.0%), and the die is 3373.44 x 2245.32 um
  (7,574,452 um2, 1.5024:1), within the locked 7,700,000 um2. Its
  floorplan check holds 1.5:1 within 0.003.

- Compact derivative (``nse_top_wide``): the same content over 52% (core
  7,727,459 um2 or more, as for the top) in a rectangle of about 2:1 whose
  die fits 4,000 x 2,000 um. With the same margins the die is 45.36 um
  taller than the core, so the core takes the most whole rows that fit
  2,000 um, 517 rows (1954.26 um), and the fewest whole sites that reach the
  area at that height, 8,238 sites (3954.24 um, 7,727,613 um2). The die is
  3994.56 x 1999.62 um (7,987,600 um2, 1.998:1), within the derivative's
  goals of 4,000 um, 2,000 um and 7,990,000 um2. Its floorplan check holds
  the die to 2:1 within 0.003; the main top's keeps 1.5:1 within 0.002.

The planned sizes that the size check reads (cells) are twice the first
estimates, since synthesis settings alone move the count by half. The first
synthesis on the frozen RTL gave about 20,200 cells for the tile at 14
micro-rotations, inside the tile's planned 34,000, and about 27,000 cells of
the top's own logic, inside the top's planned 26,000 with the check's
allowance of 1.5 times. The top came out at twice its estimate because the
SRAMs' capture and hold registers, the window logic and the holding
registers of the APB crossing were not in the first count.

Timing margins
~~~~~~~~~~~~~~

The flow estimates and extracts wires as sign-off does: the kit's nominal
extraction with every capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, Metal1 included. On the same routed top the flow's
final worst setup and hold then equal sign-off's. The margins cover what is
left, the gap between each repair's estimate and the routed slack:

- Setup on the global routes: the estimate lay from 0.175 ns above to
  0.113 ns below the routed slack over five runs, so the repair aims at
  0.2 ns.
- Setup after the tree, on the placement's estimates: these read the worst
  paths 0.3 to 0.4 ns below the routed slack, so the repair aims at -0.3 ns
  and the global-route repair does the rest.
- Hold: 0.15 ns at both levels' SRAM inputs, which need 0.1 ns in hand after
  the tree; with 0.05 ns the routed top kept +0.046 ns at the worst SRAM
  input, so the margin stays. The tile, which has no SRAM, repairs hold to
  0.05 ns. The top repairs hold on the global routes only: the placement's
  estimates read the SRAM clock pins, which the taps join to nets higher up
  the tree, up to 0.35 ns later than the global routes do, and a hold
  repair after the tree padded nearly every data input of eight SRAMs, six
  of which then read 0.18 to 0.46 ns of hold slack on the global routes.

Scan and BIST
-------------

Full scan, one clock domain a chain. Each tile has four chains on
``scan_in[4t+3:4t]`` of its own. At the top, chain k (k below 16) runs from
``scan_in[k]`` through chain k mod 4 of tile k div 4, then through a segment
of the top's ``core_clk`` flops, to ``scan_out[k]``; a top flop never
precedes a tile's scan input, whose function the equivalence check compares.
Three top chains of ``core_clk`` flops run on ``scan_in[18:16]`` and one of
``apb_clk`` flops on ``scan_in[19]``. The 19 ``core_clk`` chains are balanced
to within a flop and hold at most 760 flops each. The chains are stitched by
location after the final placement, and the run record of release 1.4
gives their lengths and mean hop. No chain ends on the first stage of a
synchronizer, and the spare flops are on no chain until a change uses them.

The chains are ordered by flop location. At each level they are stitched
after the first global placement, for the repair that follows, and
stitched anew on the detailed placement, which moves flops by up to a few
hundred microns. The mean hop (Manhattan distance between flops that follow
each other on a chain) is at most 20 um in the tile and 35 um at the top.

BIST runs a March C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0),
with 0 and 1 meaning words of all zeros and all ones, on every bank through its BIST
port, one bank at a time from MB0 to WB7. It reports the first failing bank.
It starts on a rising edge of ``bist_start`` or on the BIST command, only
while the engine is idle and out of reset (a pin held high through a core
reset, or raised during one, has no rising edge after it) and no window access is pending, keeps one idle cycle on each side of
every change of A_BIST_EN, clears both weight-set valid bits and the
upload-complete flag, and leaves every bank's contents undefined.

BIST's length is fixed. A bank of N words takes 10N + 6 cycles. Its
A_BIST_EN is high for one cycle before the first operation, the elements
take one cycle an operation (N cycles for each of the two single-operation
elements and 2N for each of the four others), the last read reaches its
check four cycles after it is issued, and one cycle with A_BIST_EN low
follows. One more idle cycle comes before MB0. Over the twelve 64-word banks
and the eight 256-word banks, BIST takes
1 + 12 x (10 x 64 + 6) + 8 x (10 x 256 + 6) = 28,281 ``core_clk`` cycles,
from the edge at which it leaves idle (STATUS.BIST_BUSY sets) to the edge at
which ``bist_done`` rises. The pin's edge is registered once before it is
detected, so a start on the pin counts one cycle more:

=================== ============================================== =========== ===========
Start               Counted from                                   Cycles to   Memory
                                                                   bist_done   derivative
=================== ============================================== =========== ===========
BIST command        the edge that ends the cycle in which the core 28,281      28,257
                    decodes the command
``bist_start``      the first edge that samples the pin high       28,282      28,258
=================== ============================================== =========== ===========

On the memory derivative BIST runs from MB0 to WB3 over twelve 64-word
banks and four 512-word banks, 1 + 12 x (10 x 64 + 6) + 4 x (10 x 512 + 6)
= 28,257 cycles.
