# Channel estimator and combiner checks

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import downlink as dl
import ovsf_rake as rake

FRAME = 100
CTRL = rake.CTRL_RUN | rake.CTRL_CPICH_EN


def block_start(block):
    return FRAME + rake.ALIGN_DELAY + rake.BLOCK_SAMPLES * block


def antiphase_stream(blocks, seed, noise=2.0):
    channels = dl.standard_channels([(32, 9, 12.0)], pilot=8.0, broadcast=6.0)
    paths = [dl.Path(0, 1.0), dl.Path(255, -1.0)]
    return dl.make_stream(8176, channels, paths, noise, block_start(blocks) + 200, FRAME, seed=seed)


def setup(extra=()):
    return [(0, rake.CODE, 8176), (0, rake.COMB_SHIFT, 9), (0, rake.SHADOW_BASE + 8, rake.entry_word(5, 9)),
            (0, rake.COMMIT, 1)] + list(extra) + [(0, rake.CTRL, CTRL)]


# Run the model with four fingers, the largest setting
class EstimatorTest(unittest.TestCase):
    def test_pilot_gives_the_path_gain(self):
        gain = 0.8 * np.exp(0.9j)
        channels = [dl.Channel(dl.PILOT, 256, 0, 20.0)]
        data = dl.make_stream(8176, channels, [dl.Path(33, gain)], 0.0, block_start(3) + 200, FRAME, seed=501)
        result = rake.run(data.samples, data.strobes, [(1, 0, 33), (2, 1, 34)], setup(), fingers=4)
        expected = 256 * 20.0 * gain
        for finger in (0, 1):
            weight = complex(*result.blocks[2].weights[finger])
            print(f"estimator: finger {finger} weight {weight:.0f}, path {expected:.0f}", flush=True)
            # The floors of the finger and the pilot turn pull I down by about 2%
            self.assertLess(abs(weight / expected - 1), 0.05)
        self.assertLess(np.abs(result.blocks[2].weights[2:]).max(), 0.05 * abs(expected))

    def test_estimate_follows_the_rule(self):
        data = antiphase_stream(8, seed=502, noise=6.0)
        updates = [(1, 0, 0), (2, 1, 255), (3, 2, 100), (4, 3, 180),
                   (block_start(2) + 300, 1, 0), (block_start(4) + 300, 3, 255), (block_start(5) + 300, 3, 255)]
        result = rake.Rake(fingers=4, keep_stages=True).run(data.samples, data.strobes, updates, setup())

        # Restart on a move or the first block, IIR of a quarter, valid after both pilots
        estimate = [None] * 4
        previous = None
        for block in result.blocks:
            delays = block.delays
            for finger in range(4):
                if previous is None or delays[finger] != previous[finger]:
                    estimate[finger] = None
            weights = [(0, 0) if e is None else e for e in estimate]
            np.testing.assert_array_equal(block.weights, weights, f"block {block.index}")
            for address in (0, 256):
                for finger in range(4):
                    i, q = (int(v) for v in block.stages[7][address, finger])
                    pilot = ((i + q) >> 1, (q - i) >> 1)
                    if estimate[finger] is None:
                        estimate[finger] = pilot
                    else:
                        h = estimate[finger]
                        estimate[finger] = (h[0] + ((pilot[0] - h[0]) >> 2), h[1] + ((pilot[1] - h[1]) >> 2))
            previous = delays
        self.assertEqual([b.restarted for b in result.blocks], [[0, 1, 2, 3], [], [], [1], [], [3], [], []])

    def test_moved_finger_does_not_cancel(self):
        data = antiphase_stream(6, seed=503)
        updates = [(1, 0, 0), (2, 1, 255), (3, 2, 100), (4, 3, 180), (block_start(3) + 300, 1, 0)]
        result = rake.Rake(fingers=4, keep_stages=True).run(data.samples, data.strobes, updates, setup())
        moved = result.blocks[4]
        self.assertEqual(moved.restarted, [1])
        self.assertEqual(moved.weights[1].tolist(), [0, 0])

        # The old estimate of finger 1 would cancel finger 0 on the same path
        stale = moved.weights.copy()
        stale[1] = result.blocks[3].weights[1]
        taps = moved.stages[4][9::32]
        kept = np.abs(np.stack(rake.combine(taps, moved.weights, 9))).mean()
        cancelled = np.abs(np.stack(rake.combine(taps, stale, 9))).mean()
        print(f"estimator: moved finger, mean output {kept:.0f} with restart, {cancelled:.0f} with old estimate",
              flush=True)
        self.assertLess(cancelled, 0.2 * kept)

        # Decisions stay right through the move
        for block in result.blocks[1:]:
            received = [(s.i, s.q) for s in block.symbols if s.tag == 2]
            sent = data.block_symbols(2, 32, rake.BLOCK_CHIPS * block.captured)
            wrong = sum((np.sign(i) != np.sign(x.real)) + (np.sign(q) != np.sign(x.imag))
                        for (i, q), x in zip(received, sent))
            self.assertEqual(wrong, 0, f"block {block.index}")


class CombinerTest(unittest.TestCase):
    def test_shift_is_taken_at_the_boundary(self):
        data = antiphase_stream(4, seed=504)
        updates = [(1, 0, 0), (2, 1, 255)]
        writes = setup() + [(block_start(2) + 500, rake.COMB_SHIFT, 4)]
        result = rake.Rake(fingers=4, keep_stages=True).run(data.samples, data.strobes, updates, writes)
        self.assertEqual([b.comb_shift for b in result.blocks], [9, 9, 4, 4])
        for block in result.blocks:
            codes = [s for s in block.symbols if s.tag == 2]
            taps = block.stages[4][9::32]
            y_i, y_q = rake.combine(taps, block.weights, block.comb_shift)
            self.assertEqual([(s.i, s.q) for s in codes], list(zip(y_i.tolist(), y_q.tolist())))

    def test_symbols_leave_in_tap_order(self):
        data = antiphase_stream(1, seed=505)
        entries = [(9, 300), (4, 9), (8, 2), (4, 9), (2, 1)]
        writes = [(0, rake.CODE, 8176)]
        writes += [(0, rake.SHADOW_BASE + 4 * (2 + n), rake.entry_word(*e)) for n, e in enumerate(entries)]
        writes += [(0, rake.COMMIT, 1), (0, rake.CTRL, CTRL | rake.CTRL_PCCPCH_EN)]
        result = rake.run(data.samples, data.strobes, [(1, 0, 0)], writes, fingers=4)
        order = [s.tag for s in result.symbols]
        stage_of = {2: 9, 3: 4, 4: 8, 6: 2, 0: 8, 1: 8}
        code_of = {2: 300, 3: 9, 4: 2, 6: 1, 0: 0, 1: 1}
        keys = []
        for stage in (2, 4, 8, 9):
            for symbol in range(rake.BLOCK_CHIPS >> stage):
                for tag in sorted((t for t in stage_of if stage_of[t] == stage), key=lambda t: code_of[t]):
                    keys.append(tag)
        self.assertEqual(order, keys)
        self.assertNotIn(5, order)
        self.assertTrue(result.symbols[-1].last)
        self.assertEqual(sum(s.last for s in result.symbols), 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
