==================================
Polaris-RXDSP verification
==================================

The block is checked at its ports against a bit-exact reference model that
was written from Polaris-RXDSP specification and Polaris-RXDSP interface
alone. The model produces the stimulus and the expected port traces, and one
self-checking testbench, ``rxdsp_tb``, replays them on the RTL or on a
netlist.

Reference model
===============

``model/rxdsp_model.py`` repeats the arithmetic of the specification cycle
by cycle, in the edge numbering of its Conventions section: the echo
estimate with the accumulators after the updates of cycle ``m-12`` and
earlier, the residual, the FFE, the DFE select chain with ``d[-1]`` at code
00, the slicer error of the adapting sample, the sign-sign update of the
dense taps ``k mod 8 = n mod 8`` and of window tap ``n mod 4``, the error
monitor, and the RS(360,326) decoder (Berlekamp-Massey with the register
length as the locator degree, Chien search over the 360 positions, Forney
with the first root ``alpha^0``). It also holds the register semantics of
Polaris-RXDSP interface: stored bits, the delay clamp, sign extension of
the accumulators and the reset values.

The sizes that the model takes from Polaris-RXDSP specification are these.

=====================  =======  =========================================
quantity               value    source
=====================  =======  =========================================
DENSE_TAPS             24       specification, introduction
D_MIN                  78       Memories, Window history, ``max(16+N, 78)``
D_MAX                  1305     Memories, Window history
first window edge      332      Memories, Readiness
first output edge      1364     Decoder, Output, and Pipeline (below)
=====================  =======  =========================================

The first codeword ends in block 449. Block ``b`` is loaded into the
decoder's input register at ``D_b = b + 7`` (Polaris-RXDSP specification,
Pipeline), so the first symbol is loaded at edge ``D_449 + 908 = 1364``,
the generator's ``FIRST_OUTPUT_EDGE``. The constant only places script
accesses, and the bench waits on ``pcs_cw_start`` itself, so no check
depends on it.

``tests/model/test_model.py`` checks the field and the code (generator
roots, systematic form, correction up to 17 errors, detection of 18 and
more), the slicer thresholds, the model's register functions and one echo
run that converges.

Cases and traces
================

``model/generate_cases.py`` builds each case from a far-end stream of
random RS codewords (codeword ``k`` at PAM4 position ``1800k``), sent
through a channel with a main cursor of 20 ADC LSB per level unit, a
post-cursor of 4 that the DFE tap removes, and Gaussian noise of 1 LSB. The
near-end echo of random transmit symbols has a dense part at lags 16 to 39
and a four-tap reflection at the delay of each window. The sum is rounded
and saturated to 8 bits. With STEP 5 the canceller makes the codewords
correctable about 1,500 cycles after the traffic starts, and error-free
soon after.

Each case writes four files to ``tests/cases``, and a case that sets flag 8
in its meta file a fifth, each with a first line that names its generator.

================  ==========================================================
file              content
================  ==========================================================
NAME.meta.hex     traffic start, lengths, compared codewords, figures
NAME.stim.hex     ``adc_valid``, ``tx_sym`` and ``adc_data`` of every edge
                  from the traffic start
NAME.pcs.hex      the 326 expected symbols of each compared codeword, with
                  the uncorrectable flag in bit 10
NAME.script.hex   register accesses and their expected read values
NAME.sent.hex     the 326 message symbols sent in each compared codeword, in
                  the order of NAME.pcs.hex (flag 8, a1_limit)
================  ==========================================================

Register writes cross an asynchronous bridge, so their effect cycle is not
known to the model. Configuration is therefore written before the traffic,
with ``adc_valid`` low and ``tx_sym`` at code 00. A write may also land in
a pause of ``adc_valid`` during the traffic when no sample within eight
cycles of any landing edge is valid, because no update is made without a
valid sample. The generator runs the model three times with the writes
landing early, late and in between, and rejects a case whose compared
results differ between the three runs.

A write can also be placed at an exact edge. The bench's clocks have fixed
phases and its synchronizers never go metastable, so the edge ``t`` that
samples the write (Polaris-RXDSP interface, Protocol) follows from the
edge after which the bench raises the request. ``Script.write_at`` computes
``t`` in integer femtoseconds from the clocks of the bench: clk_dsp of
711 ps starting low at time 0, cfg_clk of 10 ns rising first at
5,000,250 fs, and edge -3 at the fifth cfg_clk edge that samples
``rst_dsp_n`` high after power-up, at 125,000,250 fs. The script entry
carries both the edge to wait for and ``t``, and the bench fails a run in
which the write is sampled at another edge or is not acknowledged at
``c+4``. The model takes such a write at ``t``. A write of ECHO_CTRL then
judges the update of cycle ``t-4`` first (Polaris-RXDSP specification, Echo
canceller, Registers) and may change ERR_THRESHOLD alone, because ADAPT_EN
and STEP take effect at other cycles. A write of DEC_CTRL switches LIMIT15
for the symbols loaded from ``t+1`` on (Decoder, Output). FFE_COEF, DFE_TAP
and SLICER_LEVEL serve the outputs, decisions and slicer error of block
``t-1`` and every later block (Equalizer and decisions, Register timing).
WINDOW_DELAY[w] loads at ``t+1``, and the window's accumulators then read
zero after every edge from ``t+2`` to ``t+19``. The updates of cycles ``t-6``
to ``t+11`` are therefore lost, and so is a coefficient write that lands in
that span. The samples of edge ``t+12`` and later, and the update of cycle
``t+12``, use the new delay (Memories, Window history, Delay change). The
model refuses a landing write of any other register, and the script refuses
``write_at`` after a clk_dsp reset of its own, whose phase it does not track.

A landing write must show its edge in the compared results. For ``gaps`` and
``delays`` the generator builds the case again with each landing write moved
one edge early and one edge late in the model alone, and stops unless an
expected symbol or a script value changes. For the delay change it also
moves each end of the held span one edge either way and the switch to the
new delay one edge late, each on its own. A switch one edge early cannot be
seen at the ports, because the window's coefficients are still zero for the
samples of edge ``t+11`` and the update of that cycle is lost. The equalizer
writes are small changes of settings that match the channel (FFE tap 1 from
0 to 2, DFE_TAP 4 to 5, SLICER_LEVEL 20 to 21), so the link stays as it was.

Both checks failed on bad inputs. The bench ran scratch copies of the two
cases whose model had one landing write, or one part of the delay change,
one edge off. The generator was run from scratch copies with one write
changed.

