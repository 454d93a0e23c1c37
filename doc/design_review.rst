===============================
Polaris-RXDSP design review
===============================

The plan was reviewed against the requirements by reading only, in two
rounds. Each row gives the failing case that was shown, its severity, the fix
now in the specification, and the test or run that covers it. A row is closed
only when that test or run exists and passes. The status column names the
run that settled it (Runs), where CI is the elaboration in the
continuous-integration checks and E1 the A1 change stages with the A1 bench
runs and the A1 equivalence proof.

First round
===========

=====  =====================================================  =======  =================================================  ==========================================  ===========
id     failing case                                           sev.     fix                                                covered by                                  status
=====  =====================================================  =======  =================================================  ==========================================  ===========
R1     Phases 2 and 3 need the next cycle's residuals as      serious  The adapting error is phase 0's. The update is in  Model constant for the loop latency, and    closed B1
       FFE pre-cursors, so their error reaches the sum one             the sum register at stage 12, with the A1 stage    the bench's convergence run
       stage late and leaves no margin to 13 cycles.                   of row S1 counted (Polaris-RXDSP specification,
                                                                       Pipeline).
R2     A slice's 3c adder, compression and add, and the       serious  Products as two operands, slices end in carry-     Placed timing at SS within 5% of the        closed P2
       24-input root, miss 690 ps at SS even all-SLVT.                 save, the root sums in two stages.                 period (Runs, P2)
R3     About 144 leaf clock gates under a placed trunk.       serious  Equal cell depth at every leaf, gated nets         The project's insertion and skew script     closed R2
       Gated branches are not balanced (84 ps seen).                   listed to the tree builder with a skew bound.      on every clock-tree run
R4     A whole window's logic fills a 14 um channel to 93%,   serious  The channel holds only the macro interface. The    signoff placement (tap rule) and the        closed P2
       and the band's top rows lie over 30 um from a tap.              project's tap script covers every channel.         floorplan check in CI
R5     M8 runs parallel to the rails, so via stacks at the    serious  Via stacks from every M9 strap to every rail it    signoff grid, and the flow's grid check     closed SO2
       M8 pitch reach about 8% of the rails.                           crosses, and onto the macros' M4 pins.
R6     A grid fed along every M9 strap reads a low drop.      serious  The analysis feeds each rail at bump points,       signoff ir with power sources at the bump   closed SO12,
                                                                       stated in Polaris-RXDSP integration, Power.        points, 0.88% on VDD and 1.07% on VSS       SO13
R7     The macros' Liberty is typical only, and the 10%       minor    Macro arcs derated by the kit's TT-to-SS and       SS and FF timing of the window read stage   closed SO2
       sign-off derate undercounts the slow corner.                    TT-to-FF cell ratios. Figures marked estimates.    in every routed run
R8     A smallest window delay fixed at 96 overlaps the       minor    The smallest delay follows DENSE_TAPS (row S6).    Bench run with windows at both ends of      closed B1
       dense span at 104 and 112 taps.                                                                                    the delay range
R9     Slices of 8 refuse DENSE_TAPS = 100.                   minor    A partial last slice is allowed.                   Elaboration at DENSE_TAPS = 100 in CI       closed CI
R10    A0 had no registered per-cycle update enable for the   serious  A registered update enable through a kept gate     A1 directed run and the A1 equivalence      closed E1
       A1 freeze.                                                      with one input tied.                               proof
R11    A clk_dsp reset during a write could let an            serious  Replaced by the synchronous scheme of row S2.      Bench reset run at several phases of a      closed B1
       acknowledge through and make the write's outcome                                                                   write, with an access in the first cycle
       depend on sub-nanosecond timing.                                                                                   after the reset
R12    An asynchronous reset assertion reaches synchronous    serious  Both edges of each reset are synchronized, and     Bench runs with each reset alone in         closed SO2
       D pins at an arbitrary time.                                    the latencies are stated.                          mid-traffic, on RTL and both netlists
R13    Adaptation and the monitor ran on invalid samples.     serious  Update enable and monitor term are low for         Bench run with long adc_valid gaps          closed B1
                                                                       invalid samples.
R14    Windows read never-written words after reset.          serious  No contribution, adaptation or parity check        Gate simulation from all ones, the          closed SO2
                                                                       until 64 words are written.                        four-state reset run, parity after reset
R15    Scan ports without a budget are unconstrained in       minor    3 ns in and out in shift mode, scan_en timed.      signoff constrained in shift mode, early    closed P2
       shift mode.                                                                                                        check in CI
R16    About 1,700 live macro inputs need about 30 ps of      minor    Hold delay once on the shared write bus and on     FF hold in every routed run                 closed R2
       hold padding at FF.                                             each window's read address.
=====  =====================================================  =======  =================================================  ==========================================  ===========

Second round
============

