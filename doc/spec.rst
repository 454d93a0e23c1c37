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

The dense canceller's length ``DENSE_TAPS`` is set to 24 in this design,
the low end of its accepted range of 24 to 112 (Size, below). Every figure
below that depends on it is given for 24.

The ports and registers, and the behaviour seen at them, are given in
Polaris-RXDSP interface.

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
* (A1 only) the upper four bits of the error magnitude do not exceed
  ECHO_CTRL.ERR_THRESHOLD, that is ``floor(emag[4n] / 16) <= ERR_THRESHOLD``.

An enabled update moves dense tap ``k`` for every ``k`` with
``k mod 8 = n mod 8``, and window tap ``j`` of every window that is ready and
enabled, for ``j = n mod 4``. With ``g`` the sign bit of the slicer error
(1 when ``e[4n] < 0``) and ``q`` the sign bit of the symbol at that tap's lag
(``s[4n-16-k]`` or ``s[4n-d_w-j]``)::

    A <- sat_18( A + step )   when g != q
    A <- sat_18( A - step )   when g == q

with ``step = 2^ECHO_CTRL.STEP`` accumulator LSBs. A register write to an
accumulator in the same cycle as its update wins, and the update is lost.

The update of cycle ``n`` lands in the accumulators at edge ``n+8`` and uses
STEP as it stands after edge ``n+6`` and ADAPT_EN as it stands after edge
``n+4``. In A1 it is judged against ERR_THRESHOLD
as it stands after edge ``n+5``. The token counts edges from edge 0, so the
taps that move at edge ``n+8`` are fixed by ``n`` alone, whatever the ADC or
the register bus did. For a window, ``q`` is the sign of the symbol that the
window multiplied for sample ``4n``, so it is taken with the delay that served
the samples of edge ``n``. A window adapts in cycle ``n`` only if it takes
part in the samples of edge ``n`` (window history below).

Stage timing
------------

All edges are counted from edge 0 as in the conventions above.

=========================================================  ===============
event                                                      edge
=========================================================  ===============
``tx_sym`` loads ``s[4n]`` to ``s[4n+3]``                  ``n``
ADC capture register holds ``x[4n]`` to ``x[4n+3]``        ``n``
accumulators used in ``E`` of the samples of edge ``m``    after ``m-4``
sum register holds ``E`` of the samples of edge ``m``      ``m``
``residual`` holds ``r`` of the samples of edge ``m``      ``m+1``
``err_negative`` and ``update_enable`` of cycle ``n``      ``n+6``
error sign and token broadcast (stage 7) of cycle ``n``    ``n+7``
update of cycle ``n`` in the accumulators                  ``n+8``
=========================================================  ===============

Registers
---------

Every register of the canceller loads one edge after the edge that samples
``reg_write`` high. A write strobed at edge ``t`` is in the register at edge
``t+1``, and an update of that accumulator due at edge ``t+1`` is lost. Only ``reg_wdata[17:0]`` is
written to an accumulator. A read takes the register as it stood before
edge ``t+1``, where ``t`` is the first edge that samples ``reg_addr``, and
``reg_rdata`` holds that value from edge ``t+2`` while ``reg_addr`` stays. Dense addresses at or above
``0x100+N``, and every address outside the unit's ranges, read 0 and ignore
writes. ECHO_CTRL bits 11:8 read 0 in A0.

In A1 those bits hold ERR_THRESHOLD, which resets to 0xF and, like every
register of the unit, is in the register at edge ``t+1``. The first update
judged against the new value is that of cycle ``t-4``, whose enable loads at
edge ``t+2`` and which lands at edge ``t+4``. Earlier cycles keep the old
value. Each cycle is judged once, at one edge, so a write never splits an
update. A skipped update changes no accumulator, the decisions and the error
monitor are not affected, and ``emag[4n]`` of that cycle still counts in
MON_SUM. At 0xF no update is ever skipped, because ``emag[4n]`` is at most
255.

Equalizer and decisions
=======================

Feed-forward equalizer
----------------------

