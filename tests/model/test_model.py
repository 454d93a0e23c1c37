#!/usr/bin/env python3
"""Self-test of the reference model: the code, the arithmetic and one echo run."""

import pathlib
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import rxdsp_model as model  # noqa: E402


class FieldTest(unittest.TestCase):
    def test_primitive(self):
        seen = {model.gf_pow_alpha(power) for power in range(1023)}
        self.assertEqual(len(seen), 1023)
        self.assertEqual(model.gf_pow_alpha(10), 0x409 ^ 0x400)

    def test_inverse(self):
        for value in (1, 2, 3, 0x3FF, 0x200, 0x155):
            self.assertEqual(model.gf_mul(value, model.gf_inv(value)), 1)


class CodeTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(7)

    def random_codeword(self):
        message = [self.rng.randrange(1024) for _ in range(model.MESSAGE_LENGTH)]
        return message, model.rs_encode(message)

    def test_systematic_and_roots(self):
        message, codeword = self.random_codeword()
        self.assertEqual(codeword[:model.MESSAGE_LENGTH], message)
        self.assertEqual(len(codeword), model.CODE_LENGTH)
        self.assertFalse(any(model.rs_syndromes(codeword)))
        # the generator has alpha^0 to alpha^33 as roots and no other of alpha^34 to alpha^40
        for power in range(34, 41):
            self.assertNotEqual(model.poly_eval(model.GENERATOR, model.gf_pow_alpha(power)), 0)

    def test_single_symbol_parity(self):
        message = [0] * model.MESSAGE_LENGTH
        message[-1] = 1
        codeword = model.rs_encode(message)
        # the last message symbol is x^34, so the parity is x^34 mod g(x)
        remainder = [0] * 35
        remainder[34] = 1
        for degree in range(34, 33, -1):
            factor = remainder[degree]
            for index, coef in enumerate(model.GENERATOR):
                remainder[degree - 34 + index] ^= model.gf_mul(factor, coef)
        self.assertEqual(codeword[model.MESSAGE_LENGTH:], list(reversed(remainder[:34])))

    def test_correction_limit(self):
        for count in (0, 1, 2, 9, 16, 17):
            _, codeword = self.random_codeword()
            received = list(codeword)
            positions = self.rng.sample(range(model.CODE_LENGTH), count)
            for position in positions:
                received[position] ^= self.rng.randrange(1, 1024)
            result = model.rs_decode(received)
            self.assertFalse(result.uncorrectable, count)
            self.assertEqual(result.degree, count)
            self.assertEqual(result.word, codeword)
            self.assertEqual(result.error_positions, sorted(positions))

    def test_beyond_limit(self):
        for count in (18, 19, 25, 34):
            _, codeword = self.random_codeword()
            received = list(codeword)
            for position in self.rng.sample(range(model.CODE_LENGTH), count):
                received[position] ^= self.rng.randrange(1, 1024)
            result = model.rs_decode(received)
            self.assertTrue(result.uncorrectable, count)
            self.assertEqual(result.word, received)

    def test_symbol_mapping(self):
        self.assertEqual(model.symbol_to_codes(0b1101100100), [3, 1, 2, 1, 0])
        self.assertEqual(model.codes_to_symbol([3, 1, 2, 1, 0]), 0b1101100100)


class ArithmeticTest(unittest.TestCase):
    def test_slicer(self):
        level = 20
        self.assertEqual(model.slice_symbol(-41, level), 0)
        self.assertEqual(model.slice_symbol(-40, level), 1)
        self.assertEqual(model.slice_symbol(-1, level), 1)
        self.assertEqual(model.slice_symbol(0, level), 3)
        self.assertEqual(model.slice_symbol(39, level), 3)
        self.assertEqual(model.slice_symbol(40, level), 2)

    def test_registers(self):
        geometry = model.Geometry()
        self.assertEqual(geometry.delay_min, 78)
        self.assertEqual(geometry.reset_delays()[11], 78 + 11 * 111)
        self.assertEqual(model.written_value(0x040, 0xFFFFFFFF, geometry), 1305)
        self.assertEqual(model.written_value(0x040, 0x800 | 77, geometry), 78)
        self.assertEqual(model.written_value(0x105, 0x00020000, geometry), 0xFFFE0000)
        self.assertEqual(model.written_value(0x010, 0xFFFFFFFF, geometry), 0x71)
        self.assertIsNone(model.register_mask(0x100 + geometry.dense_taps, geometry))

    def test_quiet_path(self):
        cycles = 40
        result = model.DataPath().run(np.zeros(cycles), np.zeros(cycles * 4), np.zeros(cycles * 4))
        self.assertTrue((result.decisions[:-2] == 3).all())
        self.assertTrue((result.dense_acc == 0).all())


