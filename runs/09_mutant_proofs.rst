Mutation draw again, proofs of its survivors, and placed timing
===============================================================

Release 1.1 left A0's mutation draw over all modules at 24 of 30 against
26 (SO12), on a ``tool:`` row of the pending list: three survivors change
only a register file's clock or read enable while the file is idle, and the
sign-off command's proof did not decide them. This record runs the check
again and adds an own proof for those survivors. The design, the bench and
the layout are those of release 1.1.

Run MU1
-------

``signoff run signoff/rxdsp.toml --only mutants`` alone, at commit
f273d2e, with its own output folder, on the same version of the command as
SO12 (1.6d); 239 s.

==============  ===========================  ===========================
draw            MU1                          SO12
==============  ===========================  ===========================
all modules     24 of 30 caught (80%),       24 of 30 caught (80%)
                1 other proved equivalent
control logic   18 of 20 caught (90%),       18 of 20 caught (90%)
                2 others proved equivalent
==============  ===========================  ===========================

The survivors are those of SO12: 1, 10, 23, 25, 27 and 28 over all modules,
93 and 95 in control logic (Polaris-RXDSP verification, Mutation check).
The folder of the check keeps each proof's command line: the proof runs
under a CPU limit of 20 s, which the patience does not change (the
command's help says about a minute). Its logs
are empty for mutants 1 and 27, which had no answer within the limit. For
25 the proof ends SATISFIABLE, a difference: the files are cut out of the
proof, so the write gate's output, a file clock pin, counts as an output,
and the mutant changes it. The rules that set aside changes at idle RAM pins and at
clock-gate test pins held at 0 took none of the three. The row stays on
the pending list with its ``tool:`` reason, and A0 stays not signed off.

Own proofs
----------

``make mutant-proofs`` (``tests/formal/prove.py``) builds a unit twice,
from the RTL and from a copy with one mutation, and proves with the PDR
engine of SymbiYosys that both copies give the same outputs and the same
register-file accesses in every cycle, from a start of zeros and under any
inputs (Polaris-RXDSP verification, Proofs of the survivors). At the
commit of this record:

================================  ==========  ==========  ===========================
proof                             scan_en     files give  result
================================  ==========  ==========  ===========================
design against itself (2 units)   free        accesses    equal
mutant 1                          free        accesses    equal
mutant 1                          free        pins        differs
mutant 95                         free        accesses    equal
mutant 95                         free        pins        differs
mutant 25                         free        accesses    equal
mutant 25                         free        pins        differs
mutant 27                         low         accesses    equal
mutant 27                         low         pins        differs
mutant 27                         free        accesses    differs
mutant 23                         free        accesses    differs, at the first step
write gate one cycle late         free        accesses    differs, at step 5
buffer write gate, SE tied low    low         accesses    equal
================================  ==========  ==========  ===========================

The fourteen proofs took 12 s together. The fault case moves the stage-0
next-cycle write enable one slot early in a copy of the RTL; mutant 25's
proof then ends with a counterexample at step 5, and the check fails.

So mutants 1 and 25 leave every file access unchanged under any inputs,
and 27 with scan_en low, where the sign-off holds it. With scan_en high,
27 makes codeword buffer 0 read at every edge, which the sign-off's rule
for test pins held at 0 would set aside. Mutant 23 changes the reads, as
the window unit bench shows; the locked bench does not reach it. These
proofs stand in for the command's proof on these three mutants; they do
not change its count, which stays at 24 of 30.

Placed timing of R5
-------------------

The run record "Register-file clocks and the register-file supply" and the
pending list gave R5's setup after placement, with ideal clocks, as
-194.1 ps, unchanged from R4. The report that figure came from had been
left in the build folder by an earlier layout: the routing targets did not
build the placed timing report, so it stayed behind when R5 was routed. The
report of SO12's clean rebuild of R5, whose layout equals R5's, reads
-56.1 ps with a TNS of -1.02 ns, and the same report rebuilt from R5's
database in the working build gives the same. Release 1.0's layout, rebuilt
to placement from commit a57a54e in a scratch clone (run P4, 37 s at 8
threads), reads -194.1 ps and -75.9 ns, so the run record "Respin A1 and
the whole sign-off runs" stands for R4. The pending row and the records now give -56.1 ps. The
routing targets now build the placed timing report too, so the one in the
build folder is always that of the layout beside it.

Six endpoints miss the 5% of the period (35.6 ps). The worst path starts at
``u_ffe.residual_d2[13]``, a scan flop of the smallest size that drives
13.1 fF with 152.5 ps from clock to output, into the compressor of FFE
output 0; the repair after the clock tree sizes such drivers, and R5 meets
setup by +15.1 ps once routed.

CI
--

``.ci/run`` in a fresh clone of commit 0ffca2a with an empty HOME (CI-4):
32 steps passed, none failed, in 1126 s. ``mutant-proofs`` took 14 s and
its fault case 1 s in the function lane, which still sets the time
(``window-mutants`` 634 s). The rebuilt layout's placed and finish reports
equal R5's (-56.1 ps placed, +15.1 ps routed, 122,606 cells).

Comments
--------

Two comments in the RTL (the window file wrapper and the window's held-word
assertion) named a section "Register files" of the specification, which
has none: they now name "Register-file clocks", on the same lines.
Synthesis of the changed RTL gave a netlist equal byte for byte to the one
before, so no stage after synthesis was built again.
