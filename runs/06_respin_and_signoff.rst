Respin A1 and the whole sign-off runs
=====================================

SO4, the whole sign-off of grid B's layout (run IR-B, commit a1ef585),
was stopped after 41 minutes, once its layout-rule check had failed. Every
check it had finished passed but two: the static drop (open) and the rules::

    fail rule/M7.W.2: 108 of 'Max. horizontal width of M7 : 640nm' at (29.77, 128.93) in rxdsp, ...

The register files' stacks had V6 and V7 arrays as wide as a strap, with
1.5 um M7 pads. Three other ways were tried before R4, each stopped by a
check:

========================================  =========================================
register-file stack                       stopped by
========================================  =========================================
single-cut V6 and V7                      router, 35,402 markers on M6
two four-cut stacks side by side          router, 17,250 markers on M5, M6 and M8
every M7 pad cut in two, six-cut too      sign-off grid check, 88 shapes of two
                                          window files cut off from VDD
========================================  =========================================

R4 (commit 530c631) cuts every M7 pad wider than 0.64 um into pieces of
three to five cuts and keeps the six-cut pads (0.60 um) whole (Polaris-RXDSP
physical plan, Register files). R4 also gives the spares 2.25% of the cell
area, so that 2% stays after A1.

R4: the routed A0
-----------------

R4 is the layout that SO5 signs and that A1 starts from. The report of
the finish stage and the project's clock tree and targets checks on it
read::

    cells 122564, area 17671.6 um2 without taps and macros, clock buffers 733
    scene ss: setup 7.9, hold 14.6
    scene ff: setup 272.3, hold 5.1
    ss: insertion 220.2 to 234.6 ps, mean 228.7 ps, skew 14.5 ps
    tt: insertion 164.2 to 177.4 ps, mean 171.4 ps, skew 13.2 ps
    ff: insertion 132.3 to 145.8 ps, mean 138.9 ps, skew 13.5 ps
    pass: SLVT share 6.9% of 122564 cells (at most 32.0%)
    pass: spares 425.2 um2, 2.41% of 17671.6 um2 (at least 2.0%)
    pass: every core point within 25.0 um of a SDFHx1 (18.9 um at most)

