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

Measured figures are of the routed A0 layout of run R7 (commit 32cce27)
unless another run is named. R7 is laid out from the synthesis of two
decoder fixes (commits 8283301 and 32cce27) with the flow, constraints,
settings, outline, pins, grid and register-file places of release 1.3's R6.
R6 differed from release 1.1's R5 only from the placement stage on
(Placement).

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
above. The file clock gates, with their enable registers, add about 22 um2
and the two decoder fixes 10 um2, and the floorplan of run R7 reads a start
area of 16,491.9 um2 (59.9%). The floorplan holds the die and core as
settings and prints the start utilization of the netlist it reads, which the
floorplan check holds at 60% within one point.

Macros
======

Register files on the landings
------------------------------

Each register file sits where a bump landing of each net overlaps it, so
that its current reaches it along a few microns of M9 strap (Register-file
supply, below). The bumps stand in seven columns 36 um apart, VDD and VSS
alternating up each column every 18 um, so the 6 um gap between two pads of
a column has a pad of each net on either side. A file centred on such a gap
overlaps both pads by 5 to 5.8 um.

The window files fill the gaps on either side of the VDD pads of landing
row 3 (y = 119 um). Window ``w`` takes half-column ``w`` from the west: the
east half of landing column 0, the west and east halves of columns 1 to 5,
and the west half of column 6. Its even file straddles the gap between
that VDD pad and the VSS pad above it (y = 119.9 to 136.7 um) and its odd
file the gap below (y = 101.2 to 118.0 um), 2 um apart. In a west half
both files have their pins west (R0), in an east half east (MY), so the two
windows of a column face away from each other and each window's read
registers and shifter lie beside its own pins. The two files of a column
stand 2 um apart, and each is moved by a few sites so that a whole M9
strap of each net lies over its stripes. The window taps and partial sums
are left to the placer, south of the files.

Codeword buffers
----------------

The four codeword files stand in two columns of two, under landing columns
5 and 6, the east column flush with the core edge (R0, pins west) and the
west column mirrored (MY, pins east), so both face the decoder logic
between them (30.5 um). Each straddles the gap between a VSS pad and the
VDD pad above it, in landing rows 0 and 1 (y = 24.0 to 52.0 um and 60.0 to
88.0 um), so that both pads overlap it by about 11 um.

The floorplan stage stops if any register file overlaps no landing of a
net, and the floorplan check tests every file against the landings.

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
adc_data, adc_valid                west       south of the window files
tx_sym                             north      between landing columns 2 and 3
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
kit's 30 um. Run R7 places 3,204 taps in 1,507 row pieces.

Power grid
==========

Signal routing uses M1 to M7 and the grid uses M8 and M9, as the
requirements fix. M3 to M7 carry only the via stacks and their landing
pads. The supply pins of the block are the M9 straps.

Budget
------

The static drop limit is 2% of 0.63 V at SS, 12.6 mV on each net. The
sign-off power of the workload at SS is 107.39 mW on R7, about 170 mA a net
(run SO18). Release 1.1's layout drew 107.31 mW (run IR-D) and R6 109.67 mW
(run IR-E). The analysis adds the stated 1.2 and 2.0 mW of each register
file to the Liberty power of its gated clock pins, 0.884 mW a window file
and 0.36 mW a codeword buffer, so a window file draws 2.08 mW (3.3 mA) and a
buffer 2.36 mW (3.75 mA). Before the file clocks were gated each file drew
7.7 mW of Liberty power, and the block 300.81 mW (run SO9). The analysis
uses the kit's resistances: M1 and M2 rails of 18 nm at 70.4 and 46.2
ohm/um, M8 and M9 at 0.40 ohm a square (0.256 ohm/um for a 1.56 um strap),
17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on
V8.

The cells draw through the mesh, the rail stacks and the rails, and the
register files through the strap that a landing of their net feeds, their
own stacks and their M4 stripes. Each path is budgeted within 12.6 mV.

