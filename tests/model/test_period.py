# Evidence period checks

import math
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import downlink as dl
import ovsf_rake as rake

FRAME = 100
EVIDENCE = 8
CTRL_AUTO = rake.CTRL_RUN | rake.CTRL_AUTO | rake.CTRL_CPICH_EN | rake.CTRL_PCCPCH_EN
UPDATES = [(1, finger, delay) for finger, delay in enumerate(dl.STANDARD_DELAYS)]

# S-CCPCH at SF 256 code 3, whose parent SF 128 code 1 is a child of the fixed entries' ancestor SF 64 code 0
SCCPCH = (256, 3, 12.8)


def block_start(block, frame=FRAME):
    return frame + rake.ALIGN_DELAY + rake.BLOCK_SAMPLES * block


def windows_per_period(window, evidence=EVIDENCE):
    return max(1, math.ceil(math.ceil(evidence / 2) / window))


def period_blocks(window, evidence=EVIDENCE):
    return min(window * windows_per_period(window, evidence), 16)


def downlink(data, blocks, seed, length=None):
    if length is None:
        length = block_start(blocks) + 200
    return dl.make_stream(592, dl.standard_channels(data), dl.STANDARD_PATHS, dl.STANDARD_NOISE, length, FRAME,
                          seed=seed)


def setup(window, threshold, evidence=EVIDENCE, ctrl=CTRL_AUTO, extra=()):
    writes = [(0, rake.CODE, 592), (0, rake.WINDOW, window), (0, rake.THRESHOLD, threshold),
              (0, rake.RULE, 0x200 | evidence)]
    return writes + list(extra) + [(0, rake.CTRL, ctrl)]


def run(fingers, stream, writes, updates=UPDATES):
    return rake.Rake(fingers=fingers, keep_stages=True).run(stream.samples, stream.strobes, updates, writes)


def period_sums(result, first, last):
    total = np.zeros(rake.NODES, dtype=np.int64)
    for block in result.blocks[first:last + 1]:
        total = np.minimum(total + rake.block_energy(block.stages), rake.ENERGY_MAX)
    return total


def list_of(block):
    return sorted((stage, code) for valid, stage, code in map(rake.entry_fields, block.entries[2:]) if valid)


