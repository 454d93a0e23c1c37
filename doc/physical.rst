===================================
Polaris-RXDSP physical plan
===================================

``rxdsp`` is one flat hardened partition in ASAP7 with 24 two-port
fakeregfile_32x46 macros for the echo windows and four fakeregfile_64x64
macros for the codeword buffers. Data flows from west to east: ADC samples
enter on the west edge, transmit symbols on the north edge, and decoded
symbols leave on the east edge. This document gives the outline, the macro
and pin placement, the taps, the power grid, scan, spares and the clock
plan, with the sizes derived from the measured design. The flow that builds
them is in ``flow/`` and its settings in ``flow/settings.tcl``.

Figures below come from the routed design at commit a9b86ca (runs table,
run R2) unless stated.

Outline
=======

The outline is a rectangle with a core of 1.6:1, sized for 60%
utilization of cells and macros at the first placement. The start area
counts each flop at the size of its scan twin, since every flop but the
reset synchronizers is swapped to SDFH after the floorplan.

===========================  ===========================
item                         value
===========================  ===========================
standard-cell area at start  16,460 um2
macro area                   3,388 um2 (24 x 102.1, 4 x 234.1)
core area                    33,175 um2 (19,847 / 0.598)
core                         230.094 x 144.180 um (1.596:1)
core margin                  2.16 um
die                          234.414 x 148.500 um, 34,810 um2
===========================  ===========================

The outline becomes fixed at RTL freeze. Until then it follows the
synthesized area at every run.

Macros
======

Window band
-----------

The window band takes the north of the core in two rows of six tiles.
Window ``w`` sits in row ``w / 6`` from the north and column ``w % 6`` from
the west. A tile is the even macro mirrored (pins east), a 14 um channel,
and the odd macro (pins west), 26.16 um wide and 16.8 um tall, so each
macro's pins face the channel that holds the window's read address, read
registers and shifter. The six tiles spread evenly over the core width, and
the band is 33.6 um tall plus a 2 um keep-out. The window taps and partial
sums are left to the placer south of the band.

Codeword buffers
----------------

The four codeword macros stand in two columns of two at the east edge, the
east column flush with the core edge (R0, pins west) and the west column
mirrored (MY, pins east), so both face the decoder logic between them. The
channel between the columns is derived from the decoder's register area at
60% utilization, 45.58 um. The flat netlist names only registers by their
hierarchy, so that area undercounts the decoder and its logic spills past
the channel (listed in the README as open).

Keep-outs
---------

Every macro has a 2 um halo. Row pieces narrower than one M9 strap pitch
plus a strap (8.8 um) are cut, because such a piece can miss the straps of
one net and leave its rails unfed.

Pins
====

=================================  =========  =================================
ports                              edge       place
=================================  =========  =================================
adc_data, adc_valid                west       south of the window band
tx_sym                             north      the middle gap of the window band
pcs_*                              east       just north of the codeword macros
clk_dsp, cfg_clk                   south      together at the centre
rst_*, cfg_*, scan_*               south      either side of the clocks
=================================  =========  =================================

Pins are on M4 (horizontal edges are reached on M5).

Taps
====

Rows beside macros are shorter than the 14 um that the stock tap command
needs, so the flow places its own taps in every row piece at a pitch of at
most 40 um, which keeps every cell centre within 20 um of a tap against the
kit's 30 um. The placed design has 3,442 taps in 1,432 row pieces.

Power grid
==========

The grid has M1 and M2 rails under every row, vertical M9 straps 1.6 um
wide at 7.2 um per net (VDD at x = 3.96 + 7.2k um, VSS 3.6 um east of it),
and horizontal M8 straps 0.4 um wide at a 3.072 um pitch over each window
macro. M8 runs parallel to the rails, so every M9 strap drops a via stack to
every rail that it crosses, and onto the macros' M4 supply pins. No power
strap runs on M3 to M7. The supply pins of the block are the M9 straps.

