Mutation draw again, and proofs of its survivors
================================================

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
under a CPU limit of 20 s, which the patience does not change. Its logs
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

Comments
--------

Two comments in the RTL (the window file wrapper and the window's held-word
assertion) named a section "Register files" of the specification, which
has none: they now name "Register-file clocks", on the same lines.
Synthesis of the changed RTL gave a netlist equal byte for byte to the one
before, so no stage after synthesis was built again.
