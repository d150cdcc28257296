# Group cases for the back-end test

import random

import aiu_model

SPECIAL_SCALARS = [0x00000000, 0x80000000, 0x00000123, 0x7F800000, 0xFF800000, 0x7FC00001, 0x7F7FFFFF,
                   0x00800000, 0x3F800000]


def random_scalar(rng, special_rate):
    if rng.random() < special_rate:
        return rng.choice(SPECIAL_SCALARS)
    return (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | rng.getrandbits(23)


def random_weight(rng, special_rate):
    if rng.random() < special_rate:
        return rng.choice([0x00000000, 0x80000000, 0x7F800000, 0x7FC00000, 0x00000001, 0x7F7FFFFF])
    return (rng.randint(110, 133) << 23) | rng.getrandbits(23)


def signed24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def random_triangle(rng, quad_x, quad_y, style):
    """Three vertices near the quad, far away, degenerate or at the limits."""
    vertices = []
    for _ in range(3):
        if style == "limits":
            x = rng.choice([-(1 << 23), (1 << 23) - 1, rng.randint(-(1 << 23), (1 << 23) - 1)])
            y = rng.choice([-(1 << 23), (1 << 23) - 1, rng.randint(-(1 << 23), (1 << 23) - 1)])
        elif style == "wide":
            x = signed24(quad_x * 256 + rng.randint(-(1 << 20), 1 << 20))
            y = signed24(quad_y * 256 + rng.randint(-(1 << 20), 1 << 20))
        else:
            x = signed24(quad_x * 256 + rng.randint(-8000, 8000))
            y = signed24(quad_y * 256 + rng.randint(-8000, 8000))
        vertices.append([x, y])
    if style == "degenerate":
        vertices[2] = [vertices[0][0] + 2 * (vertices[1][0] - vertices[0][0]),
                       vertices[0][1] + 2 * (vertices[1][1] - vertices[0][1])]
        vertices[2] = [signed24(value) for value in vertices[2]]
    return vertices


def make_group(rng, attr_count, cover=None, style=None, special_rate=0.02):
    quad_x = 2 * rng.randint(0, 32767) if rng.random() < 0.2 else 2 * rng.randint(0, 600)
    quad_y = 2 * rng.randint(0, 32767) if rng.random() < 0.2 else 2 * rng.randint(0, 600)
    if style is None:
        style = rng.choices(["near", "wide", "degenerate", "limits"], [80, 10, 5, 5])[0]
    if cover is None:
        cover = rng.randint(1, 15)
    positions = random_triangle(rng, quad_x, quad_y, style)
    vertices = []
    for x, y in positions:
        w = random_weight(rng, special_rate)
        scalars = [random_scalar(rng, special_rate) for _ in range(attr_count)]
        # scalars at or above N are don't care in the operand slot
        scalars += [rng.getrandbits(32) for _ in range(12 - attr_count)]
        vertices.append(aiu_model.Vertex(x, y, w, tuple(scalars)))
    return {"x": quad_x, "y": quad_y, "triangle": rng.getrandbits(16) & 0xFFFE, "cover": cover,
            "vertices": vertices}


def expected_beats(attr_count, group):
    """Output beats of one group: (192-bit word, last)."""
    pixels = aiu_model.evaluate_group(attr_count, group["x"], group["y"], group["triangle"],
                                      tuple(group["vertices"]), group["cover"])
    beats = []
    count = (attr_count + 3) // 4
    for pixel in pixels:
        header = (pixel.y << 48) | (pixel.x << 32) | (pixel.triangle << 16) | pixel.lod
        for beat in range(count):
            word = header << 128
            for column in range(4):
                word |= pixel.scalars[4 * beat + column] << (32 * column)
            beats.append((word, beat == count - 1))
    return beats


def evaluations(attr_count, cover):
    covered = bin(cover).count("1")
    return 4 * min(attr_count, 2) + covered * max(attr_count - 2, 0)


def write_case(path, attr_count, groups):
    with open(path, "w") as handle:
        handle.write(f"{attr_count} {len(groups)}\n")
        for group in groups:
            fields = [group["x"], group["y"], group["triangle"], group["cover"]]
            for vertex in group["vertices"]:
                fields += [vertex.x & 0xFFFFFF, vertex.y & 0xFFFFFF, vertex.w] + list(vertex.attributes)
            beats = expected_beats(attr_count, group)
            handle.write(" ".join(f"{value:x}" for value in fields) + f" {len(beats)}\n")
            for word, last in beats:
                handle.write(f"{word:048x} {int(last)}\n")
