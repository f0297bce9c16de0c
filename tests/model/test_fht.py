# FHT and finger arithmetic checks

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ovsf_rake as rake


def ovsf_matrix(sf):
    """Rows are the OVSF codes of one SF in the standard's numbering:
    C(2n, 2k) = [C(n, k), C(n, k)] and C(2n, 2k+1) = [C(n, k), -C(n, k)]."""
    codes = [[1]]
    while len(codes[0]) < sf:
        codes = [row for code in codes for row in (code + code, code + [-c for c in code])]
    return np.array(codes, dtype=np.int64)


def despread(bank, stage):
    """Symbols of every code at SF 2^stage by direct correlation, as
    (symbol, code, finger, part)."""
    sf = 1 << stage
    codes = ovsf_matrix(sf)
    chips = bank.reshape(rake.BLOCK_CHIPS // sf, sf, *bank.shape[1:])
    return np.einsum("cj,mjfp->mcfp", codes, chips)


def random_bank(rng, fingers=4):
    return rng.integers(-127, 128, size=(rake.BLOCK_CHIPS, fingers, 2))


class FhtTest(unittest.TestCase):
    def test_stages_match_direct_despreading(self):
        rng = np.random.default_rng(7)
        for trial in range(4):
            bank = random_bank(rng)
            stages = rake.fht(bank)
            print(f"fht: bank {trial}, stages 1 to 9 against direct despreading", flush=True)
            for stage in range(1, rake.STAGES + 1):
                direct = despread(bank, stage)
                if stage == rake.STAGES:
                    direct = (direct + 1) >> 1
                codes, symbols = rake.tap_address_fields(stage)
                with self.subTest(trial=trial, stage=stage):
                    np.testing.assert_array_equal(stages[stage - 1], direct[symbols, codes])

    def test_values_stay_in_range(self):
        rng = np.random.default_rng(8)
        for bank in (np.full((512, 4, 2), 127), np.full((512, 4, 2), -127), random_bank(rng),
                     127 * np.sign(np.tile(ovsf_matrix(512)[300][:, None, None], (1, 4, 2)))):
            stages = rake.fht(bank)
            for stage in range(1, rake.STAGES):
                self.assertLessEqual(np.abs(stages[stage - 1]).max(), 127 << stage)
            self.assertLessEqual(np.abs(stages[-1]).max(), 32512)
        self.assertEqual(int(rake.fht(np.full((512, 4, 2), 127))[-1][0, 0, 0]), 32512)

    def test_stage_9_rounding(self):
        bank = np.zeros((512, 2, 2), dtype=np.int64)
        bank[0, 0, 0] = 3
        bank[0, 1, 1] = -3
        stages = rake.fht(bank)
        # Each code sees +-3, and (3 + 1) >> 1 = 2, (-3 + 1) >> 1 = -1
        self.assertEqual(set(stages[-1][:, 0, 0].tolist()), {2})
        self.assertEqual(set(stages[-1][:, 1, 1].tolist()), {-1})


class FingerTest(unittest.TestCase):
    def test_descramble_all_inputs(self):
        x, y = np.meshgrid(np.arange(-128, 128), np.arange(-128, 128))
        x = x.ravel()
        y = y.ravel()
        for bit_i in (0, 1):
            for bit_q in (0, 1):
                i, q = rake.descramble(x, y, np.full(x.shape, bit_i), np.full(x.shape, bit_q))
                product = (x + 1j * y) * ((1 - 2 * bit_i) - 1j * (1 - 2 * bit_q))
                expected_i = np.clip(np.floor(product.real / 2), -127, 127)
                expected_q = np.clip(np.floor(product.imag / 2), -127, 127)
                np.testing.assert_array_equal(i, expected_i)
                np.testing.assert_array_equal(q, expected_q)
        self.assertEqual(int(rake.descramble(np.array([-128]), np.array([-128]), np.array([1]), np.array([1]))[0][0]),
                         127)

    def test_capture_word_layout(self):
        bank = np.array([[(1, -1), (-128, 127), (0, 0), (0x12, 0x34)], [(-1, 0), (0, 0), (0, 0), (0, 0)]])
        words = rake.capture_words(bank)
        self.assertEqual(int(words[0]), 0x1234_0000_807F_01FF)
        self.assertEqual(int(words[1]), 0xFF00)

    def test_combiner(self):
        rng = np.random.default_rng(9)
        values = rng.integers(-32512, 32513, size=(200, 4, 2))
        weights = rng.integers(-32768, 32768, size=(4, 2))
        for shift in (0, 5, 16, 31):
            y_i, y_q = rake.combine(values, weights, shift)
            for n in range(len(values)):
                total = sum(complex(int(w[0]), -int(w[1])) * complex(int(s[0]), int(s[1]))
                            for w, s in zip(weights, values[n]))
                exact_i = sum(int(w[0]) * int(s[0]) + int(w[1]) * int(s[1]) for w, s in zip(weights, values[n]))
                exact_q = sum(int(w[0]) * int(s[1]) - int(w[1]) * int(s[0]) for w, s in zip(weights, values[n]))
                self.assertEqual(exact_i, total.real)
                self.assertLess(abs(exact_i), 2**34)
                self.assertEqual(int(y_i[n]), max(-32768, min(32767, exact_i >> shift)))
                self.assertEqual(int(y_q[n]), max(-32768, min(32767, exact_q >> shift)))

    def test_pilot_turn(self):
        values = np.array([[1000, 1000], [-7, 4], [3, -3]])
        np.testing.assert_array_equal(rake.pilot(values), [[1000, 0], [-2, 5], [0, -3]])


if __name__ == "__main__":
    unittest.main(verbosity=2)
