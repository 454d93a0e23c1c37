Whole sign-off runs
===================

SO1 ran the sign-off command on the routed layout of run R1's flow (commit
a5d868c, the layout at 07:18). It was stopped after 45 minutes, once its
findings had been read and the layout was being rebuilt, so its drc,
routing, gatesim, rtl and mutants checks never ended. SO2 ran on the layout
of run R2 (commit a9b86ca) with the fixes below and ran to its end.

Findings of SO1 and their fixes
-------------------------------

The raw reset reached the data path. The crossings check traced
``rst_dsp_n`` to 6,828 functional flops in function mode::

    fail reset/rst_dsp_n: rst_dsp_n to u_adc.live: stage 1 of 2 (u_adc.live)
    must feed one flip-flop of its own clock and nothing else

Synthesis had folded the scan bypass of the reset into one gate with a
redundant term, so ``scan_mode = 0`` no longer cut the pin's path. The
bypass is now built from kept AND2 and OR2 cells (``rxdsp_reset_select``),
whose pin half is held at zero by ``scan_mode = 0``. A first version with an
AO22 cell failed the coverage build, which has no model for that cell.

Seven ports met logic with no buffer, and eleven pins were over the 320 ps
slew limit on buffers made by setup repair. Every port now gets a buffer
(the two held by case analysis by name), and the repair after the tree
first repairs slew, capacitance and fanout on every net.

scan_en missed setup in shift mode by 3.88 ns::

    scan_en (input port clocked by cfg_clk) -> ...list_position[51]/SE
    0.7110  max_delay   -3.8780  slack (VIOLATED)

The 711 ps crossing bound between the clocks applied to scan_en's path
from one shift clock to the other. The tester's two shift clocks come from
one source in phase, so the crossing bounds now stand in the function-mode
constraints only, and shift mode times the two clocks together.

The power sources lay off the die, since they had been laid out for the
96-tap outline. The bumps now sit on a 36 um grid over this die, 28 a net.

Results of SO2
--------------

=============  =======  ================================================
check          result   figure or finding
=============  =======  ================================================
lock, size     pass     .
design, bench  pass     twelve runs, 10.189 Gb/s of payload
coverage       pass     90% of lines and branches reached
structure      pass     14 unread write-data inputs, listed
crossings      pass     reset chains, bridge synchronizers and held words
equiv          pass     compared with scan_en = 0
rtl            pass     .
gatesim        pass     twelve runs on both netlists, random and all-ones
                        starts
mutants        pass     .
drc            pass     the kit's deck, no marker
placement      pass     .
macros, grid   pass     .
routing        pass     0 router violations, no open or short
antenna        pass     the kit has no antenna rules
lvs            pass     .
parasitics     pass     .
corners        pass     .
electrical     pass     slew, capacitance and fanout, port buffers
sdc            pass     .
constrained    pass     .
exceptions     pass     .
clocks         pass     .
power          pass     264 mW at SS on the workload (an estimate: the
                        register files count only their stated 1.2 and
                        2.0 mW)
slack          fail     hold in shift mode, -113 ps at SS (below)
ir             fail     63% on VDD and 59% on VSS at the window register
                        files, about 7% at the median cell (below)
=============  =======  ================================================

Every other check of SO2 failed only because the pending list still named
it: the list is read at the start of a run, and it held the rows that SO1
had left open. The list now names only what SO2 found. SO2 took 61
minutes on 4 cores, with drc (57 minutes) and mutants the longest::

    SIGNOFF FAIL rxdsp (not signed off): 10 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, macros, grid, routing, antenna,
    power, drc, lvs, corners, parasitics, clocks, electrical, record; open:
    ir, slack; not applicable: frozen, rebuilt, levels, faults

Hold in shift mode
------------------

With the two shift clocks timed together, the paths between the domains
(the synchronizers' first stages and the bridge's held words) see the
difference between the two clock trees. cfg_clk's tree is two levels and
clk_dsp's about 230 ps deep, and 57 ends miss hold at SS, worst::

    u_reset.dsp_release/QN -> u_reset.u_dsp_reset_sync.meta/D  -0.113 ns

The flow repairs hold in function mode only, where these paths are false
for hold. A hold repair with the shift constraints loaded would pad them
and leaves the function mode's 711 ps crossing bound ample room. It was not
run.

Static drop
-----------

The drop is far over the 2% limit (12.6 mV). The block draws 264 mW at SS
from 0.63 V, about 420 mA, on 0.0348 mm2, which is 7.6 W/mm2. The grid of
the plan has M1 and M2 rails, M9 straps at 7.2 um a net and via stacks from
every M9 strap to every rail (at most two columns of cuts), with no straps
on M3 to M7. Each rail carries its current through 7 via levels to M9, and
the median cell sees about 43 mV. The window register files, fed through
M8 straps over them and stacks to their M4 pins, see up to 400 mV, which
points at too few cuts on the M4 to M8 stacks.

The plan's grid cannot meet the limit at this power density. A mesh on M5
and M6 (as the stock grid has) at a pitch of a few um, via arrays of more
columns on every stack, and more cuts onto the register files' pins are the
next changes; they change the plan's power section and its review finding
R5, so they go through the review first. Open.

SO3
---

SO3 ran the whole sign-off again on the layout of R2 with the pending list
cut to what SO2 found, and recorded its figures in ``runs/signoff.csv``. It
took 69 minutes on 4 cores and ended::

    SIGNOFF OPEN rxdsp (not signed off): 26 passed; open: ir, slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record
