===============================
Polaris-RXDSP integration
===============================

The chip carries four ``rxdsp`` instances, one per camera port. Each abuts
its AFE on the west edge, takes transmit symbols from its transmit DSP on
the north edge and hands decoded symbols to its PCS on the east edge. The
register port, resets, scan and clocks enter on the south edge (Polaris-RXDSP
physical plan, Pins). The port list and the register protocol are in the
interface document (Polaris-RXDSP interface, Ports and Register port).

Two revisions are delivered. A0 is the routed block, and A1 is the
metal-only respin of the same database, which adds the register fields
ERR_THRESHOLD and LIMIT15 (Polaris-RXDSP specification, Respin A1). A1 has
A0's outline, pins and ports, so it takes A0's place at the top unchanged,
and at its reset values it behaves as A0 at every port.

Port timing
===========

Every budget counts from the mean clk_dsp or cfg_clk arrival at the block's
own registers. An input budget is the latest arrival at the port after that
edge, and an output budget is the time left to the receiving register
outside. The earliest input arrival and the earliest output requirement are
both 0 ps, so an input may change from the moment that the clock edge
reaches the block's registers, and the block holds an output until that
moment. Setup is timed with 21 ps of uncertainty and hold with 8 ps, both
with 5% on-chip variation.

Function mode
-------------

clk_dsp runs at 711 ps and cfg_clk at 10 ns, asynchronous to each other.

====================================================  =====  =======  ======  ======
ports                                                 edge   clock    input   output
====================================================  =====  =======  ======  ======
adc_data, adc_valid                                   west   clk_dsp  250 ps  .
tx_sym                                                north  clk_dsp  320 ps  .
pcs_data, pcs_valid, pcs_cw_start, pcs_uncorrectable  east   clk_dsp  .       280 ps
cfg_req, cfg_we, cfg_addr, cfg_wdata                  south  cfg_clk  4.5 ns  .
cfg_rdata, cfg_ack                                    south  cfg_clk  .       4.5 ns
====================================================  =====  =======  ======  ======

``scan_en`` and ``scan_mode`` are held at 0. The scan ports are tied off or
unread in this mode and have 100 ps in and out against the clock of their
chain, which only keeps them timed. ``rst_dsp_n`` and ``rst_cfg_n`` are
asynchronous. Each must reach the registers that sample it within 711 ps
of the port, and has no hold requirement.

Shift mode
----------

Both clocks run at 10 ns from the tester, in phase and from one source, and
are timed together. ``scan_in`` and ``scan_out`` have 3 ns in and out
against the clock of their chain (Scan), and ``scan_en`` has 3 ns against
both clocks. ``scan_mode`` and both resets are held at 1. Every other port
keeps its function mode budget.

Drivers and loads
-----------------

The block is timed with every input, the clocks included, driven by a
BUFx4_ASAP7_75t_L and every output loaded with 4 fF (a BUFx4 input and
about 20 um of wire). Every port but the two clocks has a buffer of its
own next to its pin. A neighbour that drives or loads a port harder must
be given as a changed port budget in these notes. The Liberty models are
written without the input drivers, so the top's own driver and wire count
in its timing, and their pin capacitances are the loads that the top sees.

Clock insertion and skew
------------------------

The top balances the four ports, the AFE capture and the transmit DSP
against the block's mean clk_dsp insertion below. Insertion and skew take
each register midway between its early and late arrival, as the project's
clock tree check measures them, and must stay within 380 ps and 60 ps. The
Liberty models carry the insertion inside their arcs, so a top that times
with them sees it without a latency of its own.

=========================  ======  ==============  =========  =========
layout                     corner  insertion (ps)  mean (ps)  skew (ps)
=========================  ======  ==============  =========  =========
A0, run R7 (32cce27)       SS      217.3 to 240.6  226.0      23.3
A0, run R7 (32cce27)       TT      160.8 to 180.5  170.2      19.7
A0, run R7 (32cce27)       FF      127.4 to 148.9  138.9      21.5
A1, run E4 (32cce27)       SS      217.3 to 240.6  226.0      23.3
A1, run E4 (32cce27)       TT      160.8 to 180.5  170.3      19.7
A1, run E4 (32cce27)       FF      127.4 to 148.9  138.9      21.5
=========================  ======  ==============  =========  =========