==========================  ===============================================
figure                      R4
==========================  ===============================================
setup at SS, function       +7.9 ps
hold at FF, function        +5.1 ps
hold at SS, shift           +14.6 ps
placed setup at SS, ideal   -194.1 ps (the placed timing stage's report)
clock insertion at SS       220.2 to 234.6 ps, mean 228.7, skew 14.5 ps
router markers, overflow    0, 14 tracks on 14 gcell edges (adj.)
cells, area                 122,564, 17,671.6 um2 without taps and macros
SLVT share                  6.9% of cells
spares                      425.2 um2 (2.41%), every type within 18.9 um
==========================  ===============================================

The spares are placed in whole sets on a grid, so the share set at 2.25%
rounds up to 2.41%. The figures of the stage reports are the layout tool's
own timing with the flow's parasitics, and the sign-off's own timing of
the same layout (SO5, below) reads +11.9 ps and +4.5 ps. The sign-off's
grid and layout-rule checks passed on R4 in a run of those two checks
alone before SO5. ``make picture`` on R4 gives the README's picture
byte for byte.

Where the worst paths lie
^^^^^^^^^^^^^^^^^^^^^^^^^

``make path-reach`` (``flow/path_reach.tcl``) times R4's finish stage at SS
in function mode with its extracted parasitics and places every cell of the
2,000 worst setup ends of each path group. The span of a path is the half
perimeter of the box around its cells::

    span over  25 um: 1022 of 2308 paths
    span over  50 um:  334 of 2308 paths
    span over 100 um:   94 of 2308 paths
    worst path with a span over  25 um:   13.2 ps, span   28.9 um, u_ffe.digit_one[1][0] -> u_ffe.g_output[2]...held[8]
    worst path with a span over  50 um:   19.1 ps, span   53.1 um, u_ffe.digit_one[1][2] -> u_ffe.g_output[0]...held[14]
    worst path with a span over 100 um:   36.0 ps, span  107.8 um, u_echo.u_adapt.error_negative -> u_echo.g_window[10]...accumulator[11]

    by unit of start and end: paths, worst slack (ps), longest span (um)
    u_echo.g_slice -> u_echo.g_slice               464     7.9  103.7
    u_echo.g_window -> u_echo.g_window             865    12.6  167.3
    u_ffe -> u_ffe                                 280    13.2   69.9
    u_echo.u_sum -> u_ffe                           19    22.7   80.8

The fifteen worst paths (+7.9 to +15.3 ps) span 9.5 to 29 um, inside one
canceller slice, one window or the FFE's compression. The paths from the
canceller root to the FFE, which cross 80 um of the die, keep +22.7 ps, and
no path that spans more than 100 um has less than +36 ps. The worst paths
therefore do not cross the die, and a region would not shorten them. With
the trial P3, whose FFE region made placed setup worse (Power grid on M8
and M9, hold in shift mode, the frozen outline, Worst paths and placement),
placement stays unsteered by region.

A1 is built by two scripted stages on a copy of the routed A0 database of
run R4 (``flow/a1/``, ``make a1-gds``), one a change, each wiring spare
cells by hand to the patched RTL of ``eco/``, lifting the ties of the kept
gates and rerouting only the nets whose pins changed.

The changes
-----------

=========================  ===========  =====================================  ============
change                     spare cells  by type                                nets touched
=========================  ===========  =====================================  ============
ECHO_CTRL.ERR_THRESHOLD    29           4 SDFH, 8 AO22, 5 AOI22, 8 INV,        58
                                        4 NAND2
DEC_CTRL.LIMIT15           8            1 SDFH, 2 AO22, 4 INV, 1 NAND2         18
=========================  ===========  =====================================  ============

No instance is added, moved or resized. The spares take 425.2 um2 of the
17,671.6 um2 of cells in A0 (2.41%), and 420.3 um2 stay free after both
changes (2.38%), with every spare type within 18.9 um of every core point
(the stage reports, ``reports/a1_2_decoder_limit.txt`` in the A1 build
folder)::

    free spares 420.3 um2 of 425.2 um2, 2.38% of the cell area (17671.6 um2)
    types left within 25.0 um of every core point: 8 of 8

The threshold compare sits beside the kept update gate of the DFE, and an
inverter beside each error-magnitude register drives the long wire to it,
since a compare beside the registers left 5.5 ps and one at the gate alone
missed by 0.4 ps on the first A0. The LIMIT15 flop sits beside the decoder's
correctable gate. ERR_THRESHOLD uses 29 of its 30 spares.

Checks of A1
------------

=================================  =========================================================
check                              result
=================================  =========================================================
router's check after each stage    no marker
timing, both modes                 setup +7.7 ps at SS, hold +5.1 ps at FF (A0: +7.9, +5.1)
kept gates                         update enable +46.6 ps setup, read-backs over 230 ps
equivalence with the patched RTL   proved equal
scan shift of the A1 netlist       every chain shifts; a broken copy fails
layer XOR against A0               differences on M2 to M7 and V1 to V6 only
clock tree                         SS mean 228.8 ps, skew 14.5 ps; TT and FF pass
=================================  =========================================================

The layer XOR's whole report, as ``checks/layer_xor.py`` wrote it with
``make check-layer-xor``, is ``a1_layer_xor.txt`` in this folder. Every base
layer reads zero; some lines::

    layer     name             kind         area um2  polygons  texts
    11/0      Active drawing   base           0.0000         0      0
    20/0      M2               routing        2.9165       466      0
    30/0      M3               routing        4.0981       383      0
    40/0      M4               routing        9.5704       218      0
    60/0      M6               routing       27.8023       257      0
    70/0      M7               routing       17.7055       174      0
    80/0      M8               routing        0.0000         0      0
    LAYER XOR PASSED

Its fault case, a copy of A1 with one cell moved by 0.5 um, fails on twelve
base layers. The equivalence proof's fault case, a netlist with one change
connection swapped, ends without an answer rather than with a
counterexample, since the difference needs a dozen stages to reach a port;
the case takes any result but a pass as its failure.

SO5: the whole sign-off of A0
-----------------------------

SO5 ran ``signoff run signoff/rxdsp.toml -j 4 --record`` on the layout of
R4 (commit 530c631) in 41 minutes and recorded its figures in
``runs/signoff.csv``::

    SIGNOFF OPEN rxdsp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

    OPEN  ir           0 of 2 items passed, 1405 s
          fail drop/VDD: 19.096 % (at most 2), 120 mV at u_echo.g_window[5].u_window.u_even.u_macro (203.056, 138.048)
          fail drop/VSS: 18.29 % (at most 2), 115 mV at u_decoder.g_buffer[0].u_buffer.u_macro (174.138, 72.336)

    figures: bench_payload_gbps=10.189 ... die_area_um2=34810 core_area_um2=33175 cell_area_um2=17672
             power_mw=300.81 period_ns=0.711 setup_slack_ns=0.01185 hold_slack_ns=0.004517

Slack passes in both modes (36 items), with +11.9 ps of setup and +4.5 ps
of hold in the sign-off's own timing. The layout rules pass on the 72
windows that the deck draws, grid, routing, LVS, equivalence, the RTL
comparison, gate simulation, crossings, bench, coverage and mutants pass,
and the outline goal holds (34,810 um2). Five checks had nothing to judge,
each for the reason that the run gives. The configuration of A0 freezes
nothing, the kit has no antenna rules, no macro is a hardened block of the
project's own, no [[fault]] is listed (the project's own fault cases run in
``make ci``), and the record check wrote its 16 figures instead of comparing
them, since the run was recorded.

