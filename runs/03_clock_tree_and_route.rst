Clock tree and routing at full size
===================================

The stages after placement ran on the placed database of run P2 (24 dense
taps, 124,134 placed cells with taps): clock tree, repair after the tree,
global routing with repair on the global routes, detailed routing, and a
last hold repair on the extracted wires. Setup is timed at SS and hold at
FF, both in function mode with the port budgets read again from the built
tree. Clock insertion and skew come from the project's clock tree check.

Clock tree
----------

clk_dsp has 15,045 sinks: 10,845 flops on the root, 4,144 flops behind the
75 clock gates (72 dense-tap gates of 18 flops each, and decoder gates of
347, 895 and 1,606 flops) and the 56 clock pins of the register files. The
tree has 885 LVT buffers (BUFx4 to BUFx12f, a BUFx24 root) in six or seven
levels, with a skew bound of 40 ps. cfg_clk got eight buffers in two levels.

Three points of the plan (Polaris-RXDSP physical plan, Clock tree) did not
hold as written.

* The register files' clock pins were not taken off before the tree. With
  them connected the builder gave each pin its own leaf buffer under the
  same branch buffers as the flops, at the flops' depth, so they already
  join the register tree. Each pin loads 25 fF, as much as 55 flop clock
  pins, which would have slowed any leaf that they were hung on afterwards.
* The trunk has double spacing at the least width. M6 and M7 accept only
  32 nm and 160 nm or more, so with the first tree's double-width rule
  5,484 um of trunk wire was written as taper, at the least width and
  without the extra spacing. With spacing alone 28 um is taper, at the
  buffer pins. The trunk's guides lie mostly on M6 and M7, with stacks down
  to the buffer pins.
* The insertion is 221 to 233 ps at SS, not the 300 ps aimed at. No delay
  was added to reach the aim, because it would only widen the derated
  spread inside the block. The top takes the means below.

Gated branches came out balanced with the rest: the largest skew at any
corner is 12.4 ps with the gated flops counted. The clock pin slew at TT is
26.9 ps at most.

======  ===========  ===============  =========  =========  ===============
corner  wires        insertion (ps)   mean (ps)  skew (ps)  derated (ps)
======  ===========  ===============  =========  =========  ===============
SS      extracted    220.9 to 233.3   227.4      12.4       202.8 to 253.0
TT      extracted    163.8 to 173.7   169.3      9.9        151.3 to 187.6
FF      extracted    130.8 to 140.7   136.4      9.9        121.1 to 151.4
SS      estimated    241.0 to 249.8   244.4      8.8        221.5 to 269.1
TT      estimated    176.7 to 186.5   181.1      9.7        163.2 to 199.6
FF      estimated    140.8 to 151.2   145.5      10.4       130.3 to 161.7
======  ===========  ===============  =========  =========  ===============

Insertion and skew take each sink midway between its early and late
arrival. The derated column is the earliest early and the latest late
arrival with the 5% derates, a spread of 50.2 ps at SS that also stays
under 60 ps. The estimate (stages 10 to 12) priced clock wire as M5, while
the trunk routes on M6 and M7, so it read about 17 ps high at SS.

Repair after the tree
---------------------

With the tree in, the port budgets were read again and setup fell from
-27.0 ps (ideal clocks) to -44.8 ps. On the worst path the derates put the
late launch 39 ps after the early capture, less 14 ps of common path::

    263.3   clock network delay (propagated)   launch, late
    224.4   clock network delay (propagated)   capture, early
     14.1   clock reconvergence pessimism
    -44.8   slack (VIOLATED)   ...g_phase[2].u_compress...held[2]

Setup repair sized cells and moved some to a lower Vt (SLVT cells from
4,870 to 7,799) and met with 14.6 ps. At FF 347 ends needed hold repair. The
worst were the ADC port registers (-49.6 ps). Their data count from the
reference register's early clock and are held against their own late
clock, so the derates, the 8 ps uncertainty and the hold time all fall on
a path of a few ps from the port. The register files needed far less
padding than the roughly 30 ps that the design review expected: 86 of
their 1,680 timed inputs missed, worst -14.4 ps at a window read address,
since their clock pins sit at the flops' depth. Hold repair added 902
buffers. Of the 909 hold buffers in the final design, 261 drive
register-file pins.

