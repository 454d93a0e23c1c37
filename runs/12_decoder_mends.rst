Decoder mends and a new layout
==============================

Two faults of the decoder were found at the block's ports after release
1.3. Both change the RTL of the routed design, so A0 was laid out again
from synthesis with both mends, and A1 was rebuilt on it by its change
stages, which needed no change.

Stale Chien roots
-----------------

The first codeword after power-up, or after a reset of clk_dsp alone,
could leave with ``pcs_uncorrectable`` high on every symbol and its raw
symbols, although it was correctable. In the Chien stage, ``sum_valid`` and
the five root stages ``stage_root[5:1]`` had no reset and no clear at start,
and sit behind the stage's clock gate, whose enable is ``start | running``.
A 1 left there from power-up, or frozen there when a clk_dsp reset stopped
a search and with it the gate, reached ``stage_root[5]`` in the first edges
of the next search and was counted as a root, so ``error_count`` differed
from the locator degree. Stale roots could also make up the count of a
codeword with too few roots, which would then pass as correctable with
corrections at stale positions.

Commit 8283301 clears both at start. The rest of the decoder was read for
the same pattern (a valid bit, root bit, count or list behind a gate or
without a reset): every other one is loaded or cleared by its stage's
start, and the control state resets.

The four-state runs did not show the fault, because an unknown condition
takes the else branch there, and the sign-off bench starts from zeros.
``decoder`` and ``resets`` now begin with a line whose first codewords are
compared after power-up, after a clk_dsp reset before the first search,
and after one while roots of a burst are in the root stages
(Polaris-RXDSP verification, First codewords). ``make check-start-state``
runs both from zeros, all ones and five random starts. With the Chien stage
as it was::

    decoder: codeword 0 symbol 0: expected data 0x1f5 uncorrectable 0, seen 0x1f5 1 (at 2706.777 ns, edge 1364)
    resets: codeword 0 symbol 0: expected data 0x1d7 uncorrectable 0, seen 0x1d7 1 (at 1387.161 ns, edge 1364)

=======================  ===========================  ==================
run and start            Chien stage as it was        with the mend
=======================  ===========================  ==================
decoder, zeros (bench)   fails after the reset        passes
                         during a search
decoder, ones, seeds     fails on the first codeword  passes
1 to 4                   after power-up
resets, ones, seeds      fails after the reset        passes
1 to 4                   before the first search
resets, zeros, seed 5    passes                       passes
=======================  ===========================  ==================

A random start shows the fault only where a stale bit happens to be set,
so seed 5 missed both power-up cases.

LIMIT15 cleared during a split codeword
---------------------------------------

In A1, clearing LIMIT15 while a codeword of degree 16 or 17 was output
left its later errors raw with ``pcs_uncorrectable`` low. The error list
shifted only on a hit that included the correctable flag, so an error
position that passed while the bit was set stayed at the head of the list,
behind the output index, and no later position matched. The rule of the
specification prescribed this, and it handed wrong symbols to the PCS
marked good.

Commit 32cce27 shifts the list at every position match and applies the
value only while the codeword is correctable. In A0 the flag is constant
through a codeword, so A0's outputs are unchanged. A1's change 2 drives the
same kept gate as before, so the change stages are unchanged and now give
the new behaviour, with 8 spare cells as before. The specification
(Decoder, Output) and the interface (Fields of the respin A1) state the new
rule: after a clear the corrections resume for the error positions still
ahead, and every symbol that leaves uncorrected carries the flag.

``a1_limit`` now sets LIMIT15 at ``S+55`` in four codewords of degree 16 with
errors every 18 symbols and clears it at ``S+167``, and the bench checks
every symbol output with the flag low against the symbol sent. With the
read-out as it was::

    a1_limit: codeword 17 symbol 182: 0x242 with pcs_uncorrectable low, sent 0x2fb

