"""Test case generator for Indigirka-AIU"""

import argparse
import math
import os
import random
import struct
import sys

import aiu_model
from aiu_model import Config, Memory, Tile, UNCOVERED, MAX_ATTRIBUTES

DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# special scalar encodings
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QUIET_NAN = 0x7FC00000
SIGNALLING_NAN = 0x7F800123
DENORMAL = 0x00012345
NEGATIVE_DENORMAL = 0x80000077


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fixed(pixels):
    """Signed 16.8 fixed point of a pixel coordinate, inside the 24-bit range."""
    value = round(pixels * 256)
    if not -(1 << 23) <= value < (1 << 23):
        raise ValueError(f"coordinate {pixels} outside signed 16.8")
    return value


class Scene:
    """Vertices and triangles of one case, with triangle IDs chosen freely."""

    def __init__(self):
        self.vertices = []
        self.triangles = {}

    def vertex(self, x, y, inverse_w, attributes):
        words = [a if isinstance(a, int) else float_bits(a) for a in attributes]
        words += [0] * (MAX_ATTRIBUTES - len(words))
        w = inverse_w if isinstance(inverse_w, int) else float_bits(inverse_w)
        self.vertices.append(aiu_model.Vertex(fixed(x), fixed(y), w, tuple(words)))
        return len(self.vertices) - 1

    def triangle(self, indices, identifier=None):
        if identifier is None:
            identifier = max(self.triangles, default=-1) + 1
        if identifier in self.triangles or not 0 <= identifier < UNCOVERED:
            raise ValueError(f"triangle ID {identifier} taken or out of range")
        self.triangles[identifier] = tuple(indices)
        return identifier

    def triangle_count(self):
        count = max(self.triangles) + 1
        return count + count % 2

    def index_words(self):
        words = []
        for identifier in range(self.triangle_count()):
            v0, v1, v2 = self.triangles.get(identifier, (0, 0, 0))
            words.append(v0 | (v1 << 16) | (v2 << 32))
        return words

    def vertex_lines(self):
        lines = []
        for vertex in self.vertices:
            words = [vertex.x & 0xFFFFFFFF, vertex.y & 0xFFFFFFFF, vertex.w]
            words += list(vertex.attributes) + [0]
            for beat in range(4):
                lines.append(sum(words[4 * beat + j] << (32 * j) for j in range(4)))
        return lines

    def memory(self, config):
        memory = Memory()
        words = self.index_words()
        for pair in range(len(words) // 2):
            memory.write_line(config.index_base + 16 * pair, words[2 * pair] | (words[2 * pair + 1] << 64))
        for number, line in enumerate(self.vertex_lines()):
            memory.write_line(config.vertex_base + 16 * number, line)
        return memory


# visibility buffer

def rasterize(scene, tile_positions, order):
    """Sample IDs of each tile; a later triangle in draw order covers an earlier one."""
    buffers = {position: [[UNCOVERED] * 32 for _ in range(32)] for position in tile_positions}
    for identifier in order:
        v0, v1, v2 = (scene.vertices[i] for i in scene.triangles[identifier])
        area = aiu_model.edge(v0, v1, v2.x, v2.y)
        if area == 0:
            continue
        left = math.floor(min(v.x for v in (v0, v1, v2)) / 256)
        right = math.ceil(max(v.x for v in (v0, v1, v2)) / 256)
        top = math.floor(min(v.y for v in (v0, v1, v2)) / 256)
        bottom = math.ceil(max(v.y for v in (v0, v1, v2)) / 256)
        for (tile_x, tile_y), buffer in buffers.items():
            for y in range(max(top, 32 * tile_y), min(bottom + 1, 32 * tile_y + 32)):
                for x in range(max(left, 32 * tile_x), min(right + 1, 32 * tile_x + 32)):
                    px = 256 * x + 128
                    py = 256 * y + 128
                    edges = (aiu_model.edge(v1, v2, px, py), aiu_model.edge(v2, v0, px, py),
                             aiu_model.edge(v0, v1, px, py))
                    inside = all(e >= 0 for e in edges) if area > 0 else all(e <= 0 for e in edges)
                    if inside:
                        buffer[y - 32 * tile_y][x - 32 * tile_x] = identifier
    return buffers


def pack_tile(position, buffer):
    quads = []
    for address in range(256):
        qx = address & 15
        qy = address >> 4
        quad = 0
        for s, (sx, sy) in enumerate(aiu_model.SAMPLES):
            quad |= buffer[2 * qy + sy][2 * qx + sx] << (16 * s)
        quads.append(quad)
    return Tile(position[0], position[1], tuple(quads))


def set_quad(buffer, qx, qy, ids):
    for s, (sx, sy) in enumerate(aiu_model.SAMPLES):
        buffer[2 * qy + sy][2 * qx + sx] = ids[s]


# attributes

class Surface:
    """Smooth scalars as functions of screen position and depth."""

    def __init__(self, rng, count, left, top):
        self.count = count
        self.left = left
        self.top = top
        self.u_scale = rng.uniform(0.8, 1.6)
        self.v_scale = rng.uniform(0.8, 1.6)
        self.terms = []
        for _ in range(MAX_ATTRIBUTES - 2):
            magnitude = 10.0 ** rng.randint(-3, 4)
            self.terms.append((rng.uniform(-1, 1) * magnitude, rng.uniform(-1, 1) * magnitude / 64,
                               rng.uniform(-1, 1) * magnitude / 64))

    def scalars(self, x, y, inverse_w):
        # texel density rises with distance, so the LOD varies across the screen
        density = 1.0 / inverse_w
        x -= self.left
        y -= self.top
        values = [x * self.u_scale * density, y * self.v_scale * density]
        for constant, along_x, along_y in self.terms:
            values.append(constant + along_x * x + along_y * y)
        return values[:self.count]


def depth_at(y, top, bottom, near, far):
    """1/w falling linearly from near at the bottom to far at the top of a region."""
    t = min(max((y - top) / (bottom - top), 0.0), 1.0)
    return far + (near - far) * t


# cases

def workload(rng):
    scene = Scene()
    count = 4
    surface = Surface(rng, count, 320, 160)
    positions = [(10 + i, 5 + j) for j in range(2) for i in range(3)]

    # a floor of four large triangles reaching past the 96 x 64 pixel block
    columns = [302.0, 367.0, 436.0]
    rows = [146.0, 238.0]
    grid = {}
    for row, row_y in enumerate(rows):
        for column, column_x in enumerate(columns):
            x = column_x + rng.uniform(-3, 3)
            y = row_y + rng.uniform(-3, 3)
            inverse_w = depth_at(y, 146, 238, 0.95, 0.3) * rng.uniform(0.97, 1.03)
            grid[column, row] = scene.vertex(x, y, inverse_w, surface.scalars(x, y, inverse_w))
    for column in range(2):
        a, b = grid[column, 0], grid[column + 1, 0]
        c, d = grid[column, 1], grid[column + 1, 1]
        if column % 2:
            scene.triangle((a, b, c))
            scene.triangle((b, d, c))
        else:
            scene.triangle((a, b, d))
            scene.triangle((a, d, c))

    buffers = rasterize(scene, positions, sorted(scene.triangles))
    tiles = [pack_tile(p, buffers[p]) for p in positions]
    return Config(count, 0x00_0010_0000, 0x00_0020_0000), scene, tiles


def mixed(rng, count, positions, index_base, vertex_base, medium_count, large_count=2):
    """Large background triangles under medium ones, part of the area left uncovered."""
    scene = Scene()
    left = 32 * min(p[0] for p in positions)
    top = 32 * min(p[1] for p in positions)
    right = 32 * max(p[0] for p in positions) + 32
    bottom = 32 * max(p[1] for p in positions) + 32
    surface = Surface(rng, count, left, top)
    limit = 32767.99

    def add(x, y):
        x = min(x, limit)
        y = min(y, limit)
        inverse_w = depth_at(y, top, bottom, 0.9, 0.4) * rng.uniform(0.9, 1.1)
        return scene.vertex(x, y, inverse_w, surface.scalars(x, y, inverse_w))

    width = right - left
    height = bottom - top
    a = add(left - 0.4 * width, top - 0.3 * height)
    b = add(right - 0.1 * width, top - 0.2 * height)
    c = add(left - 0.2 * width, bottom + 0.1 * height)
    d = add(right + 0.2 * width, bottom - 0.3 * height)
    for corners in [(a, b, c), (b, d, c)][:large_count]:
        scene.triangle(corners)

    for _ in range(medium_count):
        size = rng.uniform(6, 20)
        x = rng.uniform(left - 4, right + 4)
        y = rng.uniform(top - 4, bottom + 4)
        corners = []
        for k in range(3):
            angle = rng.uniform(0, 2 * math.pi / 3) + 2 * math.pi * k / 3
            corners.append(add(x + size * math.cos(angle), y + size * math.sin(angle)))
        scene.triangle(tuple(corners))

    buffers = rasterize(scene, positions, sorted(scene.triangles))
    tiles = [pack_tile(p, buffers[p]) for p in positions]
    return Config(count, index_base, vertex_base), scene, tiles


def attr1(rng):
    # vertices at negative coordinates around the screen corner
    return mixed(rng, 1, [(0, 0), (1, 0)], 0x00_0000_0000, 0x00_0001_0000, 14)


def attr3(rng):
    return mixed(rng, 3, [(5, 7), (5, 8)], 0x01_2345_6780, 0x01_0000_0000, 14)


def attr12(rng):
    # the last tiles of the screen, where X and Y reach 32767
    return mixed(rng, 12, [(1022, 1023), (1023, 1023)], 0xFF_FFFF_0000, 0xFF_FFF0_0000, 10,
                 large_count=1)


def fills(rng):
    scene = Scene()
    origin_x, origin_y = 32 * 4, 32 * 9
    surface = Surface(rng, 1, origin_x, origin_y)

    def add(x, y, inverse_w):
        return scene.vertex(x, y, inverse_w, surface.scalars(x, y, inverse_w))

    a = add(origin_x - 40, origin_y - 30, 0.5)
    b = add(origin_x + 72, origin_y - 30, 0.5)
    buffer = [[UNCOVERED] * 32 for _ in range(32)]
    for k in range(16):
        c = add(origin_x + 2 * k + 1, origin_y + 20, 0.8)
        identifier = scene.triangle((a, b, c))
        set_quad(buffer, k, 0, [identifier] * 4)
    return Config(1, 0x00_0300_0000, 0x00_0310_0000), scene, [pack_tile((4, 9), buffer)]


def small(rng):
    scene = Scene()
    count = 4
    positions = [(2, 1), (3, 1), (2, 2)]
    left, top = 64, 32
    surface = Surface(rng, count, left, top)
    spacing = 4
    size = 16

    # jittered mesh, 4 pixels a cell, so a tile touches more than 64 vertices
    grid = {}
    for j in range(size + 1):
        for i in range(size + 1):
            x = left + spacing * i + (rng.uniform(-1.2, 1.2) if 0 < i < size else 0)
            y = top + spacing * j + (rng.uniform(-1.2, 1.2) if 0 < j < size else 0)
            inverse_w = depth_at(y, top, top + 64, 0.9, 0.5) * rng.uniform(0.95, 1.05)
            grid[i, j] = scene.vertex(x, y, inverse_w, surface.scalars(x, y, inverse_w))

    # IDs from 0 to 2047 in random order, so many share id[7:0]
    identifiers = rng.sample(range(2048), 2 * size * size)
    cells = [(i, j) for j in range(size) for i in range(size)]
    for number, (i, j) in enumerate(cells):
        a, b, c, d = grid[i, j], grid[i + 1, j], grid[i, j + 1], grid[i + 1, j + 1]
        if (i + j) % 2:
            first, second = (a, b, c), (b, d, c)
        else:
            first, second = (a, b, d), (a, d, c)
        scene.triangle(first, identifiers[2 * number])
        scene.triangle(second, identifiers[2 * number + 1])

    # special scalars on a few shared vertices
    def set_vertex(i, j, inverse_w=None, attributes=None):
        vertex = scene.vertices[grid[i, j]]
        words = list(vertex.attributes)
        for k, value in (attributes or {}).items():
            words[k] = value
        scene.vertices[grid[i, j]] = aiu_model.Vertex(
            vertex.x, vertex.y, vertex.w if inverse_w is None else inverse_w, tuple(words))

    set_vertex(3, 3, inverse_w=0)
    set_vertex(5, 2, attributes={2: POS_INF, 3: QUIET_NAN})
    set_vertex(9, 3, attributes={2: DENORMAL, 3: float_bits(3.3e38)})
    set_vertex(10, 3, attributes={3: float_bits(3.0e38)})
    set_vertex(12, 5, attributes={2: float_bits(1.5e-38), 3: NEGATIVE_DENORMAL})
    set_vertex(6, 9, attributes={3: float_bits(1.9e-38)})
    set_vertex(7, 9, attributes={3: float_bits(-1.3e-38)})
    set_vertex(6, 10, attributes={3: float_bits(2.2e-38)})
    set_vertex(7, 10, attributes={3: float_bits(1.2e-38)})
    set_vertex(4, 12, attributes={0: SIGNALLING_NAN})
    set_vertex(11, 11, attributes={1: NEG_INF})
    set_vertex(13, 13, attributes={0: float_bits(3.2e38), 1: float_bits(2.5e-38)})

    buffers = rasterize(scene, positions, sorted(scene.triangles))

    # zero-area triangle given to one quad
    p = scene.vertex(80.5, 40.5, 0.7, surface.scalars(80, 40, 0.7))
    q = scene.vertex(84.5, 44.5, 0.7, surface.scalars(84, 44, 0.7))
    r = scene.vertex(90.5, 50.5, 0.7, surface.scalars(90, 50, 0.7))
    flat = scene.triangle((p, q, r), 2048)
    set_quad(buffers[2, 1], 8, 4, [flat, flat, identifiers[0], flat])

    # far-away triangle with huge scalars given to one quad, so products overflow
    e = scene.vertex(120, 36, 0.6, [1.0, 2.0, 3.0e38, -3.0e38])
    f = scene.vertex(126, 36, 0.6, [4.0, 2.0, 3.0e38, -3.0e38])
    g = scene.vertex(120, 40, 0.6, [1.0, 6.0, 3.0e38, -3.0e38])
    far = scene.triangle((e, f, g), 2049)
    set_quad(buffers[2, 1], 2, 12, [far] * 4)

    # four triangles in one quad, and four that collide in pairs on id[7:0]
    high = [t for t in identifiers if t >= 256]
    shared = [high[0], next(t for t in high if (t ^ high[0]) & 0xFF)]
    partners = [t & 0xFF for t in shared]
    set_quad(buffers[3, 1], 5, 5, [identifiers[1], identifiers[2], identifiers[3], identifiers[4]])
    set_quad(buffers[3, 1], 6, 6, [shared[0], shared[1], partners[0], partners[1]])
    for partner in partners:
        if partner not in scene.triangles:
            scene.triangle((grid[7, 7], grid[8, 7], grid[7, 8]), partner)

    tiles = [pack_tile(p, buffers[p]) for p in positions]
    return Config(count, 0x00_0400_0000, 0x00_0500_0000), scene, tiles


def frame_a(rng):
    return mixed(rng, 4, [(7, 3)], 0x00_1000_0000, 0x00_2000_0000, 10)


def frame_b(rng):
    return mixed(rng, 7, [(7, 3)], 0x80_0000_1230, 0xC0_0004_0040, 10)


def rewrite_scene(rng, moved):
    scene = Scene()
    count = 5
    left, top = 96, 128
    surface = Surface(rng, count, left, top)
    spacing = 8
    grid = {}
    shifts = {}
    for j in range(5):
        for i in range(5):
            x = left + spacing * i + rng.uniform(-2, 2)
            y = top + spacing * j + rng.uniform(-2, 2)
            inverse_w = depth_at(y, top, top + 32, 0.9, 0.6)
            shifts[i, j] = (rng.uniform(-2.5, 2.5), rng.uniform(-2.5, 2.5))
            if (i, j) in moved:
                x += shifts[i, j][0]
                y += shifts[i, j][1]
            grid[i, j] = scene.vertex(x, y, inverse_w, surface.scalars(x, y, inverse_w))
    spare = []
    for k in range(4):
        x = left + 16 + 3 * k
        y = top + 16 - 2 * k
        spare.append(scene.vertex(x, y, 0.75, surface.scalars(x, y, 0.75)))
    for j in range(4):
        for i in range(4):
            a, b, c, d = grid[i, j], grid[i + 1, j], grid[i, j + 1], grid[i + 1, j + 1]
            scene.triangle((a, b, d))
            scene.triangle((a, d, c))
    return scene, spare


REWRITE_MOVED = {(1, 1), (2, 3), (3, 2), (2, 2)}
REWRITE_TRIANGLES = {5: 0, 12: 1, 19: 2, 26: 3}


def rewrite_a(rng):
    scene, _ = rewrite_scene(rng, set())
    buffers = rasterize(scene, [(3, 4)], sorted(scene.triangles))
    return Config(5, 0x00_0600_0000, 0x00_0700_0000), scene, [pack_tile((3, 4), buffers[3, 4])]


def rewrite_b(rng):
    """The scene of rewrite_a with vertices moved and indices rewritten, tile unchanged."""
    _, _, tiles = rewrite_a(random.Random(SEEDS["rewrite_a"]))
    scene, spare = rewrite_scene(rng, REWRITE_MOVED)
    for identifier, k in REWRITE_TRIANGLES.items():
        v0, v1, _ = scene.triangles[identifier]
        scene.triangles[identifier] = (v0, v1, spare[k])
    return Config(5, 0x00_0600_0000, 0x00_0700_0000), scene, tiles


def pinned(rng):
    scene = Scene()
    count = 4
    position = (6, 12)
    left, top = 32 * position[0], 32 * position[1]
    surface = Surface(rng, count, left, top)

    def add(x, y):
        inverse_w = depth_at(y, top, top + 32, 0.9, 0.6) * rng.uniform(0.97, 1.03)
        return scene.vertex(x, y, inverse_w, surface.scalars(x, y, inverse_w))

    # low, middle and high vertex about each pixel row, on the quad edges
    column = {}
    for i in range(17):
        for row in range(32):
            centre = top + row + 0.5
            column[i, row] = [add(left + 2 * i, centre + offset + rng.uniform(-0.04, 0.04))
                              for offset in (-0.45, 0.3, 0.45)]

    # Give each sample a thin triangle across its quad: the left samples take the low and high
    # vertex of the left edge and the middle one of the right edge, the right samples the
    # reverse. A quad then has twelve vertices, six shared with each neighbour in its row.
    buffer = [[UNCOVERED] * 32 for _ in range(32)]
    for address in range(256):
        qx, qy = address & 15, address >> 4
        for s, (sx, sy) in enumerate(aiu_model.SAMPLES):
            near, far = column[qx, 2 * qy + sy], column[qx + 1, 2 * qy + sy]
            corners = (near[0], near[2], far[1]) if sx == 0 else (near[1], far[0], far[2])
            buffer[2 * qy + sy][2 * qx + sx] = scene.triangle(corners, 4 * address + s)

    # every sample lies in its own triangle and in no other
    drawn = rasterize(scene, [position], sorted(scene.triangles))[position]
    assert drawn == buffer, "a sample outside its triangle"
    return Config(count, 0x00_0800_0000, 0x00_0900_0000), scene, [pack_tile(position, buffer)]


CASES = {
    "workload": workload,
    "attr1": attr1,
    "attr3": attr3,
    "attr12": attr12,
    "fills": fills,
    "small": small,
    "frame_a": frame_a,
    "frame_b": frame_b,
    "rewrite_a": rewrite_a,
    "rewrite_b": rewrite_b,
    "pinned": pinned,
}

SEEDS = {name: 1000 + number for number, name in enumerate(CASES)}
SEEDS["rewrite_b"] = SEEDS["rewrite_a"]


# checks of the properties each case is for

def distinct_vertices(scene, tile):
    vertices = set()
    for quad in tile.quads:
        for triangle, _ in aiu_model.quad_groups(quad):
            vertices.update(scene.triangles[triangle])
    return len(vertices)


def quad_vertices(scene, quad):
    return {v for triangle, _ in aiu_model.quad_groups(quad) for v in scene.triangles[triangle]}


def check_purpose(name, config, scene, tiles, pixels):
    # every pixel once, so a testbench can match pixels by position
    assert len({(p.x, p.y) for p in pixels}) == len(pixels), "pixel position repeated"

    groups = [len(aiu_model.quad_groups(q)) for t in tiles for q in t.quads]
    covered = sum(1 for g in groups if g)
    if name == "workload":
        single = sum(1 for g in groups if g == 1)
        assert covered == 256 * len(tiles) and single >= 0.9 * covered, "workload not mostly single-triangle"
        lods = {p.lod for p in pixels}
        assert len(lods) > 20 and 0x7FFF not in lods and 0x8000 not in lods, "workload LOD not meaningful"
    if name == "fills":
        assert covered == 16 and len(pixels) == 64
    if name == "small":
        assert max(groups) == 4, "no quad with four triangles"
        assert all(distinct_vertices(scene, t) > 64 for t in tiles), "a tile with 64 vertices or fewer"
        for tile in tiles:
            ids = {t for q in tile.quads for t, _ in aiu_model.quad_groups(q)}
            assert len(ids) > len({t & 0xFF for t in ids}), "no index cache collision in a tile"
        words = {s for p in pixels for s in p.scalars}
        assert 0x7FC00000 in words and (0x7F800000 in words or 0xFF800000 in words)
        assert any(p.lod == 0x7FFF for p in pixels)
    if name == "pinned":
        assert groups == [4] * 256, "a quad without four triangles"
        quads = [quad_vertices(scene, q) for q in tiles[0].quads]
        rows = [quads[16 * row:16 * row + 16] for row in range(16)]
        assert all(len(q) == 12 for q in quads), "a quad without twelve vertices"
        assert all(len(a & b) == 6 for row in rows for a, b in zip(row, row[1:])), \
            "neighbours in a row do not share six vertices"
        assert all(len(set().union(*row[k:k + 10])) > 64 for row in rows for k in range(7)), \
            "ten quads in a row fit in the vertex slots"
    if name == "rewrite_b":
        _, _, before = rewrite_a(random.Random(SEEDS["rewrite_a"]))
        assert [t.quads for t in before] == [t.quads for t in tiles]


# files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, name, config, scene, tiles):
    os.makedirs(folder, exist_ok=True)
    memory = scene.memory(config)
    pixels = aiu_model.resolve(config, memory, tiles)
    check_purpose(name, config, scene, tiles, pixels)

    header = [config.attribute_count, config.index_base, config.vertex_base, len(tiles), len(pixels),
              scene.triangle_count(), len(scene.vertices)]
    write_hex(os.path.join(folder, "config.hex"), header, aiu_model.CONFIG_DIGITS)
    write_hex(os.path.join(folder, "index.hex"), scene.index_words(), aiu_model.INDEX_DIGITS)
    write_hex(os.path.join(folder, "vertex.hex"), scene.vertex_lines(), aiu_model.VERTEX_DIGITS)
    tile_lines = []
    for tile in tiles:
        tile_lines.append(tile.x | (tile.y << 16))
        tile_lines.extend(tile.quads)
    write_hex(os.path.join(folder, "tiles.hex"), tile_lines, aiu_model.TILE_DIGITS)
    write_hex(os.path.join(folder, "expected.hex"), [p.encode() for p in pixels], aiu_model.PIXEL_DIGITS)
    return pixels


PURPOSES = {
    "workload": "throughput at N = 4, large triangles",
    "attr1": "N = 1, screen corner, negative vertex coordinates",
    "attr3": "N = 3, large and medium triangles",
    "attr12": "N = 12, last tiles of the screen, high bases",
    "fills": "back-to-back one-beat fills",
    "small": "small triangles, cache collisions, special values",
    "frame_a": "configuration change, first frame",
    "frame_b": "configuration change, second frame",
    "rewrite_a": "memory rewrite, before",
    "rewrite_b": "memory rewrite, after",
    "pinned": "thin triangles across each quad, every vertex slot pinned",
}


def write_readme(output, summary):
    rows = [("Case", "N", "Tiles", "Pixels", "Purpose")]
    for name, (config, tiles, pixels) in summary.items():
        rows.append((name, str(config.attribute_count), str(len(tiles)), str(len(pixels)), PURPOSES[name]))
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    rule = " ".join("=" * w for w in widths)

    lines = [
        "Test cases",
        "==========",
        "",
        "The case folders below and this file are generated by ``model/gen_cases.py`` from the",
        "reference model ``model/aiu_model.py``. Do not edit them by hand. To regenerate them,",
        "run ``make cases`` from the repository root, and run ``make cases-check`` to confirm",
        "that the committed files match the generator.",
        "",
        "Each case folder holds ``config.hex``, ``index.hex``, ``vertex.hex``, ``tiles.hex`` and",
        "``expected.hex`` in ``$readmemh`` format. The formats and the purpose of each case are",
        "given in the document Indigirka-AIU verification, sections Case files and Cases.",
        "",
        rule,
    ]
    for number, row in enumerate(rows):
        lines.append(" ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)).rstrip())
        if number == 0:
            lines.append(rule)
    lines += [rule, ""]
    with open(os.path.join(output, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder of the case folders")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    os.makedirs(arguments.output, exist_ok=True)

    summary = {}
    for name in names:
        config, scene, tiles = CASES[name](random.Random(SEEDS[name]))
        folder = os.path.join(arguments.output, name)
        pixels = write_case(folder, name, config, scene, tiles)
        aiu_model.check_case(folder)
        summary[name] = (config, tiles, pixels)
        print(f"gen_cases: {name}: N = {config.attribute_count}, tiles {len(tiles)}, "
              f"triangles {len(scene.triangles)}, vertices {len(scene.vertices)}, pixels {len(pixels)}, "
              "read back and checked")

    if names == list(CASES):
        write_readme(arguments.output, summary)
        print("gen_cases: README.rst written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
