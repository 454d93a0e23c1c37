Register-file clocks and the register-file supply
=================================================

Release 1.0 left the static drop open at 19.1% on VDD and 18.3% on VSS
(runs SO9 and SO10). Its power table put 214 of the block's 301 mW in the
24 window files: ``rxdsp_rf32x46`` and ``rxdsp_rf64x64`` tied ``rclk`` and
``wclk`` to clk_dsp, and the kit's register-file Liberty charges 1.345 pJ
for every edge on each clock pin, so each file took 7.7 mW although a
window file is written one cycle in ten and its read address changes once
in ten cycles. These runs gate the file clocks, move every file onto the
bump landings, and rebuild A0 and A1 on the new RTL.

RTL change
----------

The change came after RTL freeze, and its reason is SO9's power table. Each
of the 28 files gets a write gate and a read gate (``rxdsp_clock_gate``,
SE on scan_en) in its wrapper, each enable a register beside its gate
(commit dda1059). A window file's write enable is registered from the
values that the history write bus takes at the coming edge, and its read
enable from the read address that the coming edge loads, compared with the
present one, so its read clock runs only at a new address. A codeword
buffer's gates take its own ``wen_in`` and ``ren_in``, which are register
outputs of the writer and the read-out. The specification states why a held
window word equals an ungated read (Polaris-RXDSP specification,
Register-file clocks), and an assertion in the window checks it in every
simulation. The locked bench passed 16 of 16 runs on the gated RTL at a
payload of 10.189 Gb/s. The A1 patches applied to the new RTL with their
context unchanged, but three hunks stood 1 or 6 lines lower
(``rxdsp_echo.sv`` and ``rxdsp_decoder.sv`` had grown), and the A1 build
refuses an offset, so the patches' hunk lines were written again.

Power by unit and by macro
--------------------------

The sign-off's power step on a routed layout, before (SO9, release 1.0's
layout, in place of IR-B's earlier layout, whose table in the record "Power
grid on M8 and M9" groups the cells by other units) and after (IR-D, the
routed layout of commit 1bd2582). The instance table holds
the cells and each file's Liberty power, and the analysis adds
``power.macro_mw`` (24 x 1.2 and 4 x 2.0 mW) on top::

    PASS  power        4 of 4 items passed, 480 s
    figures: power_mw=107.31

========================================  ==========  ==========
part (mW)                                 SO9         IR-D
========================================  ==========  ==========
window files, Liberty                     184.80      21.22
codeword buffers, Liberty                 30.79       1.46
clock tree and clock gates                9.17        8.27
echo canceller registers (u_echo)         13.47       13.66
decoder registers (u_decoder)             4.28        4.27
FFE, DFE and monitor registers            1.85        1.84
bridges, registers, reset, ADC capture    0.24        0.24
logic without a unit in its name          19.40       19.57
instance table                            264.01      70.51
with power.macro_mw                       300.81      107.31
========================================  ==========  ==========

========================  ===============  ===============
file                      SO9 (mW)         IR-D (mW)
========================  ===============  ===============
window file, Liberty      7.700            0.883 to 0.885
codeword buffer, Liberty  7.698 to 7.699   0.356 to 0.376
========================  ===============  ===============

The plan expected about 0.85 mW a window file, 0.3 mW a buffer and 110 to
130 mW for the block. The measured figures are close, so the supply was
sized from them: 2.08 mW (3.3 mA) a window file and 2.36 mW (3.75 mA) a
buffer with the stated powers added.

Supply D: every file on the landings
------------------------------------

Release 1.0's grid (B) and bump landings stay. Every file was moved so
that a landing of each net overlaps it (Polaris-RXDSP physical plan,
Register files on the landings): the window files in pairs in the seven
landing columns, each straddling the gap between a VDD and a VSS pad, and
the codeword buffers under landing columns 5 and 6. This is the first
supply tried with gated files, and it met the limit on its first routed
layout, so no second or third was needed::

    PASS  ir           3 of 3 items passed, 721 s      (with the pending row removed)
    VDD: 449947 cell pins, median 0.9 mV, 95th percentile 4.0 mV, worst 6.0 mV
    VDD: register files from 0.3 to 5.1 mV
    VSS: 449947 cell pins, median 1.2 mV, 95th percentile 2.7 mV, worst 6.3 mV
    VSS: register files from 0.8 to 5.4 mV

