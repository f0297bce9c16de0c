# Diversity revision checks

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import downlink as dl
import make_cases
import ovsf_rake as rake

FRAME = 100
CODE = 4000
CTRL = rake.CTRL_RUN | rake.CTRL_CPICH_EN | rake.CTRL_PCCPCH_EN
DIVERSITY = CTRL | rake.CTRL_STTD | rake.CTRL_PCCPCH_STTD
CLEAN_PATHS = [dl.Path(10, 0.8, 0.6 * np.exp(1.9j))]
UPDATES = [(1, 0, 10), (2, 1, 11), (3, 2, 200)]

# Finger 3, where it exists, on the other half chip of the clean path
FINGER3_UPDATE = (4, 3, 9)

# Entries as (stage, code, pair, phase), from entry 2 on
ENTRIES = [(9, 5, True, False), (8, 7, True, True), (7, 9, True, False), (5, 3, True, False), (6, 20, False, False)]


def block_start(block):
    return FRAME + rake.ALIGN_DELAY + rake.BLOCK_SAMPLES * block


def sttd_channels():
    return [dl.Channel(dl.PILOT, 256, 0, 10.0), dl.Channel(dl.BROADCAST, 256, 1, 8.0, sttd=True),
            dl.Channel(dl.DATA, 512, 5, 12.0, sttd=True), dl.Channel(dl.DATA, 256, 7, 10.0, sttd=True, phase=1),
            dl.Channel(dl.DATA, 128, 9, 10.0, sttd=True), dl.Channel(dl.DATA, 32, 3, 12.0, sttd=True),
            dl.Channel(dl.DATA, 64, 20, 10.0)]


def stream(blocks, seed, channels=None, paths=CLEAN_PATHS, noise=0.0):
    channels = sttd_channels() if channels is None else channels
    return dl.make_stream(CODE, channels, paths, noise, block_start(blocks) + 200, FRAME, seed=seed, diversity=True)


def setup(entries=ENTRIES, ctrl=DIVERSITY, shift=10, extra=()):
    writes = [(0, rake.CODE, CODE), (0, rake.COMB_SHIFT, shift)]
    for n, (stage, code, pair, phase, *offset) in enumerate(entries):
        word = rake.entry_word(stage, code, pair=pair, phase=phase, offset=sum(offset))
        writes.append((0, rake.SHADOW_BASE + 4 * (2 + n), word))
    return writes + [(0, rake.COMMIT, 1)] + list(extra) + [(0, rake.CTRL, ctrl)]


def run(data, writes, discards=(), updates=UPDATES, keep_stages=False, fingers=rake.FINGERS):
    model = rake.Rake(fingers=fingers, keep_stages=keep_stages, revision="sttd")
    return model.run(data.samples, data.strobes, updates, writes, discards)


def tagged(result, tag):
    return [s for s in result.symbols if s.tag == tag]


def drops_by_block(result):
    return {b.index: b.pair_drops for b in result.blocks if b.pair_drops}


def decision_errors(result, data, first_block=1):
    errors, checked = make_cases.decision_errors(result, data, result.blocks, first_block)
    return errors


class DiversityTest(unittest.TestCase):
    fingers = rake.FINGERS

    @property
    def updates(self):
        return UPDATES + ([FINGER3_UPDATE] if self.fingers > 3 else [])

    def model(self, data, writes, discards=(), updates=None, keep_stages=False):
        updates = self.updates if updates is None else updates
        return run(data, writes, discards, updates, keep_stages, self.fingers)


