"""Reference model tests"""

import os
import random
import re
import sys
import time
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import pcse_model as model

ROOT = os.path.join(HERE, "..")


def random_sector(seed):
    source = random.Random(seed)
    return tuple(source.getrandbits(model.BEAT_BITS) for _ in range(model.SECTOR_BEATS))


def data_positions(positions):
    return [d for d in positions if model.PARITY_POSITIONS <= d < model.CODE_POSITIONS]


class FieldTest(unittest.TestCase):

    def test_tables_match_shift_and_add(self):
        source = random.Random(1)
        for _ in range(2000):
            a = source.randrange(1 << model.SYMBOL_BITS)
            b = source.randrange(1 << model.SYMBOL_BITS)
            self.assertEqual(model.gf_mul(a, b), model.gf_mul_bitwise(a, b), (a, b))

    def test_axioms(self):
        source = random.Random(2)
        for _ in range(2000):
            a, b, c = (source.randrange(1 << model.SYMBOL_BITS) for _ in range(3))
            self.assertEqual(model.gf_mul(a, b), model.gf_mul(b, a))
            self.assertEqual(model.gf_mul(model.gf_mul(a, b), c), model.gf_mul(a, model.gf_mul(b, c)))
            self.assertEqual(model.gf_mul(a, b ^ c), model.gf_mul(a, b) ^ model.gf_mul(a, c))
            self.assertEqual(model.gf_mul(a, 1), a)
            self.assertEqual(model.gf_mul(a, 0), 0)
            if a:
                self.assertEqual(model.gf_mul(a, model.gf_inv(a)), 1)

    def test_alpha_is_primitive(self):
        self.assertEqual(model.alpha_power(1), 0x0002)
        self.assertEqual(model.alpha_power(14), 0x0443)
        self.assertEqual(model.gf_pow(2, model.FIELD_ORDER), 1)
        self.assertEqual(len(set(model.EXP[:model.FIELD_ORDER])), model.FIELD_ORDER)

    def test_constants_match_package(self):
        with open(os.path.join(ROOT, "rtl", "pcse_pkg.sv")) as handle:
            package = handle.read()
        expected = {
            "SYMBOL_BITS": model.SYMBOL_BITS,
            "T_MAX": model.T_MAX,
            "CODE_POSITIONS": model.CODE_POSITIONS,
            "PARITY_POSITIONS": model.PARITY_POSITIONS,
            "DATA_BITS": model.DATA_BITS,
            "FIELD_POLY": model.FIELD_POLY,
            "BEAT_BITS": model.BEAT_BITS,
            "LOCATOR_BEATS": model.LOCATOR_BEATS,
            "SECTOR_BEATS": model.SECTOR_BEATS,
            "TAG_BITS": model.TAG_BITS,
            "DEGREE_BITS": model.DEGREE_BITS,
            "THRESHOLD_BITS": model.THRESHOLD_BITS,
            "TYPE_LOCATOR": model.TYPE_LOCATOR,
            "TYPE_CONFIG": model.TYPE_CONFIG,
            "ENABLE_RESET": model.ENABLE_RESET,
            "THRESHOLD_RESET": model.THRESHOLD_RESET,
            "ENGINES": model.ENGINES,
        }
        for name, value in expected.items():
            match = re.search(rf"\b{name}\s*=\s*(?:\d+'([hbd]))?([0-9a-fA-F]+)\s*;", package)
            self.assertIsNotNone(match, name)
            base = {"h": 16, "b": 2, "d": 10, None: 10}[match.group(1)]
            self.assertEqual(int(match.group(2), base), value, name)


