# Scheduler rule checks

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import downlink as dl
import ovsf_rake as rake

PERIODS = 100


def words_from(energies):
    words = np.zeros(rake.NODES, dtype=np.int64)
    for (stage, code), value in energies.items():
        words[rake.node_index(stage, code)] = value
    return words


def fill_subtree(energies, stage, code, value):
    """Energies of a random-data channel at (stage, code): its node and every
    descendant share `value` evenly among the codes of each stage."""
    for level in range(stage, rake.STAGES + 1):
        width = 1 << (level - stage)
        for child in range(code * width, (code + 1) * width):
            share = value * 2 ** (level - stage) // width
            energies[(level, child)] = share // 4 if level == rake.STAGES else share
    for level in range(2, stage):
        energies[(level, code >> (stage - level))] = value >> (stage - level)


def run_periods(data, window, evidence, seed, periods=PERIODS, fingers=rake.FINGERS):
    """Scheduler picks of every evidence period of a standard downlink, with
    the threshold set for the period's blocks."""
    blocks = dl.period_blocks(window, evidence) * periods
    threshold = dl.period_blocks(window, evidence) * dl.STANDARD_BLOCK_THRESHOLD
    sample_count = 100 + 255 + 1024 * (blocks + 1) + 100
    stream = dl.make_stream(592, dl.standard_channels(data), dl.STANDARD_PATHS, dl.STANDARD_NOISE,
                            sample_count, 100, seed=seed)
    writes = [(0, rake.CODE, 592), (0, rake.WINDOW, window), (0, rake.THRESHOLD, threshold),
              (0, rake.RULE, 0x200 | evidence),
              (0, rake.CTRL, rake.CTRL_RUN | rake.CTRL_AUTO | rake.CTRL_CPICH_EN | rake.CTRL_PCCPCH_EN)]
    updates = [(1, finger, delay) for finger, delay in enumerate(dl.STANDARD_DELAYS)]
    result = rake.run(stream.samples, stream.strobes, updates, writes, fingers=fingers)
    return result.windows[:periods]


def wrong_periods(periods, channel, evidence):
    """Periods in which the channel's pick is missing or at a wrong code or
    SF, or in which some other node of its line in the tree is picked."""
    sf, code, _ = channel
    stage = sf.bit_length() - 1
    count = 0
    for period in periods:
        expected = dl.expected_pick(sf, code, period.blocks, evidence)
        line = [(k, c) for k, c in period.selected
                if (k <= stage and code >> (stage - k) == c) or (k > stage and c >> (k - stage) == code)]
        if line != [expected]:
            count += 1
    return count


