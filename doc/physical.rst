===================================
Polaris-RXDSP physical plan
===================================

``rxdsp`` is one flat hardened partition in ASAP7 with 24 two-port
fakeregfile_32x46 macros for the echo windows and four fakeregfile_64x64
macros for the codeword buffers. Data flows from west to east: ADC samples
enter on the west edge, transmit symbols on the north edge, and decoded
symbols leave on the east edge. The sizes are derived from the measured
design. The flow that builds the block is in ``flow/`` and its settings in
``flow/settings.tcl``.

Measured figures are of the routed A0 layout of run R4 (commit 530c631)
unless another run is named.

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

The outline was fixed at RTL freeze (commit a9b86ca) with the figures
above, and the floorplan of run R4 reads the same start area (16,459.5 um2,
59.8%). The floorplan holds the die and core as settings and prints the start
utilization of the netlist it reads, which the floorplan check holds at 60%
within one point.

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
hierarchy, so that area undercounts the decoder, and in run R4 some of the
decoder's registers are placed west of the channel.

Keep-outs
---------

Every macro has a 2 um halo. Row pieces narrower than one M9 strap pitch
plus a strap (6.70 um) are cut, because such a piece can miss the straps of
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
kit's 30 um. Run R4 places 4,102 taps in 2,092 row pieces.

Power grid
==========

Signal routing uses M1 to M7 and the grid uses M8 and M9, as the
requirements fix. M3 to M7 carry only the via stacks and their landing
pads. The supply pins of the block are the M9 straps.

Budget
------

The static drop limit is 2% of 0.63 V at SS, 12.6 mV on each net. The
sign-off power of the workload at SS is 300.81 mW, about 477 mA a net (run
SO5). Of that, 252 mW is drawn by the 28 register files (run IR-B), because
the analysis adds the stated 1.2 and 2.0 mW of each file to the 7.7 mW that
the kit's register-file Liberty gives each from its clock-pin energy, so a
window file draws 8.9 mW (14.1 mA) and the window band carries about 44
uA/um2 against about 3 uA/um2 over the logic. The requirements state 1.2 and
2.0 mW for the files, about 85 mW for the block. The analysis uses the
kit's resistances: M1 and M2 rails of 18 nm at 70.4 and 46.2 ohm/um, M8 and
M9 at 0.40 ohm a square, 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7 and 6.3 on V8.

The 12.6 mV of each net is shared out as below, with the file currents of
the requirements (1.9 mA a window file). The cells draw through the mesh,
the rail stacks and the rails, and the register files through the mesh and
their own stacks, so each path adds up to under the limit.

================================  ==========  ==============================================
part                              budget      estimate of the built grid
================================  ==========  ==============================================
M8 and M9 mesh from the bumps     6.0 mV      about 3 mV inside the bump grid, more at the
                                              die edges (17 mA a bump, 1.14 ohm a square,
                                              fed over a 10 um by 10 um landing)
rail stacks, M2 to M9             1.5 mV      0.7 mV (20 uA a stack, 35 ohm)
M1 and M2 rails between stacks    1.0 mV      0.4 mV (3.9 uA/um, 5.14 um between stacks)
register file connection          3.0 mV      1 to 2 mV (1.9 mA a window file into 11
                                              stripes, each under 13 or more cuts a level)
margin                            1.1 mV
================================  ==========  ==============================================

The mesh share comes first: a bump fed as one point on one strap would
spread its current through the mesh with 9 to 10 mV of drop whatever the
strap width, while its pad landing on two or three straps over 10 um takes
about a third of that. At the sign-off power the window band draws three
times the average current over a band that the straps cross without any
rail to tie them, and no grid on M8 and M9 met the limit there (Runs, IR-A
to IR-C, SO5 and SO6).

Bumps and straps
----------------

The bumps of each net sit on a 36 um grid in seven columns over the die's
width and four rows, VSS 18 um north of VDD (VDD at x = 9.2 + 36i, y = 11 +
36j um, VSS at x = 9.2 + 36i, y = 29 + 36j um, i = 0 to 6, j = 0 to 3), 28 a
net. Each bump's pad, 12 um across, lands through V9 on every M9 strap of
its net wholly under it. The integration notes state this as a requirement
on the chip's top (Polaris-RXDSP integration, Power), and the analysis feeds
each net at five points along each strap under each pad
(``signoff/bumps.toml``, written from the flow's settings by
``flow/bump_sources.py``).

The M9 straps are 1.56 um wide at 36/7 um (5.143 um) a net, VDD straps
centred on the bump columns and VSS straps half a pitch from them, so a VDD
pad lands on three VDD straps and a VSS pad on two VSS straps. Straps of 1.0
um and wider need 1.0 um to their neighbours, so 1.56 um straps leave 1.01
um between the nets and cover 61% of M9.

Horizontal M8 straps 0.22 um wide run over every rail, each on its rail's
net, with 0.05 um between them, so the M9 straps of each net are tied
together over the logic and a bump serves its neighbouring straps. Every
rail reaches M9 through a via stack at each M9 strap of its net that
crosses it (every 5.143 um), and the stack passes through the M8 strap of
its own net, which its V8 cuts tie to M9. The grid generator cannot tie a
parallel M8 strap down to a rail without a row-long bar on every layer from
M3 to M7, so M8 is joined only through these stacks. The M8 straps follow
the rail pieces, so they stop at the halo of each register file.

Rail stacks have three cuts on every level at a cut pitch of 0.114 um,
except V5: the kit's M5 to M6 via rule fits one cut into a stack's pads.
The pitch of 0.114 um is the one that passed the layout rules on every
level in the earlier grids. A narrower pitch on V2 to V4 was not tried
against the sign-off deck.