class PeriodRuleTest(unittest.TestCase):
    fingers = rake.FINGERS

    def test_scheduler_runs_when_a_period_closes(self):
        blocks = 20
        stream = downlink(dl.STANDARD_DATA, blocks, seed=601)
        for window in range(1, 6):
            threshold = period_blocks(window) * dl.STANDARD_BLOCK_THRESHOLD
            result = run(self.fingers, stream, setup(window, threshold))
            size = period_blocks(window)
            last_blocks = [w.last_block for w in result.windows]
            print(f"period: {self.fingers} fingers, W {window}, N {EVIDENCE}: scheduler after blocks {last_blocks}, "
                  f"{result.window_count} windows", flush=True)
            self.assertEqual(len(result.blocks), blocks)
            self.assertEqual(last_blocks, list(range(size - 1, blocks, size)))
            self.assertEqual([w.blocks for w in result.windows], [size] * len(last_blocks))
            self.assertEqual([w.length for w in result.windows], [window] * len(last_blocks))
            self.assertEqual(result.window_count, blocks // window)
            self.assertEqual([b.period_first for b in result.blocks], [b % size == 0 for b in range(blocks)])

            # The words sum every block of the period, and the picks see the SF of each channel
            expected = sorted(dl.expected_pick(sf, code, size) for sf, code, _ in dl.STANDARD_DATA)
            for w in result.windows:
                np.testing.assert_array_equal(w.words, period_sums(result, w.last_block - size + 1, w.last_block))
                self.assertEqual(sorted(w.selected), expected, (window, w.index))

    def test_periods_of_one_window_without_evidence(self):
        stream = downlink(dl.STANDARD_DATA, 6, seed=602)
        result = run(self.fingers, stream, setup(2, 2 * dl.STANDARD_BLOCK_THRESHOLD, evidence=4))
        self.assertEqual([w.last_block for w in result.windows], [1, 3, 5])
        result = run(self.fingers, stream, setup(1, dl.STANDARD_BLOCK_THRESHOLD, evidence=0))
        self.assertEqual([w.last_block for w in result.windows], list(range(6)))
        self.assertEqual([w.blocks for w in result.windows], [1] * 6)

    def test_count_saturates_at_16_blocks(self):
        blocks = 22
        stream = downlink([(32, 7, 17.0)], blocks, seed=603)
        result = run(self.fingers, stream, setup(5, 16 * dl.STANDARD_BLOCK_THRESHOLD, evidence=31))
        # 2 x 15 blocks falls short of 31, so the period runs to the end of the fourth window
        self.assertEqual([w.last_block for w in result.windows], [19])
        self.assertEqual(result.windows[0].blocks, 16)
        np.testing.assert_array_equal(result.windows[0].words, period_sums(result, 0, 19))

    def test_settings_are_sampled_at_the_first_block_of_a_period(self):
        blocks = 16
        stream = downlink(dl.STANDARD_DATA, blocks, seed=604)
        threshold = 4 * dl.STANDARD_BLOCK_THRESHOLD
        # Written while block 2 is captured, inside the first period of windows of 1, the new
        # settings wait for block 4, which opens the next period
        later = 3 * dl.STANDARD_BLOCK_THRESHOLD
        writes = setup(1, threshold) + [(block_start(2) + 300, rake.WINDOW, 3),
                                        (block_start(2) + 400, rake.RULE, 0x206),
                                        (block_start(2) + 500, rake.THRESHOLD, later)]
        result = run(self.fingers, stream, writes)
        print(f"period: {self.fingers} fingers, settings written in block 2, scheduler after blocks "
              f"{[w.last_block for w in result.windows]}", flush=True)
        self.assertEqual([w.last_block for w in result.windows], [3, 6, 9, 12, 15])
        self.assertEqual([(w.length, w.blocks, w.evidence, w.threshold) for w in result.windows],
                         [(1, 4, 8, threshold)] + [(3, 3, 6, later)] * 4)


class SecondaryChannelTest(unittest.TestCase):
    fingers = rake.FINGERS

    def test_sf256_code_3_is_found_with_short_windows(self):
        data = dl.STANDARD_DATA + [SCCPCH]
        for window in (1, 2, 3):
            limit = windows_per_period(window)
            blocks = window * limit * 3
            stream = downlink(data, blocks, seed=610 + window)
            result = run(self.fingers, stream, setup(window, period_blocks(window) * dl.STANDARD_BLOCK_THRESHOLD))
            picked = [(8, 3) in w.selected for w in result.windows]
            first = result.windows[picked.index(True)] if any(picked) else None
            windows_taken = None if first is None else (first.last_block + 1) // window
            print(f"period: {self.fingers} fingers, W {window}: SF 256 code 3 picked after {windows_taken} windows, "
                  f"bound {limit}", flush=True)
            self.assertIsNotNone(first)
            self.assertLessEqual(windows_taken, limit)
            self.assertTrue(all(picked))


class RandomDataTest(unittest.TestCase):
    fingers = rake.FINGERS

    def test_no_wrong_picks_with_short_windows(self):
        periods = 100
        channels = [(256, 100, 12.0), (128, 21, 12.0)]
        for window in (1, 2, 3):
            size = period_blocks(window)
            stream = downlink(channels, size * periods, seed=620 + window)
            result = run(self.fingers, stream, setup(window, size * dl.STANDARD_BLOCK_THRESHOLD))
            expected = sorted(dl.expected_pick(sf, code, size) for sf, code, _ in channels)
            wrong = sum(sorted(w.selected) != expected for w in result.windows)
            print(f"period: {self.fingers} fingers, random data, W {window}: {wrong} of {len(result.windows)} "
                  f"periods wrong over {result.window_count} windows", flush=True)
            self.assertEqual(wrong, 0)
            self.assertEqual(len(result.windows), periods)
            self.assertEqual(result.window_count, periods * windows_per_period(window))


class ClearingEventTest(unittest.TestCase):
    fingers = rake.FINGERS
    window = 2
    threshold = 4 * dl.STANDARD_BLOCK_THRESHOLD

    def check_restart(self, result, restarted, blocks):
        """Periods of two windows of 2 blocks from block 0, and again from block `restarted`, each
        closing only if no restart cuts it, with the words summed from its own first block."""
        firsts = list(range(0, restarted, 4)) + list(range(restarted, blocks, 4))
        ends = firsts[1:] + [blocks + 4]
        closes = [first + 3 for first, end in zip(firsts, ends) if end >= first + 4 and first + 3 < blocks]
        self.assertEqual([w.last_block for w in result.windows], closes)
        self.assertEqual([b.index for b in result.blocks if b.period_first], firsts)
        for w in result.windows:
            np.testing.assert_array_equal(w.words, period_sums(result, w.last_block - 3, w.last_block))

    def test_commit_applied_restarts_the_period(self):
        blocks = 12
        stream = downlink(dl.STANDARD_DATA, blocks, seed=630)
        # The commit lands while block 5 is captured, with AUTO clear, and applies when the FHT takes it
        writes = setup(self.window, self.threshold, ctrl=CTRL_AUTO & ~rake.CTRL_AUTO)
        writes += [(block_start(5) + 300, rake.SHADOW_BASE + 8, rake.entry_word(5, 7)),
                   (block_start(5) + 400, rake.COMMIT, 1)]
        result = run(self.fingers, stream, writes)
        print(f"period: {self.fingers} fingers, commit applied at block 5, scheduler after blocks "
              f"{[w.last_block for w in result.windows]}", flush=True)
        self.assertEqual(list_of(result.blocks[5]), [(5, 7)])
        self.check_restart(result, 5, blocks)

        # A commit left pending under AUTO is not applied and restarts nothing
        writes = setup(self.window, self.threshold)
        writes += [(block_start(5) + 300, rake.SHADOW_BASE + 8, rake.entry_word(5, 7)),
                   (block_start(5) + 400, rake.COMMIT, 1)]
        result = run(self.fingers, stream, writes)
        self.check_restart(result, blocks, blocks)

    def test_moved_finger_keeps_the_period(self):
        blocks = 12
        stream = downlink(dl.STANDARD_DATA, blocks, seed=631)
        updates = sorted(UPDATES + [(block_start(6) + 200, 2, 48)])
        result = run(self.fingers, stream, setup(self.window, self.threshold), updates)
        print(f"period: {self.fingers} fingers, finger moved for block 6, scheduler after blocks "
              f"{[w.last_block for w in result.windows]}", flush=True)

        # The estimator restarts the finger, and the period runs on
        self.assertEqual(result.blocks[7].restarted, [2])
        self.check_restart(result, blocks, blocks)

    def test_frequent_moves_still_list_a_new_channel(self):
        # The searcher moves finger 2 by a half chip for every third block, and SF 128 code 50 comes on air
        # at block 5. Windows of 1 with N of 8 close a period every 4 blocks, so a move that opened a period
        # would keep every period after the first from closing, and the channel would never be listed.
        blocks = 13
        channels = dl.standard_channels(dl.STANDARD_DATA)
        channels.append(dl.Channel(dl.DATA, 128, 50, 12.8, start_chip=5 * rake.BLOCK_CHIPS))
        stream = dl.make_stream(592, channels, dl.STANDARD_PATHS, dl.STANDARD_NOISE, block_start(blocks) + 200,
                                FRAME, seed=805)
        updates = list(UPDATES)
        for count, block in enumerate(range(3, blocks, 3)):
            updates.append((block_start(block) + 300, 2, dl.STANDARD_DELAYS[2] + (count + 1) % 2))
        result = run(self.fingers, stream, setup(1, 4 * dl.STANDARD_BLOCK_THRESHOLD), sorted(updates))
        listed = [block.index for block in result.blocks if (7, 50) in list_of(block)]
        print(f"period: {self.fingers} fingers, finger 2 moved for blocks 4, 7 and 10, scheduler after blocks "
              f"{[w.last_block for w in result.windows]}, SF 128 code 50 listed in blocks {listed}", flush=True)
        self.assertEqual([b.index for b in result.blocks if b.restarted], [0, 4, 7, 10])
        self.assertEqual([w.last_block for w in result.windows], [3, 7, 11])
        self.assertEqual(listed, [8, 9, 10, 11, 12])

    def test_stop_drops_the_pending_result_and_the_count(self):
        second_frame = FRAME + rake.SLOTS_PER_FRAME * rake.SAMPLES_PER_SLOT
        # The SF 32 channel moves from code 7 to code 9 in block 4, so the lists before and after differ
        switch = 4 * rake.BLOCK_CHIPS
        channels = dl.standard_channels([])
        channels += [dl.Channel(dl.DATA, 32, 7, 17.0, stop_chip=switch),
                     dl.Channel(dl.DATA, 32, 9, 17.0, start_chip=switch)]
        stream = dl.make_stream(592, channels, dl.STANDARD_PATHS, dl.STANDARD_NOISE,
                                block_start(5, second_frame) + 200, FRAME, seed=632)
        before = [(5, 7)]
        after = [(5, 9)]

        # Windows of 1 with N = 2 close a period every block. RUN clears in block 5 and is set again later
        writes = setup(1, dl.STANDARD_BLOCK_THRESHOLD, evidence=2)
        writes += [(block_start(5) + 700, rake.CTRL, CTRL_AUTO & ~rake.CTRL_RUN),
                   (block_start(20) + 300, rake.CTRL, CTRL_AUTO)]
        result = run(self.fingers, stream, writes)
        lists = [list_of(block) for block in result.blocks]
        print(f"period: {self.fingers} fingers, stop in block 5, lists {lists}", flush=True)
        self.assertEqual(len(result.blocks), 11)
        self.assertEqual([b.boundary for b in result.blocks[6:]], [block_start(b, second_frame) for b in range(1, 6)])

        # Block 4's result is dropped at the stop, and block 5 after the stop runs no scheduler
        self.assertEqual([w.last_block for w in result.windows], [0, 1, 2, 3, 4, 6, 7, 8, 9, 10])
        self.assertEqual(result.windows[4].selected, after)
        self.assertEqual(lists[:6], [[]] + [before] * 5)

        # After the restart the list from before the stop stays until the first new result
        self.assertEqual(lists[6], before)
        self.assertEqual(lists[7:], [after] * 4)
        self.assertEqual([b.period_first for b in result.blocks], [True] * 11)

        # With windows of 2 and N = 4 the stop leaves block 5 to start a period of its own
        writes = setup(2, 2 * dl.STANDARD_BLOCK_THRESHOLD, evidence=4)
        writes += [(block_start(5) + 700, rake.CTRL, CTRL_AUTO & ~rake.CTRL_RUN),
                   (block_start(20) + 300, rake.CTRL, CTRL_AUTO)]
        result = run(self.fingers, stream, writes)
        self.assertEqual([b.index for b in result.blocks if b.period_first], [0, 2, 4, 5, 6, 8, 10])
        self.assertEqual([w.last_block for w in result.windows], [1, 3, 7, 9])
        self.assertEqual(list_of(result.blocks[6]), list_of(result.blocks[5]))


# The same rules at four fingers, where the node energy sums one more finger

class PeriodRuleFourFingerTest(PeriodRuleTest):
    fingers = 4


class SecondaryChannelFourFingerTest(SecondaryChannelTest):
    fingers = 4


class RandomDataFourFingerTest(RandomDataTest):
    fingers = 4


class ClearingEventFourFingerTest(ClearingEventTest):
    fingers = 4


if __name__ == "__main__":
    unittest.main(verbosity=2)
