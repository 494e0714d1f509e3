#!/usr/bin/env python3
"""Reference model tests"""

import glob
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASE_DIR = os.path.normpath(os.path.join(MODEL_DIR, "..", "tests", "cases"))
sys.path.insert(0, MODEL_DIR)

import attr_model  # noqa: E402

CASE_NAMES = [
    "workload_a", "workload_b", "chain",
    "random_0", "random_1", "random_2", "random_3", "random_4", "random_5",
    "dup", "full_region", "short_region", "levels_1", "levels_16", "one_point",
    "wide_node", "siblings", "params_old", "params_new", "reset_small",
]


# Word layouts typed in from the interface tables, apart from the model's own packers

def residual(r0, r1, r2, predictor=0):
    return (r0 & 0x3FFF) | ((r1 & 0x3FFF) << 14) | ((r2 & 0x3FFF) << 28) | (predictor << 42)


def out_word(color, index, level, last=False):
    return color[0] | (color[1] << 10) | (color[2] << 20) | (index << 30) | (level << 41) | (int(last) << 63)


def color_of(word):
    return (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF)


def case_path(name):
    return os.path.join(CASE_DIR, name + ".memh")


def load_case(name):
    path = case_path(name)
    if not os.path.exists(path):
        raise AssertionError("missing case file %s, run model/gen_cases.py" % path)
    return attr_model.read_case(path)


def case_plans(name):
    case = load_case(name)
    return case, attr_model.plan_slice(case["points"], case["count"], case["levels"], case["base_size"])


class WeightTest(unittest.TestCase):

    def test_example_weights(self):
        # q1 = 32768 * 1 // 4 = 8192, S = 40960, v = 2^31 // 40960 = 52428
        self.assertEqual(attr_model.neighbor_weights([1, 4]), [52428, 13107, 0])

    def test_equal_distances(self):
        # two at one distance: v = 2^31 // 65536 = 32768; three: v = 2^31 // 98304 = 21845
        self.assertEqual(attr_model.neighbor_weights([9, 9]), [32768, 32768, 0])
        self.assertEqual(attr_model.neighbor_weights([2, 2, 2]), [21845, 21845, 21845])

    def test_single_neighbor(self):
        self.assertEqual(attr_model.neighbor_weights([7]), [65536, 0, 0])

    def test_no_neighbor(self):
        self.assertEqual(attr_model.neighbor_weights([]), [0, 0, 0])

    def test_example_prediction(self):
        # d 1 and 4 to colors 0 and 300: (13107 * 300 + 32768) // 65536 = 60
        points = [(10, 0, 0), (13, 0, 0), (11, 0, 0)]
        residuals = [residual(0, 300, 100), residual(300, -300, 0), residual(0, 0, 0)]
        words = attr_model.decode_slice(points, residuals, 3, 1, 0, 1023)
        self.assertEqual(words, [
            out_word((0, 300, 100), 0, 0),
            out_word((300, 0, 100), 1, 0),
            out_word((60, 240, 100), 2, 0, last=True),
        ])


class LevelTest(unittest.TestCase):

    def test_level_rule(self):
        # B 4, L 3: h 0 gives 4, clamped to 2; h 5 gives -1, clamped to 0
        points = [(16, 0, 0), (17, 0, 0), (17, 0, 0), (48, 0, 0), (48, 8, 0), (48, 8, 4), (32, 8, 4)]
        self.assertEqual(attr_model.point_levels(points, 3, 4), [0, 2, 2, 0, 1, 2, 0])

    def test_ranks_and_parents(self):
        points = [(16, 0, 0), (17, 0, 0), (17, 0, 0), (48, 0, 0), (48, 8, 0), (48, 8, 4), (32, 8, 4)]
        levels = attr_model.point_levels(points, 3, 4)
        self.assertEqual(attr_model.point_ranks(levels, 3), [0, 4, 5, 1, 3, 6, 2])
        self.assertEqual(attr_model.point_parents(levels, 3), [0, 0, 0, 3, 3, 4, 6])

    def test_duplicate_goes_to_last_level(self):
        points = [(0, 0, 0), (1, 0, 0), (1, 0, 0)]
        self.assertEqual(attr_model.point_levels(points, 4, 0), [0, 0, 3])
        self.assertEqual(attr_model.point_levels(points, 16, 15), [0, 15, 15])
        self.assertEqual(attr_model.point_levels(points, 1, 15), [0, 0, 0])