Register files
--------------

Each register file is placed so that a whole M9 strap of each net lies over
its M4 supply stripes (the window files are moved by at most a few sites
from their tile positions to achieve it, and the codeword files, 8.4 um
wide, always have one). Each stripe under such a strap gets a stack with
via arrays of 13 or 14 cuts on V4 and V6 to V8. The generator gives V5 one
cut a stack, so the grid stage puts a single-cut V5 under every V6 cut at
the via rule's pitch. Such an array's M7 pad would be 1.5 um across, and the
layout rules allow M7 at most 0.64 um across, so the grid stage cuts each M7
pad wider than that into pieces of three to five cuts, split where the cut
spacing (0.082 um) exceeds M7's wide-metal spacing (0.072 um). A pad of six
cuts (0.60 um) stays whole. Run R4 is the first layout with these stacks,
and the ways tried before it were each stopped by a check:

==============================================  ==========================================
register-file stacks                            stopped by
==============================================  ==========================================
V6 and V7 arrays with 1.5 um M7 pads (a1ef585)  the sign-off's layout rules in run SO4,
                                                108 M7 pads wider than 0.64 um
single-cut V6 and V7                            the router's check, 35,402 markers on M6
two stacks of four cuts side by side            the router's check, 17,250 markers on M5,
                                                M6 and M8
M7 pads cut, six-cut pads in two (e26132f)      the sign-off's grid check, 88 shapes of
                                                two window files cut off from VDD
==============================================  ==========================================

The two router trials came before commit e26132f, and the grid check ran
on that commit's layout. None of the three has a row in Runs, so their
figures are from the messages of commits e26132f and 530c631.

Each file also has M8 straps of 0.3 um between its supply stripes (0.768 um
apart), one between each pair, of the lower stripe's net, over the file and
up to 1 um of its halo, joined by V8 arrays to every M9 strap of their net
that crosses them. The grid generator stops a stack at any M8 of its own
grid, so these straps are drawn by the grid stage itself
(``flow/register_file_m8.tcl``).

The grid stage writes its counts to ``reports/grid_count.txt`` in the
layout's build folder: stacks on each rail piece and cuts per level, the
least cuts on V4 and V5 on any register file's supply stripe, and the
straps under each bump. The floorplan check holds at least one stack on
every rail piece, eight cuts on V4 and V5 on every supply stripe and two
straps under every pad. On the grid of run R4 every rail piece has at least
one stack, every rail stack three cuts on each level but V5, every supply
stripe 13 or more cuts on V4 and V5, and every bump two or three straps of
its net.

Scan
====

Every flop but the nine reset synchronizer flops is swapped to SDFH after
the floorplan, and the chains are stitched by location after global
placement. Chains 0 to 14 hold the clk_dsp flops (979 or 980 each when
stitched in run R4) and chain 15 the 100 cfg_clk flops. No chain crosses a
domain or ends on a synchronizer's first stage. SDFH has only a QN output,
so every stage of a chain inverts. Spare flops join the nearest clk_dsp
chain. The clock gates take scan_en on SE.

Spares
======

Spare clusters sit on a 25 um grid (10 by 6 clusters), so every point of
the core lies within 25 um of every spare type. A cluster holds sets of
AO22 (ASAP7 has no multiplexer), NAND2, NOR2, INV, XOR2, AOI22 and OAI22
with their inputs tied, and SDFH flops on clk_dsp in the chains.

The spares are set at 2.25% of the cell area (``flow/settings.tcl``), so
that 2% stays free after A1. The spare stage takes that share of the cells
it finds (16,907.9 um2 in run R4) and gives every cluster the same whole
number of sets, rounded up. In run R4 that is six sets a cluster, 2,880
cells of 425.2 um2, which is 2.41% of the routed cell area (17,671.6 um2).
Each metal-only change may use fewer than 30 spare cells. The two changes
of A1 took 29 and 8, and 420.3 um2 (2.38%) stays free (run E1).

Clock tree
==========

clk_dsp enters at the south edge centre. In run R4 it reaches 15,105
sinks, the 56 clock pins of the register files among them, through 79 clock
gates and 721 LVT buffers (BUFx4 to BUFx24) in six or seven levels. The
tree is built under a skew bound of 40 ps, with gated branches balanced in
the same tree.

The register files' clock pins stay on the register tree: the builder gives
each its own leaf buffer under the same branch buffers as the flops, at the
flops' depth. Each pin loads 25 fF, about 55 flop clock pins (an SDFHx1
clock pin is 0.45 to 0.48 fF in the kit's SS Liberty), so hanging the pins
on existing leaves after the tree would have slowed those leaves.

The trunk nets (clock nets that drive only tree buffers) route on M6 and M7
at double spacing and the least width. The kit allows M6 and M7 only at
32 nm and from 160 nm up, so a double-width rule would be written as a
taper at the least width and lose its extra spacing as well.

Measured by the project's clock tree check on the routed and extracted
layout of run R4:

======  ====================  =========  ========
corner  insertion (ps)        mean (ps)  skew (ps)
======  ====================  =========  ========
SS      220.2 to 234.6        228.7      14.5
TT      164.2 to 177.4        171.4      13.2
FF      132.3 to 145.8        138.9      13.5
======  ====================  =========  ========

The plan aimed at 300 ps at SS. No delay was added to reach it, because
it would only widen the derated spread inside the block, so the top
balances against the means above (Polaris-RXDSP integration, Clock
insertion and skew).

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
