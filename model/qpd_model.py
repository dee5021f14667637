#!/usr/bin/env python3
# Belinda-QPD reference model

import argparse
import sys

import numpy as np

# Register map
ADDR_ID = 0x00
ADDR_WIDTH = 0x04
ADDR_HEIGHT = 0x08
ADDR_PASSES = 0x0C
ADDR_SHIFTS = 0x10
ADDR_RANGE0 = 0x14
ADDR_COMMIT = 0x24
ADDR_STATUS = 0x28
ADDR_ERROR = 0x2C

BLOCK_ID = 0x51504405

RW_MASKS = {
    ADDR_WIDTH: 0x1FF,
    ADDR_HEIGHT: 0x1FFF,
    ADDR_PASSES: 0xF,
    ADDR_SHIFTS: 0xF07,
    ADDR_RANGE0: 0xFFFFFFFF,
    ADDR_RANGE0 + 4: 0xFFFFFFFF,
    ADDR_RANGE0 + 8: 0xFFFFFFFF,
    ADDR_RANGE0 + 12: 0xFFFFFFFF,
}

DEFAULTS = {
    ADDR_WIDTH: 256,
    ADDR_HEIGHT: 3072,
    ADDR_PASSES: 8,
    ADDR_SHIFTS: 0x00000A02,
    ADDR_RANGE0: 0xC9D7E5F3,
    ADDR_RANGE0 + 4: 0x919FADBB,
    ADDR_RANGE0 + 8: 0x59677583,
    ADDR_RANGE0 + 12: 0x212F3D4B,
}

SOF_ERR = 1
EOL_ERR = 2
EOF_ERR = 4

STATUS_DONE = 2

# Stimulus opcodes
OP_END = 0
OP_WRITE = 1
OP_CELL = 2
OP_READ = 3
OP_SYNC = 4

END_OF_POINTS = 0x1FFFFFF

CANDIDATES = range(-4, 5)
WINDOW = range(-2, 2)


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# Narrowing helpers

