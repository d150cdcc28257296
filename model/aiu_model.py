"""Indigirka-AIU reference model"""

import os
import struct
import sys
from dataclasses import dataclass

import fp32

UNCOVERED = 0xFFFF
MAX_ATTRIBUTES = 12
TILE_QUADS = 256

# samples (0,0), (1,0), (0,1), (1,1) in quad order
SAMPLES = ((0, 0), (1, 0), (0, 1), (1, 1))

CONFIG_LINES = 7
CONFIG_DIGITS = 10
INDEX_DIGITS = 16
VERTEX_DIGITS = 32
TILE_DIGITS = 16
PIXEL_DIGITS = 112


@dataclass(frozen=True)
class Config:
    attribute_count: int
    index_base: int
    vertex_base: int

    def __post_init__(self):
        if not 1 <= self.attribute_count <= MAX_ATTRIBUTES:
            raise ValueError(f"attribute count {self.attribute_count} outside 1 to 12")
        if self.index_base % 16 or self.vertex_base % 64:
            raise ValueError("INDEX_BASE must be 16-byte and VERTEX_BASE 64-byte aligned")
        if max(self.index_base, self.vertex_base) >= 1 << 40:
            raise ValueError("base address wider than 40 bits")


@dataclass(frozen=True)
class Vertex:
    x: int
    y: int
    w: int
    attributes: tuple


@dataclass(frozen=True)
class Tile:
    x: int
    y: int
    quads: tuple


@dataclass(frozen=True)
class Pixel:
    x: int
    y: int
    triangle: int
    lod: int
    scalars: tuple

    def encode(self):
        value = (self.y << 432) | (self.x << 416) | (self.triangle << 400) | (self.lod << 384)
        for k, scalar in enumerate(self.scalars):
            value |= scalar << (32 * k)
        return value

    def to_hex(self):
        return f"{self.encode():0{PIXEL_DIGITS}x}"


class Memory:
    """Sparse memory of 16-byte lines, little endian"""

    def __init__(self):
        self.lines = {}

    def write_line(self, address, value):
        if address % 16:
            raise ValueError(f"line address {address:#x} not 16-byte aligned")
        self.lines[address >> 4] = value

    def read_line(self, address):
        try:
            return self.lines[address >> 4]
        except KeyError:
            raise KeyError(f"read of unwritten memory at {address:#x}") from None

    def read(self, address, size):
        offset = address & 15
        if offset + size > 16:
            raise ValueError(f"read of {size} bytes at {address:#x} crosses a line")
        line = self.read_line(address & ~15)
        return (line >> (8 * offset)) & ((1 << (8 * size)) - 1)


# memory layout

def signed24(word):
    value = word & 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def triangle_indices(config, memory, triangle):
    word = memory.read(config.index_base + 8 * triangle, 8)
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF)


def read_vertex(config, memory, index):
    """Read x, y, 1/w and the N scalars that a vertex burst carries."""
    base = config.vertex_base + 64 * index
    words = [memory.read(base + 4 * j, 4) for j in range(3 + config.attribute_count)]
    attributes = tuple(words[3:]) + (0,) * (MAX_ATTRIBUTES - config.attribute_count)
    return Vertex(signed24(words[0]), signed24(words[1]), words[2], attributes)


def triangle_vertices(config, memory, triangle):
    return tuple(read_vertex(config, memory, index)
                 for index in triangle_indices(config, memory, triangle))


# arithmetic

def edge(a, b, px, py):
    value = (b.x - a.x) * (py - a.y) - (b.y - a.y) * (px - a.x)
    assert -(1 << 50) <= value < (1 << 50), "edge function exceeds 51 bits"
    return value


def barycentrics(vertices, x, y):
    """Perspective-correct weights of the three vertices at the centre of pixel (x, y)."""
    v0, v1, v2 = vertices
    px = 256 * x + 128
    py = 256 * y + 128
    edges = (edge(v1, v2, px, py), edge(v2, v0, px, py), edge(v0, v1, px, py))

    weighted = [fp32.mul(fp32.from_int(e), v.w) for e, v in zip(edges, vertices)]
    total = fp32.add(fp32.add(weighted[0], weighted[1]), weighted[2])
    reciprocal = fp32.recip(total)
    return [fp32.mul(g, reciprocal) for g in weighted]