=====  =====================================================  =======  =================================================  ==========================================  ===========
id     failing case                                           sev.     fix                                                covered by                                  status
=====  =====================================================  =======  =================================================  ==========================================  ===========
S1     The A1 compare reads the magnitude register while the  serious  A stage 6 holds the update enable and error sign   A1 directed run (only the large-error       closed E1
       enable of that sample has already left, so the                  with the kept gate between the stage 5 and stage   sample's update is skipped)
       disturbed sample updates and the next is frozen.                6 enable registers. The loop grows to 12 stages.
S2     The asynchronous clear of the acknowledge              serious  The clk_dsp reset is taken through cfg_clk first,  Bridge unit test and the bench reset run    closed B1
       synchronizer can lose an access or repeat it, and no            and its release level blocks acknowledges there.
       scan flop has an asynchronous clear.                            No asynchronous clear anywhere.
S3     Four fraction bits leave about 14 LSB rms of sign-     serious  18-bit accumulators with ten fraction bits, the    Bench convergence run (monitor sum after    closed B1
       sign adaptation noise, about 10% decision errors.               upper 12 bits feed the taps.                       convergence)
S4     The lag from tx_sym to its echo is undefined, and a    serious  Tap 0 serves lag 16 symbols (four cycles). The     Model and bench use the stated lag          closed B1
       short lag breaks the loop budget.                               transmit DSP and AFE must meet it.
S5     An invalid ADC cycle could skip four symbol            serious  Invalid cycles carry four zero samples and every   Bench gap run with the far-end stream       closed B1
       positions and move every codeword boundary.                     stage advances.                                    continuing
S6     At small DENSE_TAPS the shortest window delay reads    serious  D_MIN is the larger of 16+DENSE_TAPS and the       Bench run at D_MIN                          closed B1
       history that is not yet written.                                history path's own latency.
=====  =====================================================  =======  =================================================  ==========================================  ===========

Findings of the first sign-off runs
===================================

These came from the sign-off runs rather than from reading (Whole sign-off
runs). SO1 found T2 and T3, SO2 found T1 and T4, and SO3 analysed T1's drop
again with its figures recorded. T1's fix changes the plan's power grid and
is taken up in the power grid rows below.

=====  =====================================================  =======  =================================================  ==========================================  ===========
id     failing case                                           sev.     fix                                                covered by                                  status
=====  =====================================================  =======  =================================================  ==========================================  ===========
T1     At about 300 mW (300.81 mW in SO5) on 0.0348 mm2 the   serious  M8 straps over every rail of its own net across    signoff ir with the bump landings; the      closed SO12
       planned grid of rails, M9 straps and via stacks, with           the core, tied to M9 by the rail stacks; denser    flow's grid counts
       no straps on M3 to M7, drops about 43 mV at the                 M9; more cuts onto the register files. No power
       median cell and up to 400 mV at a window register               strap on M3 to M7, which carry signal. Rows G1 to
       file (SO2, SO3).                                                G5 give the grid.
T2     Synthesis folded the reset's scan bypass into one      serious  The bypass is built from kept AND2 and OR2 cells.  signoff crossings                           closed SO2
       redundant gate, so the raw rst_dsp_n reached 6,828
       flops in function mode.
T3     The 711 ps crossing bound applied to scan_en between   serious  The shift clocks are timed together in shift       signoff slack in shift mode                 closed SO2
       the two shift clocks, so shift setup missed by 3.9              mode, as the tester's common source allows.
       ns.
T4     With the shift clocks timed together, the paths        minor    Timing repair after the tree loads both modes at   signoff slack in shift mode; the flow's     closed SO5
       between the domains miss hold by up to 113 ps, since            SS and FF, so hold between the shift clocks is     stage reports list every scene
       the flow repairs hold in function mode only.                    repaired with the function mode's crossing
                                                                       bound timed.
=====  =====================================================  =======  =================================================  ==========================================  ===========

Power grid review
=================

Rows G1 to G5 come from reading the grid that replaces T1's against the
drop budget (Polaris-RXDSP physical plan, Power grid) before it was
built. G5's fix changed during the layout work, after the router and the
sign-off's checks stopped the earlier ways (Polaris-RXDSP physical plan,
Register files on the landings). G5 gives the fix that was built, and no review of it is
recorded.

=====  =====================================================  =======  =================================================  ==========================================  ===========
id     failing case                                           sev.     fix                                                covered by                                  status
=====  =====================================================  =======  =================================================  ==========================================  ===========
G1     Each bump fed as one point on one strap puts about     serious  Each bump is modelled as its pad's landing on      signoff ir with the landing points; the     closed SO12
       18.7 mA into one node, and spreading through the mesh           every M9 strap of its net under it, with the pad   bump table of Polaris-RXDSP integration,
       to the 36 um cell edge takes 9 to 10 mV of the 12.6             size and grid stated in Polaris-RXDSP              Power
       mV whatever the strap width.                                    integration, Power. The spreading share is set
                                                                       first in the budget.