and seven such symbols in each of the four codewords. ``tb/run_a1.sh``
builds that read-out in a copy of A1 and requires this miss.

Layout R7 and A1 stages E4
--------------------------

``make gds`` from the synthesis of commit 32cce27, on 8 threads. Nothing of
the flow, the constraints or the settings changed. A rebuild on 4 threads
gave the same databases, and a fresh clone the same stage reports::

    placed:  wns max 0.0, tns max 0.0, worst slack min 19.8
    10_cts:  cells 121098, area 17629.0 um2, clock buffers 650; worst slack max -17.7
    14_finish:
    cells 122662, area 17704.5 um2 without taps and macros, clock buffers 650
    scene ss: setup 12.1, hold 11.6
    scene ff: setup 263.6, hold 5.1
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.

=====================================  ============  ============
figure                                 R6            R7
=====================================  ============  ============
setup at SS, routed (ps)               +28.8         +12.1
hold at FF, routed (ps)                +5.0          +5.1
router markers                         0             0
overflow (tracks)                      7             1
cells                                  122,957       122,662
cell area (um2)                        17,816.1      17,704.5
SLVT share                             15.7%         9.7%
clock buffers                          1,134         650
clk_dsp insertion at SS (ps)           221.1-237.0   217.3-240.6
clk_dsp skew at SS (ps)                17.8          23.3
spares                                 2.39%         2.40%
=====================================  ============  ============

The tree builder chose fewer, larger leaves on the new placement with the
same settings, and the routed setup margin is 16.7 ps smaller than R6's.
The own clock tree check passes at SS, TT and FF (skew 23.3, 19.7 and
21.5 ps against 60).

E4 rebuilt A1 from R7 with the stages of ``flow/a1``: change 1 took 29
spare cells and change 2 took 8, the free spares are 2.37% of the cell area
with all eight types within 19.9 um of every core point, and A1 routes
with +12.0 ps setup and +5.1 ps hold. Both netlists are proved equal to
their RTL (``make check-equivalence``, 33 s, and ``check-equivalence-a1``,
40 s), and the layer XOR finds changes on M2 to M7 and V1 to V6 alone.

SO18 and SO19: the layout groups
--------------------------------

``signoff run --only`` with every group that reads the layout, on 4 cores,
A0 (SO18) at commit 87c8fcb and A1 (SO19) at commit 65c7458, which
changed only documents. Every group passed. SO18 measured setup +17.0 ps and hold +4.1 ps,
107.39 mW. Its ``goals`` group stopped because the bench, which gives the
payload figure, was not in the run. The ``rtl`` group passed on both with a
note that 4 of 47,813 compare points rest on 20,000 random cycles, all in
the Forney stages of the Chien stage (``found_value``, ``stage_power``).

