#!/usr/bin/env python3
"""Transaction-level reference model of the Mures-TLR binning tiler."""

import argparse
import sys

MASK32 = (1 << 32) - 1

# Register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
TARGET = 0x00C
LIST_BASE = 0x010
POOL_BLOCKS = 0x014
COMMAND = 0x018
TRI_COUNT = 0x020
CULL_COUNT = 0x024
ERROR_COUNT = 0x028
ENTRY_COUNT = 0x02C
DROP_COUNT = 0x030
PASS_COUNT = 0x034
COUNTERS = (TRI_COUNT, CULL_COUNT, ERROR_COUNT, ENTRY_COUNT, DROP_COUNT, PASS_COUNT)
ID_VALUE = 0x544C5200

CTRL_ENABLE = 0x1
CTRL_CULL_BACK = 0x2
CTRL_FRONT_CCW = 0x4
CTRL_IRQ_ENABLE = 0x8
CTRL_CULL_FRONT = 0x20

STATUS_PASS_DONE = 0x1
STATUS_OVERFLOW = 0x2
STATUS_BUS_ERROR = 0x4
STATUS_INPUT_ERROR = 0x8
STATUS_STICKY = 0xF
STATUS_BUSY = 0x100
STATUS_INIT = 0x200

COMMAND_CLEAR_COUNTERS = 0x1

CONFIG_MASKS = {
    CTRL: 0x0000002F,
    TARGET: 0x0FFF0FFF,
    LIST_BASE: 0xFFFFFFE0,
    POOL_BLOCKS: 0x000FFFFF,
}

# Geometry, in 1/16 pixel
SUBPIXELS = 16
GUARD_LOW = -1024 * SUBPIXELS
GUARD_HIGH = 3072 * SUBPIXELS
BIN_PIXELS = 64
BIN_SHIFT = 10
GRID_BINS = 32
MAX_TARGET = 2048

# Banks and lists
BANKS = 4
SLOTS = 32
BLOCK_WORDS = 8
BLOCK_BYTES = 32
LAST_ENTRY = 6
POOL_START = GRID_BINS * GRID_BINS
TAIL_MASK = (1 << 22) - 1

# Quiet time the testbench needs before a read is deterministic
INIT_SETTLE_CYCLES = 300
PASS_SETTLE_CYCLES = 12000

LANE_CHOICES = (2, 4, 6, 8)


class ModelError(Exception):
    """A command sequence that the testbench could not run deterministically."""


def signed_field(value, low, width):
    raw = (value >> low) & ((1 << width) - 1)
    if raw >> (width - 1):
        raw -= 1 << width
    return raw


def encode_beat(vertices=((0, 0), (0, 0), (0, 0)), primitive=0, marker=False, reserved=0):
    beat = 0
    for index, (x, y) in enumerate(vertices):
        beat |= (x & 0x1FFFF) << (34 * index)
        beat |= (y & 0x1FFFF) << (34 * index + 17)
    beat |= (primitive & 0xFFFFFF) << 102
    beat |= (reserved & 1) << 126
    beat |= int(bool(marker)) << 127
    return beat


def decode_beat(beat):
    vertices = tuple(
        (signed_field(beat, 34 * index, 17), signed_field(beat, 34 * index + 17, 17))
        for index in range(3)
    )
    primitive = (beat >> 102) & 0xFFFFFF
    marker = bool((beat >> 127) & 1)
    return marker, vertices, primitive


def last_bin(size):
    size = min(size, MAX_TARGET)
    return (size + BIN_PIXELS - 1) // BIN_PIXELS - 1


class Edge:
    def __init__(self, start, end):
        xa, ya = start
        xb, yb = end
        self.x_coefficient = ya - yb
        self.y_coefficient = xb - xa
        self.xa = xa
        self.ya = ya
        self.top_left = ya > yb or (ya == yb and xb > xa)

    def value(self, x, y):
        return self.x_coefficient * (x - self.xa) + self.y_coefficient * (y - self.ya)


