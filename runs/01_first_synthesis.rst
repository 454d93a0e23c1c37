First synthesis and the dense canceller's length
================================================

The full RTL was synthesized at the slow corner (LVT and RVT, SLVT held back,
registers kept as written) at three values of DENSE_TAPS, from the RTL as it
stood at the first elaboration of every unit.

============  ========  ==========  ===========  =================================================
DENSE_TAPS    cells     registers   area (um2)   estimated miss at 711 ps
============  ========  ==========  ===========  =================================================
96            127,599   17,023      21,017       96 ps (FFE products)
48            101,247   14,701      17,329       109 ps (residual to FFE)
24            86,621    13,540      15,389       90 ps (transmit fan-out into a slice compressor)
24, no FAx1   108,506   13,792      17,760       10 ps (pcs_cw_start output)
============  ========  ==========  ===========  =================================================

A dense tap costs about 600 cells, and the twelve windows, the decoder, the
equalizer and the control about 72,000 together. The planned 85,000 placed
cells cannot be reached inside the accepted range, so DENSE_TAPS is 24 and
the specification's planned size is corrected (Polaris-RXDSP specification,
Size).

The worst path at 24 taps ran from the transmit delay line through an
inverter tree of fan-out 51 into a chain of six FAx1 cells of a slice
compressor, 80 ps a level at SS::

    163.932   67.4691    70.822    51  INVx13_ASAP7_75t_L (left to layout)
    311.527    1.6622    80.837     1  FAx1_ASAP7_75t_L
    394.601    1.7776    88.718     1  FAx1_ASAP7_75t_L
    ...
    753.969    0.6408    18.182     0  AND2x2_ASAP7_75t_L   slack -90.108

With FAx1 barred the compressors map to XOR and MAJ cells, and the estimate
missed by 10 ps, on an output port path that the layout's port buffers
decide. That costs 25% more cells and 15% more area, and is taken: the
loop stages have no slack to give, while the size only moves the outline.