Routing
-------

Signals route on M2 to M7, the trunk on M6 and M7. The first global routes
overflowed 8,373 tracks on 3,348 gcell edges. Six rounds left 3 tracks over
the capacity less its 25% reserve on 2 edges, each with free tracks, so no
edge lacks real tracks. A limit of 100 rounds did not clear them, and
trials with the reserve at 0.20 and 0.30 left 1 and 5. Both edges in the congestion report
carry a trunk net, whose double spacing takes a second track.

On the global routes setup read 12.2 ps and hold 5.1 ps after six more hold
cells. Repair there pads only the ends under the margin: left to its
default it also padded ends that met it, 1,378 cells for 7 ends.

Detailed routing started at 7,175 violations and was clean after five
repair passes, with no antenna violation and 607.7 mm of wire (M2 112.6,
M3 161.9, M4 147.4, M5 79.0, M6 77.7, M7 29.1 mm), none on M1. Extracted, setup is
13.9 ps and hold 2.3 ps: the routed clock moved the ADC port registers
against the mean arrival that their budget counts from. The last stage
added one hold cell and rerouted the touched nets clean::

    u_echo.g_slice[1].u_slice.partial_sum[67]$_DFF_P_/D   876.33  862.41   13.92 (MET)
    u_adc.port_data[6]$_DFF_P_/D                          161.74  166.92    5.18 (MET)

Results
-------

Cells and area are standard cells without taps and macros. Time and memory
are one run of each stage on 8 threads.

=============  ========  =========  ===========  ==========  ======  =====  ========  ==========  ========  ============
stage          WNS (ps)  TNS (ns)   hold (ps)    SS insert.  skew    DRC    overflow  cells       area      time, peak
=============  ========  =========  ===========  ==========  ======  =====  ========  ==========  ========  ============
placed (P2)    -27.0     -0.456     -6.2 (SS)    ideal       .       .      .         120,692     17,302.7  .
10 tree        -44.8     -3.321     -48.9 (SS)   241-250     10.4    .      .         121,585     17,477.1  8 s, 1.0 GB
11 repair      14.6      0          5.6          241-250     10.4    .      .         122,298     17,670.2  34 s, 2.1 GB
12 global      12.2      0          5.1          241-250     10.4    .      3 (adj.)  122,304     17,670.7  25 s, 2.3 GB
13 detailed    13.9      0          2.3          221-233     12.4    0      .         122,304     17,670.7  26 s, 2.1 GB
14 finish      13.9      0          5.2          221-233     12.4    0      .         122,305     17,671.0  25 s, 2.4 GB
=============  ========  =========  ===========  ==========  ======  =====  ========  ==========  ========  ============

Hold is at FF from stage 11 on. Skew is the largest of the three corners.
Overflow counts tracks over the capacity less the 25% reserve.
Stages 10 to 12 are measured on placement estimates, 13 and 14 on extracted
wires. The clock tree check takes 13 s and 2.2 GB on the routed design, and
was seen to fail on the same tree held to 100 ps and 5 ps.

Open
----

* Sign-off was not run on the routed layout, and no GDS, fill or hand-off
  view was made from it.
* Shift mode was timed once on the final design (hold 5.2 ps at FF, setup
  met) but the flow repairs function mode only.
* The register files' early derate is the fast corner's in both scenes,
  since one set of constraints times both. Hold at SS is therefore slightly
  pessimistic on their outputs.
* The fast Liberty of four RVT cells (XOR2x1, XOR2x2, XNOR2x1, XNOR2x2)
  carries an extra unconditional A to Y arc that the slow views lack. It is
  passed over, and these cells are timed at FF by their conditional arcs.
* The insertion at SS is about 70 ps under the physical plan's 300 ps aim,
  and the integration notes must carry the measured means.