class EchoTest(unittest.TestCase):
    def test_converging_echo(self):
        rng = np.random.default_rng(3)
        cycles = 3000
        start = 400
        geometry = model.Geometry()
        far = rng.integers(0, 4, cycles * 4)
        near = rng.integers(0, 4, cycles * 4)
        near[:start * 4] = 0
        levels = model.LEVEL_OF_CODE
        x = 20.0 * levels[far]
        for lag, gain in ((16, 3.0), (17, -2.0), (21, 1.0), (30, 0.5)):
            x[lag:] += gain * levels[near[:-lag]]
            x[:lag] += gain * -3
        x += rng.normal(0.0, 1.0, x.size)
        adc = np.clip(np.round(x), -128, 127).astype(np.int64)
        valid = np.zeros(cycles, dtype=np.int64)
        valid[start:] = 1
        writes = [model.Write(50, 0x010, 0x51), model.Write(60, 0x309, 20)]
        result = model.DataPath(geometry).run(valid, adc, near, writes)
        early = result.monitor[1]
        late = result.monitor[-1]
        self.assertGreater(early[1] / early[2], 2.0 * late[1] / late[2])
        coefficients = result.dense_acc >> 6
        self.assertAlmostEqual(coefficients[0] / 16, 3.0, delta=0.3)
        self.assertAlmostEqual(coefficients[1] / 16, -2.0, delta=0.3)
        tail = slice((cycles - 400) * 4, cycles * 4)
        self.assertLessEqual(int((result.decisions[tail] != far[tail]).sum()), 2)



class PauseTest(unittest.TestCase):
    """A STEP write that lands where no sample is valid has no edge of its own."""

    def run_with_write(self, cycle):
        rng = np.random.default_rng(5)
        cycles = 700
        valid = np.ones(cycles, dtype=np.int64)
        valid[:40] = 0
        valid[400:520] = 0
        adc = rng.integers(-60, 60, cycles * 4)
        tx = rng.integers(0, 4, cycles * 4)
        writes = [model.Write(10, 0x010, 0x01), model.Write(cycle, 0x010, 0x21)]
        return model.DataPath().run(valid, adc, tx, writes)

    def test_landing_in_a_pause(self):
        first = self.run_with_write(410)
        for cycle in (450, 510):
            other = self.run_with_write(cycle)
            np.testing.assert_array_equal(other.dense_acc, first.dense_acc)
            np.testing.assert_array_equal(other.window_acc, first.window_acc)
            np.testing.assert_array_equal(other.decisions, first.decisions)
        outside = self.run_with_write(300)
        self.assertFalse(np.array_equal(outside.dense_acc, first.dense_acc))

    def test_residual_above_range(self):
        # level -3 history and six taps of 2044 put (16x - E)/16 at x + 2299, which saturates
        cycles = 120
        valid = np.ones(cycles, dtype=np.int64)
        adc = np.full(cycles * 4, -100, dtype=np.int64)
        tx = np.zeros(cycles * 4, dtype=np.int64)
        writes = [model.Write(0, 0x100 + tap, 2044 * 64) for tap in range(6)]
        result = model.DataPath().run(valid, adc, tx, writes)
        self.assertTrue(all(code == 2 for code in result.decisions[4 * 20:4 * (cycles - 1)]))
        self.assertTrue(all(value == 255 for value in result.emag[20:]))


if __name__ == "__main__":
    unittest.main()
