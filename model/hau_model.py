import argparse
from dataclasses import dataclass

import hau_fp as fp

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

# INTAKE RECORD
INTAKE_WIDTH = 336
IN_KIND = 0
IN_TAG_LSB = 1
IN_SEG_LSB = 17
IN_STRAND_LSB = 49
IN_ASEL_LSB = 76
IN_U_LSB = 80
IN_T_LSB = 112
IN_ORG_LSB = 144
IN_DIR_LSB = 240

CFG_OP_LSB = 1
CFG_INV_SEG = 3
CFG_INV_ATTR = 4
CFG_BASE_LSB = 5
OP_SEG_BASE = 0
OP_ATTR_BASE = 1
OP_INVALIDATE = 2
OP_NONE = 3

# RESULT RECORD
RESULT_WIDTH = 336
RS_TAG_LSB = 0
RS_POINT_LSB = 16
RS_NORMAL_LSB = 112
RS_TANGENT_LSB = 208
RS_ATTR_LSB = 304

# BANK RESULT BUS
BRES_WIDTH = 264
BR_VALID = 0
BR_SLOT_LSB = 1
BR_C_LSB = 8
BR_T_LSB = 104
BR_W_LSB = 200
BR_ATTR_LSB = 232

# LINES
LINE_ADDRESS_WIDTH = 43
LINE_ADDRESS_MASK = (1 << LINE_ADDRESS_WIDTH) - 1
KIND_SEGMENT = 0
KIND_ATTRIBUTE = 1

# CASE FILES
INTAKE_DIGITS = INTAKE_WIDTH // 4
LINE_RECORD_DIGITS = 140
LINE_END_KIND = 0xF

# A reset marker has bits 335:32 set. Bits 31:16 give the cycles from the
# acceptance of the record before it to the fall of rst_n, bits 15:0 the
# cycles rst_n stays low. No record of the generator has bits 335:32 all set.
MARKER_MASK = ((1 << INTAKE_WIDTH) - 1) ^ MASK32


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def pack_vector(values, width=32):
    packed = 0
    for position, value in enumerate(values):
        packed |= (value & ((1 << width) - 1)) << (position * width)
    return packed


def unpack_vector(value, count, width=32):
    return tuple(field(value, position * width, width) for position in range(count))


# INTAKE RECORDS
@dataclass(frozen=True)
class Hit:
    tag: int
    seg_id: int
    strand_id: int
    attr_sel: int
    u: int
    t: int
    origin: tuple
    direction: tuple


@dataclass(frozen=True)
class Config:
    opcode: int
    inv_seg: int = 0
    inv_attr: int = 0
    base: int = 0


@dataclass(frozen=True)
class ResetMarker:
    delay: int
    length: int


def encode_hit(hit):
    value = 0
    value |= (hit.tag & 0xFFFF) << IN_TAG_LSB
    value |= (hit.seg_id & MASK32) << IN_SEG_LSB
    value |= (hit.strand_id & ((1 << 27) - 1)) << IN_STRAND_LSB
    value |= (hit.attr_sel & 0xF) << IN_ASEL_LSB
    value |= (hit.u & MASK32) << IN_U_LSB
    value |= (hit.t & MASK32) << IN_T_LSB
    value |= pack_vector(hit.origin) << IN_ORG_LSB
    value |= pack_vector(hit.direction) << IN_DIR_LSB
    return value


def encode_config(config):
    value = 1 << IN_KIND
    value |= (config.opcode & 3) << CFG_OP_LSB
    value |= (config.inv_seg & 1) << CFG_INV_SEG
    value |= (config.inv_attr & 1) << CFG_INV_ATTR
    value |= (config.base & LINE_ADDRESS_MASK) << CFG_BASE_LSB
    return value


def encode_marker(marker):
    return MARKER_MASK | ((marker.delay & 0xFFFF) << 16) | (marker.length & 0xFFFF)


def is_marker(value):
    return value & MARKER_MASK == MARKER_MASK


