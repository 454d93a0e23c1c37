#!/usr/bin/env python3
"""Writes tests/cases/decoder/decoder_cases.hex, the stimulus and expected
output of the decoder unit bench. Run from any folder:
python3 gen_cases.py [OUTPUT]."""

import os
import random
import sys

import rs_reference as rs

HEADER_WORDS = 48
SLIP_WORDS = 32
PARITY_CODEWORD = 2
PAD_CYCLES = 2000

# (message errors, parity errors) or 'garbage', one codeword each
PLAN = [
    (0, 0),
    (1, 0),
    (9, 8),
    (18, 0),
    (0, 5),
    (0, 17),
    'garbage',
    (0, 0),
    'edges',
    (12, 6),
    (16, 0),
    (17, 0),
    ('complexity', 17),
    ('complexity', 33),
    (0, 1),
    (1, 0),
]

# Slip writes, by codeword: each offset is the block, counted from the block
# m = floor((B-1)/4) + 1 of that codeword's boundary B, at whose loading edge
# the write is sampled. A write sampled at block e is counted at e + 1, so
# offsets up to -1 move this boundary and offset 0 moves the next one, unless
# positions are still being dropped. Writes are at least two cycles apart.
SLIPS = {
    0: [-3],                    # before the first block
    2: [-19, -15, -11, -7, -3, 1],   # drops of 4, 1 and 1 behind 3 held decisions
    4: [-1],                    # the latest write that moves this boundary
    6: [225],                   # one in mid-codeword
    7: [0],                     # the first write that moves the next boundary
    9: [100, 102],              # two in a row
    12: [-2, 0],                # the second counted while the first is dropped
    14: [200, 202, 204, 206, 208, 210],   # more than four, dropped over two cycles
}


def make_codeword(generator, entry):
    message = [generator.randrange(1024) for _ in range(rs.K)]
    sent = rs.encode(message)
    received = list(sent)
    if entry == 'garbage':
        received = [generator.randrange(1024) for _ in range(rs.N)]
        return sent, received
    if isinstance(entry, tuple) and entry[0] == 'complexity':
        # syndromes zero below index entry[1], so the locator length is
        # pushed above the correction limit
        target = [0] * entry[1] + [generator.randrange(1, 1024)]
        target += [generator.randrange(1024) for _ in range(rs.PARITY - len(target))]
        pattern = rs.pattern_for_syndromes(target)
        for offset, value in enumerate(pattern):
            received[rs.K + offset] ^= value
        assert rs.syndromes(received) == target
        return sent, received
    if entry == 'edges':
        positions = [0, 1, rs.K - 1, rs.K, rs.N - 2, rs.N - 1]
    else:
        message_errors, parity_errors = entry
        positions = generator.sample(range(rs.K), message_errors)
        positions += generator.sample(range(rs.K, rs.N), parity_errors)
    for p in positions:
        received[p] ^= generator.randrange(1, 1024)
    return sent, received


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), '..', '..', 'cases', 'decoder',
        'decoder_cases.hex')
    generator = random.Random(360326)

    decisions = []
    expected = []
    corrected_total = 0
    uncorrectable_total = 0
    notes = []
    last_blocks = []
    slip_edges = []
    dropped = 0
    for index, entry in enumerate(PLAN):
        # boundary: the gearbox drops min(pending, 4) positions in the cycle
        # after each block from m on while slips are pending
        boundary = len(decisions)
        first_block = (boundary - 1) // 4 + 1
        block = first_block
        slip_edges += [first_block + offset for offset in SLIPS.get(index, [])]
        while True:
            pending = sum(1 for edge in slip_edges if edge + 1 <= block) - dropped
            if pending == 0:
                break
            count = min(pending, 4)
            decisions += [generator.randrange(4) for _ in range(count)]
            dropped += count
            block += 1
        if index in SLIPS:
            notes.append(f"// codeword {index}: slips sampled at blocks "
                         f"{', '.join(str(first_block + offset) for offset in SLIPS[index])}"
                         f", boundary block {first_block}")

        sent, received = make_codeword(generator, entry)
        out, correctable, degree, full = rs.decode(received)
        errors = sum(a != b for a, b in zip(sent, received))
        if errors <= rs.T:
            assert correctable and full == sent, f"codeword {index}: reference failed to correct"
        if correctable:
            corrected_total += degree
        else:
            uncorrectable_total += 1
        notes.append(f"// codeword {index}: starts at position {len(decisions)}, {errors} symbol "
                     f"errors, degree {degree}, {'correctable' if correctable else 'uncorrectable'}")
        for symbol in received:
            decisions += rs.symbol_decisions(symbol)
        last_blocks.append((len(decisions) - 1) // 4)
        expected += [(int(not correctable) << 10) | symbol for symbol in out]

    assert len(slip_edges) <= SLIP_WORDS
    assert slip_edges == sorted(slip_edges)
    blocks = rs.pack_blocks(decisions)
    blocks += [0] * PAD_CYCLES

    parity_first = last_blocks[PARITY_CODEWORD - 1] + 4
    parity_last = last_blocks[PARITY_CODEWORD] + 5

    header = [len(blocks), len(PLAN), len(slip_edges), len(PLAN), corrected_total,
              uncorrectable_total, PARITY_CODEWORD, parity_first, parity_last,
              last_blocks[0]]
    header += [0] * (HEADER_WORDS - SLIP_WORDS - len(header))
    header += [edge & 0xffffffff for edge in slip_edges]
    header += [0] * (HEADER_WORDS - len(header))

    with open(output, 'w') as f:
        f.write("// generated by gen_cases.py from rs_reference.py, do not edit\n")
        for line in notes:
            f.write(line + "\n")
        f.write("// header: cycles, codewords, slip writes, expected DEC_CW_COUNT, "
                "DEC_CORR_COUNT, DEC_UNCORR_COUNT, parity codeword, inverted parity "
                "from block, to block, block of the last decision of codeword 0, "
                "then from word 16 the blocks that sample the slip writes\n")
        for word in header:
            f.write(f"{word:08x}\n")
        f.write("// decision blocks\n")
        for word in blocks:
            f.write(f"{word:02x}\n")
        f.write("// expected output, uncorrectable flag in bit 10\n")
        for word in expected:
            f.write(f"{word:03x}\n")
        f.write("// block of the last decision of each codeword\n")
        for word in last_blocks:
            f.write(f"{word:04x}\n")


if __name__ == '__main__':
    main()