==========  ===============  ===========  ==========  ===========
run         supply           VDD          VSS         worst file
==========  ===============  ===========  ==========  ===========
IR-B, SO9   grid B, band     19.1%        18.3%       120 mV
IR-D        grid B, landing  0.95%        0.99%       5.4 mV
==========  ===============  ===========  ==========  ===========

The IR-D run was ``signoff run --only power,ir`` on that layout in a folder
of its own. It failed only because the pending list still held the drop
(``nothing fails under the pending row rxdsp:ir: remove the row``), and the
row was removed. No placed-layout estimate was used.

Layout R5
---------

The first routes with the files on the landings (commit 1bd2582) met
timing (+16.9 ps at SS, +5.2 ps hold at FF) with no router marker once the
register-file M8 straps that meet over the 2 um gap between a column's two
files were drawn as one. Drawn apart, they left 120 V8 cut spacing and 126
M8 spacing markers.

Two things then failed on A1 and one on A0:

* A1 missed setup by 37.9 ps at SS, from ``u_decoder.u_readout.degree[4]``
  through the new NAND into the correctable gate. In A0 that register has
  no path to the gate, and the placer had left it 89 um away, where R4 had
  it 56 um away. The A0 flow now sets it on the gate after global
  placement (``respin_neighbours`` in the flow's settings), and the
  detailed placer legalizes it.
* A1's read-back inverter, beside the correctable gate, drove 130 um to the
  read-back gate and broke the 320 ps slew limit (329.3 ps). It now sits
  halfway.
* A0 had one write-bus bit, a BUFx2 driving six file pins (30 fF), at
  325.7 ps of slew once extracted. The finish stage repairs slew on the
  extracted wires before its last hold repair.

Run R5 is the layout of commit da468b1 (the stage reports of
``build/rxdsp/reports``)::

    cells 122606, area 17720.9 um2 without taps and macros, clock buffers 732
    scene ss: setup 15.1, hold 17.6
    scene ff: setup 266.5, hold 5.2
    [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.

========================  ============  ============
figure                    R4            R5
========================  ============  ============
setup at SS (ps)          +7.9          +15.1
hold at FF (ps)           +5.1          +5.2
router markers            0             0
overflow (tracks)         14            6
cells                     122,564       122,606
cell area (um2)           17,671.6      17,720.9
SLVT share                6.9%          9.4%
spares                    2.41%         2.40%
placed setup (ps)         -194.1        -56.1
========================  ============  ============

The worst setup paths stay inside a unit: the worst 15 span 9.4 to 52.6 um,
and the worst window path (window 5) 9.4 um. The worst path spanning over
100 um has +30.5 ps (``make path-reach``).

The file gates' enable paths at SS, the worst of each kind::

    u_even u_read_gate       431.7 ps  ...u_even.read_clock_enable -> ...u_even.u_read_gate.u_icg/ENA
    u_odd u_read_gate        403.3 ps  ...u_odd.read_clock_enable -> ...u_odd.u_read_gate.u_icg/ENA
    u_buffer u_read_gate     332.3 ps  u_decoder.u_readout.read_enable[1] -> ...u_buffer.u_read_gate.u_icg/ENA
    u_even u_write_gate      419.8 ps  ...u_even.write_clock_enable -> ...u_even.u_write_gate.u_icg/ENA
    u_odd u_write_gate       409.3 ps  ...u_odd.write_clock_enable -> ...u_odd.u_write_gate.u_icg/ENA
    u_buffer u_write_gate    332.1 ps  u_decoder.u_writer.write_enable[2] -> ...u_buffer.u_write_gate.u_icg/ENA

The project's clock tree check on R5, over every clk_dsp sink with the 56
file clock pins (now behind their gates)::

    ss: insertion 232.4 to 253.8 ps, mean 242.6 ps, skew 21.4 ps
    tt: insertion 169.9 to 189.3 ps, mean 180.5 ps, skew 19.4 ps
    ff: insertion 133.8 to 154.1 ps, mean 145.1 ps, skew 20.3 ps

The placed setup slack with ideal clocks is -56.1 ps (TNS -1.02 ns, against
-194.1 ps and -75.9 ns on R4), from the placed timing report of SO12's clean
rebuild of R5, and stays on the pending list, since it is not within 5% of
the period. This record first gave -194.1 ps here, read from a report that
an earlier layout had left in the build folder, since routing did not
rebuild that report (run record "Mutation draw again, proofs of its
survivors, and placed timing").

A1 on R5 (E2)
-------------

The two change stages ran on R5 with the patches applied to the new RTL.
Change 1 took 29 spare cells and change 2 took 8, with no instance added,
moved or resized, and no router marker. A1 meets +15.1 ps setup at SS and
+5.2 ps hold at FF. After A1, 420.3 um2 of spares stay free, 2.37% of the
cell area, and every spare type lies within 20.0 um of every core point.

SO11: the whole sign-off of A0 in the working build
---------------------------------------------------

SO11 ran ``make signoff`` on the layout of R5 (commit 351fb0d, with the
views rebuilt and committed) in 38 minutes. A0's run passed every check but
two::

    FAIL  mutants      1 of 2 items passed, 2222 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    FAIL  record       16 of 18 items passed, 0 s
          fail power_mw: 107.5, recorded as 300.81 (within 6.02)
          fail wire_length_um: 6.4007e+05, recorded as 6.2373e+05 (within 1.25e+04)
    SIGNOFF FAIL rxdsp (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, levels, faults
    figures: ... cell_area_um2=17721 wire_length_um=6.4007e+05 power_mw=107.5 period_ns=0.711
             setup_slack_ns=0.018647 hold_slack_ns=0.003262

The drop passes at 0.88% on VDD and 1.07% on VSS (5.6 and 6.8 mV at the
worst cell, 4.9 and 5.0 mV at the worst register file). The record check
compares the new figures with release 1.0's, so the figures were recorded
again by the clean-checkout run below. The mutation draw is described in
Polaris-RXDSP verification, Mutation check, and stands on the pending list
with a ``tool:`` reason. ``make signoff`` stopped after A0's run, because
its recipe ran the two revisions as separate commands. It now runs both
revisions and the own checks, and fails at the end if any failed (commit
7f955ee).

The sign-off's mutation draw was also run alone on A0 with a patience of 10
in place of 3 (same 24 of 30), and its proofs kept the same 20 s CPU limit,
so patience does not reach them. On A1 the draw alone catches 26 of 30 and
18 of 20 by the A1 design's own runs, which is what binds at a release.

SO12 and SO13: make signoff from a clean checkout
-------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
7f955ee with ``build/`` empty, on 8 layout threads and 4 sign-off cores,
and rebuilt synthesis, the A0 layout, the A1 change stages and the views of
both revisions. The rebuilt stage reports repeat R5 and E2 exactly, and the
rebuilt views equal the committed ones. SO12, the whole sign-off of A0,
recorded its figures in ``runs/signoff.csv``::

    OPEN  mutants      1 of 2 items passed
          all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    PASS  ir           2 of 2 items passed, 1773 s
          drop/VDD: 0.88159 % (at most 2), 5.55 mV at clkbuf_leaf_276_clk_dsp (190.242, 139.59)
          drop/VSS: 1.0724 % (at most 2), 6.76 mV at clkbuf_leaf_209_clk_dsp (126.63, 104.22)
    PASS  coverage     lines 100 %, 1074 of 1074; branches 98.75 %, 395 of 400
    SIGNOFF OPEN rxdsp (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=17721 wire_length_um=6.4007e+05 power_mw=107.5 period_ns=0.711
             setup_slack_ns=0.018647 hold_slack_ns=0.003262

The worst setup path at SS is the FFE's (+18.6 ps), and the worst hold at
FF (+3.3 ps) is a scan input of the error monitor in function mode. Every
check but the mutation draw passes, and the draw stands on the pending list
(Polaris-RXDSP verification, Mutation check).

The first A1 run of this clone ran while the machine's disk filled, which
a CI trial in another clone had taken to its last megabyte. Its coverage
step stopped in the compiler (``ERROR coverage``, a Verilator object
that could not be written), so the run was stopped and A1's whole sign-off
run again alone with ``--record`` once space was freed (SO13). The own
checks of ``make signoff`` ran on the same build.

CI in lanes
-----------

``make ci`` took 42 and over 51 minutes in release 1.0's trials, one step
after another. It now runs its steps in lanes side by side (Makefile,
``ci``). Each trial ran ``.ci/run`` in a fresh clone with an empty HOME:

=======  ==========  ===================  ======  ============================================
trial    commit      steps                time    finding
=======  ==========  ===================  ======  ============================================
CI-1     7f955ee     28 passed, 2 failed  1957 s  views and check-equivalence started together
                                                  and raced on one stamp's temporary file
CI-2     e8dadae     23 passed, 0 failed  1376 s  the disk filled, the function lane's count
         (rejected)                               came out empty and its failed a1-bench was
                                                  not counted
CI-3     5c979b2     30 passed, 0 failed  1401 s  none
=======  ==========  ===================  ======  ============================================

CI-2's summary line is wrong: a1-bench failed for want of disk space, and
the lane's count file could not be written, which the sum then read as no
failure. The sum now counts a missing, empty or malformed lane count as a
failure. In CI-3 the function lane sets the time (1401 s, of which the
file-gate mutants take 806 s), the layout lane takes 579 s, and the
equivalence and layer XOR lanes then end within 50 s of the function lane.

SO13, A1's whole sign-off run again alone in the same clone after space
was freed, passed and recorded its figures::

    PASS  mutants      2 of 2 items passed, 2613 s
    SIGNOFF PASS rxdsp_a1: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... cell_area_um2=17721 wire_length_um=6.4154e+05 power_mw=107.5 period_ns=0.711
             setup_slack_ns=0.018647 hold_slack_ns=0.003266

The own checks of the clean ``make signoff`` all passed: the floorplan and
scan checks, slack, the clock tree of A0 and A1, the scan shift of both,
the four-state reset check, the views against the committed ones,
equivalence of both routed netlists with their RTL, the targets, the A1
bench with its fault cases and the layer XOR, each with its fault case
seen to fail. The whole ``make signoff`` took 1 hour 23 minutes with A1's
first, stopped run, and its largest resident set was 14.0 GB. It ended
with make's error, because A1's stopped run counted as a failure.

=======================  ==================  ==================
figure                   SO12 (A0)           SO13 (A1)
=======================  ==================  ==================
verdict                  OPEN: mutants       PASS
checks passed            28                  30
setup, hold (ps)         +18.6, +3.3         +18.6, +3.3
power at SS              107.5 mW            107.5 mW
drop VDD, VSS            0.88%, 1.07%        0.88%, 1.07%
mutants                  24/30, 18/20        26/30, 18/20
coverage                 100%, 98.75%        100%, 98.76%
=======================  ==================  ==================

RL3 and RL4: make release
-------------------------

``make release`` ran as one command on the build of SO12 and SO13, at
commit 0d6de6b with the recorded figures, its sign-off folders emptied
first. RL3, A0's release bars::

    FAIL  mutants      1 of 2 items passed, 2530 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxdsp (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

A pending row fails a release, so A0's open mutation draw fails its bars,
and every other check passes, the record among them.

RL4, A1's release bars, passed::

    PASS  mutants      2 of 2 items passed, 2279 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdsp_a1: 31 passed; not applicable: antenna, levels, faults

``make release`` ran both revisions in one invocation and exited with
make's error, because RL3 failed. The two runs took 1 hour 24 minutes.