==================  ==============================================  ==============================================
check               bad input                                       first miss
==================  ==============================================  ==============================================
bench               ``gaps``, FFE_COEF one edge late                monitor window 4, MON_SUM 1377 for 1375
bench               ``gaps``, DFE_TAP one edge early                monitor window 6, MON_SUM 1145 for 1144
bench               ``gaps``, SLICER_LEVEL one edge late            monitor window 8, MON_SUM 1129 for 1128
bench               ``delays``, WINDOW_DELAY one edge early         monitor window 11, MON_SUM 934 for 957, then
                                                                    20 accumulator reads
bench               ``delays``, WINDOW_DELAY one edge late          entry 29, 0x100 reads 0x00000720 for
                                                                    0x00000660, then 16 accumulator reads
bench               ``delays``, held span from one edge late        monitor window 11, MON_SUM 934 for 936
bench               ``delays``, held span to one edge late          monitor window 11, MON_SUM 934 for 943
bench               ``delays``, new delay one edge late             monitor window 11, MON_SUM 934 for 943
generator           ``gaps`` writing SLICER_LEVEL 20, its value     ``gaps: the write of 0x309 landing at edge
                                                                    2124 instead of 2125 gives the same results``
generator           ``delays`` moving window 5 to 1101              ``delays: the model with DELAY_SWITCH at 13
                                                                    gives the same results``
==================  ==============================================  ==============================================

Traffic starts at a fixed edge, and every later result is compared bit for
bit. Where the timing of a write is not known to the cycle (writes during
traffic, resets), the bench checks the outcome that Polaris-RXDSP
interface states.

Testbench
=========

``tb/rxdsp_tb.sv`` drives clk_dsp with the period of ``+period_ns`` and
cfg_clk at 10 ns. The cfg_clk edges sit 250 fs off the clk_dsp grid, so the
edges of the two clocks never coincide, and the bench needs the timescale
``1ns/1fs``. The bench derives edge 0 from its own release of
``rst_dsp_n`` as Polaris-RXDSP interface states (Resets), and drives the
ports of edge ``n`` from the trace at the falling edge before it. Outputs
are sampled at falling edges. ``scan_en`` and ``scan_in`` are held at 0.

``scan_mode`` is high for the first four cfg_clk cycles of power-up, while
both resets are low, and 0 from then on. The reset synchronizers start in
an arbitrary state, and without the bypass the clk_dsp domain can run out
of reset until cfg_clk has sampled ``rst_dsp_n`` low three times. From all
ones the window's held-address assertion (Register-file clocks) then fails
at the first clk_dsp edge.

The traffic mode is set by the script.

====  =====================================================================
mode  ports of the data path
====  =====================================================================
0     zero, ``adc_valid`` low
1     the trace from the traffic start edge, zero before and after it
2     the trace repeated with ``adc_valid`` high, not compared
3     as 1, but with ``adc_valid`` high and ``adc_data`` at the meta word
      15 before the traffic start and through every clk_dsp reset, not
      compared
4     the case's line from edge 0 of every segment, zero after it (First
      codewords)
====  =====================================================================

The host normally drops its request in the cfg_clk cycle after it sees
``cfg_ack``. A held access keeps the request on the port one cycle longer,
up to the last edge that the Protocol section allows, and an access that
follows at once raises its own request there with ``cfg_req`` still high.
A bridge that takes the held request a second time gives an acknowledge
without a request or returns the wrong read data.

A short cfg_clk reset holds a write on the port, pulls ``rst_cfg_n`` low for
one to three cfg_clk edges from the edge that its phase counts, and raises a
read after the first edge that samples ``rst_cfg_n`` high again. With R the
second such edge, the read is on the port at R and at R+1. It must be taken
at R+2 at the earliest (Polaris-RXDSP interface, Reset of cfg_clk alone), so
the bench requires exactly one ``cfg_ack`` for it, loaded at R+5 or later,
and none in the ten cycles after that. The read returns the written value
if the write was acknowledged, and otherwise the old or the written value.
A read of ID must return the value read just before the write, and the
written register is then read with the same rule.

The abandoned write is sampled at edge ``c`` and taken at ``c+1``, and its
acknowledge level in clk_dsp is high before ``c+2`` (Protocol). A pulse
whose first low edge is ``c+p`` holds the cfg_clk half in reset from
``c+p+2`` to ``R = c+p+L+1``, where L is the number of low edges. For p up to
2 the reset clears the request at ``c+p+2``, no later than the edge
``c+4`` that would load its acknowledge, and the acknowledge level follows
within three clk_dsp cycles. Its copy through the two-stage synchronizer
in cfg_clk is then high at the edges ``c+4`` to ``c+p+4``. At p = 3 the write is acknowledged at ``c+4``
and the copy is high at ``c+4`` to ``c+6``. The bridge takes the read at the
second of two edges in a row that see the copy low, and not before R+2.
These cycle counts of the RTL give the following table for the twelve
resets of the ``resets`` run. Seven of them end R while the acknowledge
level or its copy is still high, and there the read is taken one or two
edges after R+2.

======  ===  ============  ==========  ==============  ==========  ==========
p       L    write         level at R  copy high at    read taken  ``cfg_ack``
                                                                   loaded
======  ===  ============  ==========  ==============  ==========  ==========
0       1    abandoned     high        R+2             R+4         R+7
1, 2    1    abandoned     high        R+1 and R+2     R+4         R+7
3       1    acknowledged  low         R+1             R+3         R+6
0 to 2  2    abandoned     low         R+1             R+3         R+6
3       2    acknowledged  low         none after R    R+2         R+5
0 to 2  3    abandoned     low         none after R    R+2         R+5
3       3    acknowledged  low         none after R    R+2         R+5
======  ===  ============  ==========  ==============  ==========  ==========

An instrumented copy of the bench outside the repository showed the same
edges for all twelve. The bench itself checks only R+5, the bound that the
interface states.