class RevisionTest(unittest.TestCase):

    def test_release_value(self):
        self.assertEqual(attr_model.revision_word(), 0x300)
        self.assertEqual((attr_model.BASE_REVISION, attr_model.METAL_REVISION), (3, 0))

    def test_release_table(self):
        words = {release: attr_model.revision_word(base, metal)
                 for release, (base, metal) in attr_model.RELEASE_REVISIONS.items()}
        self.assertEqual(words, {"1.2": 0x100, "1.3": 0x101, "2.0": 0x200, "3.0": 0x300})
        self.assertEqual(attr_model.RELEASE_REVISIONS["3.0"],
                         (attr_model.BASE_REVISION, attr_model.METAL_REVISION))

    def test_metal_change_moves_low_byte_only(self):
        self.assertEqual(attr_model.revision_word(base=1, metal=1), 0x101)
        self.assertEqual(attr_model.revision_word(metal=1) >> 8, attr_model.BASE_REVISION)
        self.assertEqual(attr_model.revision_word(metal=1), 0x301)

    def test_start_error_interrupt_by_whole_word(self):
        present = {word: attr_model.has_start_error_interrupt(word) for word in (0x100, 0x101, 0x200, 0x300, 0x301)}
        self.assertEqual(present, {0x100: False, 0x101: True, 0x200: True, 0x300: True, 0x301: True})

    def test_release_1_3_rule_misses_release_2_0(self):
        # Release 1.3's rule, metal revision 1 in bits 7:0, is the erratum.
        def old_rule(word):
            return word & 0xFF == 1
        self.assertTrue(old_rule(0x101))
        self.assertFalse(old_rule(0x200))
        self.assertFalse(old_rule(0x300))
        self.assertTrue(attr_model.has_start_error_interrupt(0x200))
        self.assertTrue(attr_model.has_start_error_interrupt(0x300))


class CandidateTest(unittest.TestCase):

    def test_siblings(self):
        case, plans = case_plans("siblings")
        self.assertEqual(case["count"], 320)
        levels = attr_model.point_levels(case["points"], case["levels"], case["base_size"])
        self.assertEqual([i for i, level in enumerate(levels) if level < 2], list(range(0, 320, 40)))

        plan = next(plan for plan in plans if plan.index == 280)
        self.assertEqual(plan.rank, 7)
        indices = sorted(plans[rank].index for rank in plan.candidates)
        self.assertEqual(indices, [0, 40, 80, 120, 160, 200, 240])

    def test_window_adds_points_outside_history(self):
        # B 3, L 2: point 0 opens the node, points 1..20 (Morton codes 1..20 of one
        # 8-cube) are level 1 with parent 0. Rank 20 takes ranks 4..19 from the history
        # and 0..3 from the window, each once.
        points = []
        for code in range(21):
            x = ((code >> 2) & 1) | ((code >> 4) & 2) | ((code >> 6) & 4)
            y = ((code >> 1) & 1) | ((code >> 3) & 2) | ((code >> 5) & 4)
            z = (code & 1) | ((code >> 2) & 2) | ((code >> 4) & 4)
            points.append((x, y, z))
        plans = attr_model.plan_slice(points, 21, 2, 3)
        self.assertEqual([plan.parent for plan in plans], [0] * 21)
        self.assertEqual(sorted(plans[20].candidates), list(range(20)))
        self.assertEqual(sorted(plans[16].candidates), list(range(16)))

    def test_window_point_in_history_counted_once(self):
        # L 1: rank 20 has window indices 8..20, all within the last 16 ranks
        points = [(i, 0, 0) for i in range(21)]
        plans = attr_model.plan_slice(points, 21, 1, 0)
        self.assertEqual(sorted(plans[20].candidates), list(range(4, 20)))
        self.assertEqual(plans[20].neighbors, [19, 18, 17])
        self.assertEqual(plans[20].distances, [1, 4, 9])

    def test_points_past_count_ignored(self):
        points = [(i, 0, 0) for i in range(21)]
        residuals = [residual(i, 2 * i, 3 * i, i % 4) for i in range(21)]
        longer = attr_model.decode_slice(points + [(17, 0, 0)] * 5, residuals, 17, 1, 0, 5)
        exact = attr_model.decode_slice(points[:17], residuals, 17, 1, 0, 5)
        self.assertEqual(longer, exact)
        self.assertEqual(longer[16] >> 63, 1)

    def test_rank_zero(self):
        plans = attr_model.plan_slice([(5, 5, 5)], 1, 3, 2)
        self.assertEqual((plans[0].candidates, plans[0].neighbors, plans[0].weights), ([], [], [0, 0, 0]))
        words = attr_model.decode_slice([(5, 5, 5)], [residual(5, 6, 7, 2)], 1, 3, 2, 0)
        self.assertEqual(words, [out_word((5, 6, 7), 0, 0, last=True)])


