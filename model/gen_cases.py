#!/usr/bin/env python3
"""Write every test case of tests/cases/ and its expected results from the reference model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tiler_model as tiler  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")

FULL_TARGET = (2048 << 16) | 2048
# Both counts are written in hex and still cover initialization and an end of pass if read as decimal.
SETTLE_CYCLES = 0x300
PASS_CYCLES = 0x12000


def raw(pixels):
    value = pixels * tiler.SUBPIXELS
    if value != int(value):
        raise ValueError("%r is not a multiple of 1/16 pixel" % pixels)
    return int(value)


def point(x, y):
    return raw(x), raw(y)


def target(width, height):
    return (height << 16) | width


class Case:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.primitive = 0

    def label(self, text):
        self.lines.append("# " + text)

    def write(self, address, data):
        self.lines.append("W %03x %08x" % (address, data & tiler.MASK32))

    def write_strobe(self, address, data, strobe):
        self.lines.append("WSTRB %03x %08x %x" % (address, data & tiler.MASK32, strobe))

    def read(self, *addresses):
        for address in addresses:
            self.lines.append("READ %03x" % address)

    def beat(self, value):
        self.lines.append("T %032x" % value)

    def triangle(self, vertices, primitive=None, reserved=0):
        if primitive is None:
            primitive = self.primitive
        self.primitive = (primitive + 1) & 0xFFFFFF
        self.beat(tiler.encode_beat(vertices, primitive, reserved=reserved))

    def marker(self, filler=0):
        self.beat((1 << 127) | (filler & ((1 << 127) - 1)))

    def command(self, name, *arguments):
        self.lines.append(" ".join([name] + ["%x" % argument for argument in arguments]))

    def configure(self, ctrl, target_size, list_base, pool_blocks):
        self.write(tiler.TARGET, target_size)
        self.write(tiler.LIST_BASE, list_base)
        self.write(tiler.POOL_BLOCKS, pool_blocks)
        self.write(tiler.CTRL, ctrl)

    def finish_pass(self):
        self.marker()
        self.command("WAIT_PASS")
        self.read(*tiler.COUNTERS)
        self.read(tiler.STATUS)


# Triangle shapes
def dot(bx, by, shift=0):
    """A small front-facing (positive area) triangle inside bin (bx, by)."""
    x = 64 * bx + 10 + shift % 32
    y = 64 * by + 10 + (shift // 32) % 32
    return point(x, y), point(x + 16, y + 2), point(x + 3, y + 14)


def oriented(vertices, positive):
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if (area > 0) != positive:
        return vertices[0], vertices[2], vertices[1]
    return vertices


def area_of(vertices):
    (x0, y0), (x1, y1), (x2, y2) = vertices
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)


def corner_triangles():
    """Right triangles whose legs run along the first or last row and column of pixel centers of a bin.

    Legs through the least corner are top and left edges, so the bins along them are inner with
    E_min exactly 0. Legs through the far corner are bottom and right edges, where E_min == 0 is
    outside. Each triangle comes with negative area in all three vertex rotations, so that every
    edge slot carries a leg after normalization, and once with positive area for comparison.
    """
    triangles = []
    for bx, by, legs in ((2, 3, 200), (9, 1, 130), (20, 12, 64), (5, 22, 330)):
        near = point(64 * bx + 0.5, 64 * by + 0.5)
        far = point(64 * bx + 63.5, 64 * by + 63.5)
        for corner, sign in ((near, 1), (far, -1)):
            along_x = (corner[0] + sign * raw(legs), corner[1])
            along_y = (corner[0], corner[1] + sign * raw(legs))
            negative = oriented((corner, along_x, along_y), positive=False)
            for rotation in range(3):
                triangles.append(negative[rotation:] + negative[:rotation])
            triangles.append(oriented(negative, positive=True))
    return triangles


def random_triangle(rng, radius_pixels, center_low=0, center_high=2048, winding=None):
    """Three vertices within radius_pixels of a random center, so no edge exceeds twice the radius."""
    radius = raw(radius_pixels)
    while True:
        center_x = rng.randrange(raw(center_low), raw(center_high))
        center_y = rng.randrange(raw(center_low), raw(center_high))
        vertices = []
        while len(vertices) < 3:
            offset_x = rng.randint(-radius, radius)
            offset_y = rng.randint(-radius, radius)
            if offset_x * offset_x + offset_y * offset_y <= radius * radius:
                vertices.append((center_x + offset_x, center_y + offset_y))
        vertices = tuple(vertices)
        if area_of(vertices) == 0:
            continue
        if winding is not None:
            vertices = oriented(vertices, winding)
        return vertices


def random_guard_triangle(rng):
    return tuple(
        (rng.randrange(tiler.GUARD_LOW, tiler.GUARD_HIGH), rng.randrange(tiler.GUARD_LOW, tiler.GUARD_HIGH))
        for _ in range(3)
    )


def mesh_patch(rng, quads_per_side=8, side_pixels=16):
    """Triangles of one patch of square quads at a random position and rotation, front-facing."""
    while True:
        direction_x = rng.randint(-4096, 4096)
        direction_y = rng.randint(-4096, 4096)
        norm_squared = direction_x * direction_x + direction_y * direction_y
        if 2048 * 2048 <= norm_squared <= 4096 * 4096:
            break
    norm = math.isqrt(norm_squared)
    side = raw(side_pixels)
    step_x = ((2 * side * direction_x + norm) // (2 * norm), (2 * side * direction_y + norm) // (2 * norm))
    step_y = (-step_x[1], step_x[0])

    half = quads_per_side * side_pixels // 2
    margin = half * 3 // 2
    center_x = rng.randrange(raw(margin), raw(2048 - margin))
    center_y = rng.randrange(raw(margin), raw(2048 - margin))
    middle = quads_per_side // 2

    def vertex(column, row):
        u = column - middle
        v = row - middle
        return (center_x + u * step_x[0] + v * step_y[0], center_y + u * step_x[1] + v * step_y[1])

    triangles = []
    for row in range(quads_per_side):
        for column in range(quads_per_side):
            corner = vertex(column, row)
            right = vertex(column + 1, row)
            below = vertex(column, row + 1)
            diagonal = vertex(column + 1, row + 1)
            triangles.append((corner, right, diagonal))
            triangles.append((corner, diagonal, below))
    return triangles


# Cases
def case_workload():
    """The sustained workload: 16,384 triangles, back-face culling on."""
    rng = random.Random(1)
    case = Case("workload")
    mesh_total = 16056
    random_total = 16384 - mesh_total
    patch_size = 128

    patches = []
    remaining = mesh_total
    while remaining > 0:
        triangles = mesh_patch(rng)[:remaining]
        patches.append(triangles)
        remaining -= len(triangles)

    extras = []
    for _ in range(random_total):
        back = rng.randrange(100) < 4
        extras.append(random_triangle(rng, 64, winding=not back))

    gaps = [0] * (len(patches) + 1)
    for _ in extras:
        gaps[rng.randrange(len(gaps))] += 1

    case.label("frame of %d mesh triangles in patches of %d and %d random ones"
               % (mesh_total, patch_size, random_total))
    case.label("render target 2048 x 2048, LIST_BASE 40000000, POOL_BLOCKS 2048")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_CULL_BACK | tiler.CTRL_FRONT_CCW,
                   FULL_TARGET, 0x40000000, 2048)
    extra_index = 0
    for index in range(len(patches) + 1):
        for _ in range(gaps[index]):
            case.triangle(extras[extra_index])
            extra_index += 1
        if index < len(patches):
            for vertices in patches[index]:
                case.triangle(vertices)
    case.finish_pass()
    return case


def case_lists():
    case = Case("lists")

    case.label("bins of 7 and 14 entries, reused slots, partner bins of one state word")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x00200000, 64)
    for shift in range(7):
        case.triangle(dot(4, 4, shift))
    for shift in range(14):
        case.triangle(dot(5, 4, shift))

    case.label("slot 0 of bank 3 evicted at fill 5, reused, then evicted at fill 2")
    bank3_bins = [(bx, by) for by in range(1, 32, 2) for bx in range(1, 32, 2)]
    for shift in range(5):
        case.triangle(dot(*bank3_bins[0], shift))
    for bx, by in bank3_bins[2:33]:
        case.triangle(dot(bx, by))
    for shift in range(2):
        case.triangle(dot(*bank3_bins[1], shift))
    for bx, by in bank3_bins[33:65]:
        case.triangle(dot(bx, by))

    case.label("bins (0,0) and (2,0) share a state word")
    for shift in range(10):
        case.triangle(dot(0, 0, shift))
        case.triangle(dot(2, 0, shift))
    for shift in range(9):
        case.triangle(dot(2, 2, shift))

    # A word, another word, then the first word again: the third append reads the
    # word written at its own read edge, so it needs the second bypass entry
    for shift in range(4):
        case.triangle(dot(0, 0, shift))
        case.triangle(dot(4, 0, shift))
        case.triangle(dot(2, 0, shift))
        case.triangle(dot(6, 0, shift))
        case.triangle(dot(0, 0, shift + 8))
    for row in range(3):
        case.triangle((point(10, 20 + row), point(250, 22 + row), point(10, 40 + row)))
    case.finish_pass()

    case.label("one triangle over 33 bins of bank 0, four times")
    case.configure(tiler.CTRL_ENABLE, target(1408, 320), 0x00300000, 256)
    for _ in range(4):
        case.triangle((point(0, 0), point(3000, 0), point(0, 700)))
    case.finish_pass()
    return case


def case_geometry():
    case = Case("geometry")
    positive = (point(100, 100), point(300, 100), point(100, 300))
    negative = (point(100, 100), point(100, 300), point(300, 100))
    zero_area = [
        (point(100, 100), point(200, 200), point(300, 300)),
        (point(50, 50), point(50, 50), point(50, 50)),
        (point(10, 10), point(10, 10), point(80, 40)),
    ]

    case.label("back-face culling with FRONT_CCW 0")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_CULL_BACK, FULL_TARGET, 0x00400000, 64)
    for vertices in zero_area + [positive, negative]:
        case.triangle(vertices)
    case.finish_pass()

    case.label("back-face culling with FRONT_CCW 1")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_CULL_BACK | tiler.CTRL_FRONT_CCW, FULL_TARGET, 0x00500000, 64)
    for vertices in zero_area + [positive, negative]:
        case.triangle(vertices)
    case.finish_pass()

    case.label("culling off, fill rule on edges through pixel centers")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x00600000, 256)
    case.triangle(positive)
    case.triangle(negative)
    case.triangle((point(64.5, -64), point(400, 96), point(64.5, 256)))
    case.triangle((point(64.5, -64), point(64.5, 256), point(-200, 96)))
    case.triangle((point(300, 128.5), point(600, 128.5), point(450, 400)))
    case.triangle((point(300, 128.5), point(450, -100), point(600, 128.5)))
    case.triangle((point(64.5, 0.5), point(191.5, 127.5), point(64.5, 127.5)))
    case.triangle((point(64.5, 0.5), point(191.5, 0.5), point(191.5, 127.5)))
    case.triangle((point(127.5, 300), point(127.5, 500), point(20, 400)))
    case.triangle((point(128, 600), point(128, 800), point(20, 700)))
    case.triangle((point(127.5, 900), point(300, 1000), point(127.5, 1100)))
    case.triangle((point(700, 63.5), point(900, 63.5), point(800, 10)))
    case.triangle((point(700, 64), point(800, 10), point(900, 64)))
    case.triangle(dot(20, 20), reserved=1)

    case.label("guard band at -1024, 3072 - 1/16 and 3072 on both axes")
    low = -1024
    high = 3072 - 0.0625
    case.triangle((point(low, low), point(high, low), point(low, high)))
    case.triangle((point(low, 10), point(high, 10), point(high, 40)))
    case.triangle((point(10, low), point(40, high), point(10, high)))
    case.triangle((point(3072, 10), point(0, 10), point(0, 40)))
    case.triangle((point(10, 3072), point(10, 0), point(40, 0)))
    case.triangle((point(low - 0.0625, 0), point(100, 0), point(0, 100)))
    case.triangle((point(0, low - 0.0625), point(100, 0), point(0, 100)))
    case.triangle(((0xFFFF, 0), (0, 0), (0, 100)))
    case.triangle(((0, 0), (100, 0), (0, -0x10000)))
    case.triangle((point(low, low), point(-200, low), point(low, -200)))
    case.finish_pass()

    case.label("back-facing triangles, culling off, legs through the corner pixel centers of whole bins")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x00880000, 64)
    following = case.primitive
    for index, vertices in enumerate(corner_triangles()):
        case.triangle(vertices, primitive=0x800 + index)
    case.primitive = following
    case.finish_pass()

    case.label("render target of 1000 x 700 pixels")
    case.configure(tiler.CTRL_ENABLE, target(1000, 700), 0x00700000, 64)
    case.triangle((point(900, 100), point(1200, 100), point(900, 300)))
    case.triangle((point(1030, 100), point(1200, 100), point(1030, 300)))
    case.triangle((point(1005, 100), point(1020, 100), point(1005, 120)))
    case.triangle((point(100, 710), point(200, 710), point(100, 800)))
    case.triangle((point(100, 701), point(200, 701), point(100, 703)))
    case.triangle((point(-50, -50), point(100, -50), point(-50, 100)))
    case.triangle((point(-300, -300), point(-100, -300), point(-300, -100)))
    case.triangle((point(-300, 100), point(-100, 100), point(-300, 300)))
    case.triangle((point(950, 650), point(1100, 650), point(950, 800)))
    case.triangle((point(-100, -100), point(3000, -100), point(-100, 3000)))
    case.finish_pass()

    case.label("width above 2048 acts as 2048, height of one pixel")
    case.configure(tiler.CTRL_ENABLE, target(4095, 1), 0x00800000, 64)
    case.triangle((point(-100, 0), point(3000, 0), point(-100, 300)))
    case.triangle((point(100, 100), point(200, 100), point(100, 200)))
    case.triangle((point(2040, 10), point(2060, 10), point(2040, 30)))
    case.triangle((point(2050, 10), point(2100, 10), point(2050, 30)))
    case.marker(filler=(1 << 126) | 0x0123456789ABCDEF0123456789ABCDEF)
    case.command("WAIT_PASS")
    case.read(*tiler.COUNTERS)
    case.read(tiler.STATUS)
    return case


def case_overflow():
    rng = random.Random(4)
    case = Case("overflow")
    crowded = [random_triangle(rng, 48, 0, 512) for _ in range(60)]
    spread = [dot(bx, by) for by in range(8, 32, 2) for bx in range(0, 8, 2)][:40]
    returning = [random_triangle(rng, 48, 0, 512) for _ in range(20)]

    case.label("pool of two blocks a bank, overflowing in mid-pass")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x00900000, 2)
    for vertices in crowded + spread + returning:
        case.triangle(vertices)
    case.finish_pass()

    case.label("the same triangles with a pool that does not overflow")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x00A00000, 512)
    for vertices in crowded + spread + returning:
        case.triangle(vertices)
    case.finish_pass()
    case.write(tiler.STATUS, tiler.STATUS_OVERFLOW)
    case.read(tiler.STATUS)
    return case


def case_passes():
    rng = random.Random(5)
    case = Case("passes")

    case.label("first pass from power-up with a single triangle")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x00B00000, 16)
    case.triangle(dot(3, 2))
    case.finish_pass()

    case.label("configuration written during a pass takes effect at the next pass")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_CULL_BACK | tiler.CTRL_FRONT_CCW,
                   target(1000, 1000), 0x00C00000, 64)
    for _ in range(30):
        case.triangle(random_triangle(rng, 96, 0, 1100, winding=rng.randrange(2) == 1))
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x00D00000, 32)
    case.read(tiler.CTRL, tiler.TARGET, tiler.LIST_BASE, tiler.POOL_BLOCKS)
    for _ in range(30):
        case.triangle(random_triangle(rng, 96, 0, 1100, winding=rng.randrange(2) == 1))
    case.finish_pass()

    case.label("empty pass")
    case.finish_pass()

    case.label("list base near the top of the address space, culling off")
    case.write(tiler.LIST_BASE, 0xFFFFF000)
    for _ in range(30):
        case.triangle(random_triangle(rng, 160, winding=rng.randrange(2) == 1))
    case.marker(filler=rng.getrandbits(127))
    case.command("WAIT_PASS")
    case.read(*tiler.COUNTERS)
    case.read(tiler.STATUS)

    case.label("zero render target")
    case.write(tiler.LIST_BASE, 0x00E00000)
    case.write(tiler.TARGET, 0)
    for _ in range(5):
        case.triangle(random_triangle(rng, 96))
    case.finish_pass()
    return case


def case_registers():
    case = Case("registers")
    every = [tiler.ID, tiler.CTRL, tiler.STATUS, tiler.TARGET, tiler.LIST_BASE, tiler.POOL_BLOCKS, tiler.COMMAND]
    every += list(tiler.COUNTERS)
    unmapped = [0x01C, 0x038, 0x100, 0xFFC]

    case.label("reset values")
    case.command("IDLE", SETTLE_CYCLES)
    case.read(*every)
    case.read(*unmapped)

    case.label("read-back, read-only and unmapped addresses")
    for address in every + unmapped:
        case.write(address, 0xFFFFFFFF)
    case.read(*every)
    case.read(*unmapped)
    case.write(0x00E, 0x12345678)
    case.read(tiler.TARGET, 0x00F, 0x007)

    case.label("partial strobes")
    case.write(tiler.TARGET, 0)
    for strobe in (0x1, 0x6, 0x8):
        case.write_strobe(tiler.TARGET, 0x0ABC0DEF, strobe)
        case.read(tiler.TARGET)
    case.write(tiler.LIST_BASE, 0)
    case.write_strobe(tiler.LIST_BASE, 0x87654321, 0x3)
    case.read(tiler.LIST_BASE)
    case.write(tiler.POOL_BLOCKS, 0)
    case.write_strobe(tiler.POOL_BLOCKS, 0xFFFFFFFF, 0x4)
    case.read(tiler.POOL_BLOCKS)
    case.write(tiler.CTRL, 0)
    case.write_strobe(tiler.CTRL, 0xF, 0xE)
    case.read(tiler.CTRL)

    case.label("input errors in consecutive beats")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_IRQ_ENABLE, target(512, 512), 0x01000000, 8)
    for shift in range(5):
        case.triangle((point(3072, 10 + shift), point(0, 10), point(0, 40)))
    case.triangle(dot(1, 1))
    for shift in range(3):
        case.triangle((point(10, -1100 - shift), point(10, 0), point(40, 0)))
    case.marker()
    case.command("IDLE", PASS_CYCLES)
    case.read(tiler.STATUS, tiler.TRI_COUNT, tiler.ERROR_COUNT, tiler.ENTRY_COUNT, tiler.PASS_COUNT)

    case.label("write one to clear")
    case.write_strobe(tiler.STATUS, 0xF, 0xE)
    case.read(tiler.STATUS)
    case.write(tiler.STATUS, tiler.STATUS_INPUT_ERROR)
    case.read(tiler.STATUS)
    case.write(tiler.STATUS, tiler.STATUS_BUSY | tiler.STATUS_INIT)
    case.read(tiler.STATUS)
    case.write(tiler.STATUS, tiler.STATUS_PASS_DONE)
    case.read(tiler.STATUS)

    case.label("error response and pool overflow")
    case.command("BRESP_ERROR")
    case.write(tiler.POOL_BLOCKS, 0)
    for shift in range(8):
        case.triangle(dot(2, 2, shift))
    case.finish_pass()
    case.write(tiler.STATUS, tiler.STATUS_BUS_ERROR)
    case.read(tiler.STATUS)
    case.write(tiler.STATUS, tiler.STATUS_OVERFLOW)
    case.read(tiler.STATUS)

    case.label("counter clear")
    case.write_strobe(tiler.COMMAND, tiler.COMMAND_CLEAR_COUNTERS, 0xE)
    case.write(tiler.COMMAND, 0)
    case.read(*tiler.COUNTERS)
    case.write(tiler.COMMAND, tiler.COMMAND_CLEAR_COUNTERS)
    case.read(*tiler.COUNTERS)
    case.read(tiler.COMMAND)
    case.write(tiler.CTRL, tiler.CTRL_ENABLE)
    case.triangle(dot(3, 3))
    case.finish_pass()
    return case


def case_core_reset():
    rng = random.Random(7)
    case = Case("core_reset")
    traffic = [random_triangle(rng, 100) for _ in range(150)]

    case.label("first pass from power-up with a single triangle")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x01100000, 128)
    case.triangle(dot(6, 5))
    case.finish_pass()

    case.label("core reset in mid-pass")
    for vertices in traffic:
        case.triangle(vertices)
    case.command("CORE_RESET")
    case.read(tiler.CTRL, tiler.TRI_COUNT, tiler.PASS_COUNT)

    case.label("core reset during the end of a pass")
    for vertices in traffic:
        case.triangle(vertices)
    case.marker()
    case.command("CORE_RESET")
    case.read(tiler.ENTRY_COUNT, tiler.LIST_BASE)

    case.label("full pass from scratch")
    for vertices in traffic:
        case.triangle(vertices)
    case.finish_pass()
    return case


def case_axil_reset():
    rng = random.Random(8)
    case = Case("axil_reset")
    configuration = [tiler.CTRL, tiler.TARGET, tiler.LIST_BASE, tiler.POOL_BLOCKS]

    case.label("register-slave reset while a pass runs")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_CULL_BACK | tiler.CTRL_FRONT_CCW | tiler.CTRL_IRQ_ENABLE,
                   target(1024, 1024), 0x01200000, 128)
    case.write(tiler.COMMAND, tiler.COMMAND_CLEAR_COUNTERS)
    case.write(tiler.STATUS, tiler.STATUS_STICKY)
    for _ in range(40):
        case.triangle(random_triangle(rng, 96, 0, 1100, winding=rng.randrange(2) == 1))
    case.triangle((point(3072, 10), point(0, 10), point(0, 40)))
    case.command("AXIL_RESET")
    case.read(tiler.ID, *configuration)
    case.write(tiler.CTRL, tiler.CTRL_ENABLE)
    for _ in range(40):
        case.triangle(random_triangle(rng, 96, 0, 1100, winding=rng.randrange(2) == 1))
    case.marker()
    case.command("AXIL_RESET")
    case.read(*configuration)
    case.command("WAIT_PASS")
    case.read(*tiler.COUNTERS)
    case.read(tiler.STATUS)
    case.read(*configuration)

    case.label("next pass with the default configuration")
    case.write(tiler.CTRL, tiler.CTRL_ENABLE)
    for _ in range(3):
        case.triangle(random_triangle(rng, 96))
    case.finish_pass()

    case.label("register-slave reset with irq raised by PASS_DONE")
    case.write(tiler.CTRL, tiler.CTRL_ENABLE | tiler.CTRL_IRQ_ENABLE)
    case.triangle(random_triangle(rng, 96))
    case.marker()
    case.command("IDLE", PASS_CYCLES)
    case.read(tiler.STATUS)
    case.command("AXIL_RESET")
    case.read(tiler.STATUS, tiler.CTRL)
    case.write(tiler.CTRL, tiler.CTRL_IRQ_ENABLE)
    case.read(tiler.STATUS)
    case.write(tiler.STATUS, tiler.STATUS_PASS_DONE)
    case.read(tiler.STATUS)
    return case


def case_random():
    rng = random.Random(9)
    case = Case("random")
    case.label("random triangles of every size for back-pressure runs")
    case.configure(tiler.CTRL_ENABLE, FULL_TARGET, 0x01300000, 2048)
    for index in range(400):
        choice = rng.randrange(100)
        if index % 80 == 40:
            vertices = random_guard_triangle(rng)
        elif choice < 25:
            vertices = random_triangle(rng, 1)
        elif choice < 50:
            vertices = random_triangle(rng, 8)
        elif choice < 85:
            vertices = random_triangle(rng, 64)
        else:
            vertices = random_triangle(rng, 300, -300, 2348)
        case.triangle(vertices)
    case.finish_pass()
    return case


def case_cull_front():
    rng = random.Random(16)
    case = Case("cull_front")
    positive = (point(100, 100), point(300, 100), point(100, 300))
    negative = (point(100, 100), point(100, 300), point(300, 100))
    zero_area = [
        (point(400, 400), point(500, 500), point(600, 600)),
        (point(450, 50), point(450, 50), point(520, 80)),
    ]
    off_target = [
        (point(-300, -300), point(-100, -300), point(-300, -100)),
        (point(-300, -300), point(-300, -100), point(-100, -300)),
    ]
    outside = (point(3072, 10), point(0, 10), point(0, 40))
    mixed = [random_triangle(rng, 96, 0, 1100, winding=rng.randrange(2) == 1) for _ in range(24)]
    traffic = [random_triangle(rng, 100, winding=rng.randrange(2) == 1) for _ in range(150)]
    back_and_front = tiler.CTRL_CULL_BACK | tiler.CTRL_CULL_FRONT

    # A core reset clears the L2 image, so the resets come first and every later pass is compared
    case.label("core reset in mid-pass with CULL_FRONT set, and the next pass")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_CULL_FRONT, FULL_TARGET, 0x02600000, 128)
    for vertices in traffic:
        case.triangle(vertices)
    case.command("CORE_RESET")
    case.read(tiler.CTRL, tiler.CULL_COUNT, tiler.TRI_COUNT)
    for vertices in traffic[:40]:
        case.triangle(vertices)
    case.finish_pass()

    case.label("register-slave reset while the beats of a pass with CULL_FRONT stream")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_CULL_FRONT | tiler.CTRL_FRONT_CCW, FULL_TARGET, 0x02700000, 128)
    for vertices in traffic[40:100]:
        case.triangle(vertices)
    case.command("AXIL_RESET_STREAMING")
    case.read(tiler.CTRL, tiler.TARGET, tiler.LIST_BASE)
    case.write(tiler.CTRL, tiler.CTRL_ENABLE)
    case.read(tiler.CTRL)
    for vertices in traffic[100:]:
        case.triangle(vertices)
    case.finish_pass()

    case.label("next pass with CTRL as the register-slave reset and the ENABLE write left it")
    case.write(tiler.TARGET, FULL_TARGET)
    case.write(tiler.LIST_BASE, 0x02800000)
    case.write(tiler.POOL_BLOCKS, 128)
    for vertices in mixed:
        case.triangle(vertices)
    case.finish_pass()

    case.label("CULL_FRONT alone and with CULL_BACK, for each FRONT_CCW")
    list_base = 0x02000000
    for culling in (tiler.CTRL_CULL_FRONT, back_and_front):
        for winding in (0, tiler.CTRL_FRONT_CCW):
            case.configure(tiler.CTRL_ENABLE | culling | winding, FULL_TARGET, list_base, 64)
            case.read(tiler.CTRL)
            for vertices in zero_area + off_target + [positive, negative, outside] + mixed:
                case.triangle(vertices)
            case.finish_pass()
            list_base += 0x00100000

    case.label("CULL_FRONT written during a pass takes effect at the next pass")
    case.configure(tiler.CTRL_ENABLE | tiler.CTRL_FRONT_CCW, FULL_TARGET, 0x02400000, 64)
    for vertices in mixed[:12]:
        case.triangle(vertices)
    case.write(tiler.CTRL, tiler.CTRL_ENABLE | tiler.CTRL_FRONT_CCW | tiler.CTRL_CULL_FRONT)
    case.read(tiler.CTRL)
    for vertices in mixed[12:]:
        case.triangle(vertices)
    case.finish_pass()
    case.write(tiler.LIST_BASE, 0x02500000)
    for vertices in mixed[:12]:
        case.triangle(vertices)
    case.write(tiler.CTRL, tiler.CTRL_ENABLE | tiler.CTRL_FRONT_CCW)
    case.read(tiler.CTRL)
    for vertices in mixed[12:]:
        case.triangle(vertices)
    case.finish_pass()

    case.label("CULL_FRONT alone, byte strobes and read-back")
    case.write(tiler.CTRL, tiler.CTRL_CULL_FRONT)
    case.read(tiler.CTRL)
    case.write_strobe(tiler.CTRL, 0, 0xE)
    case.read(tiler.CTRL)
    case.write_strobe(tiler.CTRL, 0xFFFFFF00 | tiler.CTRL_FRONT_CCW, 0x1)
    case.read(tiler.CTRL)
    return case


def zero_at(block):
    """LIST_BASE that puts block index block at byte address 0."""
    return (1 << 32) - tiler.BLOCK_BYTES * block


def case_pool_wrap():
    case = Case("pool_wrap")
    bank0_others = [(bx, by) for by in range(0, 32, 2) for bx in range(0, 32, 2)][1:33]
    bank1_others = [(bx, by) for by in range(0, 32, 2) for bx in range(1, 32, 2)][2:34]
    bank3_others = [(bx, by) for by in range(1, 32, 2) for bx in range(1, 32, 2)][:32]

    def dots(bx, by, count):
        for shift in range(count):
            case.triangle(dot(bx, by, shift))

    def start(list_base, pool_blocks):
        case.write(tiler.COMMAND, tiler.COMMAND_CLEAR_COUNTERS)
        case.configure(tiler.CTRL_ENABLE, FULL_TARGET, list_base, pool_blocks)

    def finish():
        case.finish_pass()
        case.write(tiler.STATUS, tiler.STATUS_OVERFLOW)

    # Every pass writes its 1024 head blocks from LIST_BASE up and most write
    # blocks next to address 0, so a later pass overwrites much of an earlier
    # one. The passes near the top of the address space therefore go from the
    # lowest LIST_BASE up, and each keeps its link past the zero block in the
    # head block of a low bin, below the head blocks of every later pass. The
    # passes without such a link show the early overflow in their counters.
    # LIST_BASE 0 comes last, since its head blocks lie at the bottom.
    case.label("bank 3's first block at 0 while bank 2 uses up its 16 blocks")
    start(zero_at(1024 + 3 * 16), 16)
    dots(0, 1, 120)
    dots(1, 1, 10)
    finish()

    case.label("bank 2's last block at 0, so bank 2 overflows one block early")
    start(zero_at(1024 + 2 * 4 + 3), 4)
    dots(0, 1, 30)
    finish()

    case.label("the block after the pool at 0 while bank 3 uses up its blocks")
    start(zero_at(1024 + 4 * 2), 2)
    dots(1, 1, 25)
    finish()

    case.label("bank 1's second block at 0, passed over by a patch after an eviction")
    start(zero_at(1024 + 4 + 1), 4)
    dots(3, 0, 7)
    dots(1, 0, 1)
    for bx, by in bank1_others:
        case.triangle(dot(bx, by))
    dots(1, 0, 20)
    finish()

    case.label("bank 1's only block at 0")
    start(zero_at(1024 + 1), 1)
    dots(1, 0, 9)
    dots(0, 0, 8)
    finish()

    case.label("bank 0's first block at 0, ten entries in bin 0")
    start(0xFFFF8000, 16)
    vertices = ((148, 148), (192, 156), (160, 194))
    for index in range(10):
        case.triangle(vertices, primitive=0x100 + index)
    finish()

    case.label("bin 1023's head block at 0, just below the pool")
    start(zero_at(1023), 4)
    dots(0, 0, 8)
    dots(31, 31, 1)
    for bx, by in bank3_others:
        case.triangle(dot(bx, by))
    dots(31, 31, 8)
    finish()

    case.label("LIST_BASE 0, bin 0's head block at 0 and patched")
    start(0, 4)
    dots(0, 0, 1)
    for bx, by in bank0_others:
        case.triangle(dot(bx, by))
    dots(0, 0, 8)
    finish()
    return case


CASES = [
    case_workload, case_lists, case_geometry, case_overflow, case_passes,
    case_registers, case_core_reset, case_axil_reset, case_random, case_cull_front,
    case_pool_wrap,
]


def header(lanes):
    command = "python3 model/gen_cases.py"
    if lanes != 4:
        command += " --lanes %d" % lanes
    return "# Generated by %s (reference model, LANES = %d); do not edit" % (command, lanes)


def build(case_function, lanes):
    case = case_function()
    model = tiler.TilerModel(lanes)
    try:
        model.run_lines(case.lines)
    except tiler.ModelError as error:
        raise SystemExit("%s: %s" % (case.name, error))
    return case, model


def write_cases(folder, lanes, verbose=False):
    os.makedirs(folder, exist_ok=True)
    written = []
    for case_function in CASES:
        case, model = build(case_function, lanes)
        top = header(lanes)
        for suffix, lines in (("case", case.lines), ("exp", model.expected_lines())):
            path = os.path.join(folder, "%s.%s" % (case.name, suffix))
            with open(path, "w") as handle:
                handle.write(top + "\n")
                handle.write("".join(line + "\n" for line in lines))
            written.append(path)
        if verbose:
            report(case, model)
    return written


def report(case, model):
    statistics = model.statistics
    blocks = (statistics.full_blocks + statistics.evicted_blocks
              + statistics.closed_blocks + statistics.empty_heads)
    triangles = max(statistics.triangles, 1)
    print("%-10s triangles %6d culled %5d errors %3d entries %6d (%.3f a triangle) dropped %4d "
          "blocks %6d patches %5d evictions %s"
          % (case.name, statistics.triangles, statistics.culled, statistics.errors,
             statistics.entries, statistics.entries / triangles, statistics.dropped,
             blocks, statistics.patches, "/".join(str(count) for count in statistics.evictions)))


def check(lanes, against):
    shown = os.path.relpath(against, ROOT) if os.path.abspath(against).startswith(ROOT + os.sep) else against
    if not os.path.isdir(against):
        print("no folder %s to compare with" % shown)
        return 1
    with tempfile.TemporaryDirectory() as folder:
        written = write_cases(folder, lanes)
        fresh = sorted(os.path.basename(path) for path in written)
        committed = sorted(name for name in os.listdir(against)
                           if name.endswith((".case", ".exp")))
        problems = []
        for name in sorted(set(fresh) | set(committed)):
            if name not in committed:
                problems.append("missing: %s/%s" % (shown, name))
            elif name not in fresh:
                problems.append("not generated: %s/%s" % (shown, name))
            elif not filecmp.cmp(os.path.join(folder, name), os.path.join(against, name),
                                 shallow=False):
                problems.append("differs: %s/%s" % (shown, name))
    for problem in problems:
        print(problem)
    print("%d files compared, %d problems" % (len(fresh), len(problems)))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=4, choices=tiler.LANE_CHOICES)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--against", default=CASE_FOLDER,
                        help="folder that --check compares with (default tests/cases)")
    parser.add_argument("--output", default=CASE_FOLDER, help="folder to write (default tests/cases)")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.lanes, arguments.against)
    write_cases(arguments.output, arguments.lanes, verbose=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