def decode_intake(value):
    if is_marker(value):
        return ResetMarker(field(value, 16, 16), field(value, 0, 16))
    if value & (1 << IN_KIND):
        return Config(
            opcode=field(value, CFG_OP_LSB, 2),
            inv_seg=field(value, CFG_INV_SEG, 1),
            inv_attr=field(value, CFG_INV_ATTR, 1),
            base=field(value, CFG_BASE_LSB, LINE_ADDRESS_WIDTH),
        )
    return Hit(
        tag=field(value, IN_TAG_LSB, 16),
        seg_id=field(value, IN_SEG_LSB, 32),
        strand_id=field(value, IN_STRAND_LSB, 27),
        attr_sel=field(value, IN_ASEL_LSB, 4),
        u=field(value, IN_U_LSB, 32),
        t=field(value, IN_T_LSB, 32),
        origin=unpack_vector(value >> IN_ORG_LSB, 3),
        direction=unpack_vector(value >> IN_DIR_LSB, 3),
    )


# RESULT RECORDS
@dataclass(frozen=True)
class Result:
    tag: int
    point: tuple
    normal: tuple
    tangent: tuple
    attr: int


def encode_result(result):
    value = result.tag & 0xFFFF
    value |= pack_vector(result.point) << RS_POINT_LSB
    value |= pack_vector(result.normal) << RS_NORMAL_LSB
    value |= pack_vector(result.tangent) << RS_TANGENT_LSB
    value |= (result.attr & MASK32) << RS_ATTR_LSB
    return value


def decode_result(value):
    return Result(
        tag=field(value, RS_TAG_LSB, 16),
        point=unpack_vector(value >> RS_POINT_LSB, 3),
        normal=unpack_vector(value >> RS_NORMAL_LSB, 3),
        tangent=unpack_vector(value >> RS_TANGENT_LSB, 3),
        attr=field(value, RS_ATTR_LSB, 32),
    )


def encode_bank_result(slot, curve, tangent, w, attr):
    value = 1 << BR_VALID
    value |= (slot & 0x7F) << BR_SLOT_LSB
    value |= pack_vector(curve) << BR_C_LSB
    value |= pack_vector(tangent) << BR_T_LSB
    value |= (w & MASK32) << BR_W_LSB
    value |= (attr & MASK32) << BR_ATTR_LSB
    return value


# LINE CONTENT
def mix64(z):
    z &= MASK64
    z ^= z >> 30
    z = (z * 0xBF58476D1CE4E5B9) & MASK64
    z ^= z >> 27
    z = (z * 0x94D049BB133111EB) & MASK64
    z ^= z >> 31
    return z


def line_word_hash(address, word):
    return mix64(((address & LINE_ADDRESS_MASK) << 4) | word) & MASK32


def segment_word(address, word):
    h = line_word_hash(address, word)
    low_exponent = (h >> 29) & 3
    fraction = h & 0x7FFFFF
    if word % 4 == 3:
        return ((118 + low_exponent) << 23) | fraction
    return (h & 0x80000000) | ((126 + low_exponent) << 23) | fraction


def default_line(kind, address):
    if kind == KIND_SEGMENT:
        words = [segment_word(address, word) for word in range(16)]
    else:
        words = [line_word_hash(address, word) for word in range(16)]
    return pack_vector(words)


class Lines:
    """Line content seen by the L1, with override lines taking precedence."""

    def __init__(self, overrides=None):
        self.overrides = dict(overrides or {})

    def line(self, kind, address):
        address &= LINE_ADDRESS_MASK
        key = (kind, address)
        if key in self.overrides:
            return self.overrides[key]
        return default_line(kind, address)


def control_points(line):
    """Four control points, each (x, y, z, r), from a segment line."""
    words = unpack_vector(line, 16)
    return [tuple(words[4 * point:4 * point + 4]) for point in range(4)]


def points_line(points):
    return pack_vector([word for point in points for word in point])


def attribute_word(line, select):
    return field(line, 32 * select, 32)


# EVALUATOR
def lerp(a, b, u):
    """Returns (a + u * (b - a), b - a), each step rounded."""
    d = fp.sub(b, a)
    m = fp.mul(u, d)
    return fp.add(a, m), d


def lerp_point(first, second, u):
    values = [lerp(a, b, u) for a, b in zip(first, second)]
    return tuple(value for value, _ in values), tuple(difference for _, difference in values)