class NearestTest(unittest.TestCase):

    # B 2, L 3: levels 0, 2, 1, 2, so index 2 has rank 1 and index 1 has rank 2.
    # From (10, 9, 8), index 2 and index 1 are both at d = 1 and index 0 at d = 5.
    POINTS = [(8, 8, 8), (9, 9, 8), (10, 8, 8), (10, 9, 8)]

    def test_ties_to_lower_rank(self):
        plans = attr_model.plan_slice(self.POINTS, 4, 3, 2)
        self.assertEqual([plan.index for plan in plans], [0, 2, 1, 3])
        self.assertEqual(plans[3].neighbors, [1, 2, 0])
        self.assertEqual(plans[3].distances, [1, 1, 5])
        # q = 32768, 32768, 6553; S = 72089; v = 29789; w2 = 6553 * 29789 // 32768
        self.assertEqual(plans[3].weights, [29789, 29789, 5957])

    def test_tie_order_reaches_color(self):
        # rank 1 is (600, 500, 500), rank 2 (250, 500, 500); spread 350 > T = 0
        base = [residual(500, 500, 500), residual(100, 0, 0), residual(-300, 0, 0)]
        first = attr_model.decode_slice(self.POINTS, base + [residual(0, 0, 0, 1)], 4, 3, 2, 0)
        second = attr_model.decode_slice(self.POINTS, base + [residual(0, 0, 0, 2)], 4, 3, 2, 0)
        self.assertEqual(first[2], out_word((250, 500, 500), 1, 2))
        self.assertEqual(first[3], out_word((600, 500, 500), 3, 2, last=True))
        self.assertEqual(second[3], out_word((250, 500, 500), 3, 2, last=True))


class ZeroDistanceTest(unittest.TestCase):

    POINTS = [(3, 3, 3)] * 4
    RESIDUALS = [residual(100, 200, 300), residual(50, 50, 50), residual(-10, -10, -10)]

    def test_weights(self):
        self.assertEqual(attr_model.neighbor_weights([0, 0, 0]), [65536, 0, 0])
        self.assertEqual(attr_model.neighbor_weights([0, 5]), [65536, 0, 0])

    def test_nearest_copy_takes_all(self):
        words = attr_model.decode_slice(self.POINTS, self.RESIDUALS + [residual(0, 0, 0)], 4, 1, 3, 1023)
        self.assertEqual([color_of(word) for word in words],
                         [(100, 200, 300), (150, 250, 350), (90, 190, 290), (100, 200, 300)])
        plans = attr_model.plan_slice(self.POINTS, 4, 1, 3)
        self.assertEqual((plans[3].neighbors, plans[3].distances), ([0, 1, 2], [0, 0, 0]))

    def test_index_over_copies(self):
        # spread 60 > T = 10 at rank 3, so p = 2 names rank 1
        words = attr_model.decode_slice(self.POINTS, self.RESIDUALS + [residual(0, 0, 0, 2)], 4, 1, 3, 10)
        self.assertEqual(words[3], out_word((150, 250, 350), 3, 0, last=True))


class PredictorTest(unittest.TestCase):

    # L 1, B 0: rank 2 at (1, 0, 0) has ranks 0 and 1 at d = 1 with colors
    # (100, 10, 1000) and (400, 30, 500); the spread is 500 and the weighted
    # prediction (a0 + a1 + 1) // 2 is (250, 20, 750).
    POINTS = [(0, 0, 0), (2, 0, 0), (1, 0, 0)]
    RESIDUALS = [residual(100, 10, 1000), residual(300, 20, -500)]

    def decode_last(self, predictor, threshold):
        words = attr_model.decode_slice(self.POINTS, self.RESIDUALS + [residual(0, 0, 0, predictor)],
                                        3, 1, 0, threshold)
        self.assertEqual(color_of(words[1]), (400, 30, 500))
        return color_of(words[2])

    def test_index_zero(self):
        self.assertEqual(self.decode_last(0, 499), (250, 20, 750))

    def test_index_one_and_two(self):
        self.assertEqual(self.decode_last(1, 499), (100, 10, 1000))
        self.assertEqual(self.decode_last(2, 499), (400, 30, 500))

    def test_index_of_missing_neighbor(self):
        self.assertEqual(self.decode_last(3, 499), (250, 20, 750))

    def test_spread_at_threshold(self):
        self.assertEqual(self.decode_last(1, 500), (250, 20, 750))

    def test_index_three(self):
        # ranks 0, 1 and 2 all at d = 2 from (1, 1, 0); spread 70; weights 21845 each
        points = [(0, 0, 0), (2, 0, 0), (0, 2, 0), (1, 1, 0)]
        residuals = [residual(100, 200, 300), residual(0, 0, 0), residual(7, -7, 70)]
        third = attr_model.decode_slice(points, residuals + [residual(0, 0, 0, 3)], 4, 1, 0, 69)
        weighted = attr_model.decode_slice(points, residuals + [residual(0, 0, 0, 0)], 4, 1, 0, 69)
        self.assertEqual(color_of(third[2]), (107, 193, 370))
        self.assertEqual(color_of(third[3]), (107, 193, 370))
        self.assertEqual(color_of(weighted[3]), (102, 198, 323))


