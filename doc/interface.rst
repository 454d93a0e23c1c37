==============================
Polaris-RXDSP interface
==============================

``rxdsp`` runs on clk_dsp at 711 ps and takes four ADC samples and four
transmit symbols every cycle. It gives the PCS one decoded message symbol a
cycle while a codeword is output, and its registers are reached through a
register port in the asynchronous cfg_clk domain. The arithmetic behind the
data ports is given in Polaris-RXDSP specification (Conventions, Echo
canceller, Equalizer and decisions, Decoder).

Ports
=====

Port budgets count from the mean clk_dsp arrival at the port registers.

=====================  ===  =====  =========  ===========  ==============================
port                   dir  width  edge       clock        budget
=====================  ===  =====  =========  ===========  ==============================
clk_dsp                in   1      south      .            711 ps
cfg_clk                in   1      south      .            10 ns or longer, asynchronous
                                                           to clk_dsp
rst_dsp_n              in   1      south      .            asynchronous, active low
rst_cfg_n              in   1      south      .            asynchronous, active low
adc_data               in   32     west       clk_dsp      input 250 ps
adc_valid              in   1      west       clk_dsp      input 250 ps
tx_sym                 in   8      north      clk_dsp      input 320 ps
pcs_data               out  10     east       clk_dsp      output 280 ps
pcs_valid              out  1      east       clk_dsp      output 280 ps
pcs_cw_start           out  1      east       clk_dsp      output 280 ps
pcs_uncorrectable      out  1      east       clk_dsp      output 280 ps
cfg_req                in   1      south      cfg_clk      input 4.5 ns
cfg_we                 in   1      south      cfg_clk      input 4.5 ns
cfg_addr               in   12     south      cfg_clk      input 4.5 ns
cfg_wdata              in   32     south      cfg_clk      input 4.5 ns
cfg_rdata              out  32     south      cfg_clk      output 4.5 ns
cfg_ack                out  1      south      cfg_clk      output 4.5 ns
scan_en                in   1      south      shift clock  input 3 ns in shift mode
scan_mode              in   1      south      .            static, 0 in function
scan_in                in   16     south      shift clock  input 3 ns in shift mode
scan_out               out  16     south      shift clock  output 3 ns in shift mode
=====================  ===  =====  =========  ===========  ==============================

Every output comes straight from a register. Every input is loaded into a
register before any logic, except ``scan_en`` and ``scan_mode``.

Data ports
==========

``adc_data`` and ``adc_valid`` are loaded at every clk_dsp edge. A cycle with
``adc_valid`` low still carries four symbol positions of the line: its
samples are taken as zero, the equalizer, the decisions and the codeword
assembly advance by four positions, and the cycle's update of the echo
coefficients and its error monitor term are skipped.

``tx_sym`` is loaded at every edge. The echo of a symbol must reach
``adc_data`` at least 16 symbol periods (four cycles) after the symbol is on
``tx_sym``. Echo at shorter lags is not cancelled.

``pcs_valid`` is high for 326 consecutive cycles for every codeword, one
message symbol each, and a codeword is decoded every 450 cycles.
``pcs_cw_start`` marks the first message symbol of a codeword and
``pcs_uncorrectable`` is high with every symbol of an uncorrectable
codeword. The outputs are zero while ``pcs_valid`` is low.

Register port
=============

The register port carries word accesses of 32 bits at 12-bit word addresses
in the cfg_clk domain. All registers live in the clk_dsp domain. The bridge
moves each access across with a four-phase request and acknowledge, and
performs it on the internal register bus (Polaris-RXDSP specification,
Internal interfaces).

Protocol
--------

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and, for a write,
``cfg_wdata``, and holds all four until it has seen ``cfg_ack`` high at a
rising edge of cfg_clk. ``cfg_ack`` is high for exactly one cycle for each
access, and ``cfg_rdata`` holds the read data in that cycle (it is zero in
other cycles and after a write). The host may change the request fields, or
keep ``cfg_req`` high with a new request, from the cycle after ``cfg_ack``.
It must do so by the second edge after the one at which it sees ``cfg_ack``
high, because the bridge samples the port for its next request at that edge.
A request that is still held after its acknowledge is never taken twice
within that time.

The bridge takes a request only when it is idle and the clk_dsp domain is
out of reset (Resets). With ``c`` the first cfg_clk edge that samples
``cfg_req`` high under those conditions, an access runs as follows.

==========  ================================================================
edge        event
==========  ================================================================
``c``       port registers hold the request
``c+1``     request taken, request level raised to the clk_dsp half
``c+4``     ``cfg_ack`` and ``cfg_rdata`` registers loaded
``c+5``     the host sees ``cfg_ack`` high
``c+7``     the port is sampled for the next request
``c+8``     the next request is taken at the earliest
==========  ================================================================

These counts hold at every phase of the two clocks, because the clk_dsp half
needs at most seven clk_dsp cycles (5 ns) from the request level to its
acknowledge level, and at most three from the fall of the request to the
fall of the acknowledge, each less than one cfg_clk cycle. Back-to-back
accesses therefore run every seven cfg_clk cycles. A host must still wait
for ``cfg_ack``, since a clk_dsp reset holds an access back.

