# Energy update checks

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import downlink as dl
import ovsf_rake as rake


def node_values(stages, stage, code):
    """Symbols of one node in symbol order, (symbols, fingers, 2)."""
    return stages[stage - 1][code::1 << stage]


class EnergyIdentityTest(unittest.TestCase):
    def test_children_hold_twice_the_parent(self):
        rng = np.random.default_rng(21)
        bank = rng.integers(-127, 128, size=(rake.BLOCK_CHIPS, 4, 2))
        stages = rake.fht(bank)
        print("energy: identity on every node of stages 1 to 8", flush=True)
        for stage in range(1, rake.STAGES - 1):
            for code in range(1 << stage):
                parent = (node_values(stages, stage, code) ** 2).sum()
                children = sum((node_values(stages, stage + 1, 2 * code + b) ** 2).sum() for b in (0, 1))
                self.assertEqual(children, 2 * parent, (stage, code))

    def test_block_sums_match_direct_squares(self):
        rng = np.random.default_rng(22)
        bank = rng.integers(-127, 128, size=(rake.BLOCK_CHIPS, 4, 2))
        stages = rake.fht(bank)
        sums = rake.block_energy(stages)
        for stage in range(2, rake.STAGES + 1):
            for code in range(1 << stage):
                values = node_values(stages, stage, code)
                direct = sum((int(v[f, 0]) ** 2 + int(v[f, 1]) ** 2) >> 8 for v in values for f in range(4))
                self.assertEqual(int(sums[rake.node_index(stage, code)]), direct)

        # The words keep the identity within the truncation of each square
        for stage in range(2, rake.STAGES - 1):
            for code in range(1 << stage):
                terms = 4 * (rake.BLOCK_CHIPS >> stage)
                parent = int(sums[rake.node_index(stage, code)])
                children = sum(int(sums[rake.node_index(stage + 1, 2 * code + b)]) for b in (0, 1))
                self.assertLessEqual(abs(children - 2 * parent), 2 * terms)

    def test_saturation(self):
        words = np.full(rake.NODES, rake.ENERGY_MAX - 10, dtype=np.int64)
        sums = np.arange(rake.NODES, dtype=np.int64) * 3
        updated = rake.energy_update(words, sums, first=False)
        self.assertEqual(int(updated[0]), rake.ENERGY_MAX - 10)
        self.assertEqual(int(updated[3]), rake.ENERGY_MAX - 1)
        self.assertEqual(int(updated[4]), rake.ENERGY_MAX)
        self.assertEqual(int(updated[-1]), rake.ENERGY_MAX)
        restarted = rake.energy_update(updated, sums, first=True)
        np.testing.assert_array_equal(restarted, sums)

    def test_node_index(self):
        self.assertEqual(rake.node_index(2, 0), 0)
        self.assertEqual(rake.node_index(8, 0), 252)
        self.assertEqual(rake.node_index(9, 511), 1019)


class EnergyPeriodTest(unittest.TestCase):
    fingers = rake.FINGERS

    def test_words_restart_at_the_first_block_of_each_period(self):
        stream = dl.make_stream(48, dl.standard_channels(dl.STANDARD_DATA), dl.STANDARD_PATHS, 3.0,
                                100 + 255 + 1024 * 14 + 200, 100, seed=23)
        writes = [(0, rake.CODE, 48), (0, rake.WINDOW, 3), (0, rake.CTRL, rake.CTRL_RUN)]
        result = rake.Rake(fingers=self.fingers, keep_stages=True).run(
            stream.samples, stream.strobes, [(1, f, d) for f, d in enumerate(dl.STANDARD_DELAYS)], writes)
        self.assertEqual(len(result.blocks), 14)
        # With N = 8 a period is two windows of 3 blocks
        self.assertEqual([w.last_block for w in result.windows], [5, 11])
        print(f"energy: {self.fingers} fingers, windows of 3 blocks in periods of 6 over 14 blocks", flush=True)

        expected = None
        for block in result.blocks:
            sums = rake.block_energy(block.stages)
            expected = sums if block.index % 6 == 0 else expected + sums
            self.assertEqual(block.window_first, block.index % 3 == 0)
            self.assertEqual(block.period_first, block.index % 6 == 0)
            if block.index % 6 == 5:
                np.testing.assert_array_equal(result.windows[block.index // 6].words, expected)
        np.testing.assert_array_equal(result.energy, expected)


class EnergyPeriodFourFingerTest(EnergyPeriodTest):
    fingers = 4


if __name__ == "__main__":
    unittest.main(verbosity=2)