The top is balanced against the means of R7 (A0) and E4 (A1), which the
respin moves by at most 0.1 ps. Release 1.3's means were 228.3, 170.8 and
138.4 ps at SS, TT and FF (R6, and 228.4, 170.8 and 138.4 ps for A1 in E3).
The new means are 2.3 ps earlier at SS (2.4 ps for A1), 0.6 ps earlier at TT
(0.5 ps for A1) and 0.5 ps later at FF, and a top balanced to release 1.3
moves by as much. Release 1.1's means were 242.6, 180.5 and 145.1 ps, and
release 1.0's 228.7, 171.4 and 138.9 ps.

The block's worst hold slack at FF after routing is +5.1 ps in the layout
tool's timing (runs R7 and E4, the same for A0 and A1) and +4.1 ps in the
sign-off's own timing (run SO18 for A0, SO19 for A1). No run of this project
has timed the block inside a top. The top must time the block flat, from the
netlist and parasitics of the hand-off views, or with their Liberty
models (``make views``). Timed flat, hold inside the block may come out a few ps
worse than in the block timed alone.

The macros' Liberty is typical only. The block's constraints derate the
macro arcs by the kit's own cell ratios (1.41 from TT to SS, 0.75 from TT to
FF), and every figure that rests on those arcs is an estimate.

Echo lag
========

The echo of a transmit symbol must reach ``adc_data`` at least 16 symbol
periods (four clk_dsp cycles) after that symbol is on ``tx_sym``. Echo at
a shorter lag is not cancelled. The lag counts everything between the two
ports, which is the transmit DSP after ``tx_sym``, the line driver, the
hybrid, the line and the AFE. The transmit DSP and the AFE together own
this lag.

With DENSE_TAPS = 24 the canceller covers these lags, in symbols of
177.75 ps (Polaris-RXDSP specification, Echo canceller and Memories).

============  =================  ======================================
lags          time               cancelled by
============  =================  ======================================
0 to 15       0 to 2.67 ns       nothing
16 to 39      2.84 to 6.93 ns    the dense canceller, one tap a lag
40 to 77      7.11 to 13.69 ns   nothing
78 to 1308    13.86 to 232.5 ns  twelve windows of four taps, each at
                                 a programmable delay
============  =================  ======================================

No window can serve the lags 40 to 77, because the history path sets the
shortest window delay at 78. The neighbouring blocks and the system must
therefore assume the following.

* The near-end echo through the hybrid starts at lag 16 or later and has
  decayed by lag 39. With its start at lag ``L0``, that leaves 40 - ``L0``
  symbols for its whole response.
* A reflection whose round trip adds between 40 - ``L0`` and 77 - ``L0``
  symbols to the near-end lag lands where no tap is, and so does the tail
  of the near-end echo past lag 39. Such echo reaches the slicer unchanged.
* Past lag 77 only the four lags of each window are cancelled, so at most
  twelve reflections are served, each within four symbols. Software sets
  each window's delay on its reflection (Polaris-RXDSP interface,
  Registers).
* The echo left at lags 40 to 77 is kept at or below 1 ADC LSB rms at
  ``adc_data``, that is ``sqrt(5 * sum(h_L^2)) <= 1`` over those lags,
  where ``h_L`` is the echo at lag ``L`` in LSB per PAM4 level unit and 5
  is the mean square level of random PAM4 symbols. The block's verification
  puts no echo at those lags and 1 LSB rms of noise on the line, with a
  far-end main cursor of 20 LSB per level unit (Polaris-RXDSP
  verification, Cases and traces), so this level adds at most that much
  noise again. The level follows from the conditions of the block's
  testbench and is not derived from a link budget. A larger residual is
  allowed only where the system's link budget carries it as noise at the
  slicer.