class SearchTest(unittest.TestCase):

    def check_roots(self, positions):
        coefficients = model.locator(positions)
        self.assertEqual(len(coefficients) - 1, len(positions))
        self.assertEqual(model.chien_search(coefficients[1:]), sorted(positions))

    def test_single_positions(self):
        for position in (0, 1, 559, 560, 561, 8750, 8751):
            with self.subTest(position=position):
                self.check_roots([position])

    def test_parity_and_code_ends(self):
        self.check_roots(list(range(40)))
        self.check_roots([0, 559, 560, 8751])
        self.check_roots(list(range(8712, 8752)))

    def test_random_sets(self):
        source = random.Random(3)
        for degree in (2, 17, 40):
            with self.subTest(degree=degree):
                self.check_roots(source.sample(range(model.CODE_POSITIONS), degree))

    def test_search_time(self):
        positions = random.Random(4).sample(range(model.CODE_POSITIONS), 40)
        coefficients = model.locator(positions)
        start = time.perf_counter()
        model.chien_search(coefficients[1:])
        self.assertLess(time.perf_counter() - start, 1.0)


class LayoutTest(unittest.TestCase):

    def test_position_to_beat(self):
        self.assertEqual(model.position_to_beat(8751), (0, 127))
        self.assertEqual(model.position_to_beat(560), (63, 0))
        self.assertEqual(model.position_to_beat(8624), (0, 0))
        for position in (560, 700, 4321, 8751):
            self.assertEqual(model.beat_to_position(*model.position_to_beat(position)), position)

    def test_flip_lands_in_beat(self):
        beats = (0,) * model.SECTOR_BEATS
        flipped = model.flip_positions(beats, [8751, 560])
        self.assertEqual(flipped[0], 1 << 127)
        self.assertEqual(flipped[63], 1)
        self.assertEqual(sum(1 for beat in flipped if beat), 2)

    def test_locator_fields(self):
        lambdas = list(range(1, model.T_MAX + 1))
        vector = model.locator_vector(0xBEEF, 40, lambdas, threshold=5)
        self.assertEqual(vector >> 636, model.TYPE_LOCATOR)
        self.assertEqual((vector >> 578) & 0x3FFF, 1)
        self.assertEqual((vector >> 32) & 0x3FFF, 40)
        self.assertEqual(vector & 0xFFFFFFFF, 0)
        beats = model.vector_to_beats(vector)
        self.assertEqual((beats[0] >> 108) & 0xFFFF, 0xBEEF)
        self.assertEqual(model.beats_to_vector(beats), vector)
        self.assertEqual(model.parse_locator(vector), model.Locator(0xBEEF, 40, tuple(lambdas), 5))


class CorrectionTest(unittest.TestCase):

    def correct(self, positions, degree=None, threshold=model.THRESHOLD_RESET):
        coefficients = model.locator(positions)
        if degree is None:
            degree = len(coefficients) - 1
        lambdas = tuple(coefficients[1:]) + (0,) * (model.T_MAX + 1 - len(coefficients))
        clean = random_sector(len(positions))
        received = model.flip_positions(clean, data_positions(positions))
        entry = model.Locator(7, degree, lambdas, threshold)
        return clean, received, model.correct_sector(entry, received)

    def test_forty_errors_corrected(self):
        positions = random.Random(5).sample(range(model.CODE_POSITIONS), 40)
        clean, _, result = self.correct(positions)
        self.assertEqual(result.data, clean)
        self.assertEqual(result.errors, 40)
        self.assertFalse(result.uncorrectable)
        self.assertTrue(result.over_threshold)

    def test_parity_errors_counted_not_flipped(self):
        clean, received, result = self.correct([3, 559, 560, 8751])
        self.assertEqual(result.errors, 4)
        self.assertEqual(result.data, clean)
        self.assertEqual(model.beats_to_sector(received) ^ model.beats_to_sector(result.data), 1 | (1 << 8191))

    def test_degree_zero(self):
        clean, _, result = self.correct([])
        self.assertEqual((result.data, result.errors, result.uncorrectable), (clean, 0, False))

    def test_root_outside_code(self):
        source = random.Random(6)
        for outside in (8752, source.randrange(8753, 16382), 16382):
            with self.subTest(outside=outside):
                inside = source.sample(range(model.CODE_POSITIONS), 39)
                clean, _, result = self.correct(inside + [outside])
                self.assertEqual(result.errors, 39)
                self.assertTrue(result.uncorrectable)
                self.assertEqual(result.data, clean)

    def test_degree_above_forty_gives_raw_data(self):
        positions = random.Random(7).sample(range(model.PARITY_POSITIONS, model.CODE_POSITIONS), 5)
        _, received, result = self.correct(positions, degree=41)
        self.assertEqual(result.data, received)
        self.assertEqual(result.errors, 5)
        self.assertTrue(result.uncorrectable)

    def test_threshold_includes_equal(self):
        positions = [600, 700, 800]
        self.assertFalse(self.correct(positions, threshold=4)[2].over_threshold)
        self.assertTrue(self.correct(positions, threshold=3)[2].over_threshold)
        self.assertTrue(self.correct([], threshold=0)[2].over_threshold)

    def test_uncorrectable_below_threshold_flagged(self):
        positions = [600, 700, 800]
        cases = {
            "degree above forty": self.correct(positions, degree=41, threshold=4)[2],
            "fewer roots than degree": self.correct(positions, degree=4, threshold=4)[2],
            "more roots than degree": self.correct(positions, degree=2, threshold=4)[2],
            "root outside the code": self.correct(positions + [8752], threshold=5)[2],
        }
        for name, result in cases.items():
            with self.subTest(name):
                self.assertEqual((result.errors, result.uncorrectable, result.over_threshold), (3, True, True))