def interpolate(weights, vertices, k):
    products = [fp32.mul(b, v.attributes[k]) for b, v in zip(weights, vertices)]
    return fp32.add(fp32.add(products[0], products[1]), products[2])


def level_of_detail(u, v):
    """LOD from u and v at the four samples; v is None when N = 1."""
    dux = fp32.sub(u[1], u[0])
    duy = fp32.sub(u[2], u[0])
    if v is None:
        dvx = 0
        dvy = 0
    else:
        dvx = fp32.sub(v[1], v[0])
        dvy = fp32.sub(v[2], v[0])

    across = fp32.add(fp32.mul(dux, dux), fp32.mul(dvx, dvx))
    down = fp32.add(fp32.mul(duy, duy), fp32.mul(dvy, dvy))
    return fp32.lod(fp32.maximum(across, down))


def evaluate_group(attribute_count, quad_x, quad_y, triangle, vertices, cover):
    """Pixels of one group.

    quad_x and quad_y give the pixel of sample (0,0), and bit s of cover is set when
    sample s belongs to the triangle.
    """
    if not 1 <= attribute_count <= MAX_ATTRIBUTES:
        raise ValueError(f"attribute count {attribute_count} outside 1 to 12")
    if not 0 < cover < 16:
        raise ValueError("a group covers one to four samples")

    # u and v at every sample, covered or not
    weights = [barycentrics(vertices, quad_x + sx, quad_y + sy) for sx, sy in SAMPLES]
    u = [interpolate(b, vertices, 0) for b in weights]
    v = [interpolate(b, vertices, 1) for b in weights] if attribute_count > 1 else None
    lod = level_of_detail(u, v)

    # every scalar at the covered samples
    pixels = []
    for s, (sx, sy) in enumerate(SAMPLES):
        if not cover >> s & 1:
            continue
        scalars = [interpolate(weights[s], vertices, k) for k in range(attribute_count)]
        scalars += [0] * (MAX_ATTRIBUTES - attribute_count)
        pixels.append(Pixel(quad_x + sx, quad_y + sy, triangle, lod, tuple(scalars)))
    return pixels


# block

def quad_groups(quad):
    """(triangle, cover) for each distinct triangle of a quad, in first-appearance order."""
    ids = [(quad >> (16 * s)) & 0xFFFF for s in range(4)]
    groups = []
    for triangle in ids:
        if triangle != UNCOVERED and triangle not in [t for t, _ in groups]:
            cover = sum(1 << s for s in range(4) if ids[s] == triangle)
            groups.append((triangle, cover))
    return groups


def resolve(config, memory, tiles):
    """Expected pixels of a list of tiles, in tile, quad, group and sample order."""
    pixels = []
    for tile in tiles:
        if len(tile.quads) != TILE_QUADS:
            raise ValueError("a tile holds 256 quads")
        for address, quad in enumerate(tile.quads):
            quad_x = 32 * tile.x + 2 * (address & 15)
            quad_y = 32 * tile.y + 2 * (address >> 4)
            for triangle, cover in quad_groups(quad):
                vertices = triangle_vertices(config, memory, triangle)
                pixels += evaluate_group(config.attribute_count, quad_x, quad_y,
                                         triangle, vertices, cover)
    return pixels


# case files

@dataclass
class Case:
    config: Config
    memory: Memory
    tiles: list
    expected: list
    triangle_count: int
    vertex_count: int


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
            values.append(int(text, 16))
    return values


