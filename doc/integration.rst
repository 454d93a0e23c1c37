===============================
Polaris-RXDSP integration
===============================

The chip carries four ``rxdsp`` instances, one per camera port. Each abuts
its AFE on the west edge, takes transmit symbols from its transmit DSP on
the north edge and hands decoded symbols to its PCS on the east edge. The
register port, resets, scan and clocks enter on the south edge. Port
budgets and the register protocol are in the interface document
(Polaris-RXDSP interface, Ports and Register port).

Timing
======

Port budgets count from the mean clk_dsp arrival at the block's port
registers. The block's clk_dsp insertion from its port to its registers is
230.0 ps at SS, 171.6 ps at TT and 138.6 ps at FF (mean over every sink,
18.4 ps of skew at most, run R2), within the limit of 380 ps. The top
balances the four ports, the AFE capture and the transmit DSP against these
means. The block keeps 5 ps of hold margin at FF after routing.

The block is timed with every input driven by a BUFx4_ASAP7_75t_L and every
output loaded with 4 fF (a BUFx4 input and about 20 um of wire). A
neighbour that drives or loads a port harder must tell the block's owner.

The macros' Liberty is typical only. The block's constraints derate the
macro arcs by the kit's own cell ratios (1.41 from TT to SS, 0.75 from TT to
FF), and every figure that rests on those arcs is an estimate.

Echo lag
========

The echo of a transmit symbol must reach ``adc_data`` at least 16 symbol
periods (four clk_dsp cycles) after that symbol is on ``tx_sym``. Echo at a
shorter lag is not cancelled. The transmit DSP and the AFE together own
this lag.

Resets and clocks
=================

cfg_clk must run while ``rst_dsp_n`` is low, and ``rst_dsp_n`` must stay low
for at least four cfg_clk cycles, because the clk_dsp reset is taken
through cfg_clk first (Polaris-RXDSP interface, Resets). At power-up both
resets are held low with both clocks running.

Scan
====

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on
clk_dsp and chain 15 on cfg_clk, both clocks at 10 ns in shift, with 3 ns of
input and output delay. Every stage of a chain inverts (SDFH has only QN),
so a chain inverts its data when its length is odd. ``scan_mode`` high
bypasses the reset synchronizers. In shift mode the tester holds both
resets released.

Power
=====

The supply pins are the M9 straps (Polaris-RXDSP physical plan, Power
grid). The block's static drop is analysed with each rail fed at the bump
landing points below, on a 36 um grid of 28 bumps a net. The top places its bumps there, or
the block's drop is analysed again.

=====  ============================  ===========================
net    x (um)                        y (um)
=====  ============================  ===========================
VDD    11.16 + 36k, k = 0 to 6       20 + 36j, j = 0 to 3
VSS    14.76 + 36k, k = 0 to 6       20 + 36j, j = 0 to 3
=====  ============================  ===========================

Hand-off views
==============

The Makefile builds the block's views for integration: GDS, LEF, Liberty
for each corner (each written in a session with that corner alone),
netlist, SPEF and SDC. The routed views do not exist yet (README, Status).