class StTdBaseTest(DiversityTest):
    def test_sttd_clear_gives_the_base_results(self):
        channels = dl.standard_channels(dl.STANDARD_DATA)
        data = dl.make_stream(592, channels, dl.STANDARD_PATHS, dl.STANDARD_NOISE, block_start(6) + 200, FRAME,
                              seed=601)
        entries = [(sf.bit_length() - 1, code, True, False) for sf, code, _ in dl.STANDARD_DATA]
        writes = setup(entries, ctrl=CTRL | rake.CTRL_PCCPCH_STTD, shift=9)
        updates = [(1 + f, f, d) for f, d in enumerate(dl.STANDARD_DELAYS[:self.fingers])]
        base = rake.run(data.samples, data.strobes, updates, writes, fingers=self.fingers)
        sttd = rake.run(data.samples, data.strobes, updates, writes, fingers=self.fingers, revision="sttd")
        self.assertEqual([(s.block, s.tag, s.i, s.q) for s in base.symbols],
                         [(s.block, s.tag, s.i, s.q) for s in sttd.symbols])
        np.testing.assert_array_equal(base.energy, sttd.energy)
        self.assertEqual(base.boundaries, sttd.boundaries)
        self.assertEqual(sttd.pair_drop_count, 0)
        print(f"sttd: {len(sttd.symbols)} symbols equal to the base revision's with STTD clear", flush=True)

        # The base revision keeps neither the diversity bits nor the drop count
        self.assertTrue(all(word & (rake.ENTRY_PAIR | rake.ENTRY_PHASE) == 0 for word in base.active))
        self.assertTrue(any(word & rake.ENTRY_PAIR for word in sttd.active[2:]))
        self.assertEqual(base.registers.ctrl, CTRL & 0xF)
        self.assertEqual(sttd.registers.ctrl, CTRL | rake.CTRL_PCCPCH_STTD)

    def test_single_entries_take_the_base_combining(self):
        data = stream(4, seed=602, noise=2.0)
        entries = [(stage, code, False, False) for stage, code, _, _ in ENTRIES]
        result = self.model(data, setup(entries, ctrl=CTRL | rake.CTRL_STTD), keep_stages=True)
        for block in result.blocks:
            for stage, code, _, _ in entries:
                tag = 2 + entries.index((stage, code, False, False))
                taps = block.stages[stage - 1][code::1 << stage]
                y_i, y_q = rake.combine(taps, block.weights, block.comb_shift)
                self.assertEqual([(s.i, s.q) for s in block.symbols if s.tag == tag],
                                 list(zip(y_i.tolist(), y_q.tolist())))


class EstimateTest(DiversityTest):
    def test_second_estimate_gives_the_antenna_gain(self):
        gain, gain2 = 0.7 * np.exp(0.4j), 0.5 * np.exp(-2.3j)
        channels = [dl.Channel(dl.PILOT, 256, 0, 20.0)]
        data = stream(4, seed=603, channels=channels, paths=[dl.Path(33, gain, gain2)])
        result = self.model(data, setup([]), updates=[(1, 0, 33)])
        for block in result.blocks[1:]:
            first = complex(*block.weights[0]) / (256 * 20.0 * gain)
            second = complex(*block.weights2[0]) / (256 * 20.0 * gain2)
            print(f"sttd: block {block.index} slot {block.slot} block {block.block_in_slot}: "
                  f"estimates {abs(first):.3f} and {abs(second):.3f} of the path gains", flush=True)
            self.assertLess(abs(first - 1), 0.05)
            self.assertLess(abs(second - 1), 0.05)

    def test_estimates_follow_the_rule(self):
        data = stream(8, seed=604, noise=6.0, paths=[dl.Path(10, 0.8, 0.5j), dl.Path(60, 0.3, -0.3)])
        updates = self.updates + [(block_start(3) + 300, 1, 60)]
        result = self.model(data, setup(), updates=updates, keep_stages=True)
        estimate = [None] * self.fingers
        previous = None
        for block in result.blocks:
            for finger in range(self.fingers):
                if previous is None or block.delays[finger] != previous[finger]:
                    estimate[finger] = None
            weights = [(0, 0, 0, 0) if e is None else e for e in estimate]
            np.testing.assert_array_equal(np.concatenate([block.weights, block.weights2], axis=1), weights)
            sign = 1 if (block.slot + block.block_in_slot) % 2 == 0 else -1
            for finger in range(self.fingers):
                p = []
                for address in (0, 256):
                    i, q = (int(v) for v in block.stages[7][address, finger])
                    p.append(((i + q) >> 1, (q - i) >> 1))
                u = tuple((a + b) >> 1 for a, b in zip(*p))
                v = tuple((sign * (a - b)) >> 1 for a, b in zip(*p))
                if estimate[finger] is None:
                    estimate[finger] = u + v
                else:
                    h = estimate[finger]
                    estimate[finger] = tuple(h[k] + ((x - h[k]) >> 2) for k, x in enumerate(u + v))
            previous = block.delays
        self.assertEqual([b.restarted for b in result.blocks],
                         [list(range(self.fingers)), [], [], [], [1], [], [], []])


