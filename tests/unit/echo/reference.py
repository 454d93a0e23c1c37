#!/usr/bin/env python3
"""Stimulus and expected outputs for the echo canceller unit bench.

The expected values follow the arithmetic and the stage timing of the
"Echo canceller" and "Window history" sections of the Polaris-RXDSP
specification, not the RTL structure.
"""

import argparse
import random

LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
READY_SAMPLE = 332
READY_EDGE = 324
DELAY_LATENCY = 11
CLEAR_EDGES = 18
D_MAX = 1305
ECHO_CTRL = 0x010
WINDOW_ENABLE = 0x011
WINDOW_DELAY = 0x040
DENSE_BASE = 0x100
WINDOW_BASE = 0x200


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Schedule:
    """Register accesses of four cycles each, reg_write in the first."""

    def __init__(self, cycles):
        self.bus = [(0, 0, 0)] * cycles
        self.reads = {}

        self.busy = set()

    def claim(self, edge):
        span = set(range(edge, edge + 4))
        if edge + 4 > len(self.bus) or span & self.busy:
            return False
        self.busy |= span
        return True

    def write(self, edge, addr, data):
        if self.claim(edge):
            for offset in range(4):
                self.bus[edge + offset] = (1 if offset == 0 else 0, addr, data)

    def read(self, edge, addr):
        if self.claim(edge):
            for offset in range(4):
                self.bus[edge + offset] = (0, addr, 0)
            self.reads[edge + 2] = (edge, addr)


def build_schedule(cycles, dense_taps, rng):
    d_min = max(16 + dense_taps, 78)
    schedule = Schedule(cycles)
    schedule.write(2, ECHO_CTRL, 0x71)
    schedule.write(10, WINDOW_DELAY + 0, 0)
    schedule.write(14, WINDOW_DELAY + 11, 0x7ff)
    schedule.write(18, WINDOW_DELAY + 3, d_min + 371)
    schedule.write(22, WINDOW_DELAY + 7, 0xfffff000 | 700)
    schedule.write(30, DENSE_BASE + 5, 0x1ff80)
    schedule.write(34, DENSE_BASE + 2, 0x20020)
    schedule.write(38, DENSE_BASE + dense_taps - 1, 0x1ffff)
    schedule.read(50, DENSE_BASE + 5)
    schedule.read(60, WINDOW_DELAY + 0)
    schedule.read(64, WINDOW_DELAY + 11)
    schedule.read(68, WINDOW_DELAY + 7)
    schedule.read(72, ECHO_CTRL)
    schedule.read(76, WINDOW_ENABLE)
    schedule.read(80, 0x012)
    schedule.read(84, DENSE_BASE + dense_taps)
    schedule.write(300, DENSE_BASE + 5, 0x00100)
    schedule.write(304, DENSE_BASE + dense_taps - 1, 0x00000)
    schedule.write(308, DENSE_BASE + 2, 0x3ff00)
    schedule.write(600, WINDOW_ENABLE, 0xf7f)
    schedule.write(900, ECHO_CTRL, 0x51)
    schedule.write(1200, WINDOW_DELAY + 3, d_min + 200)
    schedule.write(1500, WINDOW_BASE + 4 * 11 + 2, 0x3fffe)
    schedule.write(1504, WINDOW_BASE + 4 * 0 + 1, 0x00a40)
    schedule.write(1600, WINDOW_ENABLE, 0xfff)
    schedule.write(1700, WINDOW_BASE + 4 * 3 + 0, 0x01234)
    schedule.write(2000, ECHO_CTRL, 0x61)
    schedule.write(2300, ECHO_CTRL, 0x00)
    schedule.write(2340, DENSE_BASE + 9, 0x12345)
    schedule.write(2360, ECHO_CTRL, 0x31)
    # a write that lands on an update of the same tap, which it must win
    schedule.write(1003, DENSE_BASE + 8 * 3 + ((1003 + 1 - 8) % 8), 0x00777)
    schedule.read(1010, DENSE_BASE + 8 * 3 + ((1003 + 1 - 8) % 8))
    edge = 400
    while edge < cycles - 8:
        if rng.random() < 0.5:
            k = rng.randrange(dense_taps)
            schedule.read(edge, DENSE_BASE + k)
        else:
            schedule.read(edge, WINDOW_BASE + rng.randrange(48))
        edge += 37
    return schedule