class Setup:
    """Outcome of triangle setup: kind is 'error', 'culled' or 'binned'."""

    def __init__(self, kind, reason=None, edges=None, bin_range=None):
        self.kind = kind
        self.reason = reason
        self.edges = edges
        self.bin_range = bin_range


def setup_triangle(vertices, cull_back, front_ccw, width, height, cull_front=False):
    for x, y in vertices:
        if not (GUARD_LOW <= x < GUARD_HIGH and GUARD_LOW <= y < GUARD_HIGH):
            return Setup("error", "guard band")

    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area == 0:
        return Setup("culled", "zero area")
    front = (area > 0) == bool(front_ccw)
    if cull_back and not front:
        return Setup("culled", "back face")
    if cull_front and front:
        return Setup("culled", "front face")
    if area < 0:
        vertices = (vertices[0], vertices[2], vertices[1])

    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    bx_low = max(min(xs) >> BIN_SHIFT, 0)
    bx_high = min(max(xs) >> BIN_SHIFT, last_bin(width))
    by_low = max(min(ys) >> BIN_SHIFT, 0)
    by_high = min(max(ys) >> BIN_SHIFT, last_bin(height))
    if bx_low > bx_high or by_low > by_high:
        return Setup("culled", "off target")

    edges = [Edge(vertices[a], vertices[b]) for a, b in ((0, 1), (1, 2), (2, 0))]
    return Setup("binned", edges=edges, bin_range=(bx_low, bx_high, by_low, by_high))


def test_bin(edges, bx, by):
    """Return (kept, inner) for bin (bx, by) over all its 64 x 64 pixel centers, even past the target edge."""
    x_low = SUBPIXELS * BIN_PIXELS * bx + SUBPIXELS // 2
    x_high = x_low + SUBPIXELS * (BIN_PIXELS - 1)
    y_low = SUBPIXELS * BIN_PIXELS * by + SUBPIXELS // 2
    y_high = y_low + SUBPIXELS * (BIN_PIXELS - 1)
    inner = True
    for edge in edges:
        if edge.x_coefficient > 0:
            x_max, x_min = x_high, x_low
        else:
            x_max, x_min = x_low, x_high
        if edge.y_coefficient > 0:
            y_max, y_min = y_high, y_low
        else:
            y_max, y_min = y_low, y_high
        if edge.value(x_max, y_max) < 0:
            return False, False
        value_min = edge.value(x_min, y_min)
        if value_min < 0 or (value_min == 0 and not edge.top_left):
            inner = False
    return True, inner


def walk(bin_range, lanes):
    """Yield (step, lane, bx, by) in the walker's order."""
    bx_low, bx_high, by_low, by_high = bin_range
    width = lanes // 2
    step = 0
    for by0 in range(by_low, by_high + 1, 2):
        for bx0 in range(bx_low, bx_high + 1, width):
            for lane in range(lanes):
                row, column = divmod(lane, width)
                bx = bx0 + column
                by = by0 + row
                if bx <= bx_high and by <= by_high:
                    yield step, lane, bx, by
            step += 1


def bank_of(bx, by):
    return (bx & 1) + 2 * (by & 1)


def bin_in_bank(bx, by):
    return 16 * (by >> 1) + (bx >> 1)


class Slot:
    def __init__(self, owner, block):
        self.owner = owner
        self.block = block
        self.entries = []


def block_address(list_base, block):
    return (list_base + BLOCK_BYTES * (block & TAIL_MASK)) & MASK32


class Bank:
    def __init__(self, index, pool_blocks, list_base=0):
        self.index = index
        self.slots = [None] * SLOTS
        self.owned = {}
        self.pointer = 0
        self.pool_first = POOL_START + index * pool_blocks
        self.pool_blocks = pool_blocks
        self.list_base = list_base
        self.position = 0
        self.allocated = 0

    def pool_block(self, position):
        return (self.pool_first + position) & TAIL_MASK

    # A link of zero ends a list, so the pool block at byte address 0 is never
    # handed out and its bank has one block fewer.
    def next_position(self):
        position = self.position
        if position < self.pool_blocks and block_address(self.list_base, self.pool_block(position)) == 0:
            position += 1
        return position

    def pool_used_up(self):
        return self.next_position() >= self.pool_blocks

    def allocate(self):
        position = self.next_position()
        self.position = position + 1
        self.allocated += 1
        return self.pool_block(position)