class ClipTest(unittest.TestCase):

    def test_clip_both_ends(self):
        points = [(0, 0, 0), (1, 0, 0)]
        residuals = [residual(1000, 20, 500), residual(100, -21, -8192)]
        words = attr_model.decode_slice(points, residuals, 2, 1, 0, 1023)
        self.assertEqual(words[1], out_word((1023, 0, 0), 1, 0, last=True))

    def test_clip_without_neighbors(self):
        words = attr_model.decode_slice([(9, 9, 9)], [residual(-5, 1024, 8191)], 1, 1, 0, 0)
        self.assertEqual(words, [out_word((0, 1023, 1023), 0, 0, last=True)])

    def test_residual_fields(self):
        word = (0xF << 44) | (3 << 42) | (0x2000 << 28) | (0x1FFF << 14) | 0x3FFF
        self.assertEqual(attr_model.unpack_residual(word), ([-1, 8191, -8192], 3))


class CaseFileTest(unittest.TestCase):

    def test_every_case_exists_and_matches(self):
        found = sorted(os.path.basename(path)[:-5] for path in glob.glob(os.path.join(CASE_DIR, "*.memh")))
        self.assertEqual(found, sorted(CASE_NAMES))
        for name in CASE_NAMES:
            with self.subTest(case=name):
                with open(case_path(name)) as handle:
                    self.assertTrue(handle.readline().startswith("// Generated by model/gen_cases.py"))
                self.assertTrue(attr_model.check_case(case_path(name)))

    def test_ignored_bits_are_exercised(self):
        for name in ("workload_a", "random_0"):
            words = attr_model.read_words(case_path(name))
            count = load_case(name)["count"]
            self.assertTrue(any(word >> 48 for word in words[1:1 + count]))
            self.assertTrue(any(word >> 44 for word in words[1 + count:1 + 2 * count]))

    def test_case_sizes(self):
        counts = {name: load_case(name)["count"] for name in CASE_NAMES}
        for name in ("workload_a", "workload_b", "chain", "full_region"):
            self.assertEqual(counts[name], 2048)
        self.assertEqual(counts["short_region"], 1001)
        self.assertEqual(counts["one_point"], 1)
        self.assertEqual(counts["siblings"], 320)
        self.assertEqual(counts["reset_small"], 300)

    def test_chain(self):
        case, plans = case_plans("chain")
        self.assertEqual(case["levels"], 1)
        self.assertTrue(all(plan.neighbors[0] == plan.rank - 1 for plan in plans[1:]))

    def test_duplicates(self):
        _, plans = case_plans("dup")
        self.assertTrue(any(plan.distances == [0, 0, 0] for plan in plans))

    def test_levels(self):
        case = load_case("levels_1")
        self.assertEqual(case["levels"], 1)
        case = load_case("levels_16")
        levels = attr_model.point_levels(case["points"], 16, case["base_size"])
        self.assertEqual(sorted(set(levels)), list(range(16)))

    def test_wide_node(self):
        _, plans = case_plans("wide_node")
        self.assertGreater(max(plan.index - plan.parent for plan in plans), 32)

    def test_short_region_stale_word(self):
        # index 1002 of the full slice is a copy of point 1000 of the short slice on a coarser level
        full = load_case("full_region")
        short = load_case("short_region")
        self.assertEqual(full["points"][:1001], short["points"])
        self.assertEqual(full["points"][1002], short["points"][1000])
        full_levels = attr_model.point_levels(full["points"], full["levels"], full["base_size"])
        short_levels = attr_model.point_levels(short["points"], short["levels"], short["base_size"])
        self.assertLess(full_levels[1002], short_levels[1000])

    def test_parameter_cases_differ(self):
        old = load_case("params_old")
        new = load_case("params_new")
        for key in ("count", "levels", "base_size", "threshold"):
            self.assertNotEqual(old[key], new[key], key)


class CheckerTest(unittest.TestCase):

    def test_altered_word_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "reset_small.memh")
            shutil.copy(case_path("reset_small"), path)
            with open(path) as handle:
                lines = handle.read().splitlines()
            lines[-5] = "%016x" % (int(lines[-5], 16) ^ 1)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")

            result = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "attr_model.py"), path],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL", result.stdout)

    def test_unparsed_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "one_point.memh")
            shutil.copy(case_path("one_point"), path)
            with open(path, "a") as handle:
                handle.write("xyz\n")
            with self.assertRaises(attr_model.CaseError):
                attr_model.read_case(path)


if __name__ == "__main__":
    unittest.main(verbosity=2)