class PairTest(DiversityTest):
    def test_pairs_decode_a_clean_channel(self):
        data = stream(12, seed=605)
        result = self.model(data, setup())
        self.assertEqual([(b.slot, b.block_in_slot) for b in result.blocks][:6],
                         [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (1, 0)])

        # Every symbol from block 1 on is the sent one, and every block gives all of its own symbols but the
        # pairs whose first half came before the start or under block 0's zero weights
        errors, checked = make_cases.decision_errors(result, data, result.blocks, 1)
        print(f"sttd: {checked} parts checked, {errors} wrong", flush=True)
        self.assertGreater(checked, 400)
        self.assertEqual(errors, 0)
        self.assertEqual(drops_by_block(result), {0: 1, 1: 2})
        self.assertEqual(result.pair_drop_count, 3)

    def test_pair_terms_and_store_word(self):
        data = stream(6, seed=606, noise=3.0)
        result = self.model(data, setup(shift=9), keep_stages=True)
        for block in result.blocks[1:]:
            first_half = block.block_in_slot in (1, 3)
            tap = block.stages[8][5]
            terms = rake.symbol_terms(tap, block.weights, block.weights2, block.comb_shift)
            if first_half:
                nxt = result.blocks[block.index + 1]
                word = rake.store_word(terms)
                second = rake.symbol_terms(nxt.stages[8][5], nxt.weights, nxt.weights2, nxt.comb_shift)
                s1, s2 = rake.pair_symbols(rake.word_terms(word), second)
                got = [(s.i, s.q) for s in nxt.symbols if s.tag == 2]
                self.assertEqual(got, [s1, s2], f"block {nxt.index}")
                (c1_i, c1_q), (c2_i, c2_q) = terms
                (d1_i, d1_q), (d2_i, d2_q) = second
                self.assertEqual(s1, (rake.clamp16(c1_i + d2_i), rake.clamp16(c1_q - d2_q)))
                self.assertEqual(s2, (rake.clamp16(d1_i - c2_i), rake.clamp16(d1_q + c2_q)))
            if block.block_in_slot == 0:
                got = [(s.i, s.q) for s in block.symbols if s.tag == 2]
                self.assertEqual(got, [rake.lone_symbol(terms)])

    def test_store_word_survives_in_a_cut_capture(self):
        word = rake.store_word(((-1234, 567), (32767, -32768)))
        self.assertEqual(rake.word_terms(word), ((-1234, 567), (32767, -32768)))
        model = rake.Rake(fingers=self.fingers, revision="sttd")
        model.banks = np.zeros((2, rake.BLOCK_CHIPS, self.fingers, 2), dtype=np.int64)
        model.store_words = [[0] * 16, [0] * 16]
        model._write_store(1, 4, word)
        expected = [(rake.signed(word >> (16 * f + 8), 8), rake.signed(word >> (16 * f), 8))
                    for f in range(self.fingers)]
        self.assertEqual(model.banks[1][rake.STORE_BASE + 4].tolist(), [list(e) for e in expected])
        self.assertEqual(model.banks[0].any(), False)

    def test_pccpch_phase_follows_the_slot(self):
        channels = [dl.Channel(dl.PILOT, 256, 0, 12.0), dl.Channel(dl.BROADCAST, 256, 1, 10.0, sttd=True)]
        data = stream(15, seed=607, channels=channels, noise=2.0)
        result = self.model(data, setup([]))
        counts = [sum(1 for s in b.symbols if s.tag == 1) for b in result.blocks]
        print(f"sttd: P-CCPCH symbols by block {counts}", flush=True)
        self.assertEqual(counts, [0, 0, 2, 2, 2] + [2] * 5 + [0, 2, 2, 2, 2])
        self.assertEqual(drops_by_block(result), {1: 1})
        self.assertEqual(decision_errors(result, data), 0)

        # P-CCPCH alone without STTD gives the skipped symbols as well
        single = self.model(data, setup([], ctrl=CTRL | rake.CTRL_STTD))
        self.assertEqual(len(tagged(single, 1)), 2 * len(single.blocks))

    def test_slot_14_ends_with_a_lone_symbol(self):
        channels = [dl.Channel(dl.PILOT, 256, 0, 12.0), dl.Channel(dl.BROADCAST, 256, 1, 10.0, sttd=True)]
        blocks = rake.SLOTS_PER_FRAME * 5 + 3
        data = stream(blocks, seed=608, channels=channels, noise=2.0)
        result = self.model(data, setup([]))
        by_slot = {}
        for block in result.blocks:
            count = sum(1 for s in block.symbols if s.tag == 1)
            by_slot.setdefault(block.slot if block.index < 75 else 15, []).append(count)
        print(f"sttd: P-CCPCH symbols of slots 13, 14 and the next slot 0: {by_slot[13]} {by_slot[14]} "
              f"{by_slot[15]}", flush=True)
        self.assertEqual(by_slot[13], [2] * 5)
        self.assertEqual(by_slot[14], [0, 2, 2, 2, 3])
        self.assertEqual(by_slot[15], [0, 2, 2])
        self.assertEqual(decision_errors(result, data), 0)
        self.assertEqual(drops_by_block(result), {1: 1})


