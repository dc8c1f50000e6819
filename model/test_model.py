import os
import re
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp_check
import gen_cases
import hau_fp as fp
import hau_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

NAN = fp.CANONICAL_NAN
INF = fp.POSITIVE_INFINITY
NEG_INF = INF | fp.SIGN_BIT
ZERO = 0
NEG_ZERO = fp.SIGN_BIT
ONE = fp.ONE
TWO = fp.TWO
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
DENORMAL = 0x00000123
NEG_DENORMAL = 0x80400000
MASK32 = 0xFFFFFFFF
OTHER_NANS = (0x7FC00000, 0x7F800001, 0xFFC00000, 0x7FFFFFFF, 0xFF812345)


def value_of(bits):
    magnitude, exponent = fp.significand(bits)
    value = Fraction(magnitude) * Fraction(2) ** exponent
    return -value if bits >> 31 else value


class AddTest(unittest.TestCase):
    def test_nan_operands(self):
        for nan in OTHER_NANS:
            for other in (ZERO, ONE, INF, NEG_INF, DENORMAL, nan):
                self.assertEqual(fp.add(nan, other), NAN)
                self.assertEqual(fp.add(other, nan), NAN)

    def test_infinities(self):
        self.assertEqual(fp.add(INF, INF), INF)
        self.assertEqual(fp.add(NEG_INF, NEG_INF), NEG_INF)
        self.assertEqual(fp.add(INF, NEG_INF), NAN)
        self.assertEqual(fp.sub(INF, INF), NAN)
        self.assertEqual(fp.add(INF, MAX_NORMAL), INF)
        self.assertEqual(fp.add(NEG_ZERO, NEG_INF), NEG_INF)
        self.assertEqual(fp.add(DENORMAL, NEG_INF), NEG_INF)

    def test_zero_sums(self):
        self.assertEqual(fp.add(ZERO, ZERO), ZERO)
        self.assertEqual(fp.add(ZERO, NEG_ZERO), ZERO)
        self.assertEqual(fp.add(NEG_ZERO, ZERO), ZERO)
        self.assertEqual(fp.add(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(fp.add(ONE, ONE | fp.SIGN_BIT), ZERO)
        self.assertEqual(fp.sub(0xC0490FDB, 0xC0490FDB), ZERO)

    def test_denormal_operands(self):
        self.assertEqual(fp.add(DENORMAL, ONE), ONE)
        self.assertEqual(fp.add(ONE, NEG_DENORMAL), ONE)
        self.assertEqual(fp.add(DENORMAL, DENORMAL), ZERO)
        self.assertEqual(fp.add(NEG_DENORMAL, NEG_DENORMAL), NEG_ZERO)
        self.assertEqual(fp.add(NEG_DENORMAL, NEG_ZERO), NEG_ZERO)
        self.assertEqual(fp.add(DENORMAL, NEG_DENORMAL), ZERO)
        self.assertEqual(fp.add(MIN_NORMAL, DENORMAL), MIN_NORMAL)

    def test_tiny_results_flush(self):
        # 1.5 * 2^-126 - 1.25 * 2^-126 = 2^-128 is below the normal range
        self.assertEqual(fp.sub(0x00C00000, 0x00A00000), ZERO)
        self.assertEqual(fp.sub(0x00A00000, 0x00C00000), NEG_ZERO)
        self.assertEqual(fp.sub(0x01000000, 0x00800000), MIN_NORMAL)
        self.assertEqual(fp.sub(0x00800001, MIN_NORMAL), ZERO)

    def test_rounding_ties_to_even(self):
        self.assertEqual(fp.add(ONE, 0x33800000), ONE)
        self.assertEqual(fp.add(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(fp.add(ONE, 0x33800001), 0x3F800001)
        self.assertEqual(fp.add(ONE, 0x337FFFFF), ONE)

    def test_overflow(self):
        self.assertEqual(fp.add(MAX_NORMAL, MAX_NORMAL), INF)
        self.assertEqual(fp.add(MAX_NORMAL | fp.SIGN_BIT, MAX_NORMAL | fp.SIGN_BIT), NEG_INF)
        # half an ulp of the largest value rounds to even, which is infinity
        self.assertEqual(fp.add(MAX_NORMAL, 0x73000000), INF)
        self.assertEqual(fp.add(MAX_NORMAL, 0x72FFFFFF), MAX_NORMAL)

    def test_commutative(self):
        values = (ZERO, NEG_ZERO, ONE, 0xBF000001, INF, NEG_INF, DENORMAL, NEG_DENORMAL, 0x00C00000)
        for a in values:
            for b in values:
                self.assertEqual(fp.add(a, b), fp.add(b, a))

    def test_against_double_rounding(self):
        self.assertEqual(fp_check.check_add_mul(20000, 7), [])


class MulTest(unittest.TestCase):
    def test_nan_operands(self):
        for nan in OTHER_NANS:
            for other in (ZERO, ONE, INF, DENORMAL, nan):
                self.assertEqual(fp.mul(nan, other), NAN)
                self.assertEqual(fp.mul(other, nan), NAN)

    def test_zero_times_infinity(self):
        for zero in (ZERO, NEG_ZERO, DENORMAL, NEG_DENORMAL):
            for infinity in (INF, NEG_INF):
                self.assertEqual(fp.mul(zero, infinity), NAN)
                self.assertEqual(fp.mul(infinity, zero), NAN)

    def test_signs(self):
        self.assertEqual(fp.mul(INF, 0xBF800000), NEG_INF)
        self.assertEqual(fp.mul(NEG_INF, NEG_INF), INF)
        self.assertEqual(fp.mul(NEG_ZERO, ONE), NEG_ZERO)
        self.assertEqual(fp.mul(NEG_ZERO, NEG_ZERO), ZERO)
        self.assertEqual(fp.mul(DENORMAL, 0xC0000000), NEG_ZERO)
        self.assertEqual(fp.mul(0xC0000000, 0xC0400000), 0x40C00000)

    def test_tiny_results(self):
        self.assertEqual(fp.mul(MIN_NORMAL, 0x3F000000), ZERO)
        self.assertEqual(fp.mul(MIN_NORMAL, 0xBF000000), NEG_ZERO)
        self.assertEqual(fp.mul(MIN_NORMAL, ONE), MIN_NORMAL)
        self.assertEqual(fp.mul(0x3F7FFFFF, MIN_NORMAL), ZERO)
        # exact product just below 2^-126 that rounds up to it
        self.assertLess(value_of(0x3F7FFFFE) * value_of(0x00800001), Fraction(2) ** -126)
        self.assertEqual(fp.mul(0x3F7FFFFE, 0x00800001), MIN_NORMAL)

    def test_overflow(self):
        self.assertEqual(fp.mul(MAX_NORMAL, TWO), INF)
        self.assertEqual(fp.mul(MAX_NORMAL, 0xC0000000), NEG_INF)
        self.assertEqual(fp.mul(MAX_NORMAL, ONE), MAX_NORMAL)

    def test_rounding_ties_to_even(self):
        self.assertEqual(fp.mul(0x40400000, 0x3F800001), 0x40400002)
        self.assertEqual(fp.mul(0x40400000, 0x3F800003), 0x40400004)


class RecipTest(unittest.TestCase):
    def test_table(self):
        self.assertEqual(len(fp.RECIP_TABLE), 128)
        self.assertEqual(fp.RECIP_TABLE[0], 254)
        self.assertEqual(fp.RECIP_TABLE[64], 84)
        self.assertEqual(fp.RECIP_TABLE[127], 1)
        for index, entry in enumerate(fp.RECIP_TABLE):
            exact = 256 * (2 / (1 + (index + 0.5) / 128) - 1)
            self.assertAlmostEqual(entry, exact, delta=0.5 + 1e-9)

    def test_seed(self):
        self.assertEqual(fp.recip_seed(ONE), (126 << 23) | (254 << 15))
        self.assertEqual(fp.recip_seed(0x7E800000), 0)
        self.assertEqual(fp.recip_seed(0x7F000000), 0)

    def test_exact_powers_of_two(self):
        self.assertEqual(fp.recip(ONE), (ONE, False))
        self.assertEqual(fp.recip(TWO), (0x3F000000, False))
        self.assertEqual(fp.recip(0x3E800000), (0x40800000, False))

    def test_bypass(self):
        for w in (ZERO, NEG_ZERO, DENORMAL, NEG_DENORMAL, 0xBF800000, INF, NEG_INF) + OTHER_NANS:
            self.assertTrue(fp.recip_bypass(w))
            self.assertEqual(fp.recip(w), (0, True))
        for w in (MIN_NORMAL, ONE, MAX_NORMAL):
            self.assertFalse(fp.recip_bypass(w))

    def test_large_exponents_give_zero(self):
        self.assertEqual(fp.recip(0x7E800000)[0], 0)
        self.assertEqual(fp.recip(MAX_NORMAL)[0], 0)

    def test_accuracy(self):
        error, _ = fp_check.recip_sampled(32, 3)
        self.assertLess(error, 2.0)
        self.assertEqual(fp_check.recip_scaling_failures(2000, 3), [])


class LerpTest(unittest.TestCase):
    def test_ends(self):
        a = fp.from_float(0.75)
        b = fp.from_float(-2.5)
        self.assertEqual(model.lerp(a, b, ZERO), (a, fp.from_float(-3.25)))
        self.assertEqual(model.lerp(a, b, ONE)[0], b)

    def test_three_roundings(self):
        a = fp.from_float(1.0)
        b = fp.from_float(1.0 + 2 ** -23)
        u = fp.from_float(0.5)
        # u * (b - a) is 2^-24, and 1 + 2^-24 is a tie that rounds to 1
        self.assertEqual(model.lerp(a, b, u)[0], a)

    def test_constant_curve(self):
        point = tuple(fp.from_float(value) for value in (1.5, -2.0, 0.25, 0.01))
        curve, tangent, w = model.evaluate([point] * 4, fp.from_float(0.3))
        self.assertEqual(curve, point[:3])
        self.assertEqual(tangent, (ZERO, ZERO, ZERO))
        self.assertEqual(w, point[3])

    def test_straight_line(self):
        points = [tuple(fp.from_float(float(k)) for _ in range(4)) for k in range(4)]
        curve, tangent, w = model.evaluate(points, fp.from_float(0.5))
        self.assertEqual(curve, (fp.from_float(1.5),) * 3)
        self.assertEqual(tangent, (ONE,) * 3)
        self.assertEqual(w, fp.from_float(1.5))

    def test_nan_points(self):
        points = [(NAN, ONE, INF, ONE)] + [(ONE, ONE, ONE, ONE)] * 3
        curve, tangent, w = model.evaluate(points, fp.from_float(0.5))
        self.assertEqual(curve[0], NAN)
        self.assertEqual(tangent[0], NAN)
        self.assertEqual(curve[2], NAN)
        self.assertEqual(w, ONE)


class FinishTest(unittest.TestCase):
    def test_hit_point(self):
        origin = tuple(fp.from_float(value) for value in (1.0, 2.0, 3.0))
        direction = tuple(fp.from_float(value) for value in (0.5, -1.0, 0.0))
        point = model.hit_point(origin, direction, fp.from_float(2.0))
        self.assertEqual(point, tuple(fp.from_float(value) for value in (2.0, 0.0, 3.0)))

    def test_normal(self):
        point = tuple(fp.from_float(value) for value in (1.0, 1.0, 1.0))
        curve = tuple(fp.from_float(value) for value in (0.5, 1.0, 2.0))
        normal = model.surface_normal(point, curve, fp.from_float(0.5))
        self.assertEqual(normal, tuple(fp.from_float(value) for value in (1.0, 0.0, -2.0)))

    def test_bypass_normal(self):
        point = tuple(fp.from_float(value) for value in (1.0, 1.0, 1.0))
        curve = tuple(fp.from_float(value) for value in (0.5, 1.0, 2.0))
        offset = tuple(fp.from_float(value) for value in (0.5, 0.0, -1.0))
        for w in (ZERO, NEG_ZERO, DENORMAL, 0xBC000000, INF, NAN):
            self.assertEqual(model.surface_normal(point, curve, w), offset)

    def test_infinite_ray(self):
        origin = (ZERO, ZERO, ZERO)
        direction = (ONE, ZERO, INF)
        point = model.hit_point(origin, direction, ZERO)
        self.assertEqual(point, (ZERO, ZERO, NAN))


class LineTest(unittest.TestCase):
    def test_mix64(self):
        self.assertEqual(model.mix64(0), 0)
        self.assertEqual(model.mix64(0x9E3779B97F4A7C15), 0xE220A8397B1DCDAF)

    def test_segment_words(self):
        for address in (0, 1, 12345, model.LINE_ADDRESS_MASK):
            for point in model.control_points(model.default_line(model.KIND_SEGMENT, address)):
                for coordinate in point[:3]:
                    self.assertIn((coordinate >> 23) & 0xFF, range(126, 130))
                self.assertEqual(point[3] >> 31, 0)
                self.assertIn(point[3] >> 23, range(118, 122))

    def test_attribute_words(self):
        address = 0x123456789
        line = model.default_line(model.KIND_ATTRIBUTE, address)
        for word in range(16):
            self.assertEqual(model.attribute_word(line, word), model.line_word_hash(address, word))

    def test_overrides(self):
        lines = model.Lines({(model.KIND_SEGMENT, 5): 7})
        self.assertEqual(lines.line(model.KIND_SEGMENT, 5), 7)
        self.assertEqual(lines.line(model.KIND_ATTRIBUTE, 5), model.default_line(model.KIND_ATTRIBUTE, 5))

    def test_line_file(self):
        data = (1 << 511) | 0xABCDEF
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "lines.hex")
            with open(path, "w") as stream:
                for value in (model.encode_line_record(1, model.LINE_ADDRESS_MASK, data),
                              model.line_end_record(),
                              model.encode_line_record(0, 3, 1)):
                    stream.write(model.to_hex(value, model.LINE_RECORD_DIGITS) + "\n")
            lines = model.read_lines(path)
        self.assertEqual(lines.overrides, {(1, model.LINE_ADDRESS_MASK): data})


class RecordTest(unittest.TestCase):
    def package(self):
        with open(os.path.join(ROOT, "rtl", "hau_pkg.sv")) as stream:
            text = stream.read()
        return {name: int(value) for name, value in re.findall(r"localparam int (\w+)\s*=\s*(\d+);", text)}

    def test_layout_matches_package(self):
        package = self.package()
        names = ("INTAKE_W", "IN_KIND", "IN_TAG_LSB", "IN_SEG_LSB", "IN_STRAND_LSB", "IN_ASEL_LSB",
                 "IN_U_LSB", "IN_T_LSB", "IN_ORG_LSB", "IN_DIR_LSB", "CFG_OP_LSB", "CFG_INV_SEG",
                 "CFG_INV_ATTR", "CFG_BASE_LSB", "RESULT_W", "RS_TAG_LSB", "RS_POINT_LSB",
                 "RS_NORMAL_LSB", "RS_TANGENT_LSB", "RS_ATTR_LSB", "BRES_W", "BR_VALID",
                 "BR_SLOT_LSB", "BR_C_LSB", "BR_T_LSB", "BR_W_LSB", "BR_ATTR_LSB", "LINE_ADDR_W")
        renamed = {"INTAKE_W": "INTAKE_WIDTH", "RESULT_W": "RESULT_WIDTH", "BRES_W": "BRES_WIDTH",
                   "LINE_ADDR_W": "LINE_ADDRESS_WIDTH"}
        for name in names:
            self.assertEqual(getattr(model, renamed.get(name, name)), package[name], name)

    def test_hit_round_trip(self):
        hit = model.Hit(0xBEEF, 0xFFFFFFFF, (1 << 27) - 1, 15, 0x3F000000, 0x7F800000,
                        (1, 2, 0xFFFFFFFF), (0x80000000, 5, 6))
        value = model.encode_hit(hit)
        self.assertEqual(value >> model.INTAKE_WIDTH, 0)
        self.assertEqual(value & 1, 0)
        self.assertEqual(model.decode_intake(value), hit)

    def test_config_round_trip(self):
        config = model.Config(model.OP_INVALIDATE, 1, 0, model.LINE_ADDRESS_MASK)
        value = model.encode_config(config)
        self.assertEqual(value >> 48, 0)
        self.assertEqual(model.decode_intake(value), config)

    def test_marker(self):
        marker = model.ResetMarker(8, 1)
        value = model.encode_marker(marker)
        self.assertTrue(model.is_marker(value))
        self.assertEqual(model.decode_intake(value), marker)
        self.assertFalse(model.is_marker(model.encode_config(model.Config(3, 1, 1, model.LINE_ADDRESS_MASK))))

    def test_result_layout(self):
        result = model.Result(0x1234, (1, 2, 3), (4, 5, 6), (7, 8, 9), 0xCAFEF00D)
        value = model.encode_result(result)
        self.assertEqual(value & 0xFFFF, 0x1234)
        self.assertEqual((value >> 16) & MASK32, 1)
        self.assertEqual((value >> 112) & MASK32, 4)
        self.assertEqual((value >> 208) & MASK32, 7)
        self.assertEqual(value >> 304, 0xCAFEF00D)
        self.assertEqual(model.decode_result(value), result)


def simple_hit(tag, seg_id=5, strand_id=9):
    one = fp.ONE
    return model.Hit(tag, seg_id, strand_id, 3, fp.from_float(0.25), one, (one, one, one), (one, 0, 0))


class UnitTest(unittest.TestCase):
    def test_configuration_in_intake_order(self):
        unit = model.Unit()
        before = unit.take(model.encode_hit(simple_hit(1)))
        self.assertIsNone(unit.take(model.encode_config(model.Config(model.OP_SEG_BASE, 0, 0, 100))))
        after = unit.take(model.encode_hit(simple_hit(1)))
        self.assertNotEqual(before, after)

        reference = model.Unit()
        reference.seg_base = 100
        self.assertEqual(after, reference.take(model.encode_hit(simple_hit(1))))

    def test_attribute_base(self):
        unit = model.Unit()
        unit.take(model.encode_config(model.Config(model.OP_ATTR_BASE, 0, 0, 1000)))
        result = model.decode_result(unit.take(model.encode_hit(simple_hit(2, strand_id=24))))
        self.assertEqual(result.attr, model.line_word_hash(1024, 3))

    def test_base_wraps(self):
        unit = model.Unit()
        unit.take(model.encode_config(model.Config(model.OP_SEG_BASE, 0, 0, model.LINE_ADDRESS_MASK)))
        self.assertEqual(unit.segment_address(6), 5)

    def test_configurations_without_base_effect(self):
        unit = model.Unit()
        for opcode in (model.OP_INVALIDATE, model.OP_NONE):
            unit.take(model.encode_config(model.Config(opcode, 1, 1, 77)))
        self.assertEqual((unit.seg_base, unit.attr_base), (0, 0))

    def test_lane_one_configuration_dropped(self):
        unit = model.Unit()
        unit.take(model.encode_config(model.Config(model.OP_SEG_BASE, 0, 0, 100)), lane=1)
        self.assertEqual(unit.seg_base, 0)

    def test_reset_marker(self):
        unit = model.Unit()
        unit.take(model.encode_config(model.Config(model.OP_SEG_BASE, 0, 0, 100)))
        unit.take(model.encode_config(model.Config(model.OP_ATTR_BASE, 0, 0, 200)))
        marker = model.encode_marker(model.ResetMarker(4, 1))
        self.assertEqual(unit.take(marker), marker)
        self.assertEqual((unit.seg_base, unit.attr_base), (0, 0))

    def test_tapered_tip(self):
        radii = [fp.from_float(value) for value in (0.004, 0.003, 0.001, 0.0)]
        points = [(fp.from_float(0.1 * k), ONE, TWO, radius) for k, radius in enumerate(radii)]
        lines = model.Lines({(model.KIND_SEGMENT, 5): model.points_line(points)})
        unit = model.Unit(lines)
        hit = model.Hit(1, 5, 9, 0, ONE, ONE, (ONE, ONE, ONE), (ONE, ZERO, ZERO))
        curve, tangent, w = unit.curve(hit)
        self.assertEqual(w, ZERO)
        result = unit.result(hit)
        point = model.hit_point(hit.origin, hit.direction, hit.t)
        self.assertEqual(result.normal, tuple(fp.sub(p, c) for p, c in zip(point, curve)))


class CaseFileTest(unittest.TestCase):
    def test_cases_are_current(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.write_all(folder)
            for name in sorted(os.listdir(folder)):
                with open(os.path.join(folder, name)) as stream:
                    fresh = stream.read()
                with open(os.path.join(committed, name)) as stream:
                    self.assertEqual(stream.read(), fresh, name)

    def test_expected_from_intake(self):
        folder = os.path.join(ROOT, "tests", "cases")
        for run in ("taper", "config", "reset"):
            lines = model.read_lines(os.path.join(folder, "lines_{}.hex".format(run)))
            records = model.read_records(os.path.join(folder, "{}.in.hex".format(run)))
            expected = model.read_records(os.path.join(folder, "{}.exp.hex".format(run)))
            self.assertEqual(model.expected_lines(records, lines), expected)


if __name__ == "__main__":
    unittest.main()