================================  ==========  ==============================================
cell path                         budget      estimate of the built grid
================================  ==========  ==============================================
M8 and M9 mesh from the bumps     6.0 mV      about 1 mV (6 mA a bump, fed over a 12 um
                                              landing)
rail stacks, M2 to M9             1.5 mV      0.7 mV (20 uA a stack, 35 ohm)
M1 and M2 rails between stacks    1.0 mV      0.4 mV (3.9 uA/um, 5.14 um between stacks)
margin                            4.1 mV
================================  ==========  ==============================================

Register-file supply
--------------------

The files' supply is sized strap share first, from the measured file
currents (3.3 mA a window file, 3.75 mA a buffer). A landing of each net
overlaps every file by 5 to 11 um, so the current of each net leaves the
pad's straps over the file itself and runs along at most 11.8 um of one
1.56 um M9 strap to the farthest stripe. With the current drawn evenly
along the file, that strap takes ``I r L / 2``, about 5 mV for a window
file. The stacks keep release 1.0's arrays (13 or more cuts a level on
every stripe), and the file's own M8 straps tie its stripes to every M9
strap of their net that crosses it.

=========================================  ==========  ==========================================
register-file path                         budget      estimate for a window file (3.3 mA)
=========================================  ==========  ==========================================
M9 strap from the landing over the file    6.0 mV      5.0 mV (11.8 um at 0.256 ohm/um, spread)
stacks V4 to V8 onto the stripes           2.0 mV      1.1 mV (13 or more cuts a level)
M4 supply stripes                          2.0 mV      1.5 mV
bump landing and the pad's straps          1.0 mV      under 0.5 mV (fed over the file)
logic sharing the straps                   0.5 mV      under 0.3 mV
margin                                     1.1 mV
=========================================  ==========  ==========================================

A buffer draws 3.75 mA but overlaps each pad by 11 um of its 28 um, so its
strap share is about the same. On R7 the sign-off measures 4.9 mV on VDD at
the worst file (window 6's even file) and 6.3 mV on VSS (window 2's odd
file), and 5.95 and 6.88 mV at the worst cell, 0.94% and 1.09% of the
supply (run SO18). Release 1.1's layout read 5.1 and 5.4 mV at the worst
file and 6.0 and 6.3 mV at the worst cell (run IR-D), and R6 5.0 and 5.8 mV
and 5.4 and 6.6 mV (run IR-E). Release 1.0's two rows of files under a band
of straps fed from beyond their ends read 120 mV at 14.1 mA (runs IR-A to
IR-C, SO9).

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

Register-file stacks
--------------------

Each register file is placed so that a whole M9 strap of each net lies over
its M4 supply stripes (the window files are moved by at most a few sites
from their places beside the landing column's centre to achieve it, and the
codeword files, 8.4 um wide, always have one). Each stripe under such a strap gets a stack with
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
(``flow/register_file_m8.tcl``). The two window files of a landing column
stand 2 um apart, so their straps on one line are drawn as one across the
gap, with one V8 array under the M9 strap there. Drawn apart, they left 120
V8 cut spacing and 126 M8 spacing markers in the first routes with the files
on the landings.

The grid stage writes its counts to ``reports/grid_count.txt`` in the
layout's build folder: stacks on each rail piece and cuts per level, the
least cuts on V4 and V5 on any register file's supply stripe, and the
straps under each bump. The floorplan check holds at least one stack on
every rail piece, eight cuts on V4 and V5 on every supply stripe and two
straps under every pad. On the grid of run R7 every rail piece has at least
one stack, every rail stack three cuts on each level but V5, every supply
stripe 13 or more cuts on V4 and V5, and every bump two or three straps of
its net.

Placement
=========