class DropTest(DiversityTest):
    def test_discard_drops_the_pairs_across_it(self):
        data = stream(10, seed=609, noise=2.0)
        result = self.model(data, setup(), discards=[6])
        blocks = {b.captured: b for b in result.blocks}
        self.assertNotIn(6, blocks)

        # Block 7 drops the SF 256 half that block 5 stored, and finds no first half for tags 2 and 3
        drops = {b.captured: b.pair_drops for b in result.blocks if b.pair_drops}
        print(f"sttd: drops by captured block {drops}", flush=True)
        self.assertEqual(drops, {0: 1, 1: 2, 7: 3})
        self.assertEqual(result.pair_drop_count, 6)
        self.assertTrue(result.pair_drop)
        after = blocks[7].index
        self.assertEqual([s for s in result.symbols if s.block == after and s.tag in (2, 3)], [])
        self.assertEqual(len([s for s in result.symbols if s.block == after and s.tag == 1]), 2)

    def test_change_in_mid_pair_drops_both_codes(self):
        data = stream(10, seed=610, noise=2.0)
        entry = rake.SHADOW_BASE + 8

        # Code 6 from block 5 (slot 1, block 0), a pair boundary, and code 5 again from block 7 (block 2),
        # which drops the half of code 6 stored by block 6 and the first pair of code 5
        writes = setup() + [(block_start(5) + 300, entry, rake.entry_word(9, 6, pair=True)),
                            (block_start(5) + 310, rake.COMMIT, 1),
                            (block_start(7) + 300, entry, rake.entry_word(9, 5, pair=True)),
                            (block_start(7) + 310, rake.COMMIT, 1)]
        result = self.model(data, writes)
        codes = [rake.entry_fields(b.entries[2])[2] for b in result.blocks]
        self.assertEqual(codes, [5, 5, 5, 5, 5, 6, 6, 5, 5, 5])
        drops = {b.index: b.pair_drops for b in result.blocks if b.pair_drops}
        print(f"sttd: drops by block after two changes {drops}", flush=True)
        self.assertEqual(drops, {0: 1, 1: 2, 7: 2})
        self.assertEqual([len([s for s in b.symbols if s.tag == 2]) for b in result.blocks],
                         [1, 0, 2, 0, 2, 1, 0, 0, 0, 2])

    def test_start_drops_the_stored_halves(self):
        data = stream(10, seed=611, noise=2.0)

        # Stop after block 1, which leaves halves of tags 1, 2 and 3, and restart on a re-timed frame strobe
        data.strobes[block_start(5) + 100] = rake.STROBE_FRAME
        writes = setup() + [(block_start(1) + 300, rake.CTRL, DIVERSITY & ~rake.CTRL_RUN),
                            (block_start(3) + 300, rake.CTRL, DIVERSITY)]
        result = self.model(data, writes)
        restart = [b.index for b in result.blocks if b.restarted == list(range(self.fingers))]
        self.assertEqual(restart, [0, 2])
        within = sum(b.pair_drops for b in result.blocks)
        print(f"sttd: {result.pair_drop_count} drops, {within} of them in blocks", flush=True)
        self.assertEqual(result.pair_drop_count - within, 3)

    def test_stop_in_the_last_block_of_a_frame(self):
        channels = [dl.Channel(dl.PILOT, 256, 0, 12.0), dl.Channel(dl.BROADCAST, 256, 1, 10.0, sttd=True),
                    dl.Channel(dl.DATA, 512, 5, 12.0, sttd=True)]
        last = rake.SLOTS_PER_FRAME * rake.BLOCKS_PER_SLOT - 1
        data = stream(last + 3, seed=623, channels=channels, noise=2.0)

        # RUN falls and rises while slot 14 block 4 is captured, before the frame strobe inside that block, which
        # therefore starts nothing. The stop block completes its pairs with its own flags.
        strobe = FRAME + rake.SLOTS_PER_FRAME * rake.SAMPLES_PER_SLOT
        self.assertTrue(block_start(last) < strobe < block_start(last + 1))
        writes = setup([(9, 5, True, False)]) + [(block_start(last) + 100, rake.CTRL, DIVERSITY & ~rake.CTRL_RUN),
                                                 (block_start(last) + 300, rake.CTRL, DIVERSITY)]
        result = self.model(data, writes)
        stop = result.blocks[-1]
        starts = sum(b.captured == 0 for b in result.blocks)
        print(f"sttd: {len(result.blocks)} blocks, {starts} start, the stop block gave "
              f"{len(tagged_in(stop, 1))} P-CCPCH and {len(tagged_in(stop, 2))} SF 512 symbols", flush=True)
        self.assertEqual(starts, 1)
        self.assertEqual((stop.captured, stop.slot, stop.block_in_slot), (last, 14, 4))
        self.assertEqual((len(tagged_in(stop, 1)), len(tagged_in(stop, 2)), stop.pair_drops), (3, 2, 0))
        self.assertEqual(result.pair_drop_count, sum(b.pair_drops for b in result.blocks))

    def test_drop_count_clears_and_refuses_undecided_writes(self):
        data = stream(6, seed=612, noise=2.0)
        writes = setup() + [(block_start(3) + 500, rake.PAIR_DROP_COUNT, 0)]
        result = self.model(data, writes)
        self.assertEqual(result.pair_drop_count, 0)
        self.assertFalse(result.pair_drop)

        # Block 0 drops the odd-phase code's pair while it is processed, at a cycle the model does not know
        with self.assertRaises(rake.TimingError):
            self.model(data, setup() + [(block_start(1) + 100, rake.PAIR_DROP_COUNT, 0)])

    def test_clear_after_a_boundary_takes_all_of_its_drops(self):
        data = stream(6, seed=615, noise=2.0)

        # Block 1's two drops are all added at the boundary that takes it, so a clear just after it leaves 0
        result = self.model(data, setup() + [(block_start(2) + 100, rake.PAIR_DROP_COUNT, 0)])
        block = result.blocks[1]
        print(f"sttd: block 1 dropped {block.boundary_drops} halves at its boundary, count {result.pair_drop_count} "
              f"after the clear", flush=True)
        self.assertEqual((block.pair_drops, block.boundary_drops), (2, 2))
        self.assertEqual(result.pair_drop_count, 0)
        self.assertFalse(result.pair_drop)

        # A clear just before that boundary leaves its drops counted
        result = self.model(data, setup() + [(block_start(2) - 100, rake.PAIR_DROP_COUNT, 0)])
        self.assertEqual(result.pair_drop_count, 2)
        self.assertTrue(result.pair_drop)

    def test_phase_outside_stage_8_is_invalid(self):
        data = stream(3, seed=613, noise=2.0)
        result = self.model(data, setup([(7, 9, True, True), (8, 7, False, True)]))
        valid, _, _ = rake.entry_fields(result.active[2])
        self.assertFalse(valid)
        self.assertEqual(tagged(result, 2), [])
        self.assertTrue(rake.entry_fields(result.active[3])[0])
        self.assertEqual(len(tagged(result, 3)), 2 * len(result.blocks))