G2     M9 straps of 1.0 um or more need 1.0 um to their       serious  1.56 um straps at 36/7 um a net (1.01 um between   The floorplan check: two or more straps     closed SO5
       neighbours, so wide M9 covers at most about two                 nets), VDD straps on the VDD bump columns, so      of its net under every pad; signoff grid
       thirds of the layer, and a pitch that puts a VSS bump           every bump lands on straps of its own net.         and drc
       on a VDD strap leaves that bump unconnected.
G3     M8 parallel to the rails cannot be tied down to them   serious  Rails reach M9 through stacks at the M9            The grid counts in every flow run, judged   closed SO5
       without a row-long bar on every layer from M3 to M7,            crossings, passing through an M8 strap of the      by the floorplan check in CI; signoff grid
       and M8 in the rail pattern over a register file                 same net (0.22 um over every rail). Core M8
       covers half of its M4 stripes with the other net.               stops at each register file's halo.
G4     Four cuts a level at 0.114 um in stack columns 2.6 um  serious  Three cuts a level at 0.114 um, V5 one cut a       Global route overflow and routed timing of  closed R4
       apart block 15 to 18% of the M3, M5 and M7 tracks;              stack (the kit's M5 to M6 via rule), counted       each grid (Runs, R3 and R4)
       the M5 to M6 via rule may give V5 only one cut.                 after the grid is built; judged at global route.
G5     A window file gets a whole strap of each net over its  serious  The floorplan moves each register file by a few    signoff ir at the register files; the       closed SO12
       5.9 um pin span at only about 60% of the positions,             sites so that a whole M9 strap of each net lies    floorplan check: 8 or more cuts on V4 and
       and no stack is made where the overlap is partial.              over its stripes. Every stripe gets 13 or more     V5 on every supply stripe, with a fault
                                                                       cuts a level on V4 to V8, with a single-cut V5     case
                                                                       under every V6 cut at 0.114 um pitch, and M7 pads
                                                                       wider than 0.64 um are cut into pieces of three
                                                                       to five cuts (Polaris-RXDSP physical plan,
                                                                       Register-file stacks).
=====  =====================================================  =======  =================================================  ==========================================  ===========

Register-file clocks and supply
===============================

Rows C1 to C6 come from reading the plan for release 1.1 (register-file
clock gates and the supply of every file) after release 1.0's sign-off runs
SO9 and SO10 left the drop open.

=====  =====================================================  =======  =================================================  ==========================================  ===========
id     failing case                                           sev.     fix                                                covered by                                  status
=====  =====================================================  =======  =================================================  ==========================================  ===========
C1     The codeword buffers were left out of the supply fix.  serious  Every register file, the buffers included, is      signoff ir at each buffer; the budget       closed
       Buffer 0 had the worst VSS drop (115 mV at 9.7 mW),             sized in the supply budget and placed so that a    table by macro; the floorplan check of      IR-D, SO12
       and gated at 2.3 mW it would still see about 27 mV.             landing of each net overlaps it (Polaris-RXDSP     every file against the landings, with a
                                                                       physical plan, Register-file supply).              fault case
C2     The budget put its margin in the stacks. The drop      serious  Strap share first, release 1.0's stack arrays      signoff ir per file on the routed layout;   closed
       lies along the single M9 strap from a bump to a file,           kept, every file straddling the gap between a VDD  the landing plan in Polaris-RXDSP           IR-D, SO12
       and two rows of 16.8 um files cannot both lie under             and a VSS pad of its landing column.               integration, Power
       both nets.
C3     A supply judged by --only ir on a placed layout        medium   Each supply is judged by power and drop on a       Runs IR-D, SO12 and SO13, each naming its   closed IR-D
       cannot run: the power step needs a routed netlist               routed layout.                                     layout
       with extracted parasitics.
C4     The plan said the window files draw 185 of 301 mW,     minor    Figure corrected.                                  The power table by unit of run IR-D         closed IR-D
       their Liberty part only. With 1.2 mW each they draw
       214 mW.
C5     A window file's read address changes once in ten       minor    The supply is sized from measured power: 0.884 mW  The sign-off's power by macro before (SO9)  closed IR-D
       cycles, so a gated window file is near 0.85 mW of               a window file and 0.36 mW a buffer of Liberty      and after (IR-D)
       Liberty power.                                                  power.
C6     Read-gate terms for a delay load and the first read    minor    The read gate opens only at a new read address.    The window unit bench across delay changes  closed CI
       after reset have no function, since both reach the                                                                 and a reset; the mutants on the new RTL
       file as a new address.
=====  =====================================================  =======  =================================================  ==========================================  ===========
