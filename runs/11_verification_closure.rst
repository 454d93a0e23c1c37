Verification closure, and release 1.3
=====================================

Release 1.2 left A0's mutation draw over all modules at 24 of 30 against
26. Three of its survivors change only an idle register file's clock or
read enable, 28 cannot be seen at A0's ports and 10 needs about 2.2e8
cycles, but mutant 23 was a gap of the top-level bench: no delay change of
it moved window 5's even read address in bit 1 alone. The bench was locked
then. It is no longer, and release 1.3 strengthens it without changing the
RTL, the layout or the draw.

Changes
-------

Every check of the bench stays as it was. The additions, each with the
bad input that it was seen to fail on, are in Polaris-RXDSP verification
(Testbench, Runs, Runs on A1, Mutation check, A1 faults).

=======  ===========================================================================
commit   change
=======  ===========================================================================
a67ada1  the generator's first output edge is 1364, as the specification derives;
         every case regenerated, and only wait edges and watchdog limits moved
217ca77  ``delays`` moves every window file's read address by each one-bit step
         ``2^k`` (k = 0 to 4), down and back at spread phases, and reads
         PARITY_STATUS after them
6f03245  ``resets`` adds twelve short cfg_clk resets over a write, seven of them
         ending while the abandoned acknowledge is high, each with a read raised
         for the first edge that the bridge allows
13b34d9  writes at a checked landing edge: the bench fails unless ``reg_write`` is
         sampled at the edge that the model used (``t = s+3``, interface, Protocol)
a8253da  a1_limit sets and clears LIMIT15 during the output of codewords of degree
         16 and 17, and the model splits their flags and corrections
34688cd  a1_threshold writes ERR_THRESHOLD 0 during adaptation at a checked edge,
         with errors of 128 and the values that separate each bit of the compare
538200a  the A1 configuration plants eight faults: the four compare faults and
         input ``a`` of the other read-back gates at 0
ec12871  landing writes of FFE_COEF, DFE_TAP, SLICER_LEVEL (``gaps``) and of a
         reflecting window's delay (``delays``) during traffic
=======  ===========================================================================

The generator checks that each landing write pins its edge: the case is
built again with the write one edge early and one edge late in the model
alone, and it stops unless a compared read or symbol changes.

=============  ==========  ==========
run            cycles      cycles
               before      after
=============  ==========  ==========
delays         9,451       63,179
resets         14,836      21,589
a1_threshold   17,018      19,972
a1_limit       7,693       9,381
=============  ==========  ==========

The other runs kept their lengths. On the RTL the twelve runs of A0 took
about 20 s together and the twelve of A1's design file 20.0 s, against
the bench limit of 40 s, on a machine shared with other work.

MU3 and MU4: the new bench on release 1.2's netlists
----------------------------------------------------

``signoff run --only bench,gatesim,mutants`` on both revisions at commit
293dea4, in the build of RL7 and RL8 (layout of commit 0fbe429, whose RTL
is unchanged), A1 with ``faults`` too, on 4 cores each side by side. The
landing writes of commit ec12871 came later, so ``gaps`` and ``delays`` of
these runs are their earlier versions::

    MU3 rxdsp     PASS  bench     16 of 16 items passed, 131 s
                  PASS  gatesim   24 of 24 items passed, 698 s
                  OPEN  mutants   1 of 2 items passed, 1096 s
                        all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    MU4 rxdsp_a1  PASS  bench     16 of 16 items passed, 129 s
                  PASS  gatesim   24 of 24 items passed, 714 s
                  PASS  mutants   2 of 2 items passed, 1092 s
                        all: 90.0% by the design's own bench alone
                  PASS  faults    8 of 8 items passed, 586 s

==========================  ==============  ==============  ==============
draw                        A0, SO14        A0, MU3         A1, MU4
==========================  ==============  ==============  ==============
all modules (bar 26 of 30)  24              25              27
control (bar 14 of 20)      18              18              18
survivors, all modules      1 10 23 25      1 10 25 27 28   1 25 27
                            27 28
==========================  ==============  ==============  ==============

``delays`` catches mutant 23 on both revisions (on A1 with the fields
held). The five survivors of A0 are those that the pending row names, and
A0's draw still misses its bar by one.

CI-8 and CI-9
-------------

``.ci/run`` in a fresh clone of commit 85b8c11 with an empty HOME: 32 steps
passed, none failed, in 2010 s (CI-7: 2364 s). The A0 equivalence pair
started as soon as A0 was routed (673 s) and ended after 1680 s, and the A1
pair, behind the respin lane (1121 s), took 280 and 609 s at 3 threads and
set the time. The bench work above ran beside this trial at up to 8
threads, so the machine was loaded past its 15 cores (load average 25 at
the peak) and every step took longer than alone: the A1 build 400 s
against 253 in CI-7, the gating mutants 748 s against 605. The trial ran
before the bench changes, which lengthen the function lane's bench and
mutation steps.