class WeightChangeTest(DiversityTest):
    def test_first_pairs_after_a_start_are_dropped(self):
        data = stream(4, seed=616)
        result = self.model(data, setup())

        # Block 0 has zero weights, so the P-CCPCH and odd-phase halves that it stores are dropped at block 1
        first = result.blocks[1]
        self.assertEqual(first.boundary_drops, 2)
        self.assertEqual([len(tagged_in(first, tag)) for tag in (1, 3, 4)], [0, 0, 4])
        errors = decision_errors(result, data)
        print(f"sttd: block 1 dropped {first.boundary_drops} halves stored with zero weights, {errors} wrong parts",
              flush=True)
        self.assertEqual(errors, 0)

    def test_pairs_across_a_finger_move_are_dropped(self):
        data = stream(9, seed=617, paths=[dl.Path(10, 0.8, 0.6 * np.exp(1.9j)), dl.Path(40, 0.4j, -0.5)])
        updates = [(1, 0, 10), (2, 1, 40), (3, 2, 11), (block_start(3) + 300, 0, 200)]
        result = self.model(data, setup(), updates=updates)
        moved = [b.index for b in result.blocks if b.restarted == [0]]
        self.assertEqual(moved, [4])

        # Block 3 stores halves of SF 512 code 5, the odd-phase code and P-CCPCH, and block 4 those of the
        # odd-phase code and P-CCPCH. The move drops both sets: finger 0 restarts in block 4 and gets its
        # weight back in block 5.
        drops = drops_by_block(result)
        print(f"sttd: drops by block around the move {drops}", flush=True)
        self.assertEqual(drops, {0: 1, 1: 2, 4: 3, 5: 2})
        self.assertEqual(decision_errors(result, data), 0)

    def test_pairs_across_a_shift_change_are_dropped(self):
        data = stream(6, seed=618, noise=2.0)
        result = self.model(data, setup() + [(block_start(4) + 300, rake.COMB_SHIFT, 11)])
        self.assertEqual([b.comb_shift for b in result.blocks], [10, 10, 10, 10, 11, 11])

        # Block 4 completes the SF 512 pair of block 3 at another shift, so it drops that half as well
        self.assertEqual(drops_by_block(result), {0: 1, 1: 2, 4: 3})
        self.assertEqual(tagged_in(result.blocks[4], 2), [])
        self.assertEqual(decision_errors(result, data), 0)