class StreamTest(unittest.TestCase):

    def setUp(self):
        self.block = model.BlockModel()
        self.errors = {}

    def locator_beats(self, tag, count=3):
        positions = random.Random(tag).sample(range(model.PARITY_POSITIONS, model.CODE_POSITIONS), count)
        self.errors[tag] = positions
        return model.locator_packet(tag, positions)

    def clean_sectors(self, count):
        return [random_sector(100 + index) for index in range(count)]

    def send_paired(self, tags, clean):
        for tag, sector in zip(tags, clean):
            self.block.send_sector(model.flip_positions(sector, self.errors[tag]))

    def test_well_formed_stream(self):
        for tag in (1, 2, 3):
            self.block.send_locator(self.locator_beats(tag))
        clean = self.clean_sectors(3)
        self.send_paired((1, 2, 3), clean)
        self.assertEqual([result.tag for result in self.block.results], [1, 2, 3])
        self.assertEqual([result.data for result in self.block.results], clean)
        self.assertFalse(self.block.loc_error or self.block.din_error)
        self.assertEqual(self.block.output_by_tag()[2], {self.block.results[1]: 1})

    def check_malformed_middle(self, last_beat):
        self.block.send_locator(self.locator_beats(1))
        beats = self.locator_beats(2)
        if last_beat is None:
            self.block.send_locator(beats, last_beat=-1)
        else:
            self.block.send_locator(beats[:last_beat + 1])
        self.block.send_locator(self.locator_beats(3))
        clean = self.clean_sectors(3)
        self.send_paired((1, 2, 3), clean)
        first, middle, last = self.block.results
        self.assertTrue(self.block.loc_error)
        self.assertEqual((first.tag, first.data, first.uncorrectable), (1, clean[0], False))
        self.assertEqual(middle.tag, 2)
        self.assertEqual(middle.data, model.flip_positions(clean[1], self.errors[2]))
        self.assertEqual((middle.errors, middle.uncorrectable, middle.over_threshold), (0, True, True))
        self.assertEqual((last.tag, last.data, last.uncorrectable), (3, clean[2], False))
        self.assertFalse(first.over_threshold or last.over_threshold)

    def test_early_last(self):
        for last_beat in (0, 2, 3):
            with self.subTest(last_beat=last_beat):
                self.setUp()
                self.check_malformed_middle(last_beat)

    def test_missing_last(self):
        self.check_malformed_middle(None)

    def test_unknown_type_dropped(self):
        unknown = [(0x7 << 124) | 0xAB, 1 << 124, 2 << 124]
        self.block.send_locator(self.locator_beats(1))
        self.block.send_locator(unknown)
        self.block.loc_beat(0xF << 124, True)
        self.block.send_locator(self.locator_beats(3))
        clean = self.clean_sectors(2)
        self.send_paired((1, 3), clean)
        self.assertTrue(self.block.loc_error)
        self.assertEqual([result.tag for result in self.block.results], [1, 3])
        self.assertEqual([result.data for result in self.block.results], clean)
        self.assertEqual(self.block.threshold, model.THRESHOLD_RESET)

    def test_config_applied(self):
        self.block.loc_beat(model.config_beat(0b0101, 9), True)
        self.assertEqual((self.block.enable_mask, self.block.threshold), (0b0101, 9))
        self.assertTrue(self.block.engine_enabled(2))
        self.assertFalse(self.block.engine_enabled(1))
        self.assertFalse(self.block.loc_error)

    def test_zero_mask_ignored(self):
        self.block.loc_beat(model.config_beat(0, 3), True)
        self.assertEqual((self.block.enable_mask, self.block.threshold), (model.ENABLE_RESET, model.THRESHOLD_RESET))
        self.assertTrue(self.block.loc_error)

    def test_config_without_last_ignored(self):
        self.block.loc_beat(model.config_beat(0b0011, 3), False)
        self.block.send_locator(self.locator_beats(1))
        self.assertEqual((self.block.enable_mask, self.block.threshold), (model.ENABLE_RESET, model.THRESHOLD_RESET))
        self.assertTrue(self.block.loc_error)
        self.assertEqual(len(self.block.locators), 1)

    def test_threshold_follows_locator_order(self):
        self.block.send_locator(self.locator_beats(1))
        self.block.loc_beat(model.config_beat(0b1111, 3), True)
        self.block.send_locator(self.locator_beats(2))
        self.send_paired((1, 2), self.clean_sectors(2))
        self.assertEqual([result.over_threshold for result in self.block.results], [False, True])
        self.assertEqual([result.errors for result in self.block.results], [3, 3])

    def test_din_last_misplaced(self):
        for last_beat in (10, 64):
            with self.subTest(last_beat=last_beat):
                self.setUp()
                for tag in (1, 2):
                    self.block.send_locator(self.locator_beats(tag))
                clean = self.clean_sectors(2)
                self.block.send_sector(model.flip_positions(clean[0], self.errors[1]), last_beat=last_beat)
                self.assertTrue(self.block.din_error)
                self.block.send_sector(model.flip_positions(clean[1], self.errors[2]))
                self.assertEqual([result.data for result in self.block.results], clean)

    def test_reset_clears(self):
        self.block.loc_beat(0x9 << 124, True)
        self.block.din_beat(0, True)
        self.block.reset()
        self.assertFalse(self.block.loc_error or self.block.din_error)
        self.assertEqual(self.block.sector_beats, [])


class CasesFileTest(unittest.TestCase):

    def test_file_is_current(self):
        with open(os.path.join(ROOT, "tests", "cases", "locators.hex")) as handle:
            self.assertEqual(handle.read(), gen_cases.render())

    def test_cases_round_trip(self):
        words = [int(line, 16) for line in gen_cases.render().splitlines() if not line.startswith("//")]
        self.assertEqual(len(words), 24 * gen_cases.CASE_WORDS)
        for number in range(24):
            case = words[number * gen_cases.CASE_WORDS:(number + 1) * gen_cases.CASE_WORDS]
            count = case[0] >> 120
            positions = case[1:1 + count]
            entry = model.parse_locator(model.beats_to_vector(case[41:46]))
            self.assertEqual((entry.tag, entry.degree), (number, count))
            self.assertEqual(case[1 + count:41], [0] * (40 - count))
            self.assertEqual([d for d in positions if d < model.CODE_POSITIONS], model.chien_search(entry.lambdas))


if __name__ == "__main__":
    unittest.main(verbosity=2)
