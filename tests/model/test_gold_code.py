# Scrambling code checks

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ovsf_rake as rake

PERIOD = 2**18 - 1


def standard_sequences():
    """x and y over one period, from the recursions of the standard."""
    x = [1] + [0] * 17
    y = [1] * 18
    for i in range(PERIOD - 18):
        x.append((x[i + 7] + x[i]) % 2)
        y.append((y[i + 10] + y[i + 7] + y[i + 5] + y[i]) % 2)
    return x, y


class GoldCodeTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.x, cls.y = standard_sequences()

    def z(self, number, i):
        return (self.x[(i + number) % PERIOD] + self.y[i]) % 2

    def test_sequences_have_full_period(self):
        # The period is 2^18 - 1 = 3^3 x 7 x 19 x 73 and no proper divisor of it
        for name, sequence, taps in (("x", self.x, (7, 0)), ("y", self.y, (10, 7, 5, 0))):
            state = sequence[PERIOD - 18:]
            for _ in range(18):
                state.append(sum(state[-18 + t] for t in taps) % 2)
            self.assertEqual(state[18:], sequence[:18], name)
            for prime in (3, 7, 19, 73):
                start = PERIOD // prime
                self.assertNotEqual(sequence[start:start + 18], sequence[:18], f"{name} {prime}")

    def test_generator_matches_definition(self):
        for number in (0, 1, 592, 4080, 8191):
            with self.subTest(code=number):
                print(f"gold: code {number}, {rake.CHIPS_PER_FRAME} chips", flush=True)
                chip_i, chip_q = rake.gold_chips(number)
                expected_i = np.array([self.z(number, i) for i in range(rake.CHIPS_PER_FRAME)])
                expected_q = np.array([self.z(number, i + rake.GOLD_Q_OFFSET) for i in range(rake.CHIPS_PER_FRAME)])
                self.assertEqual(int(np.sum(chip_i != expected_i)), 0, "I chips differ")
                self.assertEqual(int(np.sum(chip_q != expected_q)), 0, "Q chips differ")

    def test_codes_differ(self):
        first_i, _ = rake.gold_chips(16)
        second_i, _ = rake.gold_chips(32)
        agreement = (first_i == second_i).mean()
        self.assertGreater(agreement, 0.45)
        self.assertLess(agreement, 0.55)


if __name__ == "__main__":
    unittest.main(verbosity=2)