class RuleTest(unittest.TestCase):
    def pick(self, energies, blocks=5, threshold=1000, evidence=8, shift=2):
        return rake.schedule(words_from(energies), blocks, threshold, evidence, shift)

    def test_child_with_silent_sibling(self):
        energies = {}
        fill_subtree(energies, 5, 9, 100000)
        self.assertEqual(self.pick(energies), [(5, 9)])

    def test_threshold(self):
        energies = {}
        fill_subtree(energies, 5, 9, 100000)
        self.assertEqual(self.pick(energies, threshold=100001), [])
        self.assertEqual(self.pick(energies, threshold=100000), [(5, 9)])

    def test_stage_9_is_normalized(self):
        energies = {}
        fill_subtree(energies, 9, 301, 80000)
        self.assertEqual(energies[(9, 301)], 20000)
        self.assertEqual(self.pick(energies, blocks=5, evidence=0, threshold=80000), [(9, 301)])

    def test_evidence_gate_keeps_the_parent(self):
        energies = {}
        fill_subtree(energies, 8, 100, 100000)
        # With 5 pairs at stage 8 the SF 256 node itself is judged. With 1
        # pair at stage 6 and below nothing is judged past SF 64.
        self.assertEqual(self.pick(energies, blocks=5), [(8, 100)])
        self.assertEqual(self.pick(energies, blocks=1), [(6, 25)])

    def test_equal_siblings_look_like_their_parent(self):
        energies = {}
        fill_subtree(energies, 6, 40, 100000)
        fill_subtree(energies, 6, 41, 60000)
        energies[(5, 20)] = 80000
        self.assertEqual(self.pick(energies), [(5, 20)])
        # Past a power ratio of 7 the parent is split and both children pass
        fill_subtree(energies, 6, 41, 10000)
        energies[(5, 20)] = 55000
        self.assertEqual(self.pick(energies), [(6, 40), (6, 41)])
        self.assertEqual(self.pick(energies, threshold=20000), [(6, 40)])

    def test_fixed_entries_and_their_line_are_never_picked(self):
        energies = {}
        fill_subtree(energies, 8, 0, 500000)
        fill_subtree(energies, 8, 1, 500000)
        fill_subtree(energies, 9, 3, 500000)
        self.assertEqual(self.pick(energies, evidence=0), [])
        for stage, code in ((7, 0), (2, 0), (9, 2)):
            self.assertTrue(rake.is_fixed_related(stage, code))
        self.assertFalse(rake.is_fixed_related(9, 4))

    def test_list_fills_in_visit_order_up_to_14(self):
        # Each node looks like a channel: even children and a silent sibling
        energies = {}
        targets = [(7, 8 + 4 * n) for n in range(20)] + [(4, 15)]
        for stage, code in targets:
            energies[(stage, code)] = 100000
            energies[(stage + 1, 2 * code)] = 100000
            energies[(stage + 1, 2 * code + 1)] = 100000
            energies[(stage - 1, code >> 1)] = 50000
        selected = self.pick(energies)
        self.assertEqual(selected, [(4, 15)] + [(7, 8 + 4 * n) for n in range(13)])
        entries = rake.schedule_entries(selected[:3])
        self.assertEqual(entries[:3], [0x8004000F, 0x80070008, 0x8007000C])
        self.assertEqual(entries[3:], [0] * 11)


class StandardDownlinkTest(unittest.TestCase):
    fingers = rake.FINGERS

    def test_no_wrong_picks_over_100_periods(self):
        for window in (1, 5):
            periods = run_periods(dl.STANDARD_DATA, window, 8, seed=301, fingers=self.fingers)
            self.assertEqual(len(periods), PERIODS)
            blocks = dl.period_blocks(window)
            expected = sorted(dl.expected_pick(sf, code, blocks) for sf, code, _ in dl.STANDARD_DATA)
            wrong = sum(sorted(p.selected) != expected for p in periods)
            print(f"scheduler: {self.fingers} fingers, standard downlink, windows of {window}, periods of "
                  f"{blocks} blocks: {wrong} of {PERIODS} periods wrong, expected {expected}", flush=True)
            self.assertEqual(wrong, 0)

    def test_evidence_gate_over_100_periods(self):
        channels = [(256, 100, 12.0), (128, 21, 12.0)]
        counts = {}
        for window in (1, 5):
            for evidence in (0, 8):
                periods = run_periods(channels, window, evidence, seed=302, fingers=self.fingers)
                for channel in channels:
                    counts[(window, evidence, channel[0])] = wrong_periods(periods, channel, evidence)
                    print(f"scheduler: {self.fingers} fingers, W {window}, N {evidence}, SF {channel[0]}: "
                          f"{counts[(window, evidence, channel[0])]} of {PERIODS} periods wrong", flush=True)
        for (window, evidence, sf), wrong in counts.items():
            if evidence == 8:
                self.assertEqual(wrong, 0, (window, sf))
        self.assertGreater(counts[(1, 0, 256)], 20)
        self.assertGreater(counts[(1, 0, 128)], 0)


class StandardDownlinkFourFingerTest(StandardDownlinkTest):
    fingers = 4


if __name__ == "__main__":
    unittest.main(verbosity=2)