def load_case(folder):
    """Parse a case folder and check that its files agree with each other."""
    config_words = read_hex(os.path.join(folder, "config.hex"), CONFIG_DIGITS)
    if len(config_words) != CONFIG_LINES:
        raise ValueError(f"{folder}: config.hex has {len(config_words)} lines, not 7")
    count, index_base, vertex_base, tile_count, pixel_count, triangle_count, vertex_count = config_words
    config = Config(count, index_base, vertex_base)
    if triangle_count % 2:
        raise ValueError(f"{folder}: odd triangle count {triangle_count}")

    memory = Memory()
    index_words = read_hex(os.path.join(folder, "index.hex"), INDEX_DIGITS)
    if len(index_words) != triangle_count:
        raise ValueError(f"{folder}: index.hex has {len(index_words)} lines, not {triangle_count}")
    for pair in range(triangle_count // 2):
        line = index_words[2 * pair] | (index_words[2 * pair + 1] << 64)
        memory.write_line(index_base + 16 * pair, line)

    vertex_lines = read_hex(os.path.join(folder, "vertex.hex"), VERTEX_DIGITS)
    if len(vertex_lines) != 4 * vertex_count:
        raise ValueError(f"{folder}: vertex.hex has {len(vertex_lines)} lines, not {4 * vertex_count}")
    for number, line in enumerate(vertex_lines):
        memory.write_line(vertex_base + 16 * number, line)
    if max(index_base + 8 * triangle_count, vertex_base + 64 * vertex_count) > 1 << 40:
        raise ValueError(f"{folder}: buffer ends above the 40-bit address space")
    if index_base < vertex_base + 64 * vertex_count and vertex_base < index_base + 8 * triangle_count:
        raise ValueError(f"{folder}: index and vertex buffers overlap")

    tile_lines = read_hex(os.path.join(folder, "tiles.hex"), TILE_DIGITS)
    if len(tile_lines) != (TILE_QUADS + 1) * tile_count:
        raise ValueError(f"{folder}: tiles.hex has {len(tile_lines)} lines, not {257 * tile_count}")
    tiles = []
    for t in range(tile_count):
        block = tile_lines[(TILE_QUADS + 1) * t:(TILE_QUADS + 1) * (t + 1)]
        if block[0] & ~0x03FF03FF:
            raise ValueError(f"{folder}: tile {t} header has bits outside the tile fields")
        tiles.append(Tile(block[0] & 0x3FF, (block[0] >> 16) & 0x3FF, tuple(block[1:])))

    expected = read_hex(os.path.join(folder, "expected.hex"), PIXEL_DIGITS)
    if len(expected) != pixel_count:
        raise ValueError(f"{folder}: expected.hex has {len(expected)} lines, not {pixel_count}")

    return Case(config, memory, tiles, expected, triangle_count, vertex_count)


def check_case(folder):
    """Recompute a case from its inputs and compare with its expected pixels."""
    case = load_case(folder)
    pixels = resolve(case.config, case.memory, case.tiles)
    if len(pixels) != len(case.expected):
        raise ValueError(f"{folder}: model gives {len(pixels)} pixels, file has {len(case.expected)}")
    for number, (pixel, word) in enumerate(zip(pixels, case.expected), 1):
        if pixel.encode() != word:
            raise ValueError(f"{folder}: expected.hex line {number} differs from the model")
    return case


# self-test

def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def make_vertex(x, y, w, attributes):
    padded = tuple(attributes) + (0,) * (MAX_ATTRIBUTES - len(attributes))
    return Vertex(x * 256, y * 256, w, padded)


def self_test():
    one = bits(1.0)

    # hand-checked right triangle (0,0) (8,0) (0,8), 1/w = 1, at pixel (1, 2)
    # p = (384, 640); e = (2^21, 786432, 1310720), s = 2^22, b = (0.5, 0.1875, 0.3125)
    # u = 4x: (0, 32, 0) -> 6.0, v = 8y: (0, 0, 64) -> 20.0, a2 = 1 -> 1.0,
    # a3 = (1, 2, 3) -> 1.8125; m = max(4^2, 8^2) = 64, LOD = log2(64)/2 = 3.0
    vertices = (make_vertex(0, 0, one, [0, bits(0.0), one, one]),
                make_vertex(8, 0, one, [bits(32.0), bits(0.0), one, bits(2.0)]),
                make_vertex(0, 8, one, [bits(0.0), bits(64.0), one, bits(3.0)]))
    assert barycentrics(vertices, 1, 2) == [bits(0.5), bits(0.1875), bits(0.3125)]
    pixels = evaluate_group(4, 0, 2, 7, vertices, 0b0001)
    assert len(pixels) == 1
    assert pixels[0] == Pixel(0, 2, 7, 0x0300,
                              (bits(2.0), bits(20.0), one, bits(1.6875)) + (0,) * 8), pixels[0]
    pixels = evaluate_group(4, 0, 2, 7, vertices, 0b0010)
    assert pixels[0].x == 1 and pixels[0].scalars[:4] == (bits(6.0), bits(20.0), one, bits(1.8125))
    assert evaluate_group(1, 0, 2, 7, vertices, 0b0010)[0].lod == 0x0200
    assert evaluate_group(1, 0, 2, 7, vertices, 0b0010)[0].scalars[1:] == (0,) * 11
    print("model self-test: hand-checked triangle passed")

    # LOD rounding: m = 3 gives log2pl = 1.5, LOD 0.75
    assert fp32.lod(bits(3.0)) == 0x00C0
    assert fp32.lod(0) == 0x8000 and fp32.lod(fp32.POS_INF) == 0x7FFF and fp32.lod(fp32.NAN) == 0x7FFF
    assert fp32.lod(bits(0.25)) == 0xFF00

    # constant u and v give m = 0
    flat = tuple(make_vertex(x, y, one, [bits(5.0), bits(5.0)]) for x, y in ((0, 0), (8, 0), (0, 8)))
    assert evaluate_group(2, 0, 0, 1, flat, 0b1111)[0].lod == 0x8000

    # scalar classes at pixel (1, 2) of the triangle above
    def scalar_at(a0, a1, a2):
        test = (make_vertex(0, 0, one, [a0]), make_vertex(8, 0, one, [a1]), make_vertex(0, 8, one, [a2]))
        return evaluate_group(1, 1, 2, 0, test, 0b0001)[0]

    assert scalar_at(fp32.POS_INF, one, one).scalars[0] == fp32.POS_INF
    assert scalar_at(fp32.POS_INF, one, fp32.NEG_INF).scalars[0] == fp32.NAN
    assert scalar_at(0x7FA00001, one, one).scalars[0] == fp32.NAN
    assert scalar_at(0x7FA00001, one, one).lod == 0x7FFF
    denormal = 0x00000123
    assert scalar_at(denormal, one, one).scalars[0] == scalar_at(0, one, one).scalars[0]
    huge = bits(3.0e38)
    assert not fp32.is_inf(scalar_at(huge, huge, huge).scalars[0])
    assert scalar_at(huge, fp32.NEG_INF, huge).scalars[0] == fp32.NEG_INF
    tiny = bits(2.0e-38)
    assert scalar_at(tiny, 0, 0).scalars[0] == 0
    assert scalar_at(fp32.POS_INF, 0, 0).lod == 0x7FFF

    # overflow in a product: weight 1.9375 at pixel (0, 15), outside the triangle
    far = (make_vertex(0, 0, one, [0]), make_vertex(8, 0, one, [0]), make_vertex(0, 8, one, [huge]))
    assert evaluate_group(1, 0, 15, 0, far, 0b0001)[0].scalars[0] == fp32.POS_INF

    # 1/w = 0 at one vertex removes its weight; 0 times infinity there is NaN
    test = (make_vertex(0, 0, 0, [bits(100.0)]), make_vertex(8, 0, one, [bits(8.0)]),
            make_vertex(0, 8, one, [bits(8.0)]))
    assert evaluate_group(1, 1, 2, 0, test, 0b0001)[0].scalars[0] == bits(8.0)
    test = (make_vertex(0, 0, 0, [fp32.POS_INF]), test[1], test[2])
    assert evaluate_group(1, 1, 2, 0, test, 0b0001)[0].scalars[0] == fp32.NAN

    # 1/w = 0 everywhere and a zero-area triangle both give s = 0, r = infinity
    test = tuple(make_vertex(x, y, 0, [one]) for x, y in ((0, 0), (8, 0), (0, 8)))
    assert evaluate_group(1, 1, 2, 0, test, 0b0001)[0].scalars[0] == fp32.NAN
    test = tuple(make_vertex(x, y, one, [one]) for x, y in ((0, 0), (4, 4), (8, 8)))
    pixel = evaluate_group(1, 1, 2, 0, test, 0b0001)[0]
    assert pixel.scalars[0] == fp32.NAN and pixel.lod == 0x7FFF
    print("model self-test: special values passed")

    # groups in first-appearance order, samples in order
    quad = 0x0005_0009_0005_FFFF
    assert quad_groups(quad) == [(5, 0b1010), (9, 0b0100)]
    assert quad_groups(0xFFFF_FFFF_FFFF_FFFF) == []
    print("model self-test: group order passed")


if __name__ == "__main__":
    self_test()
    for folder in sys.argv[1:]:
        check_case(folder)
        print(f"model self-test: {folder} matches the model")
