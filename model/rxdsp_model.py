"""Bit-exact model of Polaris-RXDSP at its ports, in the edge numbering of the specification.

A0 by default, the respin A1 where a1 is set.
"""

from dataclasses import dataclass, field

import numpy as np

FIELD_POLY = 0x409
FIELD_SIZE = 1024
CODE_LENGTH = 360
MESSAGE_LENGTH = 326
PARITY_LENGTH = 34
CORRECTION_LIMIT = 17
LIMIT15_CORRECTION_LIMIT = 15
POSITIONS_PER_CODEWORD = 1800
CYCLES_PER_CODEWORD = 450
WINDOWS = 12
WINDOW_TAPS = 4
COEF_DELAY = 12
ACC_MIN = -(1 << 17)
ACC_MAX = (1 << 17) - 1

GRAY_LEVEL = {0: -3, 1: -1, 3: 1, 2: 3}
LEVEL_OF_CODE = np.array([-3, -1, 3, 1], dtype=np.int64)

ID_VALUE = 0x52584430


# galois field

EXP = [0] * (2 * FIELD_SIZE)
LOG = [0] * FIELD_SIZE


def _build_tables():
    value = 1
    for power in range(FIELD_SIZE - 1):
        EXP[power] = value
        LOG[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= FIELD_POLY
    if value != 1:
        raise RuntimeError("field polynomial is not primitive")
    for power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
        EXP[power] = EXP[power - (FIELD_SIZE - 1)]


_build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return EXP[(FIELD_SIZE - 1) - LOG[a]]


def gf_pow_alpha(power):
    return EXP[power % (FIELD_SIZE - 1)]


def poly_eval(coefs_low_first, x):
    result = 0
    for coef in reversed(coefs_low_first):
        result = gf_mul(result, x) ^ coef
    return result


def _generator_poly():
    poly = [1]
    for root_power in range(PARITY_LENGTH):
        root = gf_pow_alpha(root_power)
        product = [0] * (len(poly) + 1)
        for index, coef in enumerate(poly):
            product[index + 1] ^= coef
            product[index] ^= gf_mul(coef, root)
        poly = product
    return poly


GENERATOR = _generator_poly()


# reed-solomon code

def rs_encode(message):
    """Codeword in line order (x^359 first) for 326 message symbols."""
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must hold 326 symbols")
    remainder = [0] * PARITY_LENGTH
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY_LENGTH):
                remainder[index] ^= gf_mul(feedback, GENERATOR[PARITY_LENGTH - 1 - index])
    return list(message) + remainder


def rs_syndromes(word):
    syndromes = []
    for power in range(PARITY_LENGTH):
        root = gf_pow_alpha(power)
        value = 0
        for symbol in word:
            value = gf_mul(value, root) ^ symbol
        syndromes.append(value)
    return syndromes


def berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(len(syndromes)):
        discrepancy = syndromes[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf_mul(locator[index], syndromes[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        update = [0] * shift + [gf_mul(scale, coef) for coef in previous]
        updated = [
            (locator[index] if index < len(locator) else 0) ^ (update[index] if index < len(update) else 0)
            for index in range(max(len(locator), len(update)))
        ]
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


@dataclass
class DecodeResult:
    word: list
    uncorrectable: bool
    degree: int
    error_positions: list
    # true when the register length of the key equation and the degree of
    # its polynomial would judge this word differently
    degree_ambiguous: bool = False


def rs_decode(word, limit=CORRECTION_LIMIT):
    """Decode one received word in line order."""
    syndromes = rs_syndromes(word)
    if not any(syndromes):
        return DecodeResult(list(word), False, 0, [])
    locator, length = berlekamp_massey(syndromes)
    degree = len(locator) - 1

    roots = []
    for power in range(CODE_LENGTH):
        if poly_eval(locator, gf_pow_alpha(-power)) == 0:
            roots.append(power)

    def judged(deg):
        return deg > limit or len(roots) != deg

    uncorrectable = judged(length)
    ambiguous = judged(length) != judged(degree)
    if uncorrectable:
        return DecodeResult(list(word), True, length, [], ambiguous)

    evaluator = [0] * PARITY_LENGTH
    for i, syndrome in enumerate(syndromes):
        for j, coef in enumerate(locator):
            if i + j < PARITY_LENGTH:
                evaluator[i + j] ^= gf_mul(syndrome, coef)
    derivative = [locator[index] if index % 2 == 1 else 0 for index in range(1, len(locator))]

    corrected = list(word)
    for power in roots:
        location = gf_pow_alpha(power)
        inverse = gf_pow_alpha(-power)
        numerator = gf_mul(location, poly_eval(evaluator, inverse))
        denominator = poly_eval(derivative, inverse)
        value = gf_mul(numerator, gf_inv(denominator))
        corrected[CODE_LENGTH - 1 - power] ^= value
    return DecodeResult(corrected, False, length, sorted(CODE_LENGTH - 1 - p for p in roots), ambiguous)


# symbol mapping

def symbol_to_codes(symbol):
    return [(symbol >> (8 - 2 * index)) & 3 for index in range(5)]


def codes_to_symbol(codes):
    value = 0
    for code in codes:
        value = (value << 2) | int(code)
    return value


def word_to_codes(word):
    codes = []
    for symbol in word:
        codes.extend(symbol_to_codes(symbol))
    return codes


# arithmetic helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def slice_symbol(z, level):
    if z < -2 * level:
        return 0
    if z < 0:
        return 1
    if z < 2 * level:
        return 3
    return 2


# registers

@dataclass
class Settings:
    adapt_enable: int = 0
    step: int = 5
    window_enable: int = 0xFFF
    delays: list = None
    ffe: list = field(default_factory=lambda: [0, 0, 64, 0, 0, 0, 0, 0])
    dfe: int = 0
    slicer: int = 64
    monitor_window: int = 0
    parity_inject: int = 0
    err_threshold: int = 15


@dataclass
class Geometry:
    """Sizes that the RTL fixes and the documents state."""
    dense_taps: int = 24
    history_delay_min: int = 78
    delay_max: int = 1305
    # first edge whose samples the windows take part in
    ready_edge: int = 332

    @property
    def delay_min(self):
        return max(16 + self.dense_taps, self.history_delay_min)

    def clamp_delay(self, value):
        value &= 0x7FF
        return min(max(value, self.delay_min), self.delay_max)

    def reset_delays(self):
        spacing = (self.delay_max - self.delay_min) // (WINDOWS - 1)
        return [self.delay_min + window * spacing for window in range(WINDOWS)]


def register_mask(address, geometry, a1=False):
    """Read mask of the stored bits of a register, or None when unmapped."""
    if address == 0x010:
        return 0xF71 if a1 else 0x71
    if address == 0x400 and a1:
        return 0x10
    if address == 0x011:
        return 0xFFF
    if 0x040 <= address < 0x040 + WINDOWS:
        return 0x7FF
    if 0x100 <= address < 0x100 + geometry.dense_taps:
        return 0x3FFFF
    if 0x200 <= address < 0x200 + WINDOWS * WINDOW_TAPS:
        return 0x3FFFF
    if 0x300 <= address <= 0x309:
        return 0xFF
    if address == 0x340:
        return 0xF
    if address == 0x421:
        return 0x3
    return None


def is_mapped(address, geometry):
    return address in (0x000, 0x001, 0x341, 0x342, 0x400, 0x401, 0x402, 0x403, 0x420) or \
        register_mask(address, geometry) is not None


def written_value(address, data, geometry, a1=False):
    """Value that a read returns after a write of data to a RW register."""
    data &= 0xFFFFFFFF
    if 0x040 <= address < 0x040 + WINDOWS:
        return geometry.clamp_delay(data)
    if 0x100 <= address < 0x100 + geometry.dense_taps or 0x200 <= address < 0x200 + WINDOWS * WINDOW_TAPS:
        return to_signed(data, 18) & 0xFFFFFFFF
    mask = register_mask(address, geometry, a1)
    if mask is None or (address == 0x400 and not a1):
        return 0
    return data & mask


def reset_value(address, geometry, a1=False):
    if address == 0x000:
        return ID_VALUE
    if address == 0x010:
        return 0xF50 if a1 else 0x50
    if address == 0x011:
        return 0xFFF
    if 0x040 <= address < 0x040 + WINDOWS:
        return geometry.reset_delays()[address - 0x040]
    if address == 0x302:
        return 64
    if address == 0x309:
        return 64
    return 0


# data path

@dataclass
class Write:
    """A register write at a model cycle, or with landing set, at the edge t that samples reg_write."""
    cycle: int
    address: int
    data: int
    landing: bool = False


@dataclass
class Codeword:
    index: int
    start: int
    received: list
    output: list
    uncorrectable: bool
    degree: int
    degree_ambiguous: bool
    # uncorrectable flag of each message symbol when a limit change splits the codeword
    flags: list = None


@dataclass
class Result:
    cycles: int
    decisions: np.ndarray
    error: np.ndarray
    emag: np.ndarray
    monitor: list
    dense_acc: np.ndarray
    window_acc: np.ndarray
    delays: list
    settings: Settings
    geometry: Geometry
    # cycles whose update the A1 error threshold skipped
    skipped: list = field(default_factory=list)


class DataPath:
    """Echo canceller, equalizer and slicer, one clk_dsp cycle at a time."""

    # landing window delay change, in cycles from the edge t that samples the write: the updates whose
    # accumulators read zero, and the first cycle of the new delay
    DELAY_HELD = (-6, 11)
    DELAY_SWITCH = 12

    def __init__(self, geometry=None, a1=False):
        self.geometry = geometry or Geometry()
        self.a1 = a1

    def run(self, valid, adc, tx, writes=()):
        geometry = self.geometry
        taps = geometry.dense_taps
        cycles = len(valid)
        valid = np.asarray(valid, dtype=np.int64)
        adc = np.asarray(adc, dtype=np.int64).reshape(cycles, 4)
        tx = np.asarray(tx, dtype=np.int64).reshape(cycles, 4)

        settings = Settings(delays=geometry.reset_delays())
        pending = sorted((self._model_write(item) for item in writes), key=lambda item: item.cycle)
        pending_index = 0

        pad = max(geometry.delay_max + WINDOW_TAPS, 16 + taps) + 8
        samples = cycles * 4
        levels = np.full(pad + samples, -3, dtype=np.int64)
        codes = np.zeros(pad + samples, dtype=np.int64)
        codes[pad:] = tx.reshape(-1)
        levels[pad:] = LEVEL_OF_CODE[codes[pad:]]
        positive = np.zeros(pad + samples, dtype=np.int64)
        positive[pad:] = codes[pad:] >> 1

        x = np.where(valid[:, None] == 1, adc, 0).reshape(-1)
        residual = np.zeros(samples + 8, dtype=np.int64)
        decisions = np.zeros(samples, dtype=np.int64)
        error = np.zeros(cycles, dtype=np.int64)
        emag = np.zeros(cycles, dtype=np.int64)

        dense_acc = np.zeros(taps, dtype=np.int64)
        window_acc = np.zeros((WINDOWS, WINDOW_TAPS), dtype=np.int64)
        zero_state = (dense_acc.copy(), window_acc.copy())
        history = [zero_state] * (COEF_DELAY + 1)

        # landing delay changes: window -> (last cycle held at zero, cycle of the new delay, delay)
        delay_changes = {}

        skipped = []
        monitor = []
        monitor_sum = 0
        monitor_count = 0
        dense_offsets = 16 + np.arange(taps)
        window_offsets = np.arange(WINDOW_TAPS)
        phase = np.arange(4)
        previous = 0
        for n in range(cycles):
            # register writes of this cycle
            delay_cleared = []
            coef_writes = []
            while pending_index < len(pending) and pending[pending_index].cycle == n:
                item = pending[pending_index]
                pending_index += 1
                self._apply_write(item, settings, coef_writes, delay_cleared, delay_changes, n)
            for window in delay_cleared:
                window_acc[window, :] = 0
            for window, (_, switch, delay) in delay_changes.items():
                if switch == n:
                    settings.delays[window] = delay

            # echo estimate with the accumulators of cycle n-12
            if n >= COEF_DELAY:
                dense_state, window_state = history[(n - COEF_DELAY) % (COEF_DELAY + 1)]
            else:
                dense_state, window_state = zero_state
            dense_coef = dense_state >> 6
            base = pad + 4 * n + phase
            estimate = levels[base[:, None] - dense_offsets[None, :]] @ dense_coef
            taking_part = [
                window for window in range(WINDOWS)
                if n >= geometry.ready_edge and (settings.window_enable >> window) & 1
            ]
            if taking_part:
                chosen = np.asarray(taking_part)
                window_coef = window_state[chosen] >> 6
                delays = np.asarray(settings.delays, dtype=np.int64)[chosen]
                lags = delays[:, None] + window_offsets[None, :]
                window_levels = levels[base[:, None, None] - lags[None, :, :]]
                estimate = estimate + np.einsum("pwj,wj->p", window_levels, window_coef)

            # residual, equalizer, decisions
            for p in range(4):
                value = (16 * int(x[4 * n + p]) - int(estimate[p])) >> 4
                residual[4 * n + p] = sat(value, 10)
            ffe = settings.ffe
            for i in range(4 * n - 2, 4 * n + 2):
                if i < 0:
                    continue
                total = 0
                for j in range(8):
                    k = i + 2 - j
                    if k >= 0:
                        total += ffe[j] * int(residual[k])
                y = sat(total >> 6, 10)
                z = y - settings.dfe * GRAY_LEVEL[previous]
                code = slice_symbol(z, settings.slicer)
                decisions[i] = code
                previous = code
                if i == 4 * n:
                    e = z - settings.slicer * GRAY_LEVEL[code]
                    error[n] = e
                    emag[n] = min(abs(e), 255)

            # adaptation
            enabled = bool(valid[n] and settings.adapt_enable)
            if enabled and self.a1 and self.threshold_skips(int(emag[n]), settings.err_threshold):
                skipped.append(n)
                enabled = False
            if enabled:
                step = 1 << settings.step
                sign = 1 if error[n] < 0 else 0
                for k in range(n % 8, taps, 8):
                    q = int(positive[pad + 4 * n - 16 - k])
                    delta = step if sign != q else -step
                    dense_acc[k] = min(max(dense_acc[k] + delta, ACC_MIN), ACC_MAX)
                j = n % 4
                for window in taking_part:
                    q = int(positive[pad + 4 * n - settings.delays[window] - j])
                    delta = step if sign != q else -step
                    value = window_acc[window, j] + delta
                    window_acc[window, j] = min(max(value, ACC_MIN), ACC_MAX)
            for kind, index, value in coef_writes:
                if kind == "dense":
                    dense_acc[index] = value
                else:
                    window_acc[index // WINDOW_TAPS, index % WINDOW_TAPS] = value
            for window, (last_held, switch, _) in list(delay_changes.items()):
                if n <= last_held:
                    window_acc[window, :] = 0
                elif n >= switch:
                    del delay_changes[window]
            history[n % (COEF_DELAY + 1)] = (dense_acc.copy(), window_acc.copy())

            # error monitor
            if valid[n]:
                monitor_sum += int(emag[n])
                monitor_count += 1
            length = 1 << (8 + settings.monitor_window)
            if (n + 1) % length == 0:
                monitor.append((n + 1, monitor_sum, monitor_count))
                monitor_sum = 0
                monitor_count = 0

        return Result(cycles, decisions, error, emag, monitor, dense_acc, window_acc,
                      list(settings.delays), settings, geometry, skipped)

    @staticmethod
    def threshold_skips(magnitude, threshold):
        return (magnitude >> 4) > threshold

    def _model_write(self, item):
        """A write sampled at edge t loads ERR_THRESHOLD at t+1, which first judges the update of cycle
        t-4. ADAPT_EN and STEP take effect at other cycles, so a landing write must keep them.

        The equalizer settings load at t and serve block t-1 on. A window delay loads at t+1, and its
        accumulators read zero after every edge from t+2 to t+19, which are the updates of cycles t-6 to
        t+11, so the landing write is placed at the first of them.
        """
        if not item.landing:
            return item
        if item.address == 0x010:
            return Write(item.cycle - 4, item.address, item.data, True)
        if item.address == 0x400:
            return item
        if 0x300 <= item.address <= 0x309:
            return Write(item.cycle - 1, item.address, item.data, True)
        if 0x040 <= item.address < 0x040 + WINDOWS:
            return Write(item.cycle + self.DELAY_HELD[0], item.address, item.data, True)
        raise ValueError(f"no landing cycle is modelled for a write of 0x{item.address:03x}")

    def _apply_write(self, item, settings, coef_writes, delay_cleared, delay_changes, cycle):
        geometry = self.geometry
        address = item.address
        data = item.data & 0xFFFFFFFF
        if item.landing and address == 0x010 and \
                (data & 0x71) != (settings.adapt_enable | settings.step << 4):
            raise ValueError("a landing write of ECHO_CTRL may change ERR_THRESHOLD alone")
        if address == 0x010:
            settings.adapt_enable = data & 1
            settings.step = (data >> 4) & 7
            if self.a1:
                settings.err_threshold = (data >> 8) & 0xF
        elif address == 0x011:
            settings.window_enable = data & 0xFFF
        elif 0x040 <= address < 0x040 + WINDOWS and item.landing:
            edge = cycle - self.DELAY_HELD[0]
            delay_changes[address - 0x040] = (edge + self.DELAY_HELD[1], edge + self.DELAY_SWITCH,
                                              geometry.clamp_delay(data))
        elif 0x040 <= address < 0x040 + WINDOWS:
            window = address - 0x040
            settings.delays[window] = geometry.clamp_delay(data)
            delay_cleared.append(window)
        elif 0x100 <= address < 0x100 + geometry.dense_taps:
            coef_writes.append(("dense", address - 0x100, to_signed(data, 18)))
        elif 0x200 <= address < 0x200 + WINDOWS * WINDOW_TAPS:
            coef_writes.append(("window", address - 0x200, to_signed(data, 18)))
        elif 0x300 <= address <= 0x307:
            settings.ffe[address - 0x300] = to_signed(data, 8)
        elif address == 0x308:
            settings.dfe = to_signed(data, 8)
        elif address == 0x309:
            settings.slicer = data & 0xFF
        elif address == 0x340:
            settings.monitor_window = data & 0xF
        elif address == 0x421:
            settings.parity_inject = data & 3


# decoder

def correction_limit(limit15):
    """Correction limit of A1 with DEC_CTRL.LIMIT15 as given; A0 is A1 with the bit clear."""
    return LIMIT15_CORRECTION_LIMIT if limit15 else CORRECTION_LIMIT


def first_symbol_edge(start):
    """Edge that loads the first message symbol of the codeword at position start."""
    block = (start + POSITIONS_PER_CODEWORD - 1) // 4
    return block + 7 + 908


def split_output(received, limit_before, changes):
    """Message symbols and flags of a codeword whose limit changes during its output.

    changes lists (symbol, limit) in order, each limit in force from that message symbol on. Each
    symbol takes the flag of the limit in force when it is output, and its correction only while the
    codeword is correctable, so after a clear the error positions still ahead are corrected.
    """
    raw = rs_decode(received, CORRECTION_LIMIT)
    output = []
    flags = []
    limit = limit_before
    pending = sorted(changes)
    for symbol in range(MESSAGE_LENGTH):
        while pending and pending[0][0] <= symbol:
            limit = pending.pop(0)[1]
        correctable = not raw.uncorrectable and raw.degree <= limit
        output.append(raw.word[symbol] if correctable else received[symbol])
        flags.append(not correctable)
    return output, flags


def decode_stream(decisions, offset=0, limit=CORRECTION_LIMIT, limits=None, splits=None):
    """Codewords of a decision stream whose boundaries sit at offset mod 1800.

    limits maps a codeword index to the correction limit in force when that
    codeword is output, for codewords that differ from limit. splits maps a
    codeword index to a list of (symbol, limit) when the limit changes during
    its output, each limit in force from that message symbol on.
    """
    limits = limits or {}
    splits = splits or {}
    codewords = []
    index = 0
    while True:
        start = index * POSITIONS_PER_CODEWORD + offset
        if start + POSITIONS_PER_CODEWORD > len(decisions):
            break
        chunk = decisions[start:start + POSITIONS_PER_CODEWORD]
        received = [codes_to_symbol(chunk[5 * s:5 * s + 5]) for s in range(CODE_LENGTH)]
        result = rs_decode(received, limits.get(index, limit))
        output = (received if result.uncorrectable else result.word)[:MESSAGE_LENGTH]
        flags = None
        if index in splits:
            output, flags = split_output(received, limits.get(index, limit), splits[index])
        codewords.append(Codeword(index, start, received, output, result.uncorrectable,
                                  result.degree, result.degree_ambiguous, flags))
        index += 1
    return codewords


def counter_values(codewords, upto, bits=32):
    """DEC_CW_COUNT, DEC_CORR_COUNT and DEC_UNCORR_COUNT after codewords 0..upto-1."""
    top = (1 << bits) - 1
    count = corrected = uncorrectable = 0
    for codeword in codewords[:upto]:
        count = min(count + 1, top)
        if codeword.uncorrectable:
            uncorrectable = min(uncorrectable + 1, top)
        else:
            corrected = min(corrected + codeword.degree, top)
    return count, corrected, uncorrectable


def coefficient_read(value):
    return int(value) & 0xFFFFFFFF


# reset of clk_dsp alone

CHIEN_START = 453
CHIEN_CYCLES = 368
ROOT_STAGES = 5


def chien_first_edge(start):
    """First edge of the Chien and Forney stage of the codeword at position start, D_b + 453."""
    block = (start + POSITIONS_PER_CODEWORD - 1) // 4
    return block + 7 + CHIEN_START


def root_pipeline_edges(start, positions, lead):
    """Edges after which a root of the codeword at position start is in the five stages of its error value.

    The search takes one position per cycle, so the root of position p enters the stages lead + p edges
    after the first edge of the stage. The specification does not fix lead.
    """
    edges = set()
    for position in positions:
        first = chien_first_edge(start) + lead + position
        edges.update(range(first, first + ROOT_STAGES))
    return edges


def outputs_before_reset(codewords, reset_edge):
    """Codewords whose message symbols have all left before the flops load their reset at reset_edge.

    A reset of clk_dsp alone returns the data path, the decoder and its counters to their reset values, so
    a codeword still in the decoder is lost. The next segment starts from the reset values, and its
    codewords and counters are those of a run from its own edge 0.
    """
    return [c for c in codewords if first_symbol_edge(c.start) + MESSAGE_LENGTH <= reset_edge]