class OffsetTest(DiversityTest):
    def test_sf512_roles_follow_the_offset(self):
        channels = [dl.Channel(dl.PILOT, 256, 0, 12.0),
                    dl.Channel(dl.DATA, 512, 5, 12.0, sttd=True, timing=2)]
        data = stream(11, seed=619, channels=channels, noise=2.0)

        # OFFSET 1 takes the roles from (j - 1) mod 5: lone in block 1, pairs (2, 3) and (4, 0)
        result = self.model(data, setup([(9, 5, True, False, 1)]))
        counts = [len(tagged_in(b, 2)) for b in result.blocks]
        print(f"sttd: SF 512 symbols by block at OFFSET 1 {counts}", flush=True)
        self.assertEqual(counts, [0, 1, 0, 2, 0, 2, 1, 0, 2, 0, 2])
        self.assertEqual(drops_by_block(result), {0: 1, 1: 1})
        self.assertEqual(decision_errors(result, data), 0)

        # OFFSET 0 keeps the roles of the P-CCPCH slot, which pair the wrong symbols of this code
        aligned = self.model(data, setup([(9, 5, True, False, 0)]))
        self.assertEqual([len(tagged_in(b, 2)) for b in aligned.blocks], [1, 0, 2, 0, 2] * 2 + [1])
        with self.assertRaises(AssertionError):
            decision_errors(aligned, data)

    def test_offset_outside_the_slot_is_invalid(self):
        data = stream(2, seed=620, noise=2.0)
        entries = [(9, 5, True, False, 5), (9, 6, False, False, 7), (8, 7, True, True, 6)]
        result = self.model(data, setup(entries))
        self.assertEqual([rake.entry_fields(word)[0] for word in result.active[2:5]], [False, True, True])
        self.assertEqual([rake.entry_offset(word) for word in result.active[2:5]], [5, 7, 6])
        self.assertEqual(tagged(result, 2), [])

    def test_offset_change_drops_only_a_pairwise_sf512_half(self):
        self.assertNotEqual(rake.entry_key(rake.entry_word(9, 5, pair=True, offset=1)),
                            rake.entry_key(rake.entry_word(9, 5, pair=True, offset=2)))
        self.assertEqual(rake.entry_key(rake.entry_word(8, 7, pair=True, phase=True, offset=1)),
                         rake.entry_key(rake.entry_word(8, 7, pair=True, phase=True)))