With scrambled transmit symbols the residual at those lags is uncorrelated
with the symbols at the tapped lags, so it does not bias the coefficients,
but it adds to the slicer error whose sign drives them. In A1 it also
raises the error magnitude that ERR_THRESHOLD is compared with, so a low
threshold skips more updates.

Resets and clocks
=================

cfg_clk must run while ``rst_dsp_n`` is low, and ``rst_dsp_n`` must stay low
for at least four cfg_clk cycles, because the clk_dsp reset is taken
through cfg_clk first (Polaris-RXDSP interface, Resets). At power-up both
resets are held low with both clocks running.

Scan
====

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14
on clk_dsp and chain 15 on cfg_clk. Every stage of a chain inverts (SDFH
has only QN), so a chain inverts its data when its length is odd.
``scan_mode`` high bypasses the reset synchronizers. In shift mode the
tester holds both resets released.

Registers of the respin
=======================

A1 adds ERR_THRESHOLD in ECHO_CTRL bits 11:8 and LIMIT15 in DEC_CTRL bit 4
(Polaris-RXDSP interface, Registers). In A0 both fields read 0 and ignore
writes. ECHO_CTRL resets to 0x00000050 in A0 and to 0x00000F50 in A1, so
software tells the revisions apart by reading ECHO_CTRL after reset.
Software that runs on both revisions sets ERR_THRESHOLD as the interface
requires (Polaris-RXDSP interface, Fields of the respin A1).

Power
=====

The supply pins are the M9 straps: VDD straps 1.56 um wide centred at x =
9.2 + 5.143k um and VSS straps half a pitch (2.571 um) east of them, over
the whole core height (Polaris-RXDSP physical plan, Power grid). M8 and M9
carry no signal, and the block's top layer for signal is M7.

The chip's top must place the supply bumps as below, each with a pad of at
least 12 um that lands through V9 on every M9 strap of its net under it (a
VDD pad covers three VDD straps, a VSS pad two VSS straps). The block's
static drop is analysed with each net fed on those landings, so another
bump plan needs the drop analysed again.

=====  ==========================  ==========================  =======
net    x (um)                      y (um)                      bumps
=====  ==========================  ==========================  =======
VDD    9.2 + 36i, i = 0 to 6       11 + 36j, j = 0 to 3        28
VSS    9.2 + 36i, i = 0 to 6       29 + 36j, j = 0 to 3        28
=====  ==========================  ==========================  =======

The register files lie on these landings, and their supply rests on them.
Each window file straddles the 6 um gap between the VDD pad of bump row 3
(y = 119 um) and the VSS pad above or below it, and each codeword buffer
the gap between a VSS pad and the VDD pad above it in bump rows 0 and 1
(Polaris-RXDSP physical plan, Register files on the landings). A bump that
moves by more than a few microns, or a smaller pad, needs the drop
analysed again.

The block draws 107.39 mW at SS on the sign-off workload (run SO18, on the
layout of R7). The register files' clocks are gated, so a window file takes
0.883 to 0.885 mW of Liberty power and a codeword buffer 0.356 to 0.376
mW, and the analysis adds the stated 1.2 and 2.0 mW of each. The parts
below are summed by ``flow/power_by_unit.py`` from the power step's
instance table.

=======================================  ==========
part                                     power (mW)
=======================================  ==========
24 window files, with 1.2 mW each        50.02
4 codeword buffers, with 2.0 mW each     9.45
clock tree and clock gates               8.19
echo canceller registers                 13.58
decoder registers                        4.27
FFE, DFE, monitor, bridges and control   2.08
logic without a unit in its name         19.80
total                                    107.39
=======================================  ==========