The new checks failed once on bad inputs, each a copy made in the build
folder. With the acknowledge guard left out of the bridge's idle condition,
so that a request is taken whenever none is held, ``resets`` reports
``cfg_ack without a request`` from its first held accesses on, and each of
the twelve short resets reports two acknowledges for its read (first
``2 acknowledges for the read of 0x000 after a cfg_clk reset of 1 edges at
phase 0``). With the guard's reset value at 1 instead of 0, only
the short resets fail: the reset of one low edge at phase 0 reports
``cfg_ack for the read of 0x000 loaded at R+2 after a cfg_clk reset of 1
edges at phase 0``, and the five resets whose copy is low from R on report
R+4. The early acknowledge carried the right read data, so the
data compare did not fire there. A copy of the ``resets``
case whose write at phase 3 of one low edge carries 0x17, of which
MON_CTRL stores 0x7, reports ``0x340 reads 0x00000007 at once after a
cfg_clk reset of 1 edges at phase 3 (write acknowledged, 0x00000006
before)``. The compare for a read of ID was not seen to fail. A bridge copy
whose held address loads on writes only fails 31 checks of ``resets``, but
not that compare, because the read of ID just before the write returns the
same wrong value and the compare takes that read as its reference, not the
value of ID.

The bench checks these at every cycle after the first reset:

* every symbol of the compared codewords, with its uncorrectable flag;
* in a case with NAME.sent.hex, that every symbol of a compared codeword
  output with ``pcs_uncorrectable`` low equals the symbol sent, a check
  that does not rest on the model;
* 326 consecutive valid cycles per codeword, ``pcs_cw_start`` on the first,
  and a codeword start every 450 cycles (450 to 452 within four codewords of
  a slip);
* zero outputs while ``pcs_valid`` is low, and ``pcs_valid`` low from 40 ns
  after ``rst_dsp_n`` falls until the first codeword after the reset;
* one ``cfg_ack`` cycle for each request, none without a request, none from
  the third cfg_clk edge that samples ``rst_cfg_n`` low, and ``cfg_rdata``
  zero while ``cfg_ack`` is low.

Codewords are identified by their count since the last reset, which holds
because every codeword received is output. The script runs register
accesses in order. After a clk_dsp reset, MON_SUM and MON_COUNT read 0
until the first window has ended, whatever ``adc_valid`` did before edge 0.
Reads that depend on time are placed by edge number:
the monitor totals of window ``j`` are read from edge ``256(j+1)+8``, and
the decoder counters right after a ``pcs_cw_start``, so that both are
stable for the whole access. A watchdog ends a run that passes the edge
count given in its meta file.

Runs
====

=============  ==============================================================  ======
run            content                                                         cycles
=============  ==============================================================  ======
workload       FFE pre- and post-cursor taps, all windows, 24 codewords,       20,400
               monitor and counters, every coefficient after the traffic,
               ``FIGURE payload_gbps`` and ``FIGURE cycles``
converge       far-end traffic alone, then an echo at edge 2148, monitor       9,700
               totals of every window, ``FIGURE echo_converge_cycles``
delays         windows written 0, 2047, D_MIN-1, D_MAX+1 and in range,         63,200
               reflections at both ends, clamp read-back, delay change clears
               a disabled window, then delay changes of ``40 * 2^k`` symbols
               (k = 0 to 4) on every window, four rounds down and four back
               for each k, and PARITY_STATUS and STATUS after them; during
               the traffic reflecting window 5 is moved from 1001 to 1105
               at a checked edge (2870), with its monitor window and its
               accumulators compared
decoder        codeword 0 of a line after power-up, a clk_dsp reset while      14,000
               roots of a burst fill the Forney stages, codewords 0 and 1 of
               the line after it, counters of each; then codewords with 0,
               1, 5, 16, 17 (spread and burst), 18, 20 and 34 symbol errors,
               counter deltas
gaps           one-cycle gaps at the eight token phases, gaps of 2, 3 and 5    14,100
               cycles and one of 1,100 cycles, monitor counts; before the
               gaps FFE tap 1, DFE_TAP and SLICER_LEVEL written at checked
               edges (1098, 1604 and 2125) with valid samples, each read back
               and followed by its monitor window
slip           far-end codewords at position 3, three slips, codewords before  8,600
               (uncorrectable) and after (clean) compared
resets         a clk_dsp reset before the first Chien search, codewords 0 and  24,300
               1 of a line after it with their counters; cfg_clk reset at
               three phases of a write during compared traffic, clk_dsp
               reset at ten phases of a write with an access at its end,
               then a compared segment, during whose last codeword twelve
               short cfg_clk resets over a write, each with a read at once
registers      ID, reset values, held and chained accesses, stored bits,       46,400
               clamps, sign extension, unmapped addresses and the one-bit
               aliases of registers that hold a non-zero value, distinct
               values in all 48 window taps, a delay write to each window
               clearing that window alone, counter clear, W1C with the
               aliases of PARITY_STATUS, both parity inject bits, with
               compared traffic
collide        writes to a dense and a window accumulator during adaptation,   7,600
               a delay write that clears a window, ADAPT_EN off
saturate       large accumulators, every window tap at its upper or lower      18,600
               limit, FFE taps and DFE tap written before the traffic, so
               that the residual, the FFE output, the error magnitude and
               the accumulators saturate, monitor windows of 512 cycles,
               every window accumulator after the traffic
bounds         ``adc_valid`` high through a clk_dsp reset with the monitor     7,500
               read before and after its first windows, then a constant
               transmit history with six dense taps that hold
               ``(16x - E)/16`` between 2171 and 2426, just above the
               residual's range, DFE tap 5 and slicer level 100
steps          STEP 0, 1, 2, 3, 4 and 6 in turn, each written in a pause of    13,300
               ``adc_valid``, DFE tap 5 on a post-cursor of 5, every dense
               and window accumulator after the traffic
=============  ==============================================================  ======

The twelve runs took 19.7 s together on the RTL in Verilator 5.046 (built
with ``--binary --timing``), one after another on the shared machine, with
``delays`` the longest at 5.0 s and ``resets`` at 1.6 s. Before the one-bit
moves and the short cfg_clk resets, the same runs took 14.7 s there
(``delays`` 0.8 s, ``resets`` 1.2 s). These times were recorded with commit
6f03245 from a run that is not in the runs table. With the lines of First
codewords, all twelve runs passed once from all ones and from random starts
of every register (``--x-initial unique``, ``+verilator+rand+reset+1``, and
``+2`` with seeds 1 and 2), outside any script.

The landing writes of ``gaps`` and ``delays`` add script entries and no
cycles. The twelve runs took 23.1 s one after another with them and 24.3 s
with the cases before, measured in turn on the shared machine at a load of
about 9 (``delays`` 6.4 and 6.8 s, ``gaps`` 1.7 and 2.1 s). With these
cases the sign-off command's design and bench groups passed (16 of 16 bench
items, 67 s with its build), and so did ``tb/run_a1.sh`` on A1 with its
fault cases.