def evaluate(points, u):
    """de Casteljau evaluation: curve point (x, y, z), tangent (x, y, z), radius."""
    level1 = [lerp_point(points[i], points[i + 1], u)[0] for i in range(3)]
    level2 = [lerp_point(level1[i], level1[i + 1], u)[0] for i in range(2)]
    final, difference = lerp_point(level2[0], level2[1], u)
    return final[:3], difference[:3], final[3]


# FINISH
def hit_point(origin, direction, t):
    return tuple(fp.add(o, fp.mul(t, d)) for o, d in zip(origin, direction))


def surface_normal(point, curve, w):
    offset = tuple(fp.sub(p, c) for p, c in zip(point, curve))
    reciprocal, bypass = fp.recip(w)
    if bypass:
        return offset
    return tuple(fp.mul(v, reciprocal) for v in offset)


# WHOLE UNIT
class Unit:
    """Function of the unit over intake records taken in intake order."""

    def __init__(self, lines=None):
        self.lines = lines or Lines()
        self.reset()

    def reset(self):
        self.seg_base = 0
        self.attr_base = 0

    def segment_address(self, seg_id):
        return (self.seg_base + seg_id) & LINE_ADDRESS_MASK

    def attribute_address(self, strand_id):
        return (self.attr_base + strand_id) & LINE_ADDRESS_MASK

    def configure(self, config, lane=0):
        # A configuration on lane 1 is accepted and dropped.
        if lane == 1:
            return
        if config.opcode == OP_SEG_BASE:
            self.seg_base = config.base
        elif config.opcode == OP_ATTR_BASE:
            self.attr_base = config.base

    def curve(self, hit):
        segment = self.lines.line(KIND_SEGMENT, self.segment_address(hit.seg_id))
        return evaluate(control_points(segment), hit.u)

    def bank_result(self, hit, slot=0):
        curve, tangent, w = self.curve(hit)
        attribute = self.lines.line(KIND_ATTRIBUTE, self.attribute_address(hit.strand_id))
        return encode_bank_result(slot, curve, tangent, w, attribute_word(attribute, hit.attr_sel))

    def result(self, hit):
        curve, tangent, w = self.curve(hit)
        attribute = self.lines.line(KIND_ATTRIBUTE, self.attribute_address(hit.strand_id))
        point = hit_point(hit.origin, hit.direction, hit.t)
        return Result(
            tag=hit.tag,
            point=point,
            normal=surface_normal(point, curve, w),
            tangent=tangent,
            attr=attribute_word(attribute, hit.attr_sel),
        )

    def take(self, value, lane=0):
        """Takes one intake record; returns the expected result line or None."""
        record = decode_intake(value)
        if isinstance(record, ResetMarker):
            self.reset()
            return value
        if isinstance(record, Config):
            self.configure(record, lane)
            return None
        return encode_result(self.result(record))


# FILES
def to_hex(value, digits):
    return format(value, "0{}X".format(digits))


def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_records(path):
    """Records of an intake or expected-result file, up to its all-zero end line."""
    values = read_hex(path)
    return values[:values.index(0)] if 0 in values else values


def encode_line_record(kind, address, data):
    return (kind << 556) | ((address & LINE_ADDRESS_MASK) << 512) | data


def line_end_record():
    return (1 << (LINE_RECORD_DIGITS * 4)) - 1


def read_lines(path):
    overrides = {}
    for value in read_hex(path):
        kind = value >> 556
        if kind == LINE_END_KIND:
            break
        overrides[(kind, field(value, 512, 44))] = field(value, 0, 512)
    return Lines(overrides)


def expected_lines(records, lines):
    unit = Unit(lines)
    expected = []
    for value in records:
        result = unit.take(value)
        if result is not None:
            expected.append(result)
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("intake", help="intake records, one per line")
    parser.add_argument("--lines", help="override lines")
    arguments = parser.parse_args()
    lines = read_lines(arguments.lines) if arguments.lines else Lines()
    for value in expected_lines(read_records(arguments.intake), lines):
        print(to_hex(value, INTAKE_DIGITS))


if __name__ == "__main__":
    main()
