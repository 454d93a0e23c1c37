=============================
Polaris-RXDSP specification
=============================

Polaris-RXDSP is the receive DSP of one port of a four-port 10GBASE-T1 camera
PHY. Every clk_dsp cycle it takes four 8-bit ADC samples and the four 2-bit
symbols that its own transmitter sent, cancels the near-end echo, equalizes,
decides PAM4 symbols, decodes RS(360,326) codewords and hands the message
symbols to the PCS. It is built in ASAP7 as one flat hardened partition,
``rxdsp``, at 1.40625 GHz (clk_dsp period 711 ps). The metal-only respin is a
second configuration of the same level, ``rxdsp_a1``.

The ports, registers and the behaviour seen at them are in the interface
document (Polaris-RXDSP interface). This document gives the function, the
arithmetic that the reference model repeats bit for bit, the pipeline, the
memories, and the physical plan.

Conventions
===========

Cycle ``n`` is the n-th rising edge of clk_dsp after the internal clk_dsp
reset is released. Edge 0 is the first edge at which the port registers load
with the reset inactive.

Samples and symbols share one index. ``adc_data[8p+7:8p]`` loaded at edge
``n`` is sample ``x[4n+p]`` (signed, two's complement), so bits 7:0 are the
earliest of the cycle. ``tx_sym[2p+1:2p]`` loaded at edge ``n`` is transmit
symbol ``s[4n+p]``. A sample loaded with ``adc_valid`` low is taken as zero.

PAM4 symbols are Gray coded on the transmit input and in the decisions.

======  =====
code    level
======  =====
00      -3
01      -1
11      +1
10      +3
======  =====

``lev(s)`` is the level of symbol ``s``. Its sign is the code's upper bit
(1 for a positive level). ``floor`` below is rounding toward minus infinity,
which is an arithmetic right shift. ``sat_w(v)`` limits ``v`` to a signed
``w``-bit range.

Every register of the data path, the transmit history and the decision
feedback resets to zero, so the transmit history reads as code 00 (level -3)
until it is overwritten.

Echo canceller
==============

Echo estimate
-------------

The echo of transmit symbol ``s[j]`` reaches the ADC at sample ``x[j+L]``,
where ``L`` is the lag. The shortest lag that the canceller serves is 16
symbols (four cycles), because a symbol loaded at edge ``n`` reaches the
canceller sum register at edge ``n+4`` (stage table below). Lags below 16 are
not cancelled. The transmit DSP and the AFE must together place the first
echo of a symbol at least four cycles after that symbol is on ``tx_sym``.

The dense canceller has ``N = DENSE_TAPS`` taps (planned 96, accepted 24 to
112). Tap ``k`` serves lag ``16+k``. Each of the twelve windows ``w`` has four
taps at lags ``d_w`` to ``d_w+3``, where ``d_w`` is that window's delay
register. For sample ``i`` the estimate is::

    E[i] = sum_{k=0}^{N-1} C_k * lev(s[i-16-k])
         + sum_{w=0}^{11} ready * sum_{j=0}^{3} W_{w,j} * lev(s[i-d_w-j])

``C_k`` and ``W_{w,j}`` are 12-bit signed coefficients with the ADC LSB at
bit 4. Each is the upper 12 bits of an 18-bit signed accumulator
(``C_k = floor(A_k / 64)``), so an accumulator has ten fraction bits. The
estimate is exact (22 bits signed hold the largest sum). ``ready`` is 0 until
64 history words have been written after a reset (window history below), and
1 from then on.

The coefficients in ``E[i]`` for a sample loaded at edge ``m`` are the
accumulators as they stand after every update whose adapting sample was
loaded at an edge ``m-12`` or earlier.

Residual
--------

::

    r[i] = sat_10( floor( (16*x[i] - E[i]) / 16 ) )

Adaptation
----------

Sample ``4n`` (phase 0 of edge ``n``) is the adapting sample of cycle ``n``.
Phase 0 is used because its two pre-cursor samples are loaded at the same
edge, so its slicer error is the earliest of the cycle.

The update of cycle ``n`` is enabled when all of these hold:

* ``adc_valid`` was high at edge ``n``;
* ECHO_CTRL.ADAPT_EN is set;
* (A1 only) the error magnitude ``emag[4n]`` does not exceed
  ECHO_CTRL.ERR_THRESHOLD.

An enabled update moves dense tap ``k`` for every ``k`` with
``k mod 8 = n mod 8``, and window tap ``j`` of every window that is ready and
enabled, for ``j = n mod 4``. With ``g`` the sign bit of the slicer error
(1 when ``e[4n] < 0``) and ``q`` the sign bit of the symbol at that tap's lag
(``s[4n-16-k]`` or ``s[4n-d_w-j]``)::

    A <- sat_18( A + step )   when g != q
    A <- sat_18( A - step )   when g == q

with ``step = 2^ECHO_CTRL.STEP`` accumulator LSBs. A register write to an
accumulator in the same cycle as its update wins, and the update is lost.

Equalizer and decisions
=======================

Feed-forward equalizer
----------------------

Eight taps, two pre-cursors, the main tap and five post-cursors, with 8-bit
signed coefficients ``F_0`` to ``F_7`` (1.0 is 64, reset values
``F_2 = 64``, others 0)::

    y[i] = sat_10( floor( sum_{j=0}^{7} F_j * r[i+2-j] / 64 ) )

Decision feedback equalizer and slicer
--------------------------------------

One tap ``H`` (8-bit signed, reset 0) on the previous decision, and the
slicer level ``A`` (8-bit unsigned, reset 64)::

    z[i] = y[i] - H * lev(d[i-1])
    d[i] = 00 (-3)  when z[i] < -2A
           01 (-1)  when -2A <= z[i] < 0
           11 (+1)  when 0 <= z[i] < 2A
           10 (+3)  when z[i] >= 2A
    e[i] = z[i] - A * lev(d[i])
    emag[i] = min( |e[i]|, 255 )

``d[-1]`` is code 00. The hardware decides four symbols a cycle through a
select chain: each symbol is sliced for all four possible previous decisions
and the previous symbol's decision selects one.

Error monitor
-------------

The monitor adds ``emag[4n]`` of every cycle with ``adc_valid`` high over a
window of ``2^(8+MON_CTRL.WINDOW)`` cycles. At the end of each window the sum
and the count of valid cycles are copied to MON_SUM and MON_COUNT and the
accumulation restarts. The windows start at edge 0.

Decoder
=======

Code
----

RS(360,326) over GF(2^10) with the field polynomial ``x^10 + x^3 + 1``. A
field element is a 10-bit word whose bit ``b`` is the coefficient of
``alpha^b``. The generator polynomial is
``g(x) = prod_{j=0}^{33} (x - alpha^j)``. Codewords are systematic: the 326
message symbols are the coefficients of ``x^359`` down to ``x^34``, sent in
that order, and the parity symbols follow. It corrects ``t = 17`` symbols.

Symbol assembly
---------------

Five consecutive decisions form one 10-bit symbol, the earliest decision in
bits 9:8. The decoder takes four decisions in every cycle, including cycles
with ``adc_valid`` low (their samples are zero), so the codeword boundary
does not move when the ADC stalls. The decision of sample ``i`` is PAM4
position ``i``. Codewords start at positions ``P`` with
``P = slips (mod 1800)``, where ``slips`` is the number of slip commands
(DEC_CTRL.SLIP) since reset. Each slip moves every later codeword boundary
one PAM4 position later.

Decoding
--------

The decoder forms the syndromes ``S_j = c(alpha^j)`` for ``j = 0..33``,
finds the error locator ``Lambda(x)`` by Berlekamp-Massey, searches its
roots over the 360 positions (Chien) and evaluates the error values by
Forney (first consecutive root ``alpha^0``). A codeword is uncorrectable when
the locator degree exceeds the correction limit (17; 15 in A1 while
DEC_CTRL.LIMIT15 is set) or when the number of roots found among the 360
positions differs from the degree. An uncorrectable codeword is passed on
uncorrected.

Output
------

For every codeword received, the 326 message symbols leave on ``pcs_data``
on 326 consecutive cycles with ``pcs_valid`` high. ``pcs_cw_start`` is high
with the first. ``pcs_uncorrectable`` is high with every symbol of an
uncorrectable codeword. A codeword arrives every 450 cycles, so the payload
is 326 x 10 bits every 450 cycles, 10.19 Gb/s at 711 ps.

Counters (DEC_CW_COUNT, DEC_CORR_COUNT, DEC_UNCORR_COUNT) count codewords
output, symbols corrected in correctable codewords (the locator degree), and
uncorrectable codewords. They saturate at all ones.

Pipeline
========

The adaptation loop is counted in stages from the ADC capture register. The
update caused by the phase 0 sample loaded at edge ``n`` (stage 0) is in the
canceller sum register at edge ``n+12``, within the requirement of 13.

======  ==================================================================
stage   work
======  ==================================================================
0       ADC capture register
1       residual (sample minus canceller sum), next to the tree root
2, 3    FFE products and partial sums, FFE sum
4       DFE decisions (speculative compare and select chain)
5       slicer error, its sign and magnitude, raw update enable
6       update enable through the kept gate (the A1 threshold joins here),
        error sign delayed with it
7       error sign and update enable broadcast to slices and windows
8       accumulator updated
9       product operands and slice or window compression to carry-save
10      slice carry-propagate add, carried to the tree root
11      root compression to four operands
12      canceller sum register holds the update
======  ==================================================================

Stage 6 exists so that the A1 threshold compares the registered magnitude of
the same sample whose enable it gates. A transmit symbol loaded at edge ``n``
is in the product stage at edge ``n+1`` and in the sum register at ``n+4``,
which sets the shortest lag of 16 symbols.

The FFE needs samples ``i+1`` and ``i+2`` for output ``i``. Outputs
``4n-2`` to ``4n+1`` are therefore formed from the residuals of edge ``n``
and earlier, and the DFE works on that block, so the adapting sample ``4n``
is decided in the same cycle as its pre-cursors arrive.

Memories
========

Window history
--------------

Each window has an even and an odd fakeregfile_32x46. Every five cycles one
history word of twenty symbols (edges ``5m`` to ``5m+4``) is written to all
windows, alternately to the even macros (``m`` even) and the odd macros, at
address ``floor(m/2) mod 32``. The word holds 40 bits of symbols (edge
``5m`` in bits 7:0), five parity bits (bit ``40+c`` is the even parity of the
eight bits of edge ``5m+c``) and one address parity bit (bit 45, even parity
of the address). A pair holds 64 words, 320 cycles or 1280 symbols, 228 ns.

Every cycle both macros of a window are read. Their read data go straight
into registers. A read whose symbol or address parity fails sets that
window's sticky bit in PARITY_STATUS while the window is ready. Parity never
stops the data path.

The delay ``d_w`` is limited to ``[D_MIN, D_MAX]``: ``D_MIN`` is the larger
of ``16+N`` and the shortest lag that the history path can serve (so no
window reads a word before it is written), and ``D_MAX`` is the longest lag
whose words are never the one written in the same cycle. A written value
outside the range is clamped to it. A change of ``d_w`` clears that window's
four accumulators and takes effect at a fixed number of cycles after the
write, stated in the interface document.

Codeword buffers
----------------

Four fakeregfile_64x64 hold codewords during decoding. A word holds six
symbols (60 bits) and four parity bits (bit ``60+b`` is the even parity of
bits ``15b+14`` to ``15b``). A codeword takes 60 words. The buffers rotate
through write, key equation, Chien and Forney, and read-out, only on whole
codewords, so read-out and writing never share a buffer.

Both macro types sit behind wrappers (``rxdsp_rf32x46``, ``rxdsp_rf64x64``)
whose simulation model is the project's own, because the kit's model has
the wrong ports and ORs writes. Write masks are tied to all ones.

Internal interfaces
===================

All units run on clk_dsp with a synchronous active-high reset ``rst`` from
the reset block, except the register bridge's cfg_clk half. Register
accesses reach the units over one internal bus:

=============  =====  =========================================================
signal         width  meaning
=============  =====  =========================================================
reg_addr       12     word address, stable for the whole access
reg_wdata      32     write data, stable for the whole access
reg_write      1      one-cycle strobe of a write
reg_rdata      32     each unit drives the read data of its own range, zero
                      elsewhere, at most two register stages after reg_addr
=============  =====  =========================================================

An access on this bus lasts four cycles, and the bridge samples the OR of
the units' read data in the last.