First codewords
===============

The first codeword after power-up or after a reset of clk_dsp alone
(Polaris-RXDSP interface, Resets) is checked with a line, a second stimulus
in the files of ``decoder`` and ``resets`` that the bench replays from edge
0 of every segment in traffic mode 4. A script entry names the line and the
number of its codewords that the segment compares from codeword 0, and a
clk_dsp reset that ends the segment before they are all compared is a miss.
A line entry at the head of the script acts before the power-up release.

The line holds three codewords from position 0 at 32 LSB per level unit,
with uniform noise of up to 16 LSB, no echo and no post-cursor, so that
every setting but SLICER_LEVEL stays at its reset value. Each segment writes
SLICER_LEVEL 32 as its first access, which lands near edge 43. Until then
the reset level of 64 decides the outer levels as inner ones, so the first
64 message symbols of codeword 0 use the inner levels alone, and the
generator stops unless the codewords are the same with the write landing at
edge 8, 44 or 78. Each compared codeword is checked symbol by symbol with
its flag, and the three decoder counters are read after the
``pcs_cw_start`` of the segment's last compared codeword.

=======  =======  =============================================  =====================================
run      segment  compared                                       ends with a clk_dsp reset
=======  =======  =============================================  =====================================
decoder  1        codeword 0 (9 errors)                          after edge 2121, flops reset at 2166,
                                                                 roots in the Forney stages
decoder  2        codewords 0 and 1 (4 errors)                   after edge 2193, the last search over
resets   1        none                                           after edge 260, flops reset at 309,
                                                                 before the first search (909)
resets   2        codewords 0 (17 errors) and 1 (no error)       after edge 2193, the last search over
=======  =======  =============================================  =====================================

The line stops before the last reset, and the run's former content follows
it unchanged.

Codeword 2 of the line in ``decoder`` has 17 errors at positions 343 to 359.
The model places the Chien stage of a codeword at ``D_b + 453`` with one
position per cycle (Polaris-RXDSP specification, Decoder, Output), and the
root of position ``p`` in the five Forney stages from ``lead + p`` edges
after that. The specification does not give ``lead``, so the generator
places the first reset, from the bench's clock phases, where a root is in
the stages for every lead from 0 to 3 and three edges either way. An
instrumented copy of the bench outside the repository showed lead 2, the
search starting at edge 1809 and the stages holding the roots of positions
351 to 355 when the flops loaded the reset at edge 2166.

From a start of zeros no bit is left in the Chien stage at power-up, so
there only the reset of ``decoder`` during the search can fail the first
codeword after it, and the sign-off command runs that case. The start-state
check runs the others.

Start states
------------

``tests/start_state/run.sh`` builds the bench with ``--x-initial unique``
and runs ``decoder`` and ``resets`` from zeros, from all ones
(``+verilator+rand+reset+1``) and from random starts with seeds 1 to 5
(``+verilator+rand+reset+2 +verilator+seed+N``). It fails unless every run
ends in ``BENCH PASS`` with no error. ``make check-start-state-fault`` runs it
on a copy of the RTL whose Chien stage does not clear ``sum_valid`` and
``stage_root`` at start, and requires ``decoder`` to fail from all seven
starts and ``resets`` from all ones, each with codeword 0 flagged. Both
targets run in the function lane of ``make ci``.

=======  ==============  ===========  ==============================
run      start           present RTL  stage without the clear at start
=======  ==============  ===========  ==============================
decoder  zeros, seed 5   pass         fails in segment 2
decoder  ones, seeds     pass         fails in segment 1
         1 to 4
resets   zeros, seed 5   pass         passes
resets   ones, seeds     pass         fails in segment 2
         1 to 4
=======  ==============  ===========  ==============================

Every failure reports first ``codeword 0 symbol 0: expected data 0x1f5
uncorrectable 0, seen 0x1f5 1`` (``decoder``) or ``expected data 0x1d7
uncorrectable 0, seen 0x1d7 1`` (``resets``), then raw symbols and the
counters. In segment 2 of ``decoder`` DEC_CORR_COUNT reads 4 for 13 and
DEC_UNCORR_COUNT 1 for 0. The sign-off command's bench group fails with that
Chien stage in ``decoder`` alone, with the first of these messages. The check
takes 46 s with its build, and the fault target 48 s.

With the lines, ``decoder`` runs 13,980 cycles and ``resets`` 24,332. The
twelve runs took 14.7 s one after another and 15.7 s with the cases before
(``decoder`` 0.89 and 0.58 s, ``resets`` 1.31 and 1.15 s), medians of three
measured in turn at a load of about 6. The sign-off command's design, bench
and coverage groups passed with them (16 of 16 bench items in 36 s with its
build, 100% of the lines and 98.8% of the branches).

Runs on A1
==========

The RTL of A1 is the frozen RTL with the two patches of the respin applied
(Polaris-RXDSP specification, Respin A1), built by make into
``build/a1/rtl``. The same testbench runs on it. A case whose name begins
with ``a1_`` is written for A1 and runs as it stands. An A0 case runs on A1
with the plusarg ``+hold_a1_fields``. Every write of ECHO_CTRL then carries
0xF in bits 11:8 and every write of DEC_CTRL carries 0 in bit 4, the reset
values of ERR_THRESHOLD and LIMIT15, and every read of ECHO_CTRL expects 0xF
in bits 11:8. All other expected values are those of A0, so each such run
checks that A1 at its reset values equals A0 at every port. The bench
refuses the plusarg with an A1 case.

=============  ==============================================================  ======
run            content                                                         cycles
=============  ==============================================================  ======
a1_threshold   one stimulus twice. First with the FFE main tap at 127, so      19,972
               that an error can reach 128, and ERR_THRESHOLD 0 written
               during adaptation at a checked edge; far-end samples are
               replaced on the cycles ``t-5`` and ``t-4``, so that a landing
               one edge early or late changes the reads, and later for errors
               of 128, 16 to 31 and 32 to 47; monitor windows 9 to 12 and
               every accumulator. Then after a clk_dsp reset at
               ERR_THRESHOLD 2 from the start, where a sample whose upper
               error bits equal the threshold adapts and those above it do
               not; both monitor windows, every dense accumulator, every
               window accumulator of the high sample's phase and all of
               windows 0 and 11. The reset value and stored bits of
               ECHO_CTRL
