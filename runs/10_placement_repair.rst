Setup repair at placement, and release 1.2
==========================================

Release 1.1's R5 met setup by +15.1 ps once routed, but its placement left
-56.1 ps with ideal clocks (TNS -1.02 ns), and ``placed_setup_slack`` stood
on the pending list until placed timing came within 5% of the period
(35.6 ps). Six endpoints missed by more. The worst path started at
``u_ffe.residual_d2[13]``, a scan flop of the smallest size that drove
13.1 fF with 152.5 ps from clock to output, and the flow repaired setup
only after the clock tree, so the tree was built on a placement that did
not meet the clock.

Change
------

The detailed placement stage now repairs setup with ideal clocks on the
placement's wire estimate, after the slew and capacitance repair and before
legalisation (``flow/8_detail_place.tcl``, commit 22a6f55). Stages 1 to 7
are unchanged, so the floorplan, taps, grid, scan chains and spares are
those of R5. Nothing else of the flow, the constraints or the RTL changed.

Run R6
------

R6 is the layout of commit 22a6f55 (stage reports of ``build/rxdsp``; the
repair in the placement stage found 54 endpoints short)::

    placed:  wns max 0.0, tns max 0.0, worst slack min 19.7
    10_cts:  cells 121475, area 17623.0 um2, clock buffers 1134; worst slack max -18.7
    14_finish:
    cells 122957, area 17816.1 um2 without taps and macros, clock buffers 1134
    scene ss: setup 28.8, hold 21.0
    scene ff: setup 263.8, hold 5.0
    [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.

=====================================  ============  ============
figure                                 R5            R6
=====================================  ============  ============
placed setup, ideal clocks (ps)        -56.1         0 (met)
placed TNS (ns)                        -1.02         0
setup after the tree, before repair    -67.4         -18.7
cells resized by the repair after it   104,842       27,513
buffers it inserted                    1,018         676
setup at SS, routed (ps)               +15.1         +28.8
hold at FF, routed (ps)                +5.2          +5.0
router markers                         0             0
overflow (tracks)                      6             7
cells                                  122,606       122,957
cell area (um2)                        17,720.9      17,816.1
SLVT share                             9.4%          15.7%
clock buffers of clk_dsp               722           1,126
spares                                 2.40%         2.39%
=====================================  ============  ============

Overflow stays below release 1.0's 14 tracks. The clock tree builder
drove about 15 sinks a leaf (1,017 leaf buffers) where it drove about 33
(574), with a largest slew at a register of 38.6 ps for 46.2 ps; the tree
in R6 is the builder's own choice on the new placement, with the same
settings. The project's clock tree check on R6, over every clk_dsp sink
with the 56 file clock pins::

    ss: insertion 221.1 to 237.0 ps, mean 228.3 ps, skew 15.9 ps
    tt: insertion 163.0 to 179.7 ps, mean 170.8 ps, skew 16.6 ps
    ff: insertion 130.1 to 147.9 ps, mean 138.4 ps, skew 17.8 ps

The worst setup paths stay inside a unit: the worst 15 span 14.7 to
55.6 um, the worst window path (window 4) 14.7 um, and the worst path
spanning over 100 um has +63.9 ps (``make path-reach``). The file gates'
enable paths at SS, the worst of each kind::

    u_even u_read_gate       439.1 ps  ...g_window[3]...u_even.read_clock_enable -> ...u_read_gate.u_icg/ENA
    u_odd u_read_gate        397.3 ps  ...g_window[10]...u_odd.read_clock_enable -> ...u_read_gate.u_icg/ENA
    u_buffer u_read_gate     328.7 ps  u_decoder.u_readout.read_enable[3] -> ...g_buffer[3]...u_read_gate.u_icg/ENA
    u_even u_write_gate      427.6 ps  ...g_window[9]...u_even.write_clock_enable -> ...u_write_gate.u_icg/ENA
    u_odd u_write_gate       412.2 ps  ...g_window[3]...u_odd.write_clock_enable -> ...u_write_gate.u_icg/ENA
    u_buffer u_write_gate    324.6 ps  u_decoder.u_writer.write_enable[0] -> ...g_buffer[0]...u_write_gate.u_icg/ENA

Power and drop on R6 (IR-E)
---------------------------

``signoff run signoff/rxdsp.toml --only power,ir,slack,electrical,clocks``
on R6's routed layout, in a folder of its own, 8 cores, 13.6 minutes; every
check passed::

    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=109.67 period_ns=0.711 setup_slack_ns=0.030576 hold_slack_ns=0.004551
    ir drop/VDD: 0.85524 % (at most 2), 5.39 mV at clkbuf_leaf_91_clk_dsp
    ir drop/VSS: 1.041 % (at most 2), 6.56 mV at clkbuf_6_33__f_clk_dsp

By part, summed from the power step's instance table by
``flow/power_by_unit.py``. IR-D's column is copied from the run record
"Register-file clocks and the register-file supply", whose parts carry the
same names; IR-D's table is not kept, so the script has not been run on
it:

========================================  ==========  ==========
part (mW)                                 IR-D        IR-E
========================================  ==========  ==========
window files, Liberty                     21.22       21.22
codeword buffers, Liberty                 1.46        1.46
clock tree and clock gates                8.27        8.71
echo canceller (u_echo)                   13.66       13.67
decoder (u_decoder)                       4.27        4.27
FFE, DFE and monitor                      1.84        1.84
bridges, registers, reset, ADC capture    0.24        0.24
logic without a unit in its name          19.57       21.47
instance table                            70.51       72.87
with power.macro_mw                       107.31      109.67
========================================  ==========  ==========

The repair adds 1.9 mW in logic, mostly the leakage of the SLVT cells
that it chose, and the larger tree 0.4 mW. From the drop analysis's
tables (``flow/ir_summary.py``): on VDD the register files lie from 0.3 to
5.0 mV and the worst cell at 5.4 mV; on VSS the files from 0.8 to 5.8 mV
and the worst cell at 6.6 mV.

A1 on R6 (E3)
-------------

The two change stages ran on R6 unchanged. Change 1 took 29 spare cells
and change 2 took 8, with no instance added, moved or resized, and no
router marker. A1 meets +28.8 ps setup at SS and +5.1 ps hold at FF. After
A1, 420.3 um2 of spares stay free, 2.36% of the cell area, and every spare
type lies within 19.6 um of every core point. Its clock tree check reads
221.2 to 237.0 ps at SS (mean 228.4, skew 15.9 ps).

SO14 and SO15: the whole sign-off from a clean checkout
-------------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit
d8ea5bc (R6's flow change with the views and the picture rebuilt from it)
with ``build/`` empty, on 4 cores for each sign-off run; 89.8 minutes for
both revisions, their builds and the own checks. The rebuilt layouts repeat
R6's and E3's stage reports exactly, and the rebuilt views equal the
committed ones (the ``rebuilt`` check passes on both)::

    SO14  OPEN  mutants      1 of 2 items passed, 2035 s
                fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
          SIGNOFF OPEN rxdsp (not signed off): 28 passed; open: mutants;
                not applicable: frozen, antenna, levels, faults, record
          figures: bench_payload_gbps=10.189 cell_area_um2=17816 wire_length_um=6.3429e+05
                power_mw=109.67 setup_slack_ns=0.030576 hold_slack_ns=0.004551
    SO15  PASS  mutants      2 of 2 items passed, 2193 s
                all: 86.667 % (at least 85), 26 of 30 caught
          SIGNOFF PASS rxdsp_a1: 30 passed; not applicable: antenna, levels, faults, record
          figures: cell_area_um2=17816 wire_length_um=6.358e+05 power_mw=109.67
                setup_slack_ns=0.030575 hold_slack_ns=0.004551

Every other check of both runs passed, among them ir at 0.855% on VDD and
1.041% on VSS, drc, lvs, the clocks at SS, TT and FF, and the bench and
gate-level runs. The mutation draw and its survivors are those of SO12,
since the RTL is unchanged. Every own check of ``make signoff`` passed:
floorplan, slack (with ``placed_setup_slack`` no longer listed), clock tree
of both revisions, scan of both, reset, views, equivalence of both, targets,
the A1 bench runs with their fault cases, and the layer XOR, which again
finds changes on M2 to M7 and V1 to V6 only (``runs/a1_layer_xor.txt``).
The figures were recorded in ``runs/signoff.csv``.

MU2: the mutation check alone, once more
----------------------------------------

``signoff run signoff/rxdsp.toml --only mutants -j 4`` at commit 0fbe429,
with its own output folder, on the same version of the command (1.6d);
604 s, beside a layout build. The RTL and the bench are those of SO14, and
the draw and verdicts are those of MU1 and SO14: 24 of 30 caught over all
modules (1 other proved equivalent) and 18 of 20 in control logic, with
survivors 1, 10, 23, 25, 27 and 28, and 93 and 95. The proofs ran under
the same CPU limit of 20 s; the logs of 1 and 27 are empty again and 25
again ends SATISFIABLE. The pending row and its ``tool:`` reason stand.

RL5 to RL8: make release
------------------------

RL5 and RL6 were ``make release`` on the build of SO14 and SO15, at commit
dc029d1 with the recorded figures. RL5, A0's release bars, ended SIGNOFF
FAIL on the mutation draw alone, with 29 checks passed, the record among
them. RL6, A1's release bars, was still running when the machine was shut
down, and it left no result; the build went with the machine.

RL7 and RL8 are ``make release`` as one command in a fresh clone of commit
0fbe429 with ``build/`` empty (from dc029d1 only the documents changed),
on 4 cores for each sign-off run: it built both revisions, their
netlists and views, and ran both release runs. The rebuilt layout repeats
R6's stage reports exactly (122,957 cells, 17,816.1 um2, +28.8 ps setup
at SS, +5.0 ps hold at FF). RL7, A0's release bars::

    FAIL  mutants      1 of 2 items passed, 5026 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxdsp (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

A pending row fails a release, so A0's open mutation draw fails its bars,
and every other check passes, the record among them: its figures equal
those recorded from SO14 (setup +30.6 ps, hold +4.6 ps, 109.67 mW, 1.041%
drop, payload 10.189 Gb/s).

RL8, A1's release bars, passed::

    PASS  mutants      2 of 2 items passed, 4643 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdsp_a1: 31 passed; not applicable: antenna, levels, faults

Its draw caught 26 of 30 and 18 of 20 with A1's design-file runs alone
(survivors 1, 23, 25 and 27, and 93 and 95), and its figures equal SO15's
(setup +30.6 ps, hold +4.6 ps, 109.67 mW, 1.041% drop). ``make release``
ran both revisions in one invocation and exited with make's error,
because RL7 failed; with the build of both revisions from an empty
``build/`` it took 3 hours 4 minutes.

CI-5 to CI-7
------------

Each is ``.ci/run`` in a fresh clone with an empty HOME.

CI-5, at commit b96780a: 32 steps passed, none failed, in 2401 s, against
1126 s for the same steps in CI-4. Every step of the function lane took
longer than in CI-4 with the same scripts (``window-mutants`` 1515 s for
634, ``mutant-proofs`` 36 s for 14), and that lane set the time.

Commit 59519f8 runs the gating mutants three side by side, each in its own
folder. CI-6, at that commit: ``window-mutants`` took 642 s and the
function lane ended after 1570 s, but the layer XOR lane, which runs the
XOR (719 s in CI-5) and then its fault case (562 s) behind a layout lane of
1163 s, would then set the time. CI-6 was stopped after 1778 s with 24
steps passed and none failed, and commit 648d433 gives the fault case a
lane of its own.

CI-7, at commit 648d433: 32 steps passed, none failed, in 2364 s. The
gating mutants took 605 s, and the XOR and its fault case 635 and 771 s
side by side. The layout lane ended after 1006 s, and the equivalence
lane, whose four proofs in order (145, 621, 117 and 475 s) ran behind it,
set the time. CI stays above the aim of 30 minutes on this machine; the
next step is to give the proofs of the two revisions lanes of their own,
which no run has tried.
