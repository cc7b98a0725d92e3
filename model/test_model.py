"""Hand-worked cases for the reference model (python3 model/test_model.py, or pytest)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hmp_model as m


def unit(energy=0, bits=0, inter=0, skip=0):
    return (energy | bits << 16, inter | skip << 1)


def setting(**changes):
    values = dict(width=64, height=64, ctu_code=2, step=256, phase_x=0, phase_y=0, tgt_w=1, tgt_h=1)
    values.update(changes)
    return m.Setting(**values)


class Leaves(unittest.TestCase):

    def test_one_to_one_on_one_unit(self):
        units = {(0, 0): unit(1000, 200, inter=1)}
        self.assertEqual(m.leaf(setting(), units, 0, 0), (1000, 200, 0, 128, 0))

    def test_two_to_one_on_four_units(self):
        units = {(0, 0): unit(100, 10), (1, 0): unit(200, 20, inter=1),
                 (0, 1): unit(300, 30, inter=1, skip=1), (1, 1): unit(400, 40, inter=1)}
        self.assertEqual(m.leaf(setting(step=512), units, 0, 0), (1000, 100, 128, 256, 128))

    def test_three_to_two_with_fractional_overlaps(self):
        # Leaf column 1 covers Q8 samples 3072 to 6144: 1024 of unit 1 and all of unit 2.
        # Leaf row 0 covers 0 to 3072: all of unit row 0 and 1024 of row 1.
        units = {(1, 0): unit(1001, 0), (2, 0): unit(3, 0, inter=1),
                 (1, 1): unit(7, 0, inter=1, skip=1), (2, 1): unit(65535, 65535)}
        energy, bits, intra, inter, skip = m.leaf(setting(step=384), units, 1, 0)
        self.assertEqual(energy, 500 + 3 + 1 + 32767)
        self.assertEqual(bits, 32767)
        self.assertEqual((intra, inter, skip), (64 + 64, 128, 32))

    def test_phase_splits_a_unit(self):
        # Phase 1000: unit 0 gives 1048 and unit 1 gives 1000 of the leaf's 2048.
        units = {(0, 0): unit(16384), (1, 0): unit(16384)}
        energy, _, intra, _, _ = m.leaf(setting(phase_x=1000), units, 0, 0)
        self.assertEqual(energy, (16384 * (1048 * 2048 >> 8) >> 14) + (16384 * (1000 * 2048 >> 8) >> 14))
        self.assertEqual(intra, (1048 * 2048 >> 8 >> 7) + (1000 * 2048 >> 8 >> 7))

    def test_leaf_clipped_at_the_picture_edge(self):
        units = {(0, 0): unit(4000)}
        self.assertEqual(m.leaf(setting(width=1, height=1, step=512), units, 0, 0), (4000, 0, 128, 0, 0))
        self.assertEqual(m.leaf(setting(width=1, height=1, step=512), units, 1, 0), (0, 0, 0, 0, 0))


class Tree(unittest.TestCase):

    def test_leaf_numbering_and_node_words(self):
        leaves = [[(4 * (8 * row + col), 0, 1, 2, 3) for col in range(8)] for row in range(8)]
        words, _ = m.ctu_tree(leaves)
        # Leaf column 1, row 0 has energy 4, so its word carries 4 >> 2.
        self.assertEqual(words[29], 1 | 2 << 16 | 3 << 32 | 1 << 48)
        self.assertEqual(words[0] & 0xFFFFFFFFFFFF, 64 | 128 << 16 | 192 << 32)
        self.assertEqual(words[0] >> 48, sum(4 * n for n in range(64)) >> 8)

    def test_scores_per_depth(self):
        leaves = [[(0, 0, 0, 0, 0)] * 8 for _ in range(8)]
        leaves[0][0] = (1024, 4096, 0, 0, 0)
        _, scores = m.ctu_tree(leaves)
        # 16x16 node 0: (1024 >> 4) + (4096 >> 6); 32x32 node 0: (1024 >> 6) + (4096 >> 8); root: 4 + 4.
        self.assertEqual(scores[5], 64 + 64)
        self.assertEqual(scores[1], 16 + 16)
        self.assertEqual(scores[0], 4 + 4)
        self.assertEqual(scores[2], 0)

    def test_score_saturates(self):
        self.assertEqual(m.score(2, [(1 << 20, 1 << 20, 0, 0, 0), (0, 0, 0, 0, 0)] * 2), 16383)


class Walker(unittest.TestCase):
    lo = [10, 20, 30]
    hi = [100, 200, 300]

    def bounds(self, root, quadrant, node16):
        scores = [0] * 21
        scores[0] = root
        scores[1] = quadrant
        scores[5] = node16
        return m.depth_bounds(scores, self.lo, self.hi)[0]

    def test_depth_zero(self):
        self.assertEqual(self.bounds(5, 1000, 1000), (0, 0))

    def test_depth_one(self):
        self.assertEqual(self.bounds(100, 10, 1000), (1, 1))

    def test_depth_two(self):
        self.assertEqual(self.bounds(10, 20, 29), (0, 2))

    def test_depth_three(self):
        self.assertEqual(self.bounds(100, 200, 300), (3, 3))
        self.assertEqual(self.bounds(100, 199, 300), (1, 3))

    def test_other_regions_follow_their_own_path(self):
        scores = [0] * 21
        scores[0] = 50
        scores[4] = 25
        scores[5 + 4 * 3 + 3] = 40
        bounds = m.depth_bounds(scores, self.lo, self.hi)
        self.assertEqual(bounds[15], (0, 3))
        self.assertEqual(bounds[10], (0, 2))
        self.assertEqual(bounds[0], (0, 1))

    def test_walk_order_is_depth_first(self):
        scores = [0] * 21
        scores[0] = 50
        scores[2] = 25
        self.assertEqual(m.walk_order(scores, self.lo), [0, 1, 2, 9, 10, 11, 12, 3, 4])


class Priors(unittest.TestCase):

    def test_priors(self):
        self.assertEqual(m.priors(1 | 2 << 16 | 1 << 32), (64, 128, 64))
        self.assertEqual(m.priors(1 | 1 << 16 | 1 << 32), (85, 85, 85))
        self.assertEqual(m.priors(7), (255, 0, 0))
        self.assertEqual(m.priors(0), (0, 0, 0))

    def test_hint_layout(self):
        words = [0] * 85
        words[0] = 1 | 3 << 16 | 0x1234 << 48
        words[3] = 5 << 32
        bounds = [(0, 0)] * 16
        bounds[15] = (1, 3)
        hint = m.hint_record(2, 5, 0, 1, bounds, words)
        self.assertEqual(hint & 0x3FFF, 5 | 2 << 7)
        self.assertEqual(hint >> 14 & 3, 2)
        self.assertEqual(hint >> (16 + 60) & 0xF, 1 | 3 << 2)
        self.assertEqual(hint >> 80 & 0xFFFFFF, 64 | 192 << 8)
        self.assertEqual(hint >> (104 + 48) & 0xFFFFFF, 255 << 16)
        self.assertEqual(hint >> 200, 0x1234)


class Commit(unittest.TestCase):

    def test_ring(self):
        for width, pitch, rows in [(512, 512, 16), (480, 480, 17), (240, 256, 32), (160, 160, 32)]:
            s = setting(width=width)
            self.assertEqual((s.pitch, s.ring_rows), (pitch, rows))

    def test_near_two_to_one_at_4096_is_refused(self):
        s = setting(width=512, height=270, step=499, tgt_w=33, tgt_h=18)
        self.assertEqual((s.fy0(1), s.fy1(1)), (15, 31))
        self.assertEqual(s.row_span(1), 17)
        self.assertFalse(m.commit_check(s))

    def test_superblocks_at_three_to_two_at_4096_are_refused(self):
        s = setting(width=512, height=270, ctu_code=3, step=384, tgt_w=43, tgt_h=23)
        self.assertEqual(s.row_span(1), 20)
        self.assertFalse(m.commit_check(s))

    def test_two_to_one_at_4096_is_accepted(self):
        self.assertTrue(m.commit_check(setting(width=512, height=270, step=512, tgt_w=32, tgt_h=17)))
        self.assertTrue(m.commit_check(setting(width=512, height=270, ctu_code=3, step=512, tgt_w=32, tgt_h=17)))
        self.assertTrue(m.commit_check(setting(width=512, height=270, step=384, tgt_w=43, tgt_h=23)))

    def test_phase_near_two_to_one_at_4096_is_refused(self):
        self.assertFalse(m.commit_check(setting(width=512, height=270, step=512, phase_y=1024, tgt_w=32, tgt_h=17)))

    def test_last_target_column_must_start_inside(self):
        self.assertTrue(m.commit_check(setting(width=512, height=270, step=512, tgt_w=32, tgt_h=17)))
        self.assertFalse(m.commit_check(setting(width=512, height=270, step=512, tgt_w=33, tgt_h=17)))
        self.assertFalse(m.commit_check(setting(width=512, height=270, step=512, tgt_w=32, tgt_h=18)))

    def test_field_limits(self):
        self.assertFalse(m.commit_check(setting(width=0)))
        self.assertFalse(m.commit_check(setting(width=513)))
        self.assertFalse(m.commit_check(setting(step=255)))
        self.assertFalse(m.commit_check(setting(step=513)))
        self.assertFalse(m.commit_check(setting(tgt_w=0)))
        self.assertFalse(m.commit_check(setting(lo=[256, 300, 256], hi=[4096, 299, 4096])))

    def test_register_round_trip(self):
        s = setting(width=480, height=48, step=512, phase_x=7, phase_y=2047, tgt_w=30, tgt_h=3,
                    lo=[1, 2, 3], hi=[16383, 5, 6])
        self.assertEqual(m.Setting.from_regs(s.regs()), s)
        self.assertEqual(m.Setting.from_regs(m.RESET_REGS), m.Setting(240, 135, 2, 512, 0, 0, 15, 9))


class Ingest(unittest.TestCase):

    def test_zero_start_later_wins_and_clipping(self):
        s = setting(width=10, height=6)
        records = [m.Record(0, 0, 3, 3, energy=5, sop=1), m.Record(2, 2, 0, 0, energy=9, last=1),
                   m.Record(8, 0, 3, 3, energy=7), m.Record(9, 5, 0, 0, energy=1, last=1)]
        units, errors = m.ingest_picture(s, records)
        self.assertEqual(errors, 0)
        self.assertEqual(units[(2, 2)][0], 9)
        self.assertEqual(units[(3, 2)][0], 5)
        self.assertEqual(units[(9, 5)][0], 1)
        self.assertEqual(units[(10, 0)][0], 0)
        self.assertNotIn((0, 6), units)

    def test_record_past_its_region(self):
        s = setting(width=16, height=8)
        units, errors = m.ingest_picture(s, [m.Record(6, 0, 2, 0, energy=3, sop=1)])
        self.assertEqual(errors, 1)
        self.assertEqual(units[(7, 0)][0], 3)
        self.assertNotIn((8, 0), units)

    def test_macroblock_region_is_four_wide(self):
        s = setting(width=16, height=4, ctu_code=0)
        records = [m.Record(2 * n, 0, 1, 1, energy=n + 1, last=1) for n in range(4)]
        ingest = m.Ingest(s)
        for record in records[:3]:
            ingest.take(record)
        self.assertEqual(ingest.buffers_written, 0)
        ingest.take(records[3])
        self.assertEqual(ingest.buffers_written, 1)


class Binding(unittest.TestCase):
    a = setting(width=160, height=16, tgt_w=20, tgt_h=2)
    b = setting(width=64, height=8, step=512, tgt_w=4)
    c = setting(width=40, height=24, ctu_code=3, step=384, phase_x=100, phase_y=200, tgt_w=4, tgt_h=2)

    def test_each_picture_on_the_geometry_committed_before_its_sop(self):
        events = [(0, "commit", self.a), (5, "sop", None), (9, "commit", self.b), (60, "sop", None),
                  (70, "commit", self.c), (3000, "sop", None)]
        self.assertEqual(m.bound_geometry(events), ([self.a, self.b, self.c], False))

    def test_commit_after_a_sop_stays_pending(self):
        events = [(0, "commit", self.a), (5, "sop", None), (6, "commit", self.b)]
        self.assertEqual(m.bound_geometry(events), ([self.a], True))

    def test_commit_in_the_cycle_of_a_sop_is_for_the_next_picture(self):
        events = [(0, "commit", self.a), (7, "commit", self.b), (7, "sop", None), (20, "sop", None)]
        self.assertEqual(m.bound_geometry(events), ([self.a, self.b], False))
        events[1] = (6, "commit", self.b)
        self.assertEqual(m.bound_geometry(events), ([self.b, self.b], False))

    def test_second_waiting_sop_and_no_commit(self):
        # Two sops taken back to back while the scheduler is behind: the second gets the commit
        # between them, and a sop with nothing pending keeps the geometry before it
        events = [(0, "commit", self.a), (5, "sop", None), (6, "commit", self.b), (8, "sop", None),
                  (9, "sop", None)]
        self.assertEqual(m.bound_geometry(events), ([self.a, self.b, self.b], False))

    def test_reset_setting_without_a_commit(self):
        bound, pending = m.bound_geometry([(3, "sop", None)])
        self.assertEqual(bound, [m.Setting(240, 135, 2, 512, 0, 0, 15, 9)])
        self.assertFalse(pending)


if __name__ == "__main__":
    unittest.main()