class BinState:
    def __init__(self):
        self.tail = 0
        self.touched = False


class Statistics:
    NAMES = (
        "triangles", "culled", "errors", "entries", "dropped", "inner",
        "full_blocks", "evicted_blocks", "closed_blocks", "empty_heads",
        "patches", "words_written",
    )

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)
        self.culled_by = {"zero area": 0, "back face": 0, "front face": 0, "off target": 0}
        self.evictions = [0] * BANKS
        self.pool_used = [0] * BANKS

    def as_dict(self):
        result = {name: getattr(self, name) for name in self.NAMES}
        result["culled_by"] = dict(self.culled_by)
        result["evictions"] = list(self.evictions)
        result["pool_used"] = list(self.pool_used)
        return result


class Pass:
    def __init__(self, model, config):
        self.model = model
        self.cull_back = bool(config[CTRL] & CTRL_CULL_BACK)
        self.cull_front = bool(config[CTRL] & CTRL_CULL_FRONT)
        self.front_ccw = bool(config[CTRL] & CTRL_FRONT_CCW)
        self.width = config[TARGET] & 0xFFF
        self.height = (config[TARGET] >> 16) & 0xFFF
        self.list_base = config[LIST_BASE] & CONFIG_MASKS[LIST_BASE]
        self.pool_blocks = config[POOL_BLOCKS] & CONFIG_MASKS[POOL_BLOCKS]
        self.banks = [Bank(index, self.pool_blocks, self.list_base) for index in range(BANKS)]
        self.bins = [BinState() for _ in range(GRID_BINS * GRID_BINS)]

    def address(self, block):
        return block_address(self.list_base, block)

    # Triangle
    def triangle(self, vertices, primitive):
        model = self.model
        setup = setup_triangle(vertices, self.cull_back, self.front_ccw, self.width, self.height, self.cull_front)
        if setup.kind == "error":
            model.count(ERROR_COUNT)
            model.sticky |= STATUS_INPUT_ERROR
            model.statistics.errors += 1
            return setup
        if setup.kind == "culled":
            model.count(CULL_COUNT)
            model.statistics.culled += 1
            model.statistics.culled_by[setup.reason] += 1
            return setup
        for _, _, bx, by in walk(setup.bin_range, model.lanes):
            kept, inner = test_bin(setup.edges, bx, by)
            if kept:
                entry = (1 << 31) | (int(inner) << 24) | primitive
                self.append(bx, by, entry)
        return setup

    # Bank append
    def append(self, bx, by, entry):
        model = self.model
        bank = self.banks[bank_of(bx, by)]
        local = bin_in_bank(bx, by)
        number = GRID_BINS * by + bx
        state = self.bins[number]

        # Owned slot
        slot_index = bank.owned.get(local)
        if slot_index is not None:
            slot = bank.slots[slot_index]
            if len(slot.entries) < LAST_ENTRY:
                slot.entries.append(entry)
                self.accept(entry)
                return
            if bank.pool_used_up():
                self.drop()
                return
            block = bank.allocate()
            slot.entries.append(entry)
            self.drain(slot, self.address(block))
            model.statistics.full_blocks += 1
            slot.block = block
            slot.entries = []
            state.tail = block
            self.accept(entry)
            return

        # New slot at the round-robin pointer
        # The pool check comes first, so a dropped append takes no slot and evicts nothing.
        if state.touched and bank.pool_used_up():
            self.drop()
            return
        slot_index = bank.pointer
        bank.pointer = (bank.pointer + 1) % SLOTS
        victim = bank.slots[slot_index]
        if victim is not None:
            self.drain(victim, 0)
            del bank.owned[victim.owner]
            model.statistics.evicted_blocks += 1
            model.statistics.evictions[bank.index] += 1
        if state.touched:
            block = bank.allocate()
            self.patch(state.tail, self.address(block))
            state.tail = block
        else:
            block = number
            state.tail = number
            state.touched = True
        slot = Slot(local, block)
        slot.entries.append(entry)
        bank.slots[slot_index] = slot
        bank.owned[local] = slot_index
        self.accept(entry)

    def accept(self, entry):
        self.model.count(ENTRY_COUNT)
        self.model.statistics.entries += 1
        if entry & (1 << 24):
            self.model.statistics.inner += 1

    def drop(self):
        self.model.count(DROP_COUNT)
        self.model.sticky |= STATUS_OVERFLOW
        self.model.statistics.dropped += 1

    # Writes to L2
    def drain(self, slot, link):
        words = slot.entries + [0] * (LAST_ENTRY + 1 - len(slot.entries)) + [link]
        self.write_block(self.address(slot.block), words)

    def write_block(self, address, words):
        for index, word in enumerate(words):
            self.model.write_word((address + 4 * index) & MASK32, word)

    def patch(self, block, link):
        self.model.write_word((self.address(block) + 28) & MASK32, link)
        self.model.statistics.patches += 1

    # End of pass
    def finish(self):
        statistics = self.model.statistics
        for bank in self.banks:
            for slot in bank.slots:
                if slot is not None:
                    self.drain(slot, 0)
                    statistics.closed_blocks += 1
            statistics.pool_used[bank.index] += bank.allocated
        for number, state in enumerate(self.bins):
            if not state.touched:
                self.write_block(self.address(number), [0] * BLOCK_WORDS)
                statistics.empty_heads += 1


