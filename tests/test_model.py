#!/usr/bin/env python3
"""Unit checks of the reference model on hand-worked examples."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import tiler_model as tiler  # noqa: E402

FULL_TARGET = (2048 << 16) | 2048


def point(x, y):
    return int(x * 16), int(y * 16)


def dot(bx, by):
    x = 64 * bx + 10
    y = 64 * by + 10
    return point(x, y), point(x + 16, y + 2), point(x + 3, y + 14)


def start(list_base, pool_blocks, target=FULL_TARGET, ctrl=tiler.CTRL_ENABLE, lanes=4):
    model = tiler.TilerModel(lanes)
    model.axil_write(tiler.TARGET, target)
    model.axil_write(tiler.LIST_BASE, list_base)
    model.axil_write(tiler.POOL_BLOCKS, pool_blocks)
    model.axil_write(tiler.CTRL, ctrl)
    return model


def send(model, vertices, primitive):
    return model.triangle_beat(tiler.encode_beat(vertices, primitive))


def finish(model):
    model.triangle_beat(tiler.encode_beat(marker=True))
    model.wait_pass()


def block(model, address):
    return [model.image[address + 4 * word] for word in range(8)]


class SingleTriangle(unittest.TestCase):
    def test_one_bin(self):
        model = start(0x1000, 0, target=(64 << 16) | 64)
        send(model, (point(8, 8), point(24, 8), point(8, 24)), 5)
        finish(model)

        self.assertEqual(block(model, 0x1000), [0x80000005, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(len(model.image), 1024 * 8)
        self.assertEqual(sum(1 for word in model.image.values() if word), 1)
        self.assertEqual(model.axil_read(tiler.TRI_COUNT), 1)
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 1)
        self.assertEqual(model.axil_read(tiler.PASS_COUNT), 1)
        self.assertEqual(model.axil_read(tiler.STATUS), 0)


class FullBlock(unittest.TestCase):
    def test_seven_entries(self):
        base = 0x20000000
        model = start(base, 1)
        for primitive in range(1, 8):
            send(model, dot(0, 0), primitive)
        finish(model)

        link = base + 32 * 1024
        self.assertEqual(block(model, base), [0x80000001 + k for k in range(7)] + [link])
        self.assertEqual(block(model, link), [0] * 8)
        self.assertEqual(model.axil_read(tiler.DROP_COUNT), 0)

    def test_pool_of_bank_one(self):
        base = 0x20000000
        model = start(base, 5)
        for primitive in range(1, 9):
            send(model, dot(1, 0), primitive)
        finish(model)

        link = base + 32 * (1024 + 5)
        self.assertEqual(block(model, base + 32), [0x80000001 + k for k in range(7)] + [link])
        self.assertEqual(block(model, link), [0x80000008, 0, 0, 0, 0, 0, 0, 0])


BANK0_OTHERS = [(bx, 0) for bx in range(2, 32, 2)] + [(bx, 2) for bx in range(0, 32, 2)] + [(0, 4)]


class EvictionAndPatch(unittest.TestCase):
    def test_patch_after_eviction(self):
        base = 0x10000
        model = start(base, 4)
        send(model, dot(0, 0), 100)
        for primitive, (bx, by) in enumerate(BANK0_OTHERS, 1):
            send(model, dot(bx, by), primitive)
        send(model, dot(0, 0), 200)
        finish(model)

        new_block = base + 32 * 1024
        self.assertEqual(block(model, base), [0x80000064, 0, 0, 0, 0, 0, 0, new_block])
        self.assertEqual(block(model, new_block), [0x800000C8, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(block(model, base + 64), [0x80000001, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(model.statistics.patches, 1)
        self.assertEqual(model.statistics.evictions, [2, 0, 0, 0])
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 34)

    def test_patch_of_empty_block(self):
        base = 0x10000
        model = start(base, 2)
        for primitive in range(1, 8):
            send(model, dot(0, 0), primitive)
        for primitive, (bx, by) in enumerate(BANK0_OTHERS, 0x100):
            send(model, dot(bx, by), primitive)
        send(model, dot(0, 0), 8)
        finish(model)

        first = base + 32 * 1024
        second = base + 32 * 1025
        self.assertEqual(block(model, base), [0x80000001 + k for k in range(7)] + [first])
        self.assertEqual(block(model, first), [0] * 7 + [second])
        self.assertEqual(block(model, second), [0x80000008, 0, 0, 0, 0, 0, 0, 0])


class OverflowDrop(unittest.TestCase):
    def test_full_block_without_pool(self):
        base = 0x30000
        model = start(base, 0)
        for primitive in range(1, 9):
            send(model, dot(0, 0), primitive)
        finish(model)

        self.assertEqual(block(model, base), [0x80000001 + k for k in range(6)] + [0, 0])
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 6)
        self.assertEqual(model.axil_read(tiler.DROP_COUNT), 2)
        self.assertEqual(model.axil_read(tiler.STATUS), tiler.STATUS_OVERFLOW)

    def test_drop_takes_no_slot(self):
        base = 0x30000
        model = start(base, 0)
        send(model, dot(0, 0), 1)
        for primitive, (bx, by) in enumerate(BANK0_OTHERS, 2):
            send(model, dot(bx, by), primitive)
        send(model, dot(0, 0), 50)
        send(model, dot(0, 6), 51)
        send(model, dot(4, 0), 52)
        send(model, dot(2, 0), 53)
        finish(model)

        self.assertEqual(block(model, base + 4 * 32), [0x80000003, 0x80000034, 0, 0, 0, 0, 0, 0])
        self.assertEqual(block(model, base + 2 * 32), [0x80000002, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(model.axil_read(tiler.DROP_COUNT), 2)


def zero_at(block_index):
    """LIST_BASE that puts block block_index at byte address 0."""
    return (1 << 32) - 32 * block_index


def moved(image, offset):
    """The image of the same pass with LIST_BASE lower by offset, moved back up."""
    result = {}
    for address, word in image.items():
        if address & 0x1C == 0x1C and word:
            word = (word + offset) & tiler.MASK32
        result[(address + offset) & tiler.MASK32] = word
    return result


def run_pass(list_base, pool_blocks, traffic):
    model = start(list_base, pool_blocks)
    for primitive, (bx, by) in enumerate(traffic, 1):
        send(model, dot(bx, by), primitive)
    finish(model)
    return model


class PoolBlockAtZero(unittest.TestCase):
    def assertChain(self, model, head, blocks, entries):
        """Walk a list from head through links, where block n holds entries[n] entries numbered on from 1."""
        address = head
        primitive = 1
        for index, count in enumerate(entries):
            link = blocks[index] if index < len(blocks) else 0
            words = [0x80000000 | (primitive + k) for k in range(count)] + [0] * (7 - count) + [link]
            self.assertEqual(block(model, address), words, "block at %08x" % address)
            primitive += count
            address = link

    def assertNothingAtZero(self, model):
        for word in range(8):
            self.assertNotIn(4 * word, model.image)

    def test_worked_example(self):
        vertices = ((148, 148), (192, 156), (160, 194))
        self.assertEqual(tiler.encode_beat(vertices, 0x100), 0x0000400018400A0004E0030001280094)
        model = start(0xFFFF8000, 16)
        for k in range(10):
            send(model, vertices, 0x100 + k)
        finish(model)

        self.assertEqual(block(model, 0xFFFF8000), [0x80000100 + k for k in range(7)] + [0x00000020])
        self.assertEqual(block(model, 0x00000020), [0x80000107, 0x80000108, 0x80000109, 0, 0, 0, 0, 0])
        self.assertNothingAtZero(model)
        self.assertEqual(len(model.image), 1025 * 8)
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 10)
        self.assertEqual(model.axil_read(tiler.DROP_COUNT), 0)

    def test_middle_of_bank(self):
        base = zero_at(1025)
        model = run_pass(base, 4, [(0, 0)] * 30)
        self.assertChain(model, base, [0xFFFFFFE0, 0x20, 0x40], [7, 7, 7, 6])
        self.assertNothingAtZero(model)
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 27)
        self.assertEqual(model.axil_read(tiler.DROP_COUNT), 3)
        self.assertEqual(model.statistics.pool_used, [3, 0, 0, 0])

    def test_last_block_of_bank(self):
        base = zero_at(1024 + 2 * 4 + 3)
        model = run_pass(base, 4, [(0, 1)] * 30)
        head = (base + 32 * 32) & tiler.MASK32
        first = (base + 32 * 1032) & tiler.MASK32
        self.assertEqual(first, 0xFFFFFFA0)
        self.assertChain(model, head, [first, first + 32, first + 64], [7, 7, 7, 6])
        self.assertNothingAtZero(model)
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 27)
        self.assertEqual(model.axil_read(tiler.DROP_COUNT), 3)

    def test_first_block_of_next_bank(self):
        # Bank b - 1 uses up all its blocks, the last one just below address 0,
        # and bank b starts one block later.
        before = [(0, 0), (1, 0), (0, 1)]
        own = [(1, 0), (0, 1), (1, 1)]
        for bank in (1, 2, 3):
            with self.subTest(bank=bank):
                base = zero_at(1024 + 2 * bank)
                traffic = [before[bank - 1]] * 25 + [own[bank - 1]] * 20
                model = run_pass(base, 2, traffic)
                bin_before = 32 * before[bank - 1][1] + before[bank - 1][0]
                bin_own = 32 * own[bank - 1][1] + own[bank - 1][0]
                last_before = (base + 32 * (1024 + 2 * bank - 1)) & tiler.MASK32
                self.assertEqual(last_before, 0xFFFFFFE0)
                self.assertChain(model, (base + 32 * bin_before) & tiler.MASK32,
                                 [0xFFFFFFC0, 0xFFFFFFE0], [7, 7, 6])
                own_head = block(model, (base + 32 * bin_own) & tiler.MASK32)
                self.assertEqual(own_head, [0x8000001A + k for k in range(7)] + [0x20])
                self.assertEqual(block(model, 0x20), [0x80000021 + k for k in range(6)] + [0, 0])
                self.assertNothingAtZero(model)
                self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 20 + 13)
                self.assertEqual(model.axil_read(tiler.DROP_COUNT), 5 + 7)

    def test_only_block_at_zero(self):
        base = zero_at(1024 + 3)
        traffic = [(1, 1)] * 9 + [(0, 0)] * 8
        model = run_pass(base, 1, traffic)
        self.assertEqual(block(model, (base + 32 * 33) & tiler.MASK32),
                         [0x80000001 + k for k in range(6)] + [0, 0])
        self.assertEqual(block(model, base), [0x8000000A + k for k in range(7)] + [0xFFFFFFA0])
        self.assertEqual(block(model, 0xFFFFFFA0), [0x80000011, 0, 0, 0, 0, 0, 0, 0])
        self.assertNothingAtZero(model)
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 14)
        self.assertEqual(model.axil_read(tiler.DROP_COUNT), 3)
        self.assertEqual(model.axil_read(tiler.STATUS), tiler.STATUS_OVERFLOW)

    def test_block_after_pool(self):
        # The block after bank 3's pool lies at 0 but is no pool block, so the image keeps its form.
        base = zero_at(1024 + 4 * 4)
        traffic = [(1, 1)] * 36 + [(0, 0)] * 9
        model = run_pass(base, 4, traffic)
        shifted = run_pass(base - 0x10000000, 4, traffic)
        self.assertEqual(model.image, moved(shifted.image, 0x10000000))
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 34 + 9)
        self.assertEqual(block(model, 0xFFFFFFE0)[6:], [0, 0])
        self.assertNothingAtZero(model)

    def test_head_block_at_zero(self):
        # Bin 0's head block at 0 is reached from LIST_BASE and never through a link.
        traffic = [(0, 0)] + [(bx, by) for bx, by in BANK0_OTHERS] + [(0, 0)] * 8
        model = run_pass(0, 4, traffic)
        shifted = run_pass(0x10000000, 4, traffic)
        self.assertEqual(moved(model.image, 0x10000000), shifted.image)
        self.assertEqual(block(model, 0), [0x80000001, 0, 0, 0, 0, 0, 0, 0x8000])
        self.assertEqual(model.statistics.patches, 1)

    def test_patch_past_zero_block(self):
        base = zero_at(1024)
        traffic = [(0, 0)] + [(bx, by) for bx, by in BANK0_OTHERS] + [(0, 0)]
        model = run_pass(base, 2, traffic)
        self.assertEqual(block(model, base), [0x80000001, 0, 0, 0, 0, 0, 0, 0x20])
        self.assertEqual(block(model, 0x20), [0x80000022, 0, 0, 0, 0, 0, 0, 0])
        self.assertNothingAtZero(model)
        self.assertEqual(model.statistics.patches, 1)

    def test_cut_index(self):
        # 1024 + 3 * 0xFFFFF + k passes 2^22 at k = 0xFFC03, so bank 3 then hands out low indices.
        wrap = (1 << 22) - (1024 + 3 * 0xFFFFF)
        bank = tiler.Bank(3, 0xFFFFF, zero_at(5))
        bank.position = wrap + 4
        self.assertEqual([bank.allocate(), bank.allocate()], [4, 6])
        bank = tiler.Bank(3, 0xFFFFF, (zero_at(5) - 0x08000000) & tiler.MASK32)
        bank.position = wrap + 4
        self.assertEqual([bank.allocate(), bank.allocate()], [4, 5])


class TopLeftRule(unittest.TestCase):
    def test_shared_vertical_edge(self):
        base = 0x40000
        model = start(base, 0, target=(64 << 16) | 128)
        send(model, (point(64.5, -64), point(64.5, 256), point(-200, 96)), 1)
        send(model, (point(64.5, -64), point(400, 96), point(64.5, 256)), 2)
        finish(model)

        self.assertEqual(block(model, base), [0x81000001, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(block(model, base + 32), [0x80000001, 0x81000002, 0, 0, 0, 0, 0, 0])

    def test_back_facing_legs_on_corner_centers(self):
        near = (point(128.5, 192.5), point(128.5, 392.5), point(328.5, 192.5))
        far = (point(191.5, 255.5), point(191.5, 55.5), point(-8.5, 255.5))
        for vertices, inner in ((near, True), (far, False)):
            self.assertLess(tiler.setup_triangle(vertices, False, False, 2048, 2048).kind and
                            (vertices[1][0] - vertices[0][0]) * (vertices[2][1] - vertices[0][1])
                            - (vertices[2][0] - vertices[0][0]) * (vertices[1][1] - vertices[0][1]), 0)
            setup = tiler.setup_triangle(vertices, False, False, 2048, 2048)
            self.assertEqual(tiler.test_bin(setup.edges, 2, 3), (True, inner))

    def test_edge_flags(self):
        top = tiler.Edge((0, 0), (16, 0))
        left = tiler.Edge((0, 16), (0, 0))
        right = tiler.Edge((16, 0), (16, 16))
        bottom = tiler.Edge((16, 16), (0, 16))
        self.assertEqual([top.top_left, left.top_left, right.top_left, bottom.top_left],
                         [True, True, False, False])


class GuardBand(unittest.TestCase):
    def test_bounds(self):
        low = -1024 * 16
        high = 3072 * 16
        setup = tiler.setup_triangle(((low, 0), (high - 1, 0), (0, 1600)), False, True, 2048, 2048)
        self.assertEqual(setup.kind, "binned")
        setup = tiler.setup_triangle(((low, 0), (high, 0), (0, 1600)), False, True, 2048, 2048)
        self.assertEqual(setup.kind, "error")
        setup = tiler.setup_triangle(((0, low - 1), (160, 0), (0, 160)), False, True, 2048, 2048)
        self.assertEqual(setup.kind, "error")

    def test_beat_fields(self):
        vertices = ((-16384, 49151), (-1, 0), (65535 - 65536, 12345))
        beat = tiler.encode_beat(vertices, 0xABCDEF)
        self.assertEqual(tiler.decode_beat(beat), (False, vertices, 0xABCDEF))
        self.assertEqual(beat & 0x1FFFF, 0x1C000)
        self.assertEqual((beat >> 102) & 0xFFFFFF, 0xABCDEF)


class RenderTarget(unittest.TestCase):
    def test_clipped_range(self):
        base = 0x48000
        model = start(base, 0, target=(100 << 16) | 100)
        send(model, (point(10, 10), point(300, 10), point(10, 20)), 1)
        send(model, (point(130, 10), point(140, 10), point(130, 20)), 2)
        finish(model)

        self.assertEqual(block(model, base), [0x80000001, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(block(model, base + 32), [0x80000001, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(block(model, base + 64), [0] * 8)
        self.assertEqual(model.axil_read(tiler.CULL_COUNT), 1)
        self.assertEqual(model.axil_read(tiler.ENTRY_COUNT), 2)


class Walker(unittest.TestCase):
    def test_order(self):
        bins = [(bx, by) for _, _, bx, by in tiler.walk((3, 5, 0, 2), 4)]
        self.assertEqual(bins, [(3, 0), (4, 0), (3, 1), (4, 1), (5, 0), (5, 1), (3, 2), (4, 2), (5, 2)])
        steps = [step for step, _, _, _ in tiler.walk((3, 5, 0, 2), 8)]
        self.assertEqual(steps, [0, 0, 0, 0, 0, 0, 1, 1, 1])

    def test_image_does_not_depend_on_lanes(self):
        rng = random.Random(3)
        triangles = []
        for _ in range(200):
            triangles.append(tuple((rng.randrange(-2000, 34000), rng.randrange(-2000, 34000))
                                   for _ in range(3)))
        images = []
        for lanes in tiler.LANE_CHOICES:
            model = start(0x100000, 64, lanes=lanes)
            for primitive, vertices in enumerate(triangles):
                send(model, vertices, primitive)
            finish(model)
            images.append(model.image)
        for image in images[1:]:
            self.assertEqual(image, images[0])


class Registers(unittest.TestCase):
    def test_reset_values(self):
        model = tiler.TilerModel(6)
        model.idle(tiler.INIT_SETTLE_CYCLES)
        self.assertEqual(model.axil_read(tiler.ID), 0x544C5206)
        for address in (tiler.CTRL, tiler.STATUS, tiler.TARGET, tiler.LIST_BASE, tiler.POOL_BLOCKS, tiler.COMMAND,
                        0x01C, 0xFFC) + tiler.COUNTERS:
            self.assertEqual(model.axil_read(address), 0)

    def test_masks_and_strobes(self):
        model = tiler.TilerModel()
        model.axil_write(tiler.LIST_BASE, 0xFFFFFFFF)
        self.assertEqual(model.axil_read(tiler.LIST_BASE), 0xFFFFFFE0)
        model.axil_write(tiler.TARGET, 0x0ABC0DEF, 0x6)
        self.assertEqual(model.axil_read(tiler.TARGET), 0x00BC0D00)
        model.axil_write(tiler.ID, 0)
        self.assertEqual(model.axil_read(0x003), 0x544C5204)

    def test_sticky_and_clear(self):
        model = start(0x50000, 0)
        send(model, ((49152, 0), (0, 0), (0, 16)), 1)
        send(model, ((49152, 0), (0, 0), (0, 16)), 2)
        finish(model)
        self.assertEqual(model.axil_read(tiler.STATUS), tiler.STATUS_INPUT_ERROR)
        self.assertEqual(model.axil_read(tiler.ERROR_COUNT), 2)
        model.axil_write(tiler.STATUS, tiler.STATUS_INPUT_ERROR, 0xE)
        self.assertEqual(model.axil_read(tiler.STATUS), tiler.STATUS_INPUT_ERROR)
        model.axil_write(tiler.STATUS, tiler.STATUS_INPUT_ERROR)
        self.assertEqual(model.axil_read(tiler.STATUS), 0)
        model.axil_write(tiler.COMMAND, tiler.COMMAND_CLEAR_COUNTERS)
        self.assertEqual([model.axil_read(address) for address in tiler.COUNTERS], [0] * 6)

    def test_bus_error_keeps_write(self):
        model = start(0x60000, 0)
        model.idle(tiler.INIT_SETTLE_CYCLES)
        model.bresp_error()
        finish(model)
        self.assertEqual(model.axil_read(tiler.STATUS), tiler.STATUS_BUS_ERROR)
        self.assertEqual(len(model.image), 1024 * 8)

    def test_resets(self):
        model = start(0x70000, 0, ctrl=tiler.CTRL_ENABLE | tiler.CTRL_IRQ_ENABLE)
        send(model, dot(0, 0), 1)
        model.triangle_beat(tiler.encode_beat(marker=True))
        self.assertTrue(model.irq())
        model.wait_pass()
        self.assertFalse(model.irq())
        model.triangle_beat(tiler.encode_beat(marker=True))
        model.axil_reset()
        self.assertFalse(model.irq())
        model.idle(tiler.PASS_SETTLE_CYCLES)
        self.assertEqual(model.axil_read(tiler.CTRL), 0)
        self.assertEqual(model.axil_read(tiler.PASS_COUNT), 2)
        self.assertEqual(model.axil_read(tiler.TRI_COUNT), 1)
        model.core_reset()
        self.assertEqual(model.axil_read(tiler.TRI_COUNT), 0)
        self.assertEqual(model.image, {})

    def test_configuration_sampled_at_first_beat(self):
        model = start(0x80000, 0, ctrl=tiler.CTRL_ENABLE | tiler.CTRL_CULL_BACK)
        send(model, dot(0, 0), 1)
        model.axil_write(tiler.CTRL, tiler.CTRL_ENABLE)
        model.axil_write(tiler.LIST_BASE, 0x90000)
        send(model, dot(0, 0), 2)
        finish(model)
        self.assertEqual(model.axil_read(tiler.CULL_COUNT), 2)
        self.assertIn(0x80000, model.image)
        self.assertNotIn(0x90000, model.image)

    def test_front_face_culling(self):
        positive = (point(100, 100), point(300, 100), point(100, 300))
        negative = (positive[0], positive[2], positive[1])
        zero_area = (point(100, 100), point(200, 200), point(300, 300))
        front = tiler.CTRL_CULL_FRONT
        both = tiler.CTRL_CULL_FRONT | tiler.CTRL_CULL_BACK
        ccw = tiler.CTRL_FRONT_CCW
        for culling, kept in ((front, [positive]), (front | ccw, [negative]), (both, []), (both | ccw, [])):
            model = start(0xA0000, 0, ctrl=tiler.CTRL_ENABLE | culling)
            for primitive, vertices in enumerate((positive, negative, zero_area)):
                setup = send(model, vertices, primitive)
                self.assertEqual(setup.kind == "binned", vertices in kept)
            finish(model)
            self.assertEqual(model.axil_read(tiler.CULL_COUNT), 3 - len(kept))
            self.assertEqual(model.axil_read(tiler.CTRL), tiler.CTRL_ENABLE | culling)

    def test_unrunnable_sequences(self):
        model = tiler.TilerModel()
        with self.assertRaises(tiler.ModelError):
            send(model, dot(0, 0), 1)
        with self.assertRaises(tiler.ModelError):
            model.wait_pass()


if __name__ == "__main__":
    unittest.main()