Eight taps, two pre-cursors, the main tap and five post-cursors, with 8-bit
signed coefficients ``F_0`` to ``F_7`` (1.0 is 64, reset values
``F_2 = 64``, others 0)::

    y[i] = sat_10( floor( sum_{j=0}^{7} F_j * r[i+2-j] / 64 ) )

Residuals before sample 0 are zero, because the residual register and the
equalizer's own history reset to zero. Each cycle the equalizer forms the
four outputs ``y[4n-2]`` to ``y[4n+1]`` from the residuals of edges ``n``,
``n-1`` and ``n-2``. Each coefficient is stored with its four radix-4
digits, which are decoded from the write data when the coefficient is
written. In stage 2 every product is formed as four partial products of its
residual, and the 32 partial products of an output, with one row of sign
corrections for each tap, are compressed to four rows in a carry-save tree.
The four rows are registered with no carry-propagate add. Stage 3 adds
them, shifts right by six and saturates. The products are exact (18 bits)
and so is the sum (21 bits).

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

``d[-1]`` is code 00. The first block after reset holds positions -2 and -1,
which carry no sample, and the hardware forces the decision of position -1
to code 00 whatever ``y[-1]`` is. ``d[-2]`` is not defined and reaches no
output.

The hardware decides four symbols a cycle through a select chain. Each
symbol is sliced for all four possible previous decisions, by comparing
``y[i]`` with ``H*lev(p) - 2A``, ``H*lev(p)`` and ``H*lev(p) + 2A`` for each
previous code ``p``. The previous symbol's decision then selects one of the
four results, starting from the last decision of the previous block. The
products ``H*lev(p)``, ``A*lev(d)`` and the twelve thresholds are
registered from ``H`` and ``A`` in two steps, so the chain holds only the
compares and four selects.

The slicer error is formed for the adapting sample ``4n`` only. Its sign bit
(1 when ``e[4n] < 0``) is ``err_negative`` and its magnitude ``emag[4n]``
feeds the error monitor and, in A1, the threshold compare.

Register timing
---------------

FFE_COEF, DFE_TAP and SLICER_LEVEL load at the edge ``t`` that samples
``reg_write`` high. The settings are not tied to samples. A value written at
edge ``t`` is used for the outputs ``y[4n-2]`` to ``y[4n+1]``, the decisions
``d[4n-2]`` to ``d[4n+1]`` and the error ``e[4n]`` of every block
``n >= t-1``, and the old value for every earlier block.

A read returns the register as it stood before the first edge that samples
``reg_addr``, from the next edge on.

Error monitor
-------------

The monitor adds ``emag[4n]`` of every cycle with ``adc_valid`` high over a
window of ``W = 2^(8+MON_CTRL.WINDOW)`` cycles. Cycle ``c`` ends a window
when ``c+1`` is a multiple of ``W``, with WINDOW as it stands after edge
``c+5``. MON_CTRL loads at the edge ``t`` that samples the write.
At the end of each window the sum and the count of valid cycles are
copied to MON_SUM and MON_COUNT and the accumulation restarts. The windows
start at edge 0, so the first holds cycles 0 to ``W-1`` and its totals are
in MON_SUM and MON_COUNT from edge ``W+5``. A change of WINDOW ends the
running window at the next cycle that the new size ends, and that window
covers every cycle since the previous end. MON_SUM has 31 bits and
MON_COUNT 24, enough for the longest window (``2^23`` cycles).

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

Block ``b`` is the four decisions of positions ``4b`` to ``4b+3`` (position
``4b`` in bits 1:0 of ``decision``), and ``D_b`` is the edge at which the
decoder's input register loads it. The first block with ``decision_valid``
high is block 0. The decoder times everything from ``D_b``, so the fixed
distance from the ADC capture to ``D_b`` belongs to the top level.