class ControlTest(DiversityTest):
    def test_pairing_fields_are_ignored_with_sttd_clear(self):
        data = stream(4, seed=621, noise=2.0)
        entries = [(4, 3, True, True), (9, 5, True, False, 6), (6, 20, False, False)]
        writes = setup(entries, ctrl=CTRL | rake.CTRL_PCCPCH_STTD)
        base = rake.run(data.samples, data.strobes, self.updates, writes, fingers=self.fingers)
        sttd = self.model(data, writes)
        self.assertEqual([(s.block, s.tag, s.i, s.q) for s in base.symbols],
                         [(s.block, s.tag, s.i, s.q) for s in sttd.symbols])
        self.assertTrue(all(rake.entry_fields(word)[0] for word in sttd.active[2:5]))

        # ACTIVE1 shows PAIR only while STTD is set, and an entry invalidated with STTD set keeps its fields
        self.assertFalse(sttd.active[1] & rake.ENTRY_PAIR)
        diversity = self.model(data, setup(entries))
        self.assertTrue(diversity.active[1] & rake.ENTRY_PAIR)
        self.assertEqual(diversity.active[2], rake.entry_word(4, 3, valid=False, pair=True, phase=True))
        self.assertEqual(diversity.active[3], rake.entry_word(9, 5, valid=False, pair=True, offset=6))
        print(f"sttd: {len(sttd.symbols)} symbols as the base revision's with pairing fields and STTD clear",
              flush=True)


class BiasTest(DiversityTest):
    def test_floor_bias_of_the_pair_outputs(self):
        rng = np.random.default_rng(622)
        shift = 10
        count = 100_000
        errors = np.zeros((count, 4))
        for n in range(count):
            r1, r2, w1, w2 = (rng.integers(-1000, 1001, size=(3, 2)) for _ in range(4))
            first = rake.symbol_terms(r1, w1, w2, shift)
            second = rake.symbol_terms(r2, w1, w2, shift)
            s1, s2 = rake.pair_symbols(first, second)
            z1, z2, h1, h2 = (x[:, 0] + 1j * x[:, 1] for x in (r1, r2, w1, w2))
            exact1 = (np.conj(h1) * z1 + h2 * np.conj(z2)).sum() / 2**shift
            exact2 = (np.conj(h1) * z2 - h2 * np.conj(z1)).sum() / 2**shift
            errors[n] = (s1[0] - exact1.real, s1[1] - exact1.imag, s2[0] - exact2.real, s2[1] - exact2.imag)
        mean = errors.mean(axis=0)
        print(f"sttd: mean error of s1 I, s1 Q, s2 I, s2 Q over {count} pairs: "
              f"{', '.join(f'{m:+.3f}' for m in mean)} LSB", flush=True)
        np.testing.assert_allclose(mean, [-1, 0, 0, -1], atol=0.02)


def tagged_in(block, tag):
    return [s for s in block.symbols if s.tag == tag]


class OrderTest(DiversityTest):
    def test_read_pairs_merge_with_taps(self):
        data = stream(2, seed=614, noise=2.0)
        entries = [(2, 1, True, False), (3, 0, False, False), (3, 1, False, False)]
        result = self.model(data, setup(entries, ctrl=CTRL | rake.CTRL_STTD))
        block = result.blocks[0]

        # Stage 3 window: the pair of code 1 at butterfly j = 4m + 1 falls between the taps at write
        # addresses 2j - 2 (code 0) and 2j - 1 (code 1)
        expected = []
        for m in range(64):
            expected += [3, 2, 2, 4]
        tags = [s.tag for s in block.symbols if s.tag in (2, 3, 4)]
        self.assertEqual(tags, expected)
        print(f"sttd: {len(tags)} symbols of the stage 3 window in merged order", flush=True)


# The same checks at four fingers

class StTdBaseTestFourFingers(StTdBaseTest):
    fingers = 4


class EstimateTestFourFingers(EstimateTest):
    fingers = 4


class PairTestFourFingers(PairTest):
    fingers = 4


class DropTestFourFingers(DropTest):
    fingers = 4


class WeightChangeTestFourFingers(WeightChangeTest):
    fingers = 4


class OffsetTestFourFingers(OffsetTest):
    fingers = 4


class ControlTestFourFingers(ControlTest):
    fingers = 4


class BiasTestFourFingers(BiasTest):
    fingers = 4


class OrderTestFourFingers(OrderTest):
    fingers = 4


if __name__ == "__main__":
    unittest.main(verbosity=2)