In clk_dsp the access lasts four cycles. ``reg_addr`` and ``reg_wdata`` are
stable for all four, ``reg_write`` is high in the first, and the read data
is sampled at the end of the fourth. With ``s`` the first clk_dsp rising
edge after ``c+1``, the clk_dsp half samples the request level at ``s`` and
``s+1`` in its two-flop synchronizer and loads ``reg_write`` at ``s+2``. The
edge ``t`` that samples ``reg_write`` high, at which the specification
places the effect of a write, is therefore ``s+3``. In silicon ``s`` may
fall one clk_dsp cycle later when the request level changes close to a
clk_dsp edge.

Ordering and collisions
-----------------------

* Accesses are performed in the order in which they are acknowledged, and
  back-to-back accesses to one address see each other's effect.
* A register write to an echo accumulator in the same clk_dsp cycle as that
  accumulator's adaptation update wins, and the update is lost. In any other
  cycle both take effect in the order of their cycles.
* A write to WINDOW_DELAY takes effect a fixed number of cycles later
  (Polaris-RXDSP specification, Delay change) and clears that window's four
  accumulators at the same cycle. A write to one of those accumulators that
  lands in the same cycle as the clear is overwritten by the clear.
* The register bank reads coefficients and counters as they stand in the
  clk_dsp cycle of the read. Adaptation may move a coefficient between two
  reads.

Resets
======

Each domain has its own active-low reset. Both edges of each reset pass a
synchronizer in clk_dsp or cfg_clk, so every functional register sees
assertion and release at a timed edge. Both resets must be asserted at
power-up, with cfg_clk running.

``rst_cfg_n`` passes a two-stage synchronizer in cfg_clk. The reset of the
cfg_clk half of the bridge is asserted from the second cfg_clk edge that
samples ``rst_cfg_n`` low and released at the second edge that samples it
high.

``rst_dsp_n`` is sampled in cfg_clk by a four-stage shift register, and the
release level (all of stages 2, 3 and 4 high) is registered once more in
cfg_clk and then passes a two-stage synchronizer in clk_dsp. The shift
register has no reset. The release level falls at the third cfg_clk edge
after ``rst_dsp_n`` falls, and the clk_dsp domain is in reset from the
second clk_dsp edge after that. With T the fifth consecutive cfg_clk rising
edge that samples ``rst_dsp_n`` high, the release level rises at T, the
clk_dsp reset is released by the second clk_dsp rising edge after T, and
edge 0 (Polaris-RXDSP specification, Conventions) is the third. cfg_clk must
run while ``rst_dsp_n`` is low, and ``rst_dsp_n`` must stay low for at least
four cfg_clk cycles. A low pulse that fewer than three consecutive edges
sample may be missed. cfg_clk may stop between accesses while ``rst_dsp_n``
is high.

The registered release level also blocks the bridge. While it is low the
bridge takes no request and gives no acknowledge, so it never acknowledges
while the clk_dsp domain is in reset or about to enter it. An acknowledge
loaded at the edge at which the release level falls is still high in the
cycle in which the clk_dsp reset rises. That access took effect before the
reset.

In scan mode (``scan_mode`` high) both synchronizers are bypassed, and each
reset pin resets its own domain directly. The bridge still takes requests
only while the registered release level is high. The reset flops (the two
synchronizers, the shift register and the release register) are left out of
the scan chains.

Reset of clk_dsp alone
----------------------

The whole data path, the coefficients, the decoder and every register return
to their reset values, and ``pcs_valid`` falls. An access acknowledged before
the reset took effect before it. An access whose request was taken but not
yet acknowledged is performed once after the reset ends and then
acknowledged: the request level stays up through the reset and the clk_dsp
half performs it again with its bus access loaded at edge 0, so ``t = 1``,
and any effect it had before the reset is replaced. A request raised during
the reset waits at the port and is taken at the first cfg_clk edge after T
at the earliest.

Reset of cfg_clk alone
----------------------

The request in flight is abandoned and the data path keeps running. A write
in flight either took effect once or not at all. Either outcome is allowed.
``cfg_ack`` stays low during the reset. With R the second edge that samples
``rst_cfg_n`` high, the bridge samples the port from edge ``R+1`` and takes
a request at ``R+2`` at the earliest, and only once the acknowledge level of
an abandoned access has been seen low at two edges in a row.

Registers
=========

Unmapped addresses read zero, and writes to them are acknowledged and
ignored. Unused bits read zero and are ignored on write, and no writable
field is wider than 18 bits, so cfg_wdata bits 31:18 reach no register.
Fields are unsigned unless stated.

===========  ==================  ====  ===========  ==============================================
address      name                type  reset        content
===========  ==================  ====  ===========  ==============================================
0x000        ID                  RO    0x52584430   identification
0x001        STATUS              RO    0            bit 0 WINDOWS_READY (64 history words written)
0x010        ECHO_CTRL in A0     RW    0x00000050   bit 0 ADAPT_EN, bits 6:4 STEP, bits 11:8
                                                    read 0