A trial of ``make ci`` in a fresh clone with an empty HOME (commit 980af4b,
the same flow as 530c631 but for the M7 pads) passed all 28 steps in 42
minutes, beside SO5 on the same machine.

SO6: the whole sign-off of A1
-----------------------------

SO6 ran ``signoff run signoff/rxdsp_a1.toml -j 4 --record`` on A1 built
from R4 (commit 530c631 with the A1 stages), in 53 minutes::

    SIGNOFF OPEN rxdsp_a1 (not signed off): 29 passed; open: ir; not applicable: antenna, levels, faults, record

    PASS  frozen       8 of 8 items passed, 329 s
    OPEN  ir           0 of 2 items passed, 2192 s
          fail drop/VDD: 19.096 % (at most 2), 120 mV at u_echo.g_window[5].u_window.u_even.u_macro
          fail drop/VSS: 18.29 % (at most 2), 115 mV at u_decoder.g_buffer[0].u_buffer.u_macro
    PASS  mutants      2 of 2 items passed, 2791 s
          note: survivor 25 (all): ... u_decoder.u_readout.read_enable[0] stuck at 1 at pin ren_in ...

    figures: ... power_mw=300.81 period_ns=0.711 setup_slack_ns=0.011749 hold_slack_ns=0.004532

The frozen check finds no cell added, moved or resized and the supply
layers unchanged; equivalence with the resynthesized patched RTL, the RTL
comparison, slack in both modes, the layout rules and the A1 bench pass.
The drop is A0's, since A1 keeps A0's grid. The mutation check on the
patched RTL leaves one survivor, the codeword buffer's read enable, which a
unit bench catches. Antenna, levels, faults and record had nothing to
judge, for the reasons given under SO5.

Not run
-------

``make signoff`` was not run from a clean checkout with A1 in it, and
``signoff run --release`` was run for neither revision, since an open item
fails a release.