class Control:
    """Register values after every edge, from the write schedule."""

    def __init__(self, schedule, dense_taps, cycles):
        d_min = max(16 + dense_taps, 78)
        spacing = (D_MAX - d_min) // 11
        self.reset = {
            "adapt": 0,
            "step": 5,
            "enable": 0xfff,
            "delay": [d_min + w * spacing for w in range(12)],
        }
        self.after = []
        self.delay_loads = [[] for _ in range(12)]
        state = dict(self.reset, delay=list(self.reset["delay"]))
        for edge in range(cycles):
            write, addr, data = schedule.bus[edge - 1] if edge > 0 else (0, 0, 0)
            if write:
                if addr == ECHO_CTRL:
                    state["adapt"] = data & 1
                    state["step"] = (data >> 4) & 7
                elif addr == WINDOW_ENABLE:
                    state["enable"] = data & 0xfff
                elif WINDOW_DELAY <= addr < WINDOW_DELAY + 12:
                    w = addr - WINDOW_DELAY
                    state["delay"][w] = min(D_MAX, max(d_min, data & 0x7ff))
                    self.delay_loads[w].append(edge)
            self.after.append(dict(state, delay=list(state["delay"])))

    def at(self, edge):
        if edge < 0:
            return self.reset
        return self.after[min(edge, len(self.after) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=24)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    taps = args.taps
    cycles = args.cycles
    rng = random.Random(args.seed)
    schedule = build_schedule(cycles, taps, rng)
    control = Control(schedule, taps, cycles)

    # transmit symbols and the echo channel
    tx = [[rng.randrange(4) for _ in range(4)] for _ in range(cycles + 16)]

    def symbol(index):
        return 0 if index < 0 else tx[index // 4][index % 4]

    channel = {16 + k: rng.randint(-20, 20) for k in range(taps)}
    channel[20] = 300
    channel[23] = -200
    for lag in range(max(16 + taps, 78), max(16 + taps, 78) + 4):
        channel[lag] = rng.choice([-1, 1]) * rng.randint(100, 250)
    for lag in range(D_MAX, D_MAX + 4):
        channel[lag] = rng.choice([-1, 1]) * rng.randint(100, 250)
    valid = [0 if rng.random() < 0.06 else 1 for _ in range(cycles)]
    samples = []
    for edge in range(cycles):
        phases = []
        for p in range(4):
            i = 4 * edge + p
            echo = sum(h * LEVEL[symbol(i - lag)] for lag, h in channel.items())
            value = sat((echo >> 4) + rng.randint(-3, 3), 8)
            phases.append(value if valid[edge] else 0)
        samples.append(phases)

    # parity fault injection on two history words after ready
    bad_words = {70, 91}
    invert = [0] * cycles
    for word in bad_words:
        invert[5 * word + 5] = 1

    def effective_delay(w, m):
        return control.at(m - DELAY_LATENCY)["delay"][w]

    def active(w, m):
        return m >= READY_SAMPLE and (control.at(m - 8)["enable"] >> w) & 1

    def clearing(w, edge):
        return any(load + 1 <= edge <= load + CLEAR_EDGES for load in control.delay_loads[w])

    dense = [0] * taps
    window = [[0] * 4 for _ in range(12)]
    estimate = {}
    residual = {}
    error_negative = [0] * cycles
    update = [0] * cycles
    read_values = {}
    counts = dict(dense_updates=0, window_updates=0, saturated=0, lost_to_write=0, window_terms=0)

    # the pipeline starts from zero coefficients
    for m in range(4):
        residual[m] = [sat(samples[m][p], 10) for p in range(4)]
        error_negative[m] = 1 if residual[m][0] < 0 else 0
        update[m] = valid[m] & control.at(m + 5)["adapt"]

    for edge in range(cycles):
        # reads see the registers as they stood before the edge after the
        # one that samples reg_addr, and show them one edge later
        for check_edge, (start, addr) in schedule.reads.items():
            if start + 1 == edge:
                state = control.at(edge - 1)
                if addr == ECHO_CTRL:
                    value = state["adapt"] | (state["step"] << 4)
                elif addr == WINDOW_ENABLE:
                    value = state["enable"]
                elif WINDOW_DELAY <= addr < WINDOW_DELAY + 12:
                    value = state["delay"][addr - WINDOW_DELAY]
                elif DENSE_BASE <= addr < DENSE_BASE + taps:
                    value = wrap(dense[addr - DENSE_BASE], 32)
                elif WINDOW_BASE <= addr < WINDOW_BASE + 48:
                    offset = addr - WINDOW_BASE
                    value = wrap(window[offset // 4][offset % 4], 32)
                else:
                    value = 0
                read_values[check_edge] = value

        # accumulator writes one edge after reg_write, then updates of cycle edge-8
        written = set()
        write, addr, data = schedule.bus[edge - 1] if edge > 0 else (0, 0, 0)
        if write and DENSE_BASE <= addr < DENSE_BASE + taps:
            dense[addr - DENSE_BASE] = signed(data, 18)
            written.add(("d", addr - DENSE_BASE))
        if write and WINDOW_BASE <= addr < WINDOW_BASE + 48:
            offset = addr - WINDOW_BASE
            window[offset // 4][offset % 4] = signed(data, 18)
            written.add(("w", offset // 4, offset % 4))

        n = edge - 8
        if n >= 0 and update[n]:
            step = 1 << control.at(n + 6)["step"]
            g = error_negative[n]
            for k in range(n % 8, taps, 8):
                if ("d", k) in written:
                    counts["lost_to_write"] += 1
                    continue
                counts["dense_updates"] += 1
                q = symbol(4 * n - 16 - k) >> 1
                moved = dense[k] + step if g != q else dense[k] - step
                counts["saturated"] += moved != sat(moved, 18)
                dense[k] = sat(moved, 18)
            j = n % 4
            for w in range(12):
                if not active(w, n) or ("w", w, j) in written:
                    continue
                counts["window_updates"] += 1
                q = symbol(4 * n - effective_delay(w, n) - j) >> 1
                window[w][j] = sat(window[w][j] + step if g != q else window[w][j] - step, 18)

        for w in range(12):
            if clearing(w, edge):
                window[w] = [0] * 4

        # estimate of the samples loaded four edges later
        m = edge + 4
        if m < cycles:
            values = []
            for p in range(4):
                i = 4 * m + p
                total = sum((dense[k] >> 6) * LEVEL[symbol(i - 16 - k)] for k in range(taps))
                for w in range(12):
                    if active(w, m):
                        d = effective_delay(w, m)
                        term = sum((window[w][j] >> 6) * LEVEL[symbol(i - d - j)] for j in range(4))
                        counts["window_terms"] += term != 0
                        total += term
                values.append(total)
            estimate[m] = values
            residual[m] = [sat((16 * samples[m][p] - values[p]) >> 4, 10) for p in range(4)]
            error_negative[m] = 1 if residual[m][0] < 0 else 0
            update[m] = valid[m] & control.at(m + 5)["adapt"]

    # parity faults seen by every window
    parity = [0] * cycles
    for m in range(READY_SAMPLE, cycles + 4):
        for w in range(12):
            first = (4 * m - effective_delay(w, m) - 3) // 20
            if first in bad_words or first + 1 in bad_words:
                if 0 <= m - 4 < cycles:
                    parity[m - 4] |= 1 << w

    with open(args.stimulus, "w") as stimulus:
        for edge in range(cycles):
            write, addr, data = schedule.bus[edge]
            tx_word = sum(tx[edge][p] << (2 * p) for p in range(4))
            adc_word = sum(wrap(samples[edge][p], 8) << (8 * p) for p in range(4))
            stage6 = edge - 6
            g = error_negative[stage6] if stage6 >= 0 else 0
            u = update[stage6] if stage6 >= 0 else 0
            packed = tx_word
            packed |= adc_word << 8
            packed |= valid[edge] << 40
            packed |= g << 41
            packed |= u << 42
            packed |= write << 43
            packed |= addr << 44
            packed |= data << 56
            packed |= invert[edge] << 88
            stimulus.write(f"{packed:024x}\n")

    with open(args.expected, "w") as expected:
        for edge in range(cycles):
            m = edge - 1
            if m >= 0:
                r_word = sum(wrap(residual[m][p], 10) << (10 * p) for p in range(4))
                r_valid = valid[m]
            else:
                r_word = 0
                r_valid = 0
            packed = r_word
            packed |= r_valid << 40
            packed |= parity[edge] << 41
            packed |= (1 if edge >= READY_EDGE else 0) << 53
            if edge in read_values:
                packed |= 1 << 54
                packed |= read_values[edge] << 56
            expected.write(f"{packed:024x}\n")

    clipped = sum(1 for m in residual for v in residual[m] if abs(v) >= 511)
    print(" ".join(f"{key} {value}" for key, value in counts.items()), f"clipped_residuals {clipped}")
    early = [abs(v) for m in range(200, 700) for v in residual[m]]
    late = [abs(v) for m in range(cycles - 500, cycles) for v in residual[m]]
    print(f"mean |r| {sum(early) / len(early):.1f} early, {sum(late) / len(late):.1f} late")


if __name__ == "__main__":
    main()