SO20 and SO21: the whole sign-off from a clean checkout
-------------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` at commit c1538a9, the commit
that joined the new tests, on 4 cores for each sign-off run. Both
revisions and their views were built from an empty ``build/`` in a fresh
clone, and every stage report equals those of R7 and E4 byte for byte.
That clone lay outside the work folder, where the ``lock`` group found no
locked limits to compare and stood N/A, so the run was stopped in its
first minute and started again from a clone of the same commit inside the
work folder on the same build, which rebuilt nothing. SO20, A0, from 20:01
to 20:40::

    PASS  bench        16 of 16 items passed, 840 s
    PASS  coverage     3 of 3 items passed, 795 s
    PASS  gatesim      24 of 24 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 2014 s
    PASS  rtl          7 of 7 items passed, 2042 s
          note: not a full proof: 4 of 47813 compare points rest on 20000 random cycles (u_decoder.u_chien.found_value[3], ...)
    OPEN  mutants      1 of 2 items passed, 2293 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rxdsp (not signed off): 28 passed; open: mutants;
          not applicable: frozen, antenna, levels, faults, record
    figures: bench_payload_gbps=10.189 bench_cycles=20380 cell_area_um2=17704
          power_mw=107.39 setup_slack_ns=0.017029 hold_slack_ns=0.004138

The draw and its verdicts are those of SO16: survivors 1, 10, 25, 27 and
28 over all modules, 93 and 95 in control logic (18 of 20). The command's
proof again left 1 and 27 undecided and found 25 different at the file's
clock pin, so the pending row keeps its ``tool:`` reason. Coverage is 100%
of lines and 98.76% of branches. The netlist runs, from three random
starts and from all ones on both netlists, pass with the mended Chien
stage. The ``record`` group stands N/A because the run wrote the figures
that it would compare (``runs/signoff.csv``, now those of SO20 and SO21).

SO21, A1, from 20:40 to 21:23::

    PASS  frozen       8 of 8 items passed, 362 s
    PASS  bench        16 of 16 items passed, 1238 s
    PASS  coverage     3 of 3 items passed, 1266 s
    PASS  gatesim      24 of 24 items passed, 1897 s
    PASS  drc          3 of 3 items passed, 2170 s
    PASS  mutants      2 of 2 items passed, 2409 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  faults       8 of 8 items passed, 251 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp_a1: 31 passed; not applicable: antenna, levels, record
    figures: bench_payload_gbps=10.189 cell_area_um2=17704 power_mw=107.39
          setup_slack_ns=0.017029 hold_slack_ns=0.004138

A1's draw catches 27 of 30 and 18 of 20 with the design file's runs
alone, with survivors 1, 25 and 27, and 93 and 95, as in SO17. The faults
check planted its eight faults and saw each fail the bench, the DEC_CTRL
read-back fault now at script entry 28 of ``a1_limit``. Coverage of the A1
RTL is 100% of lines and 99.01% of branches.

Every own check of ``make signoff`` passed: floorplan, slack (placed
setup met, +12.1 ps routed setup, +5.1 ps hold), clock tree of both
revisions, scan of both, reset, views (the rebuilt views equal the
committed ones), equivalence of both, targets, the A1 bench runs with
their fault cases, among them the read-out without the mend, and the
layer XOR, which finds changes on M2 to M7 and V1 to V6 alone
(``runs/a1_layer_xor.txt``). ``make signoff`` took 92 minutes after the
builds (212 at release 1.3, when it also built both layouts): the A0
run 39 minutes and the A1 run 43, with the netlist runs and the mutation
check shorter than in SO16 and SO17 on a machine with nothing else
running.

CI-10
-----

``make ci`` in a fresh clone of commit 65850c2 with an empty HOME, with
nothing else running: 34 steps passed, none failed, in 1115 s (CI-9: 32
steps in 1816 s). The two new steps, ``check-start-state`` and its fault
case, took 47 and 53 s in the function lane, and ``a1-bench``, which now
builds the read-out without the mend as a fault case, 220 s. The A1
equivalence fault case ended last.

RL9 and RL10: the release bars
------------------------------

``make release`` at commit 65850c2 on the build of SO20 and SO21, which it
did not rebuild, from 21:58 to 23:20, each run on 4 cores into a folder
that it emptied first. RL9, A0::

    FAIL  mutants      1 of 2 items passed, 2281 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxdsp (not signed off): 29 passed; failed: mutants;
          not applicable: frozen, antenna, levels, faults

A0's bars fail on the pending mutation row alone, by rule, as in RL5 and
RL7. Its figures lie within 2% of ``runs/signoff.csv``. RL10, A1::

    SIGNOFF PASS rxdsp_a1: 32 passed; not applicable: antenna, levels

A1 passes its release bars with the design file's runs alone (mutants 2
of 2 items, faults 8 of 8, record 17 of 17). ``make release`` exits with 2
because A0's bars fail.

Not run
-------

``make path-reach`` was not run on R7. No top has timed the block, so the
hold margin of +4.1 ps at sign-off is not judged against flat timing.