def round_shift(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def saturate(value, low, high):
    return max(low, min(high, value))


def pack_cell(tl, tr, bl, br):
    return tl | (tr << 10) | (bl << 20) | (br << 30)


def unpack_cell(data):
    return (data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF, (data >> 30) & 0x3FF)


# Round down to the size step and clamp, as the copy into clk does
def legal_width(width):
    return min(256, max(16, width & ~3))


def legal_height(height):
    return min(8190, max(12, height & ~1))


def config_from_registers(registers):
    shifts = registers[ADDR_SHIFTS]
    table = []
    for word in range(4):
        value = registers[ADDR_RANGE0 + 4 * word]
        for byte in range(4):
            table.append((value >> (8 * byte)) & 0xFF)
    return {
        "width": legal_width(registers[ADDR_WIDTH]),
        "height": legal_height(registers[ADDR_HEIGHT]),
        "passes": min(8, registers[ADDR_PASSES]),
        "range_shift": shifts & 0x7,
        "conf_shift": (shifts >> 8) & 0xF,
        "range": table,
    }


def default_config():
    return config_from_registers(dict(DEFAULTS))


def check_geometry(width, height):
    check(width % 4 == 0 and 16 <= width <= 256, "WIDTH %d outside 16..256 or not a multiple of 4" % width)
    check(height % 2 == 0 and 12 <= height <= 8190, "HEIGHT %d outside 12..8190 or odd" % height)


# Phase splitter

def split_stripe(width, height, cells):
    """Bin one stripe of quad cells into the grid images L, R, T, B, Y (numpy int64, Hg x Wg)."""
    check_geometry(width, height)
    check(len(cells) == width * height, "stripe holds %d cells, expected %d" % (len(cells), width * height))
    grid_w = width // 2
    grid_h = height // 2
    images = {name: np.zeros((grid_h, grid_w), dtype=np.int64) for name in "LRTBY"}
    for grid_y in range(grid_h):
        for grid_x in range(grid_w):
            sums = {"L": 0, "R": 0, "T": 0, "B": 0}
            for row in (2 * grid_y, 2 * grid_y + 1):
                half = {"L": 0, "R": 0, "T": 0, "B": 0}
                for col in (2 * grid_x, 2 * grid_x + 1):
                    tl, tr, bl, br = unpack_cell(cells[row * width + col])
                    half["L"] += tl + bl
                    half["R"] += tr + br
                    half["T"] += tl + tr
                    half["B"] += bl + br
                for name in half:
                    check(half[name] < (1 << 12), "pair sum exceeds 12 bits")
                    sums[name] += half[name]
            for name in sums:
                check(sums[name] < (1 << 13), "binned sum exceeds 13 bits")
                images[name][grid_y, grid_x] = min(1023, (sums[name] + 4) >> 3)
            luma = sums["L"] + sums["R"]
            check(luma < (1 << 14), "luma sum exceeds 14 bits")
            images["Y"][grid_y, grid_x] = min(1023, (luma + 8) >> 4)
    return images


def clamped(image, rows, cols):
    """Sample image at clamped coordinates (edge replication, x then y)."""
    height, width = image.shape
    rows = np.clip(rows, 0, height - 1)
    cols = np.clip(cols, 0, width - 1)
    return image[rows[:, None], cols[None, :]]


# Shift estimator

def sad_costs(images):
    """Return Cx, Cy as arrays (9, Hg, Wg), index d + 4."""
    grid_h, grid_w = images["L"].shape
    ys = np.arange(grid_h)
    xs = np.arange(grid_w)
    cost_x = np.zeros((9, grid_h, grid_w), dtype=np.int64)
    cost_y = np.zeros((9, grid_h, grid_w), dtype=np.int64)
    for d in CANDIDATES:
        for j in WINDOW:
            for i in WINDOW:
                left = clamped(images["L"], ys + j, xs + i + d)
                right = clamped(images["R"], ys + j, xs + i)
                cost_x[d + 4] += np.abs(left - right)
                top = clamped(images["T"], ys + j + d, xs + i)
                bottom = clamped(images["B"], ys + j, xs + i)
                cost_y[d + 4] += np.abs(top - bottom)
    check(int(cost_x.max()) < (1 << 14) and int(cost_y.max()) < (1 << 14), "SAD cost exceeds 14 bits")
    return cost_x, cost_y


PREFERENCE = [0, -1, 1, -2, 2, -3, 3, -4, 4]


def best_candidate(costs):
    """Arg-min over d = -4..4 (costs indexed d + 4), ties to the candidate nearest zero, then the negative one."""
    best = None
    for d in PREFERENCE:
        if best is None or costs[d + 4] < costs[best + 4]:
            best = d
    return best


def parabola_offset(cost_minus, cost_best, cost_plus):
    """Sub-pixel offset in sixteenths for an interior minimum."""
    num = cost_minus - cost_plus
    den = cost_minus - 2 * cost_best + cost_plus
    if den == 0:
        return 0
    check(abs(num) <= den, "parabola |num| %d > den %d" % (num, den))
    offset = (16 * num + den) // (2 * den)
    check(-8 <= offset <= 8, "parabola offset %d outside -8..8" % offset)

    # Cross-check the divider form used in hardware
    quotient = (16 * num + 17 * den) // (2 * den)
    check(0 <= quotient <= 16 and quotient == offset + 8, "divider form disagrees")
    return saturate(offset, -8, 8)


def axis_shift(costs, stats=None):
    best = best_candidate(costs)
    if best in (-4, 4):
        offset = 0
    else:
        cost_minus = int(costs[best + 3])
        cost_best = int(costs[best + 4])
        cost_plus = int(costs[best + 5])
        offset = parabola_offset(cost_minus, cost_best, cost_plus)
        if stats is not None and cost_minus - 2 * cost_best + cost_plus == 0:
            stats["den_zero"] = stats.get("den_zero", 0) + 1
    shift = 16 * best + offset
    check(abs(shift) <= 64, "estimator shift %d beyond 64" % shift)
    return saturate(shift, -128, 127)


def estimate(images, stats=None):
    """Shift field (sx, sy) of the estimator, arrays Hg x Wg."""
    cost_x, cost_y = sad_costs(images)
    grid_h, grid_w = images["L"].shape
    shift_x = np.zeros((grid_h, grid_w), dtype=np.int64)
    shift_y = np.zeros((grid_h, grid_w), dtype=np.int64)
    for y in range(grid_h):
        for x in range(grid_w):
            shift_x[y, x] = axis_shift([int(c) for c in cost_x[:, y, x]], stats)
            shift_y[y, x] = axis_shift([int(c) for c in cost_y[:, y, x]], stats)
    return shift_x, shift_y


# Confidence unit

def confidence_score(tensor_sum, conf_shift):
    return min(63, round_shift(tensor_sum, conf_shift))


def confidence(luma, conf_shift):
    """Confidence and guide per grid point."""
    grid_h, grid_w = luma.shape
    ys = np.arange(grid_h)
    xs = np.arange(grid_w)
    sum_xx = np.zeros((grid_h, grid_w), dtype=np.int64)
    sum_yy = np.zeros((grid_h, grid_w), dtype=np.int64)
    for j in WINDOW:
        for i in WINDOW:
            grad_x = clamped(luma, ys + j, xs + i + 1) - clamped(luma, ys + j, xs + i - 1)
            grad_y = clamped(luma, ys + j + 1, xs + i) - clamped(luma, ys + j - 1, xs + i)
            sum_xx += grad_x * grad_x
            sum_yy += grad_y * grad_y
    check(int(sum_xx.max()) < (1 << 25) and int(sum_yy.max()) < (1 << 25), "tensor sum exceeds 25 bits")
    conf = np.zeros((grid_h, grid_w), dtype=np.int64)
    for y in range(grid_h):
        for x in range(grid_w):
            score_x = confidence_score(int(sum_xx[y, x]), conf_shift)
            score_y = confidence_score(int(sum_yy[y, x]), conf_shift)
            conf[y, x] = min(score_x, score_y)
    return conf, luma.copy()


# Diffusion

def diffuse_pass(shift_x, shift_y, conf, guide, table, range_shift, stats=None):
    grid_h, grid_w = conf.shape
    ys = np.arange(grid_h)
    xs = np.arange(grid_w)
    table = np.array(table, dtype=np.int64)
    neighbours = [(0, 0), (-1, 0), (1, 0), (0, -1), (0, 1)]
    weights = []
    for dy, dx in neighbours:
        guide_k = clamped(guide, ys + dy, xs + dx)
        conf_k = clamped(conf, ys + dy, xs + dx)
        index = np.minimum(15, np.abs(guide_k - guide) >> range_shift)
        weight = table[index] * conf_k
        check(int(weight.max()) < (1 << 14), "weight exceeds 14 bits")
        weights.append(weight)
    den = sum(weights)
    check(int(den.max()) < (1 << 17), "den exceeds 17 bits")
    results = []
    for field in (shift_x, shift_y):
        num = np.zeros((grid_h, grid_w), dtype=np.int64)
        for (dy, dx), weight in zip(neighbours, weights):
            num += weight * clamped(field, ys + dy, xs + dx)
        check(int(np.abs(num).max()) < (1 << 24), "num exceeds 25 bits signed")
        check(bool(np.all(num <= 127 * den)) and bool(np.all(num >= -128 * den)), "weighted average outside -128..127")
        safe_den = np.where(den == 0, 1, den)
        value = (2 * num + den) // (2 * safe_den)
        check(bool(np.all((value >= -128) & (value <= 127) | (den == 0))), "diffusion result needs saturation")

        # Cross-check the divider form used in hardware
        quotient = (2 * num + den + 256 * den) // (2 * safe_den)
        check(bool(np.all((quotient == value + 128) | (den == 0))), "diffusion divider form disagrees")
        value = np.clip(value, -128, 127)
        results.append(np.where(den == 0, field, value))
    if stats is not None:
        stats["diffusion_den_zero"] = stats.get("diffusion_den_zero", 0) + int(np.count_nonzero(den == 0))
    return results[0], results[1]


def diffuse(shift_x, shift_y, conf, guide, table, range_shift, passes, stats=None):
    for _ in range(min(8, passes)):
        shift_x, shift_y = diffuse_pass(shift_x, shift_y, conf, guide, table, range_shift, stats)
    return shift_x, shift_y


# Whole stripe

def point_word(shift_x, shift_y, conf, sof, eol, eof):
    data = ((shift_x & 0xFF) << 14) | ((shift_y & 0xFF) << 6) | (conf & 0x3F)
    return (eof << 24) | (eol << 23) | (sof << 22) | data


def run_stripe(config, cells, stats=None):
    """Return the output words {eof, eol, sof, dep_data} of one stripe in raster order."""
    width = config["width"]
    height = config["height"]
    images = split_stripe(width, height, cells)
    shift_x, shift_y = estimate(images, stats)
    conf, guide = confidence(images["Y"], config["conf_shift"])
    shift_x, shift_y = diffuse(shift_x, shift_y, conf, guide, config["range"], config["range_shift"], config["passes"], stats)
    grid_h, grid_w = conf.shape
    points = []
    for y in range(grid_h):
        for x in range(grid_w):
            sof = int(x == 0 and y == 0)
            eol = int(x == grid_w - 1)
            eof = int(eol and y == grid_h - 1)
            points.append(point_word(int(shift_x[y, x]), int(shift_y[y, x]), int(conf[y, x]), sof, eol, eof))
    return points


# Command stream

def command_write(addr, data):
    return (OP_WRITE << 44) | ((addr & 0xFF) << 32) | (data & 0xFFFFFFFF)


def command_read(addr, expected=0):
    return (OP_READ << 44) | ((addr & 0xFF) << 32) | (expected & 0xFFFFFFFF)


def command_cell(data, sof=0, eol=0, eof=0):
    return (OP_CELL << 44) | (eof << 42) | (eol << 41) | (sof << 40) | data


def command_sync():
    return OP_SYNC << 44


def command_end():
    return OP_END << 44


class Engine:
    """Register and stripe state of the block as seen from its ports, one command at a time."""

    def __init__(self):
        self.working = dict(DEFAULTS)
        self.committed = dict(DEFAULTS)
        self.error = 0
        self.stripe = None
        self.points = []
        self.stripes = []
        self.settled = True
        self.done = 0
        self.ended = False

    def write(self, addr, data):
        addr &= 0xFC
        if addr in RW_MASKS:
            self.working[addr] = data & RW_MASKS[addr]
        elif addr == ADDR_COMMIT:
            self.committed = dict(self.working)
        elif addr == ADDR_ERROR:
            self.error &= ~data & 0x7
        elif addr == ADDR_STATUS and data & STATUS_DONE:
            self.clear_done()

    # Clear DONE
    # A clear after a stripe's last cell and before a sync may come before or
    # after that stripe's BUSY falls at the register port, so DONE is then
    # unknown until another stripe ends.
    def clear_done(self):
        if self.stripe is None and self.ended:
            self.done = None
        else:
            self.done = 0

    def read(self, addr):
        addr &= 0xFC
        if addr == ADDR_ID:
            return BLOCK_ID
        if addr in RW_MASKS:
            return self.working[addr]
        if addr == ADDR_STATUS:
            check(self.settled and self.stripe is None, "STATUS read while the engine may be busy")
            check(self.done is not None, "STATUS read after a clear that may have met the end of a stripe")
            return STATUS_DONE if self.done else 0
        if addr == ADDR_ERROR:
            check(self.settled, "ERROR read without a sync after the last cell")
            return self.error
        return 0

    def cell(self, data, sof, eol, eof):
        self.settled = False
        if self.stripe is None:
            if not sof:
                self.error |= SOF_ERR
                return
            config = config_from_registers(self.committed)
            self.stripe = {"config": config, "cells": []}
        stripe = self.stripe
        width = stripe["config"]["width"]
        height = stripe["config"]["height"]
        index = len(stripe["cells"])
        col = index % width
        row = index // width
        if sof != int(index == 0):
            self.error |= SOF_ERR
        if eol != int(col == width - 1):
            self.error |= EOL_ERR
        if eof != int(index == width * height - 1):
            self.error |= EOF_ERR
        stripe["cells"].append(data)
        if index == width * height - 1:
            points = run_stripe(stripe["config"], stripe["cells"])
            self.points.extend(points)
            self.stripes.append((stripe["config"], len(points)))
            self.stripe = None
            self.done = 1
            self.ended = True

    def sync(self):
        self.settled = True
        self.ended = False


def run_stim(stim):
    """Run a list of 48-bit commands.

    Return (points, reads): the expected output words and, for every register read in order, the value
    that the block returns.
    """
    engine = Engine()
    reads = []
    for command in stim:
        op = command >> 44
        payload = command & ((1 << 44) - 1)
        if op == OP_END:
            break
        if op == OP_WRITE:
            engine.write((payload >> 32) & 0xFF, payload & 0xFFFFFFFF)
        elif op == OP_CELL:
            engine.cell(payload & ((1 << 40) - 1), (payload >> 40) & 1, (payload >> 41) & 1, (payload >> 42) & 1)
        elif op == OP_READ:
            reads.append(engine.read((payload >> 32) & 0xFF))
        elif op == OP_SYNC:
            engine.sync()
        else:
            raise ModelError("unknown command %012x" % command)
    return engine.points, reads


def fill_reads(stim):
    """Return the stimulus with the expected data of every register read filled in, and the points."""
    points, reads = run_stim(stim)
    filled = []
    read_values = iter(reads)
    for command in stim:
        if command >> 44 == OP_READ:
            addr = (command >> 32) & 0xFF
            command = command_read(addr, next(read_values))
        filled.append(command)
    return filled, points


# Hand-computed checks

def self_test():
    failures = 0

    def expect(name, seen, wanted):
        nonlocal failures
        status = "ok" if seen == wanted else "FAIL"
        if seen != wanted:
            failures += 1
        print("  %-44s %-6s seen %s, wanted %s" % (name, status, seen, wanted))

    print("narrowing")
    expect("phase sample 11/8 rounds down", (11 + 4) >> 3, 1)
    expect("phase sample 12/8 rounds half up", (12 + 4) >> 3, 2)
    expect("phase sample of 8 x 1023", min(1023, (8 * 1023 + 4) >> 3), 1023)
    expect("luma 24/16 rounds half up", min(1023, (24 + 8) >> 4), 2)
    expect("luma 23/16 rounds down", min(1023, (23 + 8) >> 4), 1)
    cells = [pack_cell(1, 2, 3, 4)] * (16 * 12)
    images = split_stripe(16, 12, cells)
    expect("split L of (1,2,3,4) cells", int(images["L"][0, 0]), 2)
    expect("split R of (1,2,3,4) cells", int(images["R"][0, 0]), 3)
    expect("split T of (1,2,3,4) cells, 12/8 up", int(images["T"][0, 0]), 2)
    expect("split B of (1,2,3,4) cells", int(images["B"][0, 0]), 4)
    expect("split Y of (1,2,3,4) cells", int(images["Y"][0, 0]), 3)

    print("arg-min tie rule")
    expect("all equal", best_candidate([5] * 9), 0)
    expect("tie at -1 and +1", best_candidate([9, 9, 9, 2, 7, 2, 9, 9, 9]), -1)
    expect("tie at +2 and -3", best_candidate([9, 1, 9, 9, 9, 9, 1, 9, 9]), 2)
    expect("tie at -4 and +4", best_candidate([1, 9, 9, 9, 9, 9, 9, 9, 1]), -4)
    expect("single minimum at +3", best_candidate([9, 9, 9, 9, 9, 9, 9, 0, 9]), 3)

    print("parabola")
    expect("C = 10, 4, 6 gives 4/16", parabola_offset(10, 4, 6), 4)
    expect("C = 10, 4, 4 gives +8 (num = den)", parabola_offset(10, 4, 4), 8)
    expect("C = 4, 4, 10 gives -8 (num = -den)", parabola_offset(4, 4, 10), -8)
    expect("C = 7, 7, 7 gives 0 (den = 0)", parabola_offset(7, 7, 7), 0)
    expect("C = 6, 2, 3 gives 5 (5.3 floors)", parabola_offset(6, 2, 3), 5)
    expect("shift at d* = +4 has no offset", axis_shift([9, 9, 9, 9, 9, 9, 9, 5, 1]), 64)
    expect("shift at d* = -4 has no offset", axis_shift([1, 5, 9, 9, 9, 9, 9, 9, 9]), -64)
    expect("shift at d* = -2, C = 8, 3, 5", axis_shift([9, 8, 3, 5, 9, 9, 9, 9, 9]), -32 + 3)

    print("confidence")
    expect("score (100000 + 512) >> 10 saturates", confidence_score(100000, 10), 63)
    expect("score (40000 + 512) >> 10", confidence_score(40000, 10), 39)
    expect("score 1535 >> 10 rounds half up to 1", confidence_score(1535, 10), 1)
    expect("score 1536 >> 10 rounds half up to 2", confidence_score(1536, 10), 2)
    expect("score with k = 0", confidence_score(40, 0), 40)
    expect("score with k = 0 saturates", confidence_score(64, 0), 63)

    print("rounding divide and saturation")
    table = [100] + [0] * 15
    ones = np.ones((3, 3), dtype=np.int64)
    field = np.array([[0, 3, 0], [2, 0, 0], [0, 0, 0]], dtype=np.int64)
    conf = np.array([[0, 1, 0], [1, 0, 0], [0, 0, 0]], dtype=np.int64)
    new_x, _ = diffuse_pass(field, -field, conf, ones, table, 0)
    expect("(3 + 2)/2 = 2.5 rounds half up", int(new_x[1, 1]), 3)
    _, new_y = diffuse_pass(field, -field, conf, ones, table, 0)
    expect("(-3 - 2)/2 = -2.5 rounds half up", int(new_y[1, 1]), -2)
    zero_conf = np.zeros((3, 3), dtype=np.int64)
    kept, _ = diffuse_pass(field, field, zero_conf, ones, table, 0)
    expect("den = 0 keeps the old value", int(kept[1, 0]), 2)
    guide = np.array([[0, 0, 0], [0, 0, 100], [0, 0, 0]], dtype=np.int64)
    edge = np.full((3, 3), 50, dtype=np.int64)
    edge[1, 2] = -100
    ramp = [200 - 10 * i for i in range(16)]
    new_x, _ = diffuse_pass(edge, edge, np.full((3, 3), 10, dtype=np.int64), guide, ramp, 3)
    # East weight is entry 12 (100 >> 3) times 10, the others 200 x 10, so 320000 / 8800 = 36.4
    expect("range index 12 weights the east point", int(new_x[1, 1]), 36)
    expect("point word of sx = -128, sy = 127, conf 63", point_word(-128, 127, 63, 1, 1, 1), 0x1E01FFF)

    print("range claims on bad inputs")

    def raises(name, action):
        nonlocal failures
        try:
            action()
        except ModelError as error:
            print("  %-44s ok     caught: %s" % (name, error))
            return
        failures += 1
        print("  %-44s FAIL   not caught" % name)

    raises("parabola around a cost that is not least", lambda: parabola_offset(4, 10, 6))
    raises("diffusion of a shift outside 8 bits", lambda: diffuse_pass(300 * ones, ones, ones, ones, [1] * 16, 0))
    raises("stripe with a cell missing", lambda: split_stripe(16, 12, cells[:-1]))

    print("registers")
    engine = Engine()
    expect("ID", engine.read(ADDR_ID), BLOCK_ID)
    expect("default table entry 0", config_from_registers(DEFAULTS)["range"][0], 243)
    expect("default table entry 15", config_from_registers(DEFAULTS)["range"][15], 243 - 14 * 15)
    engine.write(ADDR_PASSES, 12)
    expect("PASSES 12 reads back 12", engine.read(ADDR_PASSES), 12)
    expect("PASSES 12 acts as 8", config_from_registers(engine.working)["passes"], 8)
    expect("unmapped read", engine.read(0x30), 0)
    engine.error = 7
    engine.write(ADDR_ERROR, EOL_ERR)
    expect("ERROR W1C of EOL_ERR", engine.read(ADDR_ERROR), 5)

    print("STATUS.DONE")

    def run_cells(engine, count):
        for index in range(count):
            engine.cell(cells[index], int(index == 0), int(index % 16 == 15), int(index == len(cells) - 1))

    engine = Engine()
    engine.write(ADDR_WIDTH, 16)
    engine.write(ADDR_HEIGHT, 12)
    engine.write(ADDR_COMMIT, 1)
    expect("STATUS after reset", engine.read(ADDR_STATUS), 0)
    engine.write(ADDR_STATUS, STATUS_DONE)
    expect("STATUS after a clear while idle", engine.read(ADDR_STATUS), 0)
    run_cells(engine, len(cells))
    engine.sync()
    expect("STATUS after a stripe", engine.read(ADDR_STATUS), STATUS_DONE)
    engine.write(ADDR_STATUS, 0xFFFFFFFF ^ STATUS_DONE)
    expect("STATUS after a write with bit 1 at 0", engine.read(ADDR_STATUS), STATUS_DONE)
    run_cells(engine, len(cells))
    engine.sync()
    expect("STATUS after a second stripe", engine.read(ADDR_STATUS), STATUS_DONE)
    engine.write(ADDR_STATUS, STATUS_DONE)
    expect("STATUS after a clear", engine.read(ADDR_STATUS), 0)
    run_cells(engine, len(cells) // 2)
    engine.write(ADDR_STATUS, STATUS_DONE)
    for index in range(len(cells) // 2, len(cells)):
        engine.cell(cells[index], 0, int(index % 16 == 15), int(index == len(cells) - 1))
    engine.sync()
    expect("STATUS after a clear in mid-stripe", engine.read(ADDR_STATUS), STATUS_DONE)
    run_cells(engine, len(cells))
    engine.write(ADDR_STATUS, STATUS_DONE)
    engine.sync()
    raises("STATUS read after a clear that meets a stripe's end", lambda: engine.read(ADDR_STATUS))

    print("self-test: %d failures" % failures)
    return failures


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="Belinda-QPD reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-computed arithmetic checks")
    parser.add_argument("--case", help="case directory: rerun stim.hex and compare with expect.hex")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if args.case:
        stim = read_hex(args.case + "/stim.hex")
        expect_words = read_hex(args.case + "/expect.hex")
        print("running %s: %d commands" % (args.case, len(stim)))
        filled, points = fill_reads(stim)
        mismatches = sum(1 for a, b in zip(filled, stim) if a != b)
        if expect_words and expect_words[-1] == END_OF_POINTS:
            expect_words = expect_words[:-1]
        for index, (seen, wanted) in enumerate(zip(points, expect_words)):
            if seen != wanted:
                print("point %d: model %07x, file %07x" % (index, seen, wanted))
                mismatches += 1
                break
        if len(points) != len(expect_words):
            print("model gives %d points, file holds %d" % (len(points), len(expect_words)))
            mismatches += 1
        print("%d points, %d register reads, %s" % (len(points), sum(1 for c in stim if c >> 44 == OP_READ),
                                                     "match" if mismatches == 0 else "MISMATCH"))
        sys.exit(1 if mismatches else 0)
    parser.print_help()


if __name__ == "__main__":
    main()