a1_limit       thirteen slips, then codewords of 15, 16 and 17 symbol errors   12,082
               with LIMIT15 clear, again with it set, then 16 with it clear,
               LIMIT15 written between two codewords' outputs; then LIMIT15
               set during the output of a codeword of degree 16, cleared
               during one of degree 17 after one of its errors passed, and
               cleared during one of degree 16 before any of its errors;
               then four codewords of degree 16 with LIMIT15 set at S+55
               and cleared at S+167; every write during an output at a
               checked edge; flags and symbols, the symbols with the flag
               low against those sent, counter deltas after each part,
               DEC_CTRL read-back
=============  ==============================================================  ======

In the last four codewords of a1_limit, S is the edge that loads the
codeword's first symbol into ``pcs_data``, and the errors sit at message
symbols 20, 38 and every 18th up to 290. The write of 0x10 is sampled at
S+55, so LIMIT15 holds from symbol 56, an error position, and the write of 0
at S+167, the first edge that the script allows after it. Errors 56 to 164
then leave raw with ``pcs_uncorrectable`` high, and errors 182 to 290 are
corrected with it low (Polaris-RXDSP specification, Decoder, Output). The
edges that can sample a write follow the cfg_clk edges, and S+55 is not
among them before codeword 160. The thirteen slips, written during the
first codewords of the traffic, move every later boundary to position 13,
four edges later, where S+55 is such an edge from codeword 17 to 30.
Codewords 2 to 4, whose boundaries the slips move, are not compared. Each
of the three splits before them holds two or three errors in parity
positions, which are never output. The generator checks the flags and
symbols of the four codewords against the message sent, and it stops when
the model's split rule is changed to end the corrections after a passed
error (``symbol 182 of codeword 17 is not as the rule requires``).

The A1 set is these two runs and the twelve A0 cases with the fields held.
Together they took about 11 s in Verilator, a1_threshold 0.9 s and a1_limit
0.4 s, recorded with commit 6139003 from a run that is not in the runs
table. The landing writes and the runs at threshold 0 lengthened
a1_threshold from 17,018 to 19,972 cycles and a1_limit from 7,693 to 9,381.
On a machine shared with other work (load about 15), the two versions run
in turn took 1.38 and 1.70 s for a1_threshold and 0.64 and 0.81 s for
a1_limit (medians of three runs), and ``tb/run_a1.sh`` took 21.8 s for its fourteen runs on A1, 20.0 s of
them for the twelve of the design file, against the bench limit of 40 s. A bench of the sign-off command has twelve runs at most, so its A1
configuration lists the two A1 runs and ten held A0 cases in the A1 design
file, and ``converge`` and ``collide`` as a second bench, which counts for
coverage and mutants but not for the bench check. On the A1 RTL the design
file's runs alone reached 100% of the lines and 98.7% of the branches,
recorded with commit c037a3c from a coverage build that is not in the
runs table. SO6 later passed the sign-off's coverage check on A1.

With the slips and the last four codewords, a1_limit runs 12,082 cycles
instead of 9,381, in 0.66 s against 0.53 s (medians of three, one after
another on the shared machine at a load of 6 to 10), recorded with commit
d520890 from runs that are not in the runs table. There the sign-off
command's design, bench and coverage groups passed on A1 in 60 s, the
twelve runs of the design file taking 11.9 s together, with 100% of the
lines and 99.0% of the branches, and its design and bench groups passed on
A0 in 33 s. ``tb/run_a1.sh`` passed its fourteen runs and eight fault
cases in 162 s with four build jobs.

Every new check failed once on a bad input. ``tb/run_a1.sh`` runs the
fourteen runs on A1 and then the first eight cases of the table, and fails
unless each reports its miss. The rest were run once on scratch copies or
with a plusarg, outside the script, the two on the threshold and the limit
with the cases before the landing writes, and those on the landing edge and
the acknowledge with a1_limit before its slips, whose entry 28 was then the
first write during an output. ``make ci`` runs the script in its ``a1-bench`` step.

====================  ==============================================  =============================================
check                 bad input                                       first miss
====================  ==============================================  =============================================
A1 equals A0 at       ``registers`` held, on A0                       entry 6, ECHO_CTRL reads 0x00000050 for
reset values                                                          0x00000f50
A1 equals A0 at       ``workload`` on A1 without the hold, so that    monitor window 4, MON_SUM 2557 for 1768,
reset values          ECHO_CTRL 0x51 sets ERR_THRESHOLD to 0          then flagged codewords
hold refused          ``a1_limit`` with ``+hold_a1_fields``           refused before the first reset
ECHO_CTRL read-back   ``a1_threshold`` on A0                          entry 0, ECHO_CTRL reads 0x00000050 for
                                                                      0x00000f50
DEC_CTRL read-back    ``a1_limit`` on A0                              entry 28, DEC_CTRL reads 0 for 0x00000010
skip of updates       ``a1_threshold`` on A1 with input ``b`` of      monitor window 9, MON_SUM 2337 for 2309, then
                      ``u_dfe.u_update_gate`` tied high again         accumulator reads (111 misses in all)
flags, pass-through,  ``a1_limit`` on A1 with input ``b`` of          codeword 9 not flagged, then 1,622 symbol
counters              ``u_correctable_gate`` tied high again          misses, DEC_CORR_COUNT moved by 96 for 63,
                                                                      DEC_UNCORR_COUNT by 0 for 2
symbols with the      ``a1_limit`` on A1 whose error list shifts      codeword 13 symbol 278: 0x0b9 with
flag low as sent      only where it corrects, as the read-out did     pcs_uncorrectable low, sent 0x250, then 32
                      before the list advanced at every match         more, 28 of them in codewords 17 to 20
skip only above the   ``a1_threshold`` on A1 skipping also at         monitor window 11, then the accumulators
threshold             equality
limit from degree 16  ``a1_limit`` on A1 limiting from degree 15      codeword 8, of 15 errors, flagged,
                                                                      DEC_CORR_COUNT 15 short
landing edge          copy of ``a1_limit`` whose entry 28 expects     entry 28, write of 0x400 lands at edge 6893,
                      edge 6894                                       the script expects 6894
acknowledge at        ``a1_limit`` with ``+period_ns=2.0``, where     entry 28, write of 0x400 not acknowledged at
``c+4``               the clk_dsp half needs more than a cfg_clk      cfg_clk edge c+4
                      cycle
