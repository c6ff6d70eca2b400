First synthesis and the micro-rotation count
============================================

The first synthesis of each level sized the design and set ``CORDIC_STEPS``.
Every figure is at the slow corner (1.08 V, 125 C) with a 7.5 ns clock, after
synthesis and before placement.

Tile
----

We synthesized the tile at each allowed count and kept the count nearest the
estimate of 17,000 cells.

============== ======== ============ =====================================
Micro-rot.     Cells    Registers    Note
============== ======== ============ =====================================
14             18,316                chosen
16             20,406   1,765        22,062 through the flow's script
18             22,172
16 at 15 ns    17,259                the same RTL without timing pressure
============== ======== ============ =====================================

The 7.5 ns clock costs about 3,100 cells of faster adders over an area-only
build, which the estimate did not include. At 14 the flow's own synthesis
gives 20,227 cells and 1,581 registers, 261,506 um2, still 19% over the
estimate. By unit at 16: theta stages 8,400, phase stages 4,600, the six gain
correctors 3,000 and the angle solver 3,900. We neither padded nor cut the
function.

The model's float check was run at both counts before the change. 14
micro-rotations give the same or a deeper null (weakest eigenvector of the
rank-4 case -32.7 dB against -30.0 dB), because fewer truncating shifts add
less bias. The angle latency becomes 16 cycles, 18.3 when scaled to 16
micro-rotations, against the limit of 20.

Angle-solver loops (design review DR-9)
---------------------------------------

Both loops were timed alone after the first synthesis, at 16
micro-rotations, with 5% derates and 225 ps of uncertainty:

========== =================== ================ =========================
Loop       Cells, clock to D   Slack, no wires  Slack, quick placement
========== =================== ================ =========================
CORDIC A   5.80 ns             +1.38 ns         +0.63 ns
CORDIC B   5.90 ns             +1.28 ns         +0.56 ns
========== =================== ================ =========================

Micro-rotation 0 is folded into each CORDIC's load, so the last cycle needs
one adder and the directions are usable 18 cycles (now 16) after the input
register. The one-hot shift selects are decoded a cycle ahead, as the plan
asked.

Top
---

The top's own logic synthesized to 26,959 cells with 6,869 registers, about
twice the estimate of 13,000:

================================ ========
Part                             Cells
================================ ========
matrix feeder and crossbar       7,851
projection                       7,709
SRAM wrappers (20)               3,530
vector feeder                    1,409
window read select               1,301
bank selection                   990
register files, ports, BIST      2,160
scheduler, sort, pivot capture   1,404
================================ ========

Most of the excess is storage the estimate left out: 2,560 flops of SRAM
request and read-capture registers beside the macros, and the feeders' word
assembly for four 64-bit tile lanes each way. The locked planned size of
26,000 allows 39,000 at synthesis.