0x010        ECHO_CTRL in A1     RW    0x00000F50   as in A0, with bits 11:8 ERR_THRESHOLD
0x011        WINDOW_ENABLE       RW    0x00000FFF   bit w enables window w
0x040 + w    WINDOW_DELAY[w]     RW    78 + 111w    bits 10:0 delay ``d_w`` in symbols, clamped
0x100 + k    DENSE_COEF[k]       RW    0            bits 17:0 accumulator ``A_k``, signed,
                                                    read sign-extended (k < DENSE_TAPS)
0x200+4w+j   WINDOW_COEF[w][j]   RW    0            window accumulator, same format
0x300 + j    FFE_COEF[j]         RW    64 for j=2   bits 7:0 ``F_j``, signed (j = 0..7)
0x308        DFE_TAP             RW    0            bits 7:0 ``H``, signed
0x309        SLICER_LEVEL        RW    64           bits 7:0 ``A``
0x340        MON_CTRL            RW    0            bits 3:0 WINDOW, ``2^(8+WINDOW)`` cycles
0x341        MON_SUM             RO    0            sum of ``emag`` over the last window
0x342        MON_COUNT           RO    0            valid cycles in the last window
0x400        DEC_CTRL in A0      RW    0            bit 0 SLIP (write 1, reads 0), bit 4 reads 0
0x400        DEC_CTRL in A1      RW    0            as in A0, with bit 4 LIMIT15
0x401        DEC_CW_COUNT        RC    0            codewords output, 32 bits, saturating at
                                                    0xFFFFFFFF
0x402        DEC_CORR_COUNT      RC    0            symbols corrected, 32 bits, saturating at
                                                    0xFFFFFFFF
0x403        DEC_UNCORR_COUNT    RC    0            uncorrectable codewords, 32 bits, saturating
                                                    at 0xFFFFFFFF
0x420        PARITY_STATUS       W1C   0            bits 11:0 window history, bits 15:12
                                                    codeword buffers, sticky
0x421        PARITY_INJECT       RW    0            bit 0 inverts the address parity of history
                                                    writes, bit 1 inverts the parity of codeword
                                                    buffer writes
===========  ==================  ====  ===========  ==============================================

RC registers are cleared by a write of any value. PARITY_INJECT exists to
test the parity checks in the field. It loads at the edge ``t`` that samples
the write. A parity pulse sets its PARITY_STATUS bit at the next edge
(``m-3`` for a window, ``D_b + 908 + 6w`` for a buffer, with ``m`` and
``D_b`` as in Polaris-RXDSP specification, Memories). A write of 1 clears a
W1C bit at ``t``, except a bit that a pulse sets at that same edge.

STATUS, MON_SUM, MON_COUNT, PARITY_STATUS and the DEC_*_COUNT counters are
read as they stand after edge ``t+1``, where ``t`` is the first clk_dsp edge
that samples ``reg_addr``.

Fields of the respin A1
-----------------------

The respin A1 adds two fields (Polaris-RXDSP specification, Respin A1). At
their reset values A1 behaves as A0 at every port, and only ECHO_CTRL reads
differently.

=============  ===============  =====  =====  ==========================================
field          bits             A0     A1     behaviour in A1
=============  ===============  =====  =====  ==========================================
ERR_THRESHOLD  ECHO_CTRL[11:8]  0      0xF    the adaptation update of a cycle is skipped
                                              when ``floor(emag / 16)`` of its adapting
                                              sample exceeds ERR_THRESHOLD
LIMIT15        DEC_CTRL[4]      0      0      while set, a codeword of locator degree 16
                                              or 17 is uncorrectable
=============  ===============  =====  =====  ==========================================

The A0 and A1 columns give the reset value, which is also what A0 reads
at all times. An update is skipped only when the upper four bits of the
8-bit error magnitude are greater than ERR_THRESHOLD, not when they are
equal, so 0xF never skips and 0 skips every update whose error magnitude is
16 or more. A0 ignores the field on write, so software that runs on both
writes 0xF there unless it means to set a threshold. A write of DEC_CTRL
with bit 0 clear sets or clears LIMIT15 without a slip.

A write of ERR_THRESHOLD judges whole cycles: every update is judged against
either the old or the new value (Polaris-RXDSP specification, Echo
canceller, Registers). LIMIT15 is applied as each codeword is output, not
when it is received, so a codeword already in the decoder at the write is
judged by the new value. A write during the output of a codeword of degree
16 or 17 that is correctable while the bit is clear splits that codeword.
Its symbols output after the write leave uncorrected with
``pcs_uncorrectable`` high while the bit is set, and corrected with the flag
low while it is clear, so a clear resumes the corrections at once for the
error positions still ahead (Polaris-RXDSP specification, Decoder, Output).
A write between two outputs takes effect from the next codeword.