symbols with the      copy of ``a1_limit.sent.hex`` with symbol 200   codeword 18 symbol 200: 0x3d4 with
flag low as sent      of codeword 18 changed                          pcs_uncorrectable low, sent 0x3d5, alone
sent symbols          ``a1_limit`` without ``a1_limit.sent.hex``      codeword 5 symbol 0: no sent symbol in the
present                                                               case, and each compared symbol after it
====================  ==============================================  =============================================

Running
=======

The cases are regenerated and the model is tested with::

    python3 model/generate_cases.py
    python3 tests/model/test_model.py

The bench runs from the project root, one run for each ``+test=NAME``::

    verilator --binary --timing --top-module rxdsp_tb -Mdir build/bench/obj \
        tb/rxdsp_tb.sv rtl/rxdsp_gf_pkg.sv rtl/*.sv tb/models/*.sv tb/cells/asap7_cells.sv
    build/bench/obj/Vrxdsp_tb +test=workload +period_ns=0.711

A run ends with ``BENCH PASS`` only when no check failed. Each miss is an
``$error`` with the run, the time, the edge, and the expected and seen values.

The start-state check and its fault case::

    make check-start-state
    make check-start-state-fault

The runs on A1 and their fault cases need the patched RTL first::

    make -f Makefile -f eco/a1.mk a1-rtl
    tb/run_a1.sh build/a1/rtl build/bench_a1

Register-file clocks
====================

The file clock gates of release 1.1 leave every port trace unchanged, so
the top-level bench runs unchanged on them. Three checks look behind the
ports (Polaris-RXDSP specification, Register-file clocks).

The window's assertion fails a run when a write reaches a file's held read
address while the window is ready. It runs in every simulation of the RTL,
and it did not fire in any run of the bench, the echo unit bench or the
window bench below.

``tests/unit/window/run.sh`` builds two benches in Verilator. The window
bench drives four pairs of windows, one pair on each stage of the history
write bus (windows 0, 5, 7 and 11), from a real ``rxdsp_tx_history`` with
random transmit symbols and the adaptation unit, with register writes as
``rxdsp_echo`` makes them. In each pair one window has gated files and the
other has its file clock pins forced to clk_dsp, which is the release 1.0
wrapper. ``scan_en`` at 1 would not serve as the reference, because it also
opens the accumulators' gates. ``partial_sum``, ``read_data`` and
``parity_error`` are compared at every cycle, and each file clock is
checked to pulse only after its read address moved or for a write. Seed 1
compares 11,277 cycles:

* delays of 78 and 1305, the smallest and largest;
* 248 delay changes in both directions, 10 of which keep both read
  addresses of the window, and among them every one-bit move of each
  file's read address;
* a window reset in each of the five slots of a word, one of them a cycle
  before a write;
* at least 31 wraps of each 32-word file, and a scan_en episode in which
  every file clock must pulse.

The buffer bench compares a gated ``rxdsp_rf64x64`` with the macro model on
clk_dsp under random reads and writes, many of them to the address being
read. The script also runs the window bench twice to fail. With one
compared bit flipped once in the reference it must report exactly one
mismatch, and with a delay of 1330, beyond ``D_MAX``, it must stop on the
assertion (``write to the held read address 13 of the odd history file``).
Delays of 1306 to 1309 stay quiet, 1310 to 1357 fire the assertion, and
from 1358 the word is rewritten before its address is held, so both
windows read the same wrong word. With the assertion left out, the delay of
1330 gives 5,056 mismatches. The script takes about 12 s.

``tests/unit/window/mutate.py`` (``make window-mutants``) plants 60
mutants, one at a time, in copies of the new RTL: enable registers inverted,
stuck, bypassed or swapped, address bits stuck in the read compare, the
wrong bus stage or file, the test pins, the buffer gates. Each is judged by
the window and buffer benches, and the script fails on an unexpected
survivor. 46 are caught by a compare (7 of them only with scan_en high), 12
only open a gate more often than needed and are caught by the file clock
checks alone, and 2 are equivalent: the write gate fed straight from
``write_enable``, which stands for the whole cycle of the write, and
``stage_odd_next[0]`` taking ``word[0]`` at every slot, which counts only at
slot 4, where both agree. The script takes about 11 minutes.

Mutation check
==============

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The draw of
release 1.1 lands four of its thirty on the file clock gates. With the
bench of release 1.2 the twelve runs of A0 caught 24 of 30 and 18 of 20
(runs SO11, SO12 and SO14). With the bench of release 1.3, whose ``delays``
run catches mutant 23 (below), they catch 25 of 30 and 18 of 20 (runs MU3
and SO16, and SO20 with the first codewords and the mended decoder), so the draw over all modules still misses its bar and stands on
the pending list. Every survivor has a test that kills it:

========  ============================================================  ===================================
survivor  mutant                                                        killed by
========  ============================================================  ===================================
1         ``started`` stuck at 1 in the next-cycle write enable of       window unit bench, file clock check
          bus stage 0
10        ``u_decoder.counter`` bit 55, which is bit 23 of              decoder unit bench, counter presets
          DEC_CORR_COUNT, stuck at 0
23        bit 1 of the next read address stuck at 0 in the read-gate    ``delays``; window unit bench,
          compare of window 5's even file                               one-bit address moves
25        ``scan_en`` inverted at the SE pin of window 9's odd write    window unit bench, file clock check
          gate
27        ``u_decoder.u_readout.read_enable[0]`` stuck at 1 at pin      buffer unit bench, file clock check;
          ``ren_in`` of the macro of buffer 0                           decoder unit bench fault case
28        input ``a`` of ``u_echo.g_threshold[0].u_eco_threshold``      a1_threshold on A1
          stuck at 0
========  ============================================================  ===================================

Mutants 1, 25 and 27 change only a register file's clock or read enable
while the file is idle, and no output at any cycle. With ``started`` stuck
at 1 the stage-0 write gate also opens in the first word after a reset,
when no write follows. With SE inverted the gate stays open in function
mode. With ``ren_in`` at 1 behind the read gate, the macro still reads only
when its gate opens, which is exactly when ``ren_in`` would be high. The
sign-off command proves each survivor under a CPU limit of 20 s, whatever
the patience (its command lines stand beside the proofs in the check's
folder). For 1 and 27 the proof ends with no answer. For 25 it reports a
difference, since it cuts the files out and so reads their clock pins as
outputs. Its rules that set aside changes at idle RAM pins and at
clock-gate test pins held at 0 did not take any of the three. The check
was run again alone at the same version of the command with the same draw
and the same verdicts (runs MU1 and MU2). In the control draw, mutants 93 (a read
gate enable stuck at 1) and 95 (``slot == 4`` stuck at 1 in the same
write enable) are of the same kind.

Two checks of the project's own stand in for the command's proof on these
mutants. The window and buffer benches check that each file clock pulses
only for a new address or a write, which catches all three
(``make window-mutants``). ``make mutant-proofs`` proves that 1, 25 and 95
change no file access, and 27 none in function mode (Proofs of the
survivors).

Mutant 23 keeps the read gate of window 5's even file shut when a delay
change moves that file's address up in bit 1 alone, so the file keeps the
old word. Bit 45 of that word then fails against the parity of the
registered address, and PARITY_STATUS bit 5 is set. Before, no run of the
top-level bench made such a move on that window. ``delays`` now makes every
one-bit move of every file's address in both directions, as the window unit
bench does, and reads PARITY_STATUS after them. A move of ``2^k`` changes
bit k alone only when bit k of the address at the base delay is 0 at the
edge of the change and the address does not step on at that edge. Each k
therefore has four rounds down and four back, at phases spread over the
``20 * 2^k`` cycles of that bit. The instrumented copy of the bench counted
at least one such move of each file of each window, for each k and in both
directions, and three of the move that mutant 23 misses. The phases depend
on the bench's clocks, so at another clk_dsp period some of these moves may
meet a carry instead.

The sign-off's mutated bench of A0, run from the project root with
``+verilator+seed+1 +verilator+rand+reset+1 +test=delays``, fails with
mutant 23 (``delays: entry 599: 0x420 reads 0x00000020, expected
0x00000000``, then ``BENCH FAIL``) and passes with mutant 150, which plants
nothing. Mutants 1, 25 and 27 still pass that run, since they change no
port trace.

DEC_CORR_COUNT adds the locator degree of each corrected codeword, at most
17 every 450 cycles, so its bit 23 is first set after about 2.2e8 cycles,
over three hours of the bench at an estimated 18,000 cycles/s. A register
write can only clear a counter. The decoder unit bench therefore runs a
second time with the three counters forced over one rising edge to
0xFFFFFFF4, 0x007FFFF8 and 0x7FFFFFFF. After its sixteen codewords
DEC_CW_COUNT must read 0xFFFFFFFF (saturated), DEC_CORR_COUNT 0x00800049 and
DEC_UNCORR_COUNT 0x80000004. The top-level bench may not reach into the
design, so the mutant survives there.

Input ``b`` of every read-back gate is tied to 0 in A0, so the gate's output
is 0 whatever input ``a`` does, and no test at the ports of A0 can tell the
mutant apart. On A1, ``b`` carries bit 0 of ERR_THRESHOLD, and a1_threshold
catches the mutant at its first read of ECHO_CTRL (0x00000e50 for
0x00000f50). The same fault on input ``a`` of the other three gates of
ECHO_CTRL and of ``u_decoder.u_limit_readback`` is planted by the sign-off
command itself, with the four faults of the threshold compare (A1 faults
below).

On the RTL of A1 the same draw, with the A1 runs, caught 26 of 30 and 18
of 20 with the bench of release 1.2, and catches 27 of 30 and 18 of 20 with
that of release 1.3 (runs MU4 and SO17) and of release 1.4 (SO21), the figures that bind at a
release. Mutant 10 is caught there by a1_limit, 28 by a1_threshold and 23
by ``delays`` with the fields held, and 1, 25 and 27 survive as on A0.

``tests/unit/decoder/run.sh`` plants the counter fault and a codeword
buffer that reads at every edge (its read gate and ``ren_in`` both open,
since either alone now guards a read) each time it runs, and fails unless
both are caught (``DEC_CORR_COUNT (402) reads 00000049, want 00800049`` and
``read data after the address moved without a read``). ``make
window-mutants`` plants the gating mutants (Register-file clocks). The
read-back fault of mutant 28 was planted once in a copy of the A1 RTL,
outside any script.

A1 faults
---------

The A1 configuration of the sign-off command declares eight faults. For
each, ``tests/cases/a1_fault.sh`` changes one line of the patched RTL in
``build/a1/rtl`` and fails unless exactly that line changed, and the
command builds the bench on the copy and requires a run to fail. The check
needs ``make a1-rtl a1-design`` first. Run alone
(``--only faults -j 4``), it passed all eight in 476 s, with the clean
bench passing its 16 items, and in the whole runs MU4, SO17 and SO21 in
586, 578 and 251 s.

====================  ==========================================  ==============  ==========================================
fault                 line changed                                failing runs    first miss
====================  ==========================================  ==============  ==========================================
threshold_bit0_high   compare against ``err_threshold | 1``       a1_threshold    monitor window 9, MON_SUM 2339 for 2309
emag_bit4_dropped     bit 4 of the error magnitude taken as 0     a1_threshold    monitor window 9, MON_SUM 2339 for 2309
emag_bit5_dropped     bit 5 of the error magnitude taken as 0     a1_threshold    monitor window 10, MON_SUM 2091 for 2107
emag_bit7_dropped     bit 7 of the error magnitude taken as 0     a1_threshold    monitor window 9, MON_SUM 2311 for 2309
threshold_readback_1  input ``a`` of ``g_threshold[1]`` at 0      a1_threshold,   entry 0, ECHO_CTRL reads 0x00000d50 for
                                                                  registers,      0x00000f50
                                                                  resets
threshold_readback_2  input ``a`` of ``g_threshold[2]`` at 0      as above        entry 0, 0x00000b50 for 0x00000f50
threshold_readback_3  input ``a`` of ``g_threshold[3]`` at 0      as above        entry 0, 0x00000750 for 0x00000f50
limit_readback        input ``a`` of ``u_limit_readback`` at 0    a1_limit        entry 28, DEC_CTRL reads 0 for 0x00000010
====================  ==========================================  ==============  ==========================================

The four compare faults are caught in the first segment of a1_threshold, at
threshold 0. The generator runs the model with each of them and stops
unless the monitor windows, accumulators or codewords that the script
reads differ, so a change of the case that loses one of them fails at
generation.

Proofs of the survivors
-----------------------

``tests/formal/prove.py`` builds a unit twice, once from the RTL and once
from a copy with one mutation, and proves with the PDR engine of
SymbiYosys that both copies give the same outputs and the same
register-file accesses in every cycle, from a start of zeros and under any
inputs. The history unit holds the transmit history with its write bus and
an even and an odd file of each of the four window groups, connected as
the echo canceller and the window connect them; the files' read addresses
are free inputs, registered as the window registers them. The script
checks that those connections still read so in the RTL and that the
next-cycle write enables go nowhere else, and stops otherwise. The buffer
unit holds one codeword buffer with all of its inputs free.

In the proofs a clock gate passes the coming edge of clk_dsp when ENA or SE
is high in the cycle before it, which is what its latch holds while the
clock is low, given enables that change only after an edge. A file access
is an edge that the file's gate passes with its access enable high. The
proof compares the accesses in every cycle, and the address and data pins
at each access. Two files that see the same accesses with the same pins
hold the same words and return the same data, so no other part of the
design can see a difference. Each mutant that proves equal is also run
with the file models giving their clock and enable pins in place of the
accesses, where it must differ: it reaches the file and changes only when
its clocks run.

==================================  ========  ========================================
proof                               scan_en   result
==================================  ========  ========================================
design against itself, each unit    free      equal
mutant 1 (draw over all modules)    free      equal; differs at the write clocks
mutant 95 (control draw)            free      equal; differs at the write clocks
mutant 25 (draw over all modules)   free      equal; differs at the write clocks
mutant 27 (draw over all modules)   low       equal; differs at ``ren_in``
mutant 27                           free      differs: with scan_en high the buffer
                                              reads at every edge
mutant 23 (draw over all modules)   free      differs (counterexample from a move of
                                              the read address in bit 1 alone)
write gate one cycle late           free      differs
buffer write gate, SE tied low      low       equal
==================================  ========  ========================================

scan_en is held low where the sign-off holds it: by case analysis in
function mode, and at 0 for its mutation check (the scan ports' entry of
its configuration). The fourteen proofs take about 12 s. The fault case
(``make mutant-proofs-fault``) moves the stage-0 next-cycle write enable
one slot early in a copy of the RTL, so that a write can find its gate
shut; the proof of mutant 25 then ends with a counterexample, and the
check fails as it must.

The proofs leave out mutant 93, a read gate held open: it repeats reads of
a held address, which the comparison of accesses counts as a difference,
so its equality rests on the held-word argument (Polaris-RXDSP
specification, Register-file clocks) and the window bench. They decide nothing
for the sign-off command, whose draw over all modules stays at 25 of 30 on
A0.

Limits
======

* Counter saturation is not reached in the top-level bench, and neither
  are the upper bits of the decoder's 32-bit counters: at one codeword every
  450 cycles they need far longer runs than the budget allows. The decoder
  unit bench reaches them from forced presets.
* In saturate each window tap meets only the limit that it starts at.
* The file clock gates, the read enables of the codeword buffers and the
  A1 inputs of the kept gates cannot be seen at the ports of A0, and A0's
  mutation draw misses its bar (Mutation check).
* A read raised as a short cfg_clk reset ends is checked for one
  acknowledge from R+5 on and for its data, not for the one or two edges
  that the acknowledge guard adds in seven of the twelve resets, because
  the acknowledge level is not at the ports. A bridge that took the read at
  R+2 in those resets would pass, since the clk_dsp half has dropped the
  level by then.
* The threshold compare of A1 is run at ERR_THRESHOLD 0, 2 and 0xF. The
  first segment of a1_threshold, which runs at threshold 0, has its FFE
  main tap at 127 so that an error can reach 128, and it does not compare
  A1 at the reset threshold with A0. The twelve held A0 cases do that.
* A landing edge is exact only in simulation. In silicon the synchronizer
  may take the request one clk_dsp cycle later, so ``t`` moves by one
  edge. The bench checks the RTL's count, not the spread of the
  synchronizer.
* The model places landing writes of ECHO_CTRL (ERR_THRESHOLD alone),
  DEC_CTRL, FFE_COEF, DFE_TAP, SLICER_LEVEL and WINDOW_DELAY. The landing
  cycles of the other registers are not modelled, so writes of ADAPT_EN,
  STEP, WINDOW_ENABLE, MON_CTRL and the accumulators during traffic are
  checked as outcomes. A coefficient write into the held span of a delay
  change is not run at a checked edge.
* Each equalizer setting is pinned by one landing write in ``gaps``, and
  only FFE tap 1 of the eight FFE taps is written during traffic. A one-edge
  move of these writes was seen only in MON_SUM of its window, by one or
  two, so each pin rests on the error of one sample. The generator keeps it
  visible for the present stimulus only.
* LIMIT15 is set during the output of five codewords and cleared during
  six, each clear with errors ahead of it and all but one with errors
  passed before it. The four codewords that are set and cleared are of
  degree 16 and hold no parity error. A write that leaves LIMIT15 as it was
  during such a codeword is not run.
* Only a1_limit carries the symbols sent, so the check of the symbols with
  ``pcs_uncorrectable`` low against them does not run in the other cases,
  and its codewords 2 to 4, behind the slips, are not compared.
* Apart from the landing writes, the effect of a register write during
  traffic is checked as an outcome (a bound on the accumulator, a cleared
  window, a frozen coefficient), not bit for bit, and a collision of a write
  with an update is reached only by the drift of the two clock phases.
* FFE_COEF, DFE_TAP and SLICER_LEVEL are expected to read back with bits
  31:8 at zero, from the rule that unused bits read zero.
* One delay change runs at a checked edge with valid samples, that of
  window 5 in ``delays``. The delay writes of ``collide`` and ``registers``
  and the one-bit moves of ``delays`` are checked as outcomes.
* The bench accepts ``cfg_ack`` at the second cfg_clk edge that samples
  ``rst_cfg_n`` low and requires it low from the third.
* On the A1 RTL built with ``--x-initial unique``, a1_threshold and
  ``workload``, ``decoder`` and ``resets`` with the fields held pass from
  all ones (``+verilator+rand+reset+1``).
* a1_limit fails on the A1 RTL from zeros and from all ones at six
  symbols of codeword 13 (first ``codeword 13 symbol 229: expected data
  0x296 uncorrectable 0, seen 0x3ca 0``). The read-out advances its error list at
  every position match, so it corrects the errors still ahead after a
  clear of LIMIT15, which the model's split rule passes on raw.
* The interface holds ``scan_mode`` at 0 in function mode, and the bench
  raises it during the reset of power-up. No run therefore starts the
  clk_dsp domain out of reset from an arbitrary state, which the interface
  allows before the reset takes hold.
* The start-state check finds the stale roots of power-up from a random
  start only when one of them is set, which it was in four of the five
  seeds.
