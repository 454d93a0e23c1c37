Placement at full size
======================

The flow ran from the RTL through detailed placement at SS in function mode,
with scan flops swapped in, 16 chains stitched, spare clusters placed, 5%
OCV and 21 ps of setup uncertainty, before any clock tree (ideal clocks).

P1, with 96 dense taps and the FFE forming its products in pairs, placed
171,469 synthesized cells on a 276.966 x 174.960 um die and missed by
79.1 ps. Every one of the ten worst endpoints was an FFE stage-2 register,
all from the canceller's residual register::

    u_echo.u_sum.residual[2]  ->  u_ffe.pair_s2[1][0][13]   -79.1 ps
    (QN 110.9 ps at 20 fF, then 18 cells of multiplier and carry chain)

The path was logic-bound: two 10 x 8 products and their carry-propagate sum
in one stage. The FFE now takes radix-4 digits of each coefficient, decoded
when the coefficient is written, forms four partial products per tap and
compresses all eight products of an output to four rows in stage 2, with no
carry chain there; stage 3 adds the four rows as it added the four pair
sums before. A synthesis of the FFE alone at a 450 ps clock missed by
257 ps before and by 158 ps after, about 100 ps less depth. The bench and
the FFE's unit bench pass unchanged, bit for bit.

P2 is the first run at 24 dense taps with that FFE.

=======================  =================  =================
figure                   P1 (96 taps)       P2 (24 taps)
=======================  =================  =================
synthesized cells        171,469            112,022
placed standard cells    .                  118,932
die (um)                 276.97 x 174.96    234.68 x 148.50
start utilization        59.9%              59.9%
WNS setup, SS (ps)       -79.1              -27.0
TNS setup, SS (ns)       -2.784             -0.456
worst hold, SS (ps)      -6.4               -6.2
SLVT share of cells      4.5%               4.1%
=======================  =================  =================

The worst P2 endpoints are slice compressor registers and FFE compressor
rows, within 27 ps. Hold is left to the repair after the clock tree. No
global route was run, so the overflow column of the runs table is the
placer's routing estimate (peak 0.85 of capacity in P1).

The placement is not steered by region. In P2 the FFE registers sit at the
south-west corner and the DFE at the south edge, while the canceller root
that feeds them is near the centre. That costs wire on the residual path and
is open.

B1 is the function group at commit 2979920: lock, design, bench (ten runs,
10.189 Gb/s of payload, echo converged in 1,948 cycles) and coverage pass.
