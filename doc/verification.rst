==================================
Polaris-RXDSP verification
==================================

The block is verified at its ports against a bit-exact reference model that
was written from the specification (Polaris-RXDSP specification) and the
interface document (Polaris-RXDSP interface) alone. The model produces the
stimulus and the expected port traces, and one self-checking testbench,
``rxdsp_tb``, replays them on the RTL or on a netlist.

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
the interface document: stored bits, the delay clamp, sign extension of
the accumulators and the reset values.

The sizes that the model takes from the specification are these.

=====================  =======  =========================================
quantity               value    source
=====================  =======  =========================================
DENSE_TAPS             24       specification, introduction
D_MIN                  78       Memories, Window history, ``max(16+N, 78)``
D_MAX                  1305     Memories, Window history
first window edge      332      Memories, Readiness
first output edge      1363     Decoder, Output (``D_b + 908``, ``D_b = b + 6``)
=====================  =======  =========================================

``tests/model/test_model.py`` checks the field and the code (generator
roots, systematic form, correction up to 17 errors, detection of 18 and
more), the slicer thresholds, the register helpers and one echo run that
converges.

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

Each case writes four files to ``tests/cases``, each with a first line
that names its generator.

================  ==========================================================
file              content
================  ==========================================================
NAME.meta.hex     traffic start, lengths, compared codewords, figures
NAME.stim.hex     ``adc_valid``, ``tx_sym`` and ``adc_data`` of every edge
                  from the traffic start
NAME.pcs.hex      the 326 expected symbols of each compared codeword, with
                  the uncorrectable flag in bit 10
NAME.script.hex   register accesses and their expected read values
================  ==========================================================

Register writes cross an asynchronous bridge, so their effect cycle is not
known to the model. Configuration is therefore written before the traffic,
with ``adc_valid`` low and ``tx_sym`` at code 00. A write may also land in
a pause of ``adc_valid`` during the traffic when no sample within eight
cycles of any landing edge is valid, because no update is made without a
valid sample. The generator runs the model three times with the writes
landing early, late and in between, and rejects a case whose compared
results differ between the three runs.
Traffic starts at a fixed edge, and every later result is compared bit for
bit. Where the timing of a write is not known to the cycle (writes during
traffic, resets), the bench checks the outcome that the interface document
states.

Testbench
=========

``tb/rxdsp_tb.sv`` drives clk_dsp with the period of ``+period_ns`` and
cfg_clk at 10 ns. The cfg_clk edges sit 250 fs off the clk_dsp grid, so the
edges of the two clocks never coincide, and the bench needs the timescale
``1ns/1fs``. The bench derives edge 0 from its own release of
``rst_dsp_n`` as the interface document states (Resets), and drives the
ports of edge ``n`` from the trace at the falling edge before it. Outputs
are sampled at falling edges. Scan inputs are held at 0.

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
====  =====================================================================

The host normally drops its request in the cfg_clk cycle after it sees
``cfg_ack``. A held access keeps the request on the port one cycle longer,
up to the last edge that the Protocol section allows, and an access that
follows at once raises its own request there with ``cfg_req`` still high.
A bridge that takes the held request a second time gives an acknowledge
without a request or returns the wrong read data.

The bench checks these at every cycle after the first reset:

* every symbol of the compared codewords, with its uncorrectable flag;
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
delays         windows written 0, 2047, D_MIN-1, D_MAX+1 and in range,         9,500
               reflections at both ends, clamp read-back, delay change clears
               a disabled window
decoder        codewords with 0, 1, 5, 16, 17 (spread and burst), 18, 20 and   9,400
               34 symbol errors, counter deltas
gaps           one-cycle gaps at the eight token phases, gaps of 2, 3 and 5    14,100
               cycles and one of 1,100 cycles, monitor counts
slip           far-end codewords at position 3, three slips, codewords before  8,600
               (uncorrectable) and after (clean) compared
resets         cfg_clk reset at three phases of a write during compared        14,800
               traffic, clk_dsp reset at ten phases of a write with an access
               at its end, then a compared segment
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

The twelve runs took 8.8 s together on the RTL in Verilator 5.046 (built
with ``--binary --timing``), each between 0.3 and 2.2 s. They also pass from
a random start of every register and from all ones (``--x-initial unique``,
``+verilator+rand+reset+2`` and ``+1``).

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

Limits
======

* Counter saturation is not reached, and neither are the upper bits of the
  decoder's 32-bit counters: at one codeword every 450 cycles they need far
  longer runs than the budget allows.
* In saturate each window tap meets only the limit that it starts at.
* The read enables of the codeword buffers and the A1 inputs of the kept
  gates cannot be seen at the ports of A0.
* A cfg_clk reset is applied during a write, and the access after it is
  raised one cycle after the reset ends. A cfg_clk reset that ends while
  an abandoned acknowledge is still high, followed by a read in the first
  cycle the bridge allows, is not run. The held accesses in registers reach
  the same guard in normal operation.
* The A1 features (error threshold, LIMIT15) are not modelled.
* The effect of a register write during traffic is checked as an outcome
  (a bound on the accumulator, a cleared window, a frozen coefficient), not
  bit for bit, and a collision of a write with an update is reached only by
  the drift of the two clock phases.
* FFE_COEF, DFE_TAP and SLICER_LEVEL are expected to read back with bits
  31:8 at zero, from the rule that unused bits read zero.
* The model applies a register write at one given cycle. The documented
  landing edges of writes during traffic (Register timing, Delay change)
  are not repeated, which is why such writes are only checked as outcomes.
* The bench accepts ``cfg_ack`` at the second cfg_clk edge that samples
  ``rst_cfg_n`` low and requires it low from the third.