A slip is counted one edge after the edge that samples its write. The
positions that slips add are dropped at a codeword boundary and belong to no
codeword. With ``B`` the first position after a codeword (0 after reset),
the decoder drops
``min(pending, 4)`` positions in the cycle after ``D_m`` for
``m = floor((B-1)/4) + 1`` (``m = 0`` after reset), and again in each later
cycle while slips are pending, and the next codeword starts behind them.
A slip counted at edge ``D_m`` or earlier, or while positions are still being
dropped (up to the edge that ends the last cycle of drops), moves that
boundary, and a later one moves the next. Where no decision of the next
codeword is held at that edge (``B`` a multiple of four, and every drop so
far of four positions), the cycle after it assembles nothing, so a slip
counted one edge later still moves the boundary. The count of pending slips
is kept modulo 1800, as the boundary is.

Slip writes must be at least two cycles apart, which the four-cycle bus
access always gives. No symbol is assembled while positions are dropped, so
the gearbox holds up to 13 decisions: three left at the boundary, then
three more in each of two cycles that drop fewer than four. Writes on
consecutive cycles could lengthen such a run without bound and lose
decisions.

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

The locator degree is the register length ``L`` at the end of
Berlekamp-Massey over the 34 syndromes. It equals the degree of
``Lambda(x)`` in every correctable codeword, and where the leading
coefficient vanishes the codeword fails the root count. Roots are only
counted when ``L`` is within the limit. The root count is the number of
positions ``k`` in 0 to 359 (the coefficient of ``x^(359-k)``) with
``Lambda(alpha^-(359-k)) = 0``. With ``X = alpha^(359-k)`` the error value
is ``Omega(X^-1) / (X^-1 Lambda'(X^-1))``, where
``Omega(x) = S(x) Lambda(x) mod x^34`` and ``S(x) = sum S_j x^j``, and it is
added to the symbol of its position. Errors in parity positions count as
corrected symbols, although only message symbols leave the decoder.

Output
------

For every codeword received, the 326 message symbols leave on ``pcs_data``
on 326 consecutive cycles with ``pcs_valid`` high. ``pcs_cw_start`` is high
with the first. ``pcs_uncorrectable`` is high with every symbol of an
uncorrectable codeword. A codeword arrives every 450 cycles, so the payload
is 326 x 10 bits every 450 cycles, 10.19 Gb/s at 711 ps.

The latency is fixed. When block ``b`` holds the last position of a
codeword, its first message symbol is loaded into ``pcs_data`` at edge
``D_b + 908`` and symbol ``k`` at ``D_b + 908 + k``. The decoding stages
start at fixed edges after the codeword, each 450 cycles after the one
before, so a slip lengthens only the gap between two codewords.

================  ===============  ======  ===================================
stage             first edge       cycles  work
================  ===============  ======  ===================================
write             its first block  450     gearbox, syndromes, buffer write
key equation      ``D_b + 3``      205     Berlekamp-Massey and ``Omega(x)``
Chien and Forney  ``D_b + 453``    368     root search and error values
read-out          ``D_b + 903``    332     buffer read and correction
================  ===============  ======  ===================================

The key equation takes 34 iterations of four cycles and 17 more steps of
four cycles for ``Omega(x)``, with one general multiplier per coefficient.
Both operands of every multiplier are registers, loaded one edge before the
phase that uses them. Chien and Forney take one position per cycle,
and each error value passes a five-stage inversion of ``x Lambda'(x)`` by
the addition chain 1, 3, 15, 255, 511, 1022.

Counters (DEC_CW_COUNT, DEC_CORR_COUNT, DEC_UNCORR_COUNT) count codewords
output, symbols corrected in correctable codewords (the locator degree), and
uncorrectable codewords.

================  ==================================================
register          counts at the edge that loads ``pcs_cw_start``
================  ==================================================
DEC_CW_COUNT      one for every codeword
DEC_CORR_COUNT    the locator degree of a correctable codeword
DEC_UNCORR_COUNT  one for an uncorrectable codeword
================  ==================================================

A write of any value to a counter clears it one edge after the edge that
samples the write, and a count due at that edge is lost. The counters'
width, saturation and read edge are given in Polaris-RXDSP interface,
Registers. DEC_CTRL reads 0 in A0, and its bit 4 reads back through a kept
gate so that the A1 limit can join there.

The decision that a codeword is correctable passes one kept AND gate whose
second input is tied high in A0. Its output alone sets
``pcs_uncorrectable``, lets the read-out apply the error values, and picks
the counter. A1 drives that input with ``not (LIMIT15 and L[4])`` from the
registered locator degree, which the corrected-symbol count also uses.

In A1, LIMIT15 loads at the edge ``t`` that samples the write of DEC_CTRL
and reads back as bit 4. Degrees above 17 are uncorrectable already, so
with the bit set the codewords of degree 16 and 17 become uncorrectable and
the limit is 15. The limit acts at the read-out, not when the codeword is
received or decoded. The symbols loaded into ``pcs_data`` from edge ``t+1``
on, with their flag and their correction, use the new value, and so does a
count at an edge from ``t+1`` on that loads ``pcs_cw_start``.

A write that changes LIMIT15 while a codeword of degree 16 or 17 is being
output splits that codeword. It is counted by the value at its
``pcs_cw_start``, and its symbols loaded from edge ``t+1`` on carry the new
flag. While the bit is set they leave uncorrected with ``pcs_uncorrectable``
high, and while it is clear they are corrected at their error positions with
the flag low. When the write clears the bit, the corrections therefore
resume at once for the error positions still ahead, and the error positions
that passed while the bit was set have left uncorrected with the flag high,
so every error that leaves uncorrected carries the flag. Errors in the
parity symbols (positions 326 to 359) are never output, so a split does not
reach them. They count in the locator degree and the roots as in any
codeword. Codewords of other degrees, and those that fail the root count,
are not affected.

Respin A1
=========

A1 is A0 with two register fields added by metal changes to the routed A0
database. Each change drives input ``b`` of a kept AND gate that is tied in
A0, and each is built from spare cells, so the RTL of A1 is the frozen RTL
with one patch for each change (folder ``eco``).

=============  ===============  =====  ===========================================  ==============
field          bits             reset  kept gate and its input ``b`` in A1          first effect
=============  ===============  =====  ===========================================  ==============
ERR_THRESHOLD  ECHO_CTRL[11:8]  0xF    ``u_dfe.u_update_gate``,                     cycle ``t-4``,
                                       ``emag[4n][7:4] <= ERR_THRESHOLD``           edge ``t+2``
LIMIT15        DEC_CTRL[4]      0      ``u_decoder.u_readout.u_correctable_gate``,  outputs loaded
                                       ``not (LIMIT15 and L[4])``                   at ``t+1``
=============  ===============  =====  ===========================================  ==============

Here ``t`` is the edge that samples the register write (Echo canceller,
Registers, and Decoder, Output). ERR_THRESHOLD is held in
``u_echo.err_threshold`` and reaches the DFE through the top level,
LIMIT15 in ``u_decoder.limit15``. Both read back through the kept gates
``u_echo.g_threshold[0..3].u_eco_threshold`` and
``u_decoder.u_limit_readback``.

At the reset values A1 is A0 bit for bit at every output. Only the read of
ECHO_CTRL differs, with bits 11:8 at 0xF.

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
2, 3    FFE partial products compressed to four rows, FFE sum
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

The decoder takes decisions in natural blocks. The block of positions
``4n`` to ``4n+3`` joins the upper half of DFE block ``n`` and the lower half
of block ``n+1`` in one more register.

==================================================================  ========
register holds                                                      edge
==================================================================  ========
``x[4n]`` to ``x[4n+3]`` (stage 0)                                  ``n``
``r[4n]`` to ``r[4n+3]`` (stage 1)                                  ``n+1``
carry-save rows of ``y[4n-2]`` to ``y[4n+1]`` (stage 2)             ``n+2``
``y[4n-2]`` to ``y[4n+1]`` (stage 3)                                ``n+3``
``d[4n-2]`` to ``d[4n+1]`` (stage 4)                                ``n+4``
sign of ``e[4n]``, ``emag[4n]``, raw update enable (stage 5)        ``n+5``
``err_negative`` and ``update_enable`` of cycle ``n`` (stage 6)     ``n+6``
monitor sum including cycle ``n``                                   ``n+6``
``d[4n]`` to ``d[4n+3]`` on the decoder's input                     ``n+6``
==================================================================  ========

``decision_valid`` is high from edge 6, with the block of positions 0 to 3,
and stays high until the next reset. The decoder's input register loads
block ``b`` at edge ``D_b = b+7``.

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

Every cycle both macros of a window present a read address, and the
macros' outputs serve every cycle. Their read data go straight into
registers. A macro's read clock runs only at the edge that presents a new
address, and its write clock only at a write (Register-file clocks, below). A read whose symbol or address parity fails sets that
window's sticky bit in PARITY_STATUS while the window is ready. Parity never
stops the data path.

The delay ``d_w`` is limited to ``[D_MIN, D_MAX]``: ``D_MIN`` is the larger
of ``16+N`` and the shortest lag that the history path can serve (so no
window reads a word before it is written), and ``D_MAX`` is the longest lag
whose words are never the one written in the same cycle. A written value
outside the range is clamped to it. A change of ``d_w`` clears that window's
four accumulators and takes effect at a fixed number of cycles after the
write (Delay change, below).

Write and read timing
^^^^^^^^^^^^^^^^^^^^^

Word ``m`` is complete when edge ``5m+4`` has loaded its last four symbols.
It is registered at edge ``5m+5`` and travels on one write bus with a
pipeline register every three window tiles, so each group of three windows
writes it one edge after the group before.

=========  ====================
windows    word ``m`` written at
=========  ====================
0 to 2     edge ``5m+6``
3 to 5     edge ``5m+7``
6 to 8     edge ``5m+8``
9 to 11    edge ``5m+9``
=========  ====================

For the samples of edge ``m`` a window needs symbols ``4m-d-3`` to
``4m-d+3``. It reads both macros at edge ``m-6``, which returns word
``m1 = floor((4m-d-3)/20)`` and word ``m1+1``, one from each macro, and the
seven symbols are selected from the pair. Both words, including the one
that the seven symbols may not reach, must be written in the last group
before the read, and word ``m1+64`` must not yet be written in the first
group::

    5*(m1+1) + 9 < m-6        (D_MIN)
    5*(m1+64) + 6 > m-6       (D_MAX)

The first holds for every ``m`` when ``d >= 81 - ((-(d+3)) mod 4)``, which
gives 78, and the second when ``d <= 1321 - 16 - ((-(d+3)) mod 4)``, which
gives 1305. So no window ever reads an address in the cycle it is written.

=========  ===========================  ========  ========
limit      value                        N = 24    N = 96
=========  ===========================  ========  ========
D_MIN      ``max(16+N, 78)``            78        112
D_MAX      1305                         1305      1305
=========  ===========================  ========  ========

At 24 dense taps the dense span ends at lag 39, so lags 40 to 77 have no
tap: echo there is not cancelled. The history path's latency sets the 78,
and only a longer dense span (DENSE_TAPS of 62 or more) would close the gap,
which the block's size rules out (Size). The transmit DSP and the AFE must
keep the near-end echo between lags 40 and 77 small enough for the link
budget.

The pair holds 64 words of 20 symbols, 1280 symbols or 320 cycles, which is
227.5 ns at 711 ps, the 228 ns above. The longest lag that a window serves
is ``D_MAX+3 = 1308`` symbols (232.5 ns). It is longer than the stored span
because a word is read until its address is written again, and the samples
that use such a read arrive six cycles after it.

WINDOW_DELAY takes ``reg_wdata[10:0]`` as an unsigned number, and the clamp
acts on that value. The reset values spread the windows over the range, with
``d_w = D_MIN + w * floor((D_MAX-D_MIN)/11)``.

========  ========  ========
window    N = 24    N = 96
========  ========  ========
0         78        112
1         189       220
2         300       328
3         411       436
4         522       544
5         633       652
6         744       760
7         855       868
8         966       976
9         1077      1084
10        1188      1192
11        1299      1300
========  ========  ========

Readiness
^^^^^^^^^

Word 63 is written to the last group at edge 324, and ``windows_ready`` is
high from that edge on. Until then the macros hold words from before the
reset or none. A window takes part in the samples of edge ``m`` when
``m >= 332`` and its WINDOW_ENABLE bit is set as it stands after edge
``m-8``. Taking part means that it adds its four products to ``E`` of those
samples and that it adapts in cycle ``m``. A window that does not take part
adds exactly zero. The parity check of the read for those samples depends on
``m >= 332`` alone, not on WINDOW_ENABLE.

Delay change
^^^^^^^^^^^^

A write to WINDOW_DELAY[w] loads the register at edge ``t``, one edge after
the edge that samples ``reg_write``, even when the value does not change.
The samples of edges ``t+11`` and later use the new delay. The window's four
accumulators are held at zero at every edge from ``t+1`` to ``t+18``, so the
last update made with the old delay (cycle ``t+10``, due at edge ``t+18``)
is lost, and so are register writes that land in that span. The first
update with the new delay lands at edge ``t+19``.

Parity
^^^^^^

Both words of every read are checked. The check compares bits 40 to 44 with
the parity of their symbol bytes and bit 45 with the parity of the address
that was read. ``history_parity_invert`` is sampled at edge ``5m+5``, where
it inverts bit 45 of word ``m``. The result for the read that serves the
samples of edge ``m`` is a one-cycle pulse on that window's
``window_parity_error`` bit after edge ``m-4``, only when ``m >= 332``.

Codeword buffers
----------------

Four fakeregfile_64x64 hold codewords during decoding. A word holds six
symbols (60 bits) and four parity bits (bit ``60+b`` is the even parity of
bits ``15b+14`` to ``15b``). A codeword takes 60 words. The buffers rotate
through write, key equation, Chien and Forney, and read-out, only on whole
codewords, so read-out and writing never share a buffer.

Codeword ``n`` after reset is written to buffer ``n mod 4``. Word ``w`` at
address ``w`` holds symbols ``6w`` to ``6w+5`` of the codeword in send
order, symbol ``6w`` in bits 9:0. The buffer stays with its codeword for
the three stages that follow the write, so it is written again four
codewords later, after its read-out has ended.

The word is registered one edge after its sixth symbol leaves the gearbox
and written at the next edge. The gearbox gives a symbol in the cycle after
``D_b`` of the block that holds its last position, so the word is written at
``D_b + 3``. After dropped positions the first few symbols of a codeword can
be one cycle later. ``buffer_parity_invert`` is sampled at the edge that
registers the word (``D_b + 2``) and then inverts all four parity bits.

The read-out reads words 0 to 54, the 326 message symbols, one word every
six cycles. A read is issued from registers, the macro's read data go
straight into one register per macro, and the parity check follows that
register. For a codeword whose last position is in block ``b``, word ``w``
is read at edge ``D_b + 905 + 6w`` and a failed check gives a one-cycle
pulse on ``buffer_parity_error[n mod 4]`` from edge ``D_b + 907 + 6w``.
Parity never stops the data path.

Both macro types sit behind wrappers (``rxdsp_rf32x46``, ``rxdsp_rf64x64``)
whose simulation model is the project's own, because the kit's model has
the wrong ports and ORs writes. Write masks are tied to all ones.

Register-file clocks
--------------------

Each register file has two clock gates in its wrapper, one on ``wclk`` and
one on ``rclk``, with ``SE`` on ``scan_en``. In shift mode both clocks run
at every edge. Each enable is a register beside its gate. The read and
write ports, the registers and every port trace are those of free-running
file clocks.

======================  ===============================  ======================================
file                    write clock runs at              read clock runs at
======================  ===============================  ======================================
window, even and odd    the edge that writes the file    the edge that presents a new address
codeword buffer         the edge that writes the file    the edge with ``ren_in`` high
======================  ===============================  ======================================

A window file's write enable is registered one edge ahead from the values
that the write bus takes at the coming edge, and its read enable from the
read address that the coming edge loads, compared with the present one. A
delay change and the end of a reset reach a file only as a new address.

A codeword buffer's gates take the file's own ``wen_in`` and ``ren_in``.
A file with ``ren_in`` low keeps its output, and one with ``wen_in`` low
keeps its words, so the gated buffer matches free clocks at every edge,
whatever the rotation of codewords through the buffers.

A window file keeps its output between two reads, and the window uses that
output at every edge, so the held word must be the word that a read at that
edge would return. A file's address stays for ten cycles, or longer across
a delay change, and every read with that address serves samples of some
edge ``m`` from word ``m1`` or ``m1+1``. The ``D_MIN`` bound puts both words
in the macros before the read at ``m-6``, and the ``D_MAX`` bound keeps word
``m1+64``, which would overwrite the address, out of the first group until
after that read (Write and read timing). Both bounds hold at every edge of
the span, so no write reaches the address while it is held, and the held
word equals the word of an ungated read for every delay in
``[D_MIN, D_MAX]``, the smallest and largest included.

Across a delay change the address at the first edge of the new delay is
compared like any other. If it differs, the file reads. If it is the same,
the word held is still the word stored there, because the old delay's
bounds kept that address from being written up to the change, and the new
delay's bounds hold from the change on. The 64 words of a pair span more
than the 62 words between ``D_MIN`` and ``D_MAX``, so the old and the new
delay cannot need two different words at one address.

A reset of the clk_dsp domain restarts the history counters, which moves
every read address, and a window checks and uses no read data until word
63 has been written after the reset (Readiness), by which time every held
word was read after the reset. A reset of the cfg_clk domain does not reach
the windows or the files.

The window checks the argument in every simulation with an assertion that
fails when a write reaches a file's held address while the window is
ready. The window's own testbench compares a window with gated files and
one with free-running file clocks at both delay limits, across delay
changes and across a reset in mid-traffic, and drives a delay beyond
``D_MAX`` to see the assertion fail.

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
                      elsewhere, at most three register stages after reg_addr
=============  =====  =========================================================

An access on this bus lasts four cycles. With ``reg_addr`` loaded at edge
``a``, the bridge samples the OR of the units' read data at edge ``a+4``, so
a unit may take three register stages (edges ``a+1`` to ``a+3``). The echo
unit takes all three, since its accumulators are spread over the die.

Size
====

The plan put the block at about 85,000 placed cells with 96 dense taps. The
first synthesis of the full RTL at the slow corner gave these counts, with
registers kept as written (run record "First synthesis and the dense
canceller's length").

==========  ===========  =========  ===========  ====
DENSE_TAPS  cells        registers  area (um2)   run
==========  ===========  =========  ===========  ====
24          86,621       13,540     15,389       .
48          101,247      14,701     17,329       .
96          127,599      17,023     21,017       Y1
==========  ===========  =========  ===========  ====

A dense tap costs about 600 cells, and the rest of the block (twelve
windows, decoder, equalizer and control) about 72,000. Even at 24 taps the
placed design, with scan, spares and timing repair, lands above 85,000, so
DENSE_TAPS is 24 and the planned size is corrected to about 120,000 placed
cells. The routed layout of run R4 (commit 530c631) has 122,564 standard
cells without taps and macros, with the FAx1 full adder barred for speed
(run Y2). The sign-off command is stated to fit about 110,000 synthesized
cells in one level on ASAP7. The 24-tap design synthesized to 111,155 cells
in run SO5, and the 96-tap design to 171,469 in run P1. Function was neither
cut nor padded to reach a size.

Outline at RTL freeze
---------------------

The RTL is frozen at commit a9b86ca. A 1.6:1 core at 60% starting
utilization of its measured cells (16,460 um2 with scan flops counted) and
macros (3,388 um2) gives a core of 230.094 x 144.180 um and, with a
2.16 um margin, a die of 234.414 x 148.500 um (34,810 um2). That outline
is now fixed.

One change came after the freeze, in release 1.1: the write and read clock
gates of every register file (Register-file clocks), at commit dda1059. Its
reason is release 1.0's power table, in which the 24 window files drew 214
of the block's 301 mW from clocks that ran at every edge. Ports, registers
and every port trace are unchanged, the outline stays as fixed, and the A1
patches apply to the changed RTL with their context unchanged.
