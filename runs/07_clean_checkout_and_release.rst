Sign-off from a clean checkout and the release runs
===================================================

``make signoff`` was run twice in a fresh clone with ``build/`` empty, on
8 layout threads and 4 sign-off cores. Each run rebuilt synthesis, the A0
layout, the A1 change stages and the views of both revisions, then ran the
whole sign-off on ``signoff/rxdsp.toml`` and ``signoff/rxdsp_a1.toml`` and
the project's own checks. ``make release`` followed the second.

SO7 and SO8: the first clean run
--------------------------------

At commit 0739953, SO7 (A0) ended as SO5 had::

    SIGNOFF OPEN rxdsp (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, faults

SO8 (A1) stopped in every check but the lock and the view comparison::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/a1/design.json
    ERROR equiv        0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/a1/synth/rxdsp.v
    SIGNOFF FAIL rxdsp_a1 (not signed off): 2 passed; failed: design, bench, ...

The ``signoff`` target built the A1 layout and views but not the A1 netlist
and design file that the A1 configuration reads. In the working build they
were left from the A1 bench and equivalence steps, so SO6 had found them.
Commit a57a54e makes ``make signoff`` and ``make release`` build both. The
project's own checks did not run in this attempt, since make stopped at
SO8.

SO9 and SO10: make signoff at a57a54e
-------------------------------------

The second clean run passed in 1 hour 52 minutes, with 12.6 GB the largest
resident set of any one step::

    SIGNOFF OPEN rxdsp (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN rxdsp_a1 (not signed off): 30 passed; open: ir; not applicable: antenna, levels, faults

    fail drop/VDD: 19.096 % (at most 2), 120 mV at u_echo.g_window[5].u_window.u_even.u_macro (203.056, 138.048)
    fail drop/VSS: 18.29 % (at most 2), 115 mV at u_decoder.g_buffer[0].u_buffer.u_macro (174.138, 72.336)

Every own check that ``make signoff`` runs after the two whole runs passed
(floorplan, slack, clock tree, scan chains and shift, reset, views,
equivalence, targets, the A1 bench with its fault cases, A1 scan, A1 clock
tree, A1 equivalence and the layer XOR)::

    FLOORPLAN CHECK PASSED
    ss: insertion 220.2 to 234.6 ps, mean 228.7 ps, skew 14.5 ps
    CLOCK TREE CHECK PASSED
    SCAN SHIFT PASSED
    RESET X CHECK PASSED
    EQUIVALENCE PASSED
    TARGETS CHECK PASSED
    PASS: A1 bench runs and their fault cases
    LAYER XOR PASSED

The flow repeats exactly at a fixed thread count. The rebuilt layouts give
the stage figures of R4 and E1 (setup +7.9 ps at SS, hold +5.1 ps at FF),
the committed views of both revisions equal the rebuilt ones (the rebuilt
check), and the sign-off figures equal those of SO5 and SO6:

====================  ===============  ===============  ===============  ===============
figure                SO5 (A0)         SO9 (A0)         SO6 (A1)         SO10 (A1)
====================  ===============  ===============  ===============  ===============
checks passed         28               29               29               30
setup slack           +11.85 ps        +11.85 ps        +11.75 ps        +11.75 ps
hold slack            +4.52 ps         +4.52 ps         +4.53 ps         +4.53 ps
power at SS           300.81 mW        300.81 mW        300.81 mW        300.81 mW
drop VDD, VSS         19.10%, 18.29%   19.10%, 18.29%   19.10%, 18.29%   19.10%, 18.29%
mutants               27/30, 20/20     27/30, 20/20     29/30, 20/20     29/30, 20/20
====================  ===============  ===============  ===============  ===============

SO9 and SO10 pass one check more than SO5 and SO6, because their record
check compares the figures with runs/signoff.csv instead of writing them.
Antenna, levels and faults have nothing to judge, for the reasons given in
the record "Respin A1 and the whole sign-off runs", and A0 freezes nothing.

RL1 and RL2: the release bars
-----------------------------

``make release`` runs ``signoff run --release`` on each revision into a
folder of its own. In the clone of SO9 and SO10 its A0 run stopped at
once::

    SIGNOFF ERROR: .../signoff/release_rxdsp holds files that signoff did not write; give another --out

That folder held the files of a release run left from the first clean
attempt. That run was still going when its clone was removed for the
second one, and it wrote its error files into the new build folder, whose
path was the same, before it ended. Its A1 run, RL2, went on::

    FAIL  ir           0 of 2 items passed, 1456 s
            fail drop/VDD: 19.096 % (at most 2), 120 mV at u_echo.g_window[5].u_window.u_even.u_macro (203.056, 138.048)
            fail drop/VSS: 18.29 % (at most 2), 115 mV at u_decoder.g_buffer[0].u_buffer.u_macro (174.138, 72.336)
    PASS  mutants      2 of 2 items passed, 2332 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    SIGNOFF FAIL rxdsp_a1 (not signed off): 30 passed; failed: ir; not applicable: antenna, levels, faults

Under the release bars the pending drop counts as a failure, and nothing
else fails. The A0 run, RL1, was then run alone with the same command after
the stale folder was removed.

RL1 ran ``signoff run signoff/rxdsp.toml -j 4 --release`` into an emptied
``build/signoff/release_rxdsp`` in 36 minutes::

    FAIL  ir           0 of 2 items passed, 1272 s
    SIGNOFF FAIL rxdsp (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

Both revisions fail the release bars on the static drop alone. Release
1.0 is named at commit a57a54e, the commit of SO9, SO10, RL1 and RL2, and
is not signed off. ``make release`` as one command, both runs in one
invocation, has not run to its end in a clone without the leftover
folder.