class TilerModel:
    def __init__(self, lanes=4):
        if lanes not in LANE_CHOICES:
            raise ValueError("LANES must be one of %s" % (LANE_CHOICES,))
        self.lanes = lanes
        self.statistics = Statistics()
        self.image = {}
        self.reads = []
        self.reset_registers()
        self.reset_core()

    # Resets
    def reset_registers(self):
        self.config = {address: 0 for address in CONFIG_MASKS}

    def reset_core(self):
        self.counters = {address: 0 for address in COUNTERS}
        self.sticky = 0
        self.open_pass = None
        self.bus_error_armed = False
        self.image = {}
        self.activity = "init"
        self.stale_pass_done = False

    def core_reset(self):
        self.reset_core()

    def axil_reset(self):
        self.reset_registers()

    # Core events
    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & MASK32

    def write_word(self, address, word):
        self.image[address] = word & MASK32
        self.statistics.words_written += 1

    def triangle_beat(self, beat):
        if not self.config[CTRL] & CTRL_ENABLE:
            raise ModelError("triangle beat with CTRL.ENABLE clear would never be accepted")
        marker, vertices, primitive = decode_beat(beat)
        if self.open_pass is None:
            self.open_pass = Pass(self, self.config)
            self.activity = "pass"
            if self.sticky & STATUS_PASS_DONE:
                self.stale_pass_done = True
        if marker:
            self.end_pass()
            return None
        self.count(TRI_COUNT)
        self.statistics.triangles += 1
        return self.open_pass.triangle(vertices, primitive)

    def end_pass(self):
        self.open_pass.finish()
        self.open_pass = None
        if self.bus_error_armed:
            self.sticky |= STATUS_BUS_ERROR
            self.bus_error_armed = False
        self.sticky |= STATUS_PASS_DONE
        self.count(PASS_COUNT)

    def bresp_error(self):
        if self.activity != "none":
            raise ModelError("BRESP_ERROR must come between settled passes")
        self.bus_error_armed = True

    def wait_pass(self):
        if self.open_pass is not None or not self.sticky & STATUS_PASS_DONE:
            raise ModelError("WAIT_PASS without a finished pass would never return")
        if self.stale_pass_done:
            raise ModelError("WAIT_PASS would see PASS_DONE of an earlier pass")
        self.axil_write(STATUS, STATUS_PASS_DONE)
        self.activity = "none"
        self.stale_pass_done = False

    def idle(self, cycles):
        if cycles <= 0:
            raise ModelError("IDLE needs a positive count")
        if self.activity == "init" and cycles >= INIT_SETTLE_CYCLES:
            self.activity = "none"
        elif self.activity == "pass" and self.open_pass is None and cycles >= PASS_SETTLE_CYCLES:
            self.activity = "none"

    # Register slave
    def axil_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                byte_mask |= 0xFF << (8 * lane)
        if address in CONFIG_MASKS:
            merged = (self.config[address] & ~byte_mask) | (data & byte_mask)
            self.config[address] = merged & CONFIG_MASKS[address]
        elif address == STATUS:
            self.sticky &= ~(data & byte_mask & STATUS_STICKY)
        elif address == COMMAND:
            if data & byte_mask & COMMAND_CLEAR_COUNTERS:
                for counter in COUNTERS:
                    self.counters[counter] = 0

    def status(self):
        value = self.sticky
        if self.open_pass is not None:
            value |= STATUS_BUSY
        return value

    def axil_read(self, address):
        address &= 0xFFC
        if address in COUNTERS and self.activity == "pass":
            raise ModelError("counter read while a pass may still be counting")
        if address == STATUS and self.activity != "none":
            raise ModelError("STATUS read while a pass or initialization may be running")
        if address == ID:
            return ID_VALUE | self.lanes
        if address in CONFIG_MASKS:
            return self.config[address]
        if address == STATUS:
            return self.status()
        if address in self.counters:
            return self.counters[address]
        return 0

    def irq(self):
        enabled = bool(self.config[CTRL] & CTRL_IRQ_ENABLE)
        return enabled and bool(self.sticky & (STATUS_PASS_DONE | STATUS_BUS_ERROR))

    # Case files
    def run_command(self, line):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            return
        name, arguments = fields[0], [int(field, 16) for field in fields[1:]]
        if name == "W" and len(arguments) == 2:
            self.axil_write(arguments[0], arguments[1])
        elif name == "WSTRB" and len(arguments) == 3:
            self.axil_write(arguments[0], arguments[1], arguments[2])
        elif name == "T" and len(arguments) == 1:
            self.triangle_beat(arguments[0])
        elif name == "READ" and len(arguments) == 1:
            self.reads.append((arguments[0], self.axil_read(arguments[0])))
        elif name == "WAIT_PASS" and not arguments:
            self.wait_pass()
        elif name == "CORE_RESET" and not arguments:
            self.core_reset()
        elif name in ("AXIL_RESET", "AXIL_RESET_STREAMING") and not arguments:
            self.axil_reset()
        elif name == "BRESP_ERROR" and not arguments:
            self.bresp_error()
        elif name == "IDLE" and len(arguments) == 1:
            self.idle(arguments[0])
        else:
            raise ModelError("cannot read command: %s" % line.strip())

    def run_lines(self, lines):
        for number, line in enumerate(lines, 1):
            try:
                self.run_command(line)
            except ModelError as error:
                raise ModelError("line %d: %s" % (number, error)) from None

    def expected_lines(self):
        lines = ["R %03x %08x" % (address, value) for address, value in self.reads]
        lines += ["M %08x %08x" % (address, self.image[address]) for address in sorted(self.image)]
        return lines


def run_case_file(path, lanes=4):
    model = TilerModel(lanes)
    with open(path) as handle:
        model.run_lines(handle)
    return model


def main():
    parser = argparse.ArgumentParser(description="Run a case file through the reference model.")
    parser.add_argument("case", help="case file (NAME.case)")
    parser.add_argument("--lanes", type=int, default=4, choices=LANE_CHOICES)
    parser.add_argument("--statistics", action="store_true", help="print statistics instead of results")
    arguments = parser.parse_args()
    try:
        model = run_case_file(arguments.case, arguments.lanes)
    except ModelError as error:
        print("%s: %s" % (arguments.case, error), file=sys.stderr)
        return 1
    if arguments.statistics:
        for name, value in model.statistics.as_dict().items():
            print("%s %s" % (name, value))
    else:
        sys.stdout.write("".join(line + "\n" for line in model.expected_lines()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