Global placement is timing and routability driven, at the density of
``flow/settings.tcl``. The detailed placement stage buffers every
switching port, repairs slew, capacitance and fanout, and then repairs
setup with ideal clocks at SS on the placement's wire estimate, before it
legalises. The tree is thus built on a placement that meets the clock:
setup after placement is met in run R7 (no negative slack), where release
1.1's R5 left -56.1 ps and six endpoints more than 5% of the period short,
behind the smallest scan flops driving long wires. In R7 that repair finds
62 endpoints short, the worst by 51.7 ps, and meets them with 0.2% more
cell area. After the tree, setup starts at -17.7 ps where R5 started at
-67.4 ps, and the repair there resizes 62,470 cells where it resized
104,842. R7 meets setup at SS by +12.1 ps once routed and by +17.0 ps in
the sign-off's own timing (run SO18), against +28.8 ps routed in release
1.3's R6 and +15.1 ps in R5. SLVT cells are 9.7% of the 122,662 cells of
R7 (R6: 15.7%, R5: 9.4%).

Scan
====

Every flop but the nine reset synchronizer flops is swapped to SDFH after
the floorplan, and the chains are stitched by location after global
placement. Chains 0 to 14 hold the clk_dsp flops (982 or 983 each when
stitched in run R7) and chain 15 the 100 cfg_clk flops. No chain crosses a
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
it finds (16,955.2 um2 in run R7) and gives every cluster the same whole
number of sets, rounded up. In run R7 that is six sets a cluster, 2,880
cells of 425.2 um2, which is 2.40% of the routed cell area (17,704.5 um2).
Each metal-only change may use fewer than 30 spare cells. The two changes
of A1 took 29 and 8, and 420.3 um2 (2.37%) stays free, with every spare
type within 19.9 um of every core point (run E4).

Clock tree
==========

clk_dsp enters at the south edge centre. In run R7 it reaches 15,153
sinks through 135 clock gates and 639 LVT buffers (BUFx4 to BUFx24) in up
to six levels. The 560 leaf buffers drive about 27 sinks each, with a
largest slew at a register of 38.5 ps. The builder sizes the tree on each
placement with the same settings, and it chose 1,126 buffers of about 15
sinks a leaf in R6 and 722 of about 33 in release 1.1's R5. The tree is
built under a skew bound of 40 ps, with gated branches balanced in the same
tree.

The 56 register-file clock pins stay on the register tree, each behind its
own file clock gate. The gates are leaf gates like the others, so the
builder hangs each under the same branch buffers as the flops, at the
flops' depth, and gives each gate's 25 fF pin its own buffer below the
gate. A pin of 25 fF loads as much as about 55 flop clock pins (an SDFHx1
clock pin is 0.45 to 0.48 fF in the kit's SS Liberty).

The trunk nets (clock nets that drive only tree buffers) route on M6 and M7
at double spacing and the least width. The kit allows M6 and M7 only at
32 nm and from 160 nm up, so a double-width rule would be written as a
taper at the least width and lose its extra spacing as well.

Measured by the project's clock tree check on the routed and extracted
layout of run R7, over every sink with the file clock pins:

======  ====================  =========  ========
corner  insertion (ps)        mean (ps)  skew (ps)
======  ====================  =========  ========
SS      217.3 to 240.6        226.0      23.3
TT      160.8 to 180.5        170.2      19.7
FF      127.4 to 148.9        138.9      21.5
======  ====================  =========  ========

At SS the earliest sink is a tap register of window 9 and the latest the
read clock pin of window 2's odd file. In release 1.1's R5 both ends were
file clock pins, each behind its gate and that gate's buffer, with 21.4 ps
of skew, and release 1.0 read 14.5 ps at SS with the pins on plain leaf
buffers.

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

A1 drives the correctable gate's tied input from ``u_decoder.u_readout.degree[4]``,
which has no path to the gate in A0. The flow sets that register on the
gate after global placement (``respin_neighbours`` in the flow's settings),
because the placer had left it 89 um away and A1 then missed setup by 38
ps.