The static drop is 0.94% on VDD and 1.09% on VSS, 5.95 and 6.88 mV at the
worst cell and 4.9 and 6.3 mV at the worst register file (run SO18).
Release 1.1 drew 107.31 mW (run IR-D) and releases 1.2 and 1.3 109.67 mW
(run IR-E). R7 draws 2.3 mW less than R6, 1.7 mW of it in logic without a
unit in its name and 0.5 mW in the clock tree. Its SLVT cells are 9.7% of
the cells against 15.7% in R6, and its tree has 639 buffers against 1,126.

Changes since release 1.3
=========================

* The decoder's root search clears its valid bit and its five root stages
  when it starts, so a root left from power-up, or from a search that a
  clk_dsp reset cut short, is no longer counted. In release 1.3 such a root
  could send the first codeword after power-up or after that reset out
  uncorrected with ``pcs_uncorrectable`` high although it was correctable
  (Polaris-RXDSP specification, Decoder, Decoding). A0 and A1 both change.
* In A1 the read-out's error list advances at every position match, and an
  error value is applied only while the codeword is correctable. A write
  that clears LIMIT15 during a codeword of degree 16 or 17 therefore
  resumes its corrections at once for the errors still ahead, and every
  error that leaves uncorrected carries ``pcs_uncorrectable``
  (Polaris-RXDSP specification, Decoder, Output). In release 1.3 the errors
  still ahead left uncorrected with the flag low. A0's outputs are
  unchanged by this.
* A0 is laid out again from synthesis (run R7), and A1 is rebuilt on it by
  the same two changes (run E4). The flow, constraints, outline, pins, grid,
  bump plan and register-file places are unchanged.
* The mean clock insertion is 2.3 ps earlier at SS, 0.6 ps earlier at TT
  and 0.5 ps later at FF (2.4, 0.5 and 0.5 ps for A1), and the skew is at
  most 23.3 ps (Clock insertion and skew).
* The block draws 107.39 mW, 2.3 mW less than before, and the static drop
  is 0.94% on VDD and 1.09% on VSS (Power).
* The hand-off views of A0 and A1 are rebuilt from the new layout.

Changes from release 1.1 to release 1.3
=======================================

* The placement stage repairs setup with ideal clocks, so the layout
  changed from placement on (Polaris-RXDSP physical plan, Placement). RTL,
  ports, port traces, outline, grid, bump plan and the register files'
  places are unchanged.
* The mean clock insertion fell by 14.3 ps at SS, 9.7 ps at TT and 6.7 ps
  at FF, and the skew by up to 5.5 ps (Clock insertion and skew).
* The block draws 2.4 mW more (109.67 mW); the static drop is about as
  before.
* The hand-off views are rebuilt from the new layouts.

Changes from release 1.0 to release 1.1
=======================================

* Every register file has a write clock gate and a read clock gate, which
  cut the block's power from 300.81 to 107.31 mW. Ports, registers and
  port traces are unchanged.
* The register files moved onto the bump landings, and the static drop
  fell from 19.1% to under 1%. The outline, pins, grid and bump plan are
  unchanged.
* The clock insertion rose by about 14 ps, since every file clock pin now
  sits behind its gate (Clock insertion and skew).
* The hand-off views are rebuilt from the new layouts.

Known limitations
=================

* A0 is not signed off: its mutation draw over all modules catches 25 of 30
  against 26 (run SO20), and stands in ``signoff/pending``. A1 is signed
  off (run SO21). Neither affects the views.
* The GDS holds the register files as their abstracts, because the kit has
  no layout for them.
* The Liberty models cover function mode only. Shift mode at the top is
  timed with the netlist, the SPEF and ``rxdsp_shift.sdc``.
* The Liberty models leave out the crossing bounds between clk_dsp and
  cfg_clk and their hold exceptions, so an arc that crosses the two clocks
  is tighter in a model than in the block.
* Both constraints files carry the slow corner's derates on the register
  files. A top that reads them at TT or FF sets its own.
* The abstract blocks M1 to M8 over the whole outline, so top-level signals
  cannot cross the block. Only M9 is open between the supply straps.
* Echo at lags below 16 and from 40 to 77 symbols is not cancelled (Echo
  lag).