The M9 pitch is set by the macros rather than by the drop: at 7.2 um a net,
a VDD and a VSS strap cross every 6.08 um wide register file wherever it
lands. The static drop limit is 2% of 0.63 V at SS (12.6 mV) on each rail,
with 1.2 mW for each 32x46 macro and 2.0 mW for each 64x64 macro. The drop
has not been analysed yet. The analysis feeds each rail at the planned bump
points of the integration notes (Polaris-RXDSP integration, Power).

Scan
====

Every flop but the nine reset synchronizer flops is swapped to SDFH after
the floorplan, and the chains are stitched by location after global
placement. Chains 0 to 14 hold the clk_dsp flops (979 or 980 each) and chain
15 the 100 cfg_clk flops. No chain crosses a domain or ends on a
synchronizer's first stage. SDFH has only a QN output, so every stage of a
chain inverts. Spare flops join the nearest clk_dsp chain. The clock gates
take scan_en on SE.

Spares
======

Spare clusters sit on a 25 um grid (10 by 6 clusters), so every point of
the core lies within 25 um of every spare type. A cluster holds five sets of
AO22 (ASAP7 has no multiplexer), NAND2, NOR2, INV, XOR2, AOI22 and OAI22
with their inputs tied, and SDFH flops on clk_dsp in the chains. The 2,400
spare cells take 354.3 um2, 2.09% of the cell area. The metal-only respin
needs five flops and fewer than 30 gates from them.

Clock tree
==========

clk_dsp enters at the south edge centre and reaches 15,045 sinks: 10,845
flops on free branches, 4,144 flops behind the 75 leaf clock gates, and the
56 clock pins of the register files. The tree is built with LVT buffers
(BUFx4 to BUFx12f under a BUFx24 root) in six or seven levels, under a skew
bound of 40 ps, with gated branches balanced in the same tree.

The register files' clock pins stay on the register tree: the builder gives
each its own leaf buffer under the same branch buffers as the flops, at the
flops' depth. Each pin loads 25 fF, about forty flop clock pins, so hanging
the pins on existing leaves after the tree would have slowed those leaves.

The trunk nets (clock nets that drive only tree buffers) route on M6 and M7
at double spacing and the least width. The kit allows M6 and M7 only at
32 nm and from 160 nm up, so a double-width rule would be written as a
taper at the least width and lose its extra spacing as well.

Measured on the routed and extracted design (runs table, R2):

======  ====================  =========  ========
corner  insertion (ps)        mean (ps)  skew (ps)
======  ====================  =========  ========
SS      221.1 to 239.5        230.0      18.4
TT      164.6 to 179.4        171.6      14.8
FF      132.6 to 145.3        138.6      12.8
======  ====================  =========  ========

The plan aimed at 300 ps at SS. No delay was added to reach it, because
it would only widen the derated spread inside the block, so the top
balances against the means above (Polaris-RXDSP integration, Timing).

Metal-only respin hooks
=======================

===============================================  ============================================
hook                                             instance or net
===============================================  ============================================
stage-6 update enable gate (b tied high)         ``u_dfe.u_update_gate``
stage-5 error magnitude register                 ``u_dfe.error_magnitude``
stage-5 raw update enable register               ``u_dfe.update_raw_s5``
ECHO_CTRL write strobe                           ``u_echo.echo_ctrl_write``
ECHO_CTRL registered write data                  ``u_echo.bus_data``
ECHO_CTRL[11:8] read-back gates (b tied low)     ``u_echo.g_threshold[*].u_eco_threshold``
correctable gate of the decoder (b tied high)    ``u_decoder.u_readout.u_correctable_gate``
DEC_CTRL write strobe                            ``u_decoder.dec_ctrl_write``
DEC_CTRL[4] read-back gate (b tied low)          ``u_decoder.u_limit_readback``
===============================================  ============================================