CI-9, at commit 267a32d (the commit of SO16 and SO17, with the bench of
release 1.3), in a fresh clone with an empty HOME: 32 steps passed, none
failed, in 1816 s. The layer XOR of ``make signoff`` ran beside it for its
first ten minutes, and nothing else. The A0 pair took 112 and 766 s from
the routed A0 at 599 s, and the A1 pair 246 and 618 s from the end of the
respin lane at 952 s, which set the time; the XOR fault case ended 42 s
earlier and the function lane after 1552 s. CI is still 16 s over the aim
of 30 minutes.

=================  =====  =====  =====
lane end (s)       CI-7   CI-8   CI-9
=================  =====  =====  =====
layout, A0 routed  594    673    599
A0 equivalence     .      1680   1477
A1 equivalence     .      2010   1816
layer XOR fault    .      1972   1774
function           1516   1715   1552
whole CI           2364   2010   1816
=================  =====  =====  =====

In CI-7 both pairs ran in one lane behind the whole layout lane, which
ended at 1006 s.

SO16 and SO17: the whole sign-off from a clean checkout
-------------------------------------------------------

``make signoff`` in a fresh clone of commit 267a32d with ``build/`` empty,
on 4 cores for each sign-off run (started 19:54, the A0 run from 20:16 to
21:34). Synthesis and both layouts were rebuilt, and every stage report of
the A0 layout equals that of RL7's rebuild of R6 byte for byte (122,957
cells, 17,816.1 um2, +28.8 ps setup at SS, +5.0 ps hold at FF). SO16,
A0::

    PASS  gatesim      24 of 24 items passed, 3510 s
    PASS  drc          3 of 3 items passed, 4367 s
    OPEN  mutants      1 of 2 items passed, 4634 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxdsp (not signed off): 29 passed; open: mutants;
          not applicable: frozen, antenna, levels, faults
    figures: bench_payload_gbps=10.189 bench_cycles=20380 cell_area_um2=17816
          power_mw=109.67 setup_slack_ns=0.030576 hold_slack_ns=0.004551

Its draw and verdicts are those of MU3: survivors 1, 10, 25, 27 and 28
over all modules, 93 and 95 in control logic, and mutant 23 caught by
``delays``. Coverage is 100% of lines and 98.75% of branches, as in SO14.
Every figure equals SO14's (static drop 0.855% on VDD and 1.041% on VSS),
so ``runs/signoff.csv`` was not recorded again. The longer bench made the
netlist runs and the mutation check the longest parts of the run: gatesim
ended after 3510 s and the mutation check after 4634 s, and the A0 run
took 78 minutes.

SO17, A1, from 21:34 to 23:05::

    PASS  frozen       8 of 8 items passed, 565 s
    PASS  gatesim      24 of 24 items passed, 4043 s
    PASS  mutants      2 of 2 items passed, 4863 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  faults       8 of 8 items passed, 578 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdsp_a1: 32 passed; not applicable: antenna, levels
    figures: bench_payload_gbps=10.189 cell_area_um2=17816 power_mw=109.67
          setup_slack_ns=0.030575 hold_slack_ns=0.004551

A1's draw catches 27 of 30 and 18 of 20 with the design file's runs alone,
with survivors 1, 25 and 27, and 93 and 95, as in MU4. The faults check,
new in this release, planted the eight faults of the A1 configuration in
copies of the project and saw each fail the bench. Its figures equal
SO15's.

Every own check of ``make signoff`` passed: floorplan, slack (placed
setup met, +28.8 ps routed setup, +5.0 ps hold), clock tree of both
revisions, scan of both, reset, views (the rebuilt views equal the
committed ones, and the ``rebuilt`` check passes on both), equivalence of
both, targets, the A1 bench runs with their fault cases, and the layer
XOR, which again finds changes on M2 to M7 and V1 to V6 only, with a
report equal to ``runs/a1_layer_xor.txt`` but for its run time. ``make
signoff`` took 212 minutes in all (SO14 and SO15 at release 1.2: 89.8).

Not run
-------

``make release`` was not run at release 1.3. The release bars took 2 hours
14 minutes after the builds at release 1.2 (RL7, RL8), and with the longer
bench they would have ended after the time left for this release. A0's
bars fail on its pending row by rule, as in RL5 and RL7. The bad inputs
of the new checks were planted in copies of the RTL or of the cases, not
in a netlist.
