#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kuban_isp_model.py    Bit-exact reference model of the pixel path
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np


class ModelError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

REG_ID        = 0x0000
REG_CTRL      = 0x0001
REG_FRAME     = 0x0002
REG_DL_SIZE   = 0x0003
REG_SP_WEIGHT = 0x0004
REG_SP_SHIFT  = 0x0005
REG_TF_ALPHA  = 0x0006
REG_TF_SHIFT  = 0x0007
REG_PLATEAU   = 0x0008
REG_STATUS    = 0x0009
REG_DL_COUNT  = 0x000A
DL_BASE       = 0x1000
PAL_BASE      = 0x2000

DL_ENTRIES  = 1024
PAL_ENTRIES = 256

RESET_VALUES = {
    REG_CTRL:      0x00000000,
    REG_FRAME:     0x03000400,
    REG_DL_SIZE:   0x00000000,
    REG_SP_WEIGHT: 0x00000000,
    REG_SP_SHIFT:  0x00000000,
    REG_TF_ALPHA:  0xFFFFFFFF,
    REG_TF_SHIFT:  0x00000000,
    REG_PLATEAU:   0x000FFFFF,
}

WRITE_MASKS = {
    REG_CTRL:      0x00000007,
    REG_FRAME:     0x03FF07FF,
    REG_DL_SIZE:   0x000007FF,
    REG_SP_WEIGHT: 0xFFFFFFFF,
    REG_SP_SHIFT:  0x0000000F,
    REG_TF_ALPHA:  0xFFFFFFFF,
    REG_TF_SHIFT:  0x0000000F,
    REG_PLATEAU:   0x000FFFFF,
}

# STATUS bits
LINE_SHORT           = 0
LINE_LONG            = 1
ROW_EXTRA            = 2
SOF_EARLY            = 3
SOF_IGNORED          = 4
FETCH_UNDERRUN       = 5
FETCH_SOF_UNEXPECTED = 6
FETCH_SOF_MISSING    = 7
STORE_OVERFLOW       = 8
HIST_LATE            = 9
DL_CORRECTED         = 10
DL_UNCORRECTABLE     = 11
DL_ORDER             = 12

# Bits the model predicts; 5 to 8 depend on the DMA behaviour alone
STATUS_PREDICTED = 0x1E1F

# Geometry limits
WIDTH_MIN   = 16
WIDTH_MAX   = 1024
HEIGHT_MIN  = 8
HEIGHT_MAX  = 768
LINE_STRIDE = 1024
HBLANK_MIN  = 32
PIXEL_MAX   = 0x3FFF
BINS        = 1024


def frame_word(width, height):
    return height << 16 | width


def frame_size(word):
    return word & 0x7FF, word >> 16 & 0x3FF


def write_register(registers, address, data):
    """Apply one ring write; returns False where the block refuses it."""
    if address not in WRITE_MASKS or address == REG_CTRL:
        return False
    value = data & WRITE_MASKS[address]
    if address == REG_FRAME:
        width, height = frame_size(value)
        if width % 2 or not WIDTH_MIN <= width <= WIDTH_MAX:
            return False
        if not HEIGHT_MIN <= height <= HEIGHT_MAX:
            return False
    if address == REG_DL_SIZE and value > DL_ENTRIES:
        return False
    registers[address] = value
    return True


def fields4(word):
    return [word >> 4 * index & 0xF for index in range(8)]


# ---------------------------------------------------------------------------
# Hsiao (32,26) SEC-DED code
# ---------------------------------------------------------------------------

DATA_BITS  = 26
CHECK_BITS = 6
DATA_MASK  = (1 << DATA_BITS) - 1

DATA_COLUMNS = (
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C,
    0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C, 0x31, 0x32, 0x34, 0x38,
    0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E,
)

ROW_MASKS = tuple(
    sum(1 << bit for bit, column in enumerate(DATA_COLUMNS) if column >> row & 1)
    for row in range(CHECK_BITS)
)

COLUMN_TO_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}
for _row in range(CHECK_BITS):
    COLUMN_TO_BIT[1 << _row] = DATA_BITS + _row

ECC_GOOD          = "good"
ECC_CORRECTED     = "corrected"
ECC_UNCORRECTABLE = "uncorrectable"


def parity(value):
    return bin(value).count("1") & 1


def hsiao_encode(data):
    """Return the 32-bit stored word for 26 data bits (odd parity per row)."""
    data &= DATA_MASK
    check = 0
    for row in range(CHECK_BITS):
        if not parity(data & ROW_MASKS[row]):
            check |= 1 << row
    return check << DATA_BITS | data


def hsiao_syndrome(word):
    data = word & DATA_MASK
    check = word >> DATA_BITS & 0x3F
    syndrome = 0
    for row in range(CHECK_BITS):
        field_parity = parity(data & ROW_MASKS[row]) ^ (check >> row & 1)
        if not field_parity:
            syndrome |= 1 << row
    return syndrome


def hsiao_decode(word):
    """Return (outcome, data, bit): bit is the corrected position or None."""
    word &= 0xFFFFFFFF
    syndrome = hsiao_syndrome(word)
    data = word & DATA_MASK
    if syndrome == 0:
        return ECC_GOOD, data, None
    if not parity(syndrome):
        return ECC_UNCORRECTABLE, data, None
    bit = COLUMN_TO_BIT[syndrome]
    if bit < DATA_BITS:
        data ^= 1 << bit
    return ECC_CORRECTED, data, bit


def dl_stored_word(raw, word):
    """The DL word after a ring write with CTRL.DL_RAW = raw."""
    if raw:
        return word & 0xFFFFFFFF
    return hsiao_encode(word)


# ---------------------------------------------------------------------------
# Defect list and replacement
# ---------------------------------------------------------------------------

PATTERN_LEFT  = 0x01
PATTERN_RIGHT = 0x02
PATTERN_UP    = 0x04
PATTERN_DOWN  = 0x08

ORTHOGONAL = (
    (PATTERN_LEFT,  -1,  0),
    (PATTERN_RIGHT,  1,  0),
    (PATTERN_UP,     0, -1),
    (PATTERN_DOWN,   0,  1),
)

DIAGONALS = {
    0: (),
    1: ((-1, -1), (1, -1), (-1, 1), (1, 1)),
    2: ((-1, -1), (1, 1)),
    3: ((1, -1), (-1, 1)),
}


def defect_entry(x, y, pattern):
    return (pattern & 0x3F) << 20 | (y * LINE_STRIDE + x)


def good_neighbours(pattern):
    """Offsets (dx, dy) of the neighbours that replace the pixel."""
    offsets = [(dx, dy) for bad, dx, dy in ORTHOGONAL if not pattern & bad]
    offsets.extend(DIAGONALS[pattern >> 4 & 3])
    return offsets


def replacement(values, centre):
    count = len(values)
    if count == 0:
        return centre
    return (2 * sum(values) + count) // (2 * count)


@dataclass
class DefectList:
    defects: dict
    corrected: int
    uncorrectable: int
    order: int
    outcomes: list

    def count_word(self):
        return self.order << 22 | self.uncorrectable << 11 | self.corrected

    def status(self):
        bits = 0
        if self.corrected:
            bits |= 1 << DL_CORRECTED
        if self.uncorrectable:
            bits |= 1 << DL_UNCORRECTABLE
        if self.order:
            bits |= 1 << DL_ORDER
        return bits


def process_defect_list(words, count):
    """Decode entries 0 to count - 1 of DL as one frame start does.

    An entry that is corrected and also out of order is counted in both
    counts, because decoding comes before the order check.
    """
    require(0 <= count <= DL_ENTRIES and count <= len(words), "DL count out of range")
    defects = {}
    corrected = 0
    uncorrectable = 0
    order = 0
    outcomes = []
    last_address = None
    for word in words[:count]:
        outcome, data, _ = hsiao_decode(word)
        if outcome == ECC_UNCORRECTABLE:
            uncorrectable += 1
            outcomes.append("uncorrectable")
            continue
        if outcome == ECC_CORRECTED:
            corrected += 1
        address = data & 0xFFFFF
        if last_address is not None and address <= last_address:
            order += 1
            outcomes.append("order")
            continue
        last_address = address
        defects[address] = data >> 20 & 0x3F
        outcomes.append(outcome)
    require(corrected < 1 << 11 and uncorrectable < 1 << 11 and order < 1 << 10,
            "DL_COUNT field overflow")
    return DefectList(defects, corrected, uncorrectable, order, outcomes)


def clamp(value, low, high):
    return min(max(value, low), high)


def defect_frame(frame, defects):
    """Replace every listed pixel inside the frame from its good neighbours."""
    height, width = frame.shape
    source = frame.tolist()
    result = frame.copy()
    for address, pattern in defects.items():
        y, x = divmod(address, LINE_STRIDE)
        if x >= width or y >= height:
            continue
        values = [source[clamp(y + dy, 0, height - 1)][clamp(x + dx, 0, width - 1)]
                  for dx, dy in good_neighbours(pattern)]
        result[y, x] = replacement(values, source[y][x])
    return result


# ---------------------------------------------------------------------------
# Spatial filter
# ---------------------------------------------------------------------------

def spatial_frame(frame, weight, shift, size=5):
    require(size in (3, 5), "SPATIAL_SIZE must be 3 or 5")
    radius = size // 2
    height, width = frame.shape
    centre = frame.astype(np.int64)
    padded = np.pad(centre, radius, mode="edge")
    weights = np.array(fields4(weight), dtype=np.int64)

    products = weights[0] * centre
    total = np.full(centre.shape, weights[0], dtype=np.int64)
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            if dx == 0 and dy == 0:
                continue
            neighbour = padded[radius + dy:radius + dy + height, radius + dx:radius + dx + width]
            index = np.minimum(np.abs(neighbour - centre) >> shift, 7)
            products += weights[index] * neighbour
            total += weights[index]

    require(int(products.max()) < 1 << 23, "spatial product sum exceeds 23 bits")
    require(int(total.max()) < 1 << 9, "spatial weight sum exceeds 9 bits")
    quotient = (products + total // 2) // np.maximum(total, 1)
    result = np.where(total == 0, centre, quotient)
    require(int(result.max()) <= PIXEL_MAX, "spatial quotient exceeds 14 bits")
    return result, int((total == 0).sum())


# ---------------------------------------------------------------------------
# Temporal filter
# ---------------------------------------------------------------------------

def temporal_frame(pixels, history, filtered, alpha, shift):
    """Return (store words, output pixels) for one frame."""
    scaled = pixels.astype(np.int64) * 4
    if filtered:
        previous = history.astype(np.int64)
        difference = scaled - previous
        index = np.minimum(np.abs(difference) >> shift, 7)
        gain = np.array(fields4(alpha), dtype=np.int64)[index] + 1
        new = previous + (gain * difference + 8) // 16
        low = np.minimum(previous, scaled)
        high = np.maximum(previous, scaled)
        require(bool(((new >= low) & (new <= high)).all()), "temporal result outside [h, cq]")
    else:
        new = scaled
    require(int(new.min()) >= 0 and int(new.max()) <= 0xFFFF, "store word exceeds 16 bits")
    return new, new >> 2


# ---------------------------------------------------------------------------
# Histogram, table build and tone map
# ---------------------------------------------------------------------------

def histogram_counts(pixels):
    counts = np.bincount((pixels.astype(np.int64) >> 4).ravel(), minlength=BINS)
    require(counts.size == BINS, "histogram bin out of range")
    return counts


def linear_table():
    return [bin_index >> 2 for bin_index in range(BINS)] + [255]


def build_table(counts, plateau):
    """Return the 1,025 entries e(0) to e(1024), or None where T = 0."""
    clipped = np.minimum(counts.astype(np.int64), plateau)
    total = int(clipped.sum())
    if total == 0:
        return None
    running = np.concatenate(([0], np.cumsum(clipped)))
    table = [255 * int(partial) // total for partial in running]
    require(table[0] == 0 and table[BINS] == 255, "table end points")
    require(all(a <= b for a, b in zip(table, table[1:])), "table not monotonic")
    return table


def tone_words(table):
    """TT word b holds e(b) in bits 7:0 and e(b + 1) in bits 15:8."""
    return [table[index] | table[index + 1] << 8 for index in range(BINS)]


def tonemap_frame(pixels, table):
    entries = np.array(table, dtype=np.int64)
    value = pixels.astype(np.int64)
    bin_index = value >> 4
    fraction = value & 15
    luma = (entries[bin_index] * (16 - fraction) + entries[bin_index + 1] * fraction + 8) >> 4
    require(int(luma.max()) <= 255, "luma exceeds 8 bits")
    return luma


def polarity_frame(luma, black):
    """A black-hot frame shows 255 - v, at the palette address and on out_luma."""
    return 255 - luma if black else luma


def palette_frame(luma, palette):
    return np.array(palette, dtype=np.int64)[luma]


# ---------------------------------------------------------------------------
# Sensor interface
# ---------------------------------------------------------------------------

FAULT_NONE         = 0
FAULT_SHORT_LINE   = 1
FAULT_LONG_LINE    = 2
FAULT_EARLY_START  = 3
FAULT_EXTRA_ROWS   = 4
FAULT_START_FLUSH  = 5


def fault_word(kind, row=0, column=0):
    return kind << 28 | (row & 0x3FF) << 16 | (column & 0x7FF)


def fault_fields(word):
    return word >> 28 & 0xF, word >> 16 & 0x3FF, word & 0x7FF


def sensor_frame(nominal, fault):
    """Return (frame seen by the units, STATUS events, errored)."""
    height, width = nominal.shape
    kind, row, column = fault_fields(fault)
    frame = nominal.astype(np.int64).copy()

    if kind == FAULT_NONE:
        return frame, 0, False

    if kind == FAULT_SHORT_LINE:
        require(row < height and column < width - 1, "short line position")
        frame[row, column + 1:] = 0
        frame[row + 1:, :] = 0
        return frame, 1 << LINE_SHORT, True

    if kind == FAULT_LONG_LINE:
        require(row < height - 1 and column >= 1, "long line position")
        frame[row + 1:, :] = 0
        return frame, 1 << LINE_LONG, True

    if kind == FAULT_EARLY_START:
        require(1 <= row < height and column < width, "early start position")
        frame[row, column:] = 0
        frame[row + 1:, :] = 0
        return frame, 1 << SOF_EARLY, True

    if kind == FAULT_EXTRA_ROWS:
        require(column >= 1, "extra rows need a row count")
        return frame, 1 << ROW_EXTRA, False

    if kind == FAULT_START_FLUSH:
        return frame, 1 << SOF_IGNORED, False

    raise ModelError("unknown fault kind %d" % kind)


def completion_cycles(fault, width, height):
    """Cycles by which the block's own completion outlasts the bench's last pixel."""
    kind, row, column = fault_fields(fault)
    row_period = width + HBLANK_MIN
    if kind == FAULT_SHORT_LINE:
        return (width - 1 - column) + (height - 1 - row) * row_period
    if kind == FAULT_LONG_LINE:
        return (height - 1 - row) * row_period - column
    if kind == FAULT_EARLY_START:
        return (width - column) + (height - 1 - row) * row_period
    return 0


# ---------------------------------------------------------------------------
# Frame timing rules
# ---------------------------------------------------------------------------

BLANKING_SHORT_MAX = 1000
BLANKING_LONG_MIN  = 10000
BUILD_CYCLES       = 2 * BINS + 128


def vblank_min(width):
    return max(3 * (width + 32) + 64, 2240)


def frame_is_late(blanking, width, height, previous_fault):
    """Late-frame rule for the blanking before a frame (0 is the minimum)."""
    if blanking >= BLANKING_LONG_MIN:
        return False
    if blanking == 0:
        # The minimum counts from the bench's last pixel, so the block's own
        # completion of a faulty frame eats into it. Such a case must leave a
        # long blanking, or the next start is ignored or the build is cut.
        spare = vblank_min(width) - completion_cycles(previous_fault, width, height)
        require(spare >= max(BUILD_CYCLES, 3 * (width + HBLANK_MIN) + 1),
                "minimum blanking after a completed frame is too short")
        return False
    require(blanking <= BLANKING_SHORT_MAX,
            "blanking of %d cycles has no defined histogram outcome" % blanking)
    return True


# ---------------------------------------------------------------------------
# Sequence runner
# ---------------------------------------------------------------------------

@dataclass
class Case:
    width: int
    height: int
    config: list
    dl_writes: list
    palette: list
    frames: np.ndarray
    faults: list
    vblank: list
    history: np.ndarray
    hblank: int = 0
    spatial_size: int = 5
    polarity: list = None


@dataclass
class Result:
    spatial: list = field(default_factory=list)
    store: list = field(default_factory=list)
    luma: list = field(default_factory=list)
    rgb: list = field(default_factory=list)
    dl_count: list = field(default_factory=list)
    status: int = 0
    defect_list: DefectList = None
    filtered: list = field(default_factory=list)
    late: list = field(default_factory=list)
    table_built: list = field(default_factory=list)
    zero_weight_pixels: int = 0


def run_sequence(case):
    """Run every frame of a case from RUN rising."""
    registers = dict(RESET_VALUES)
    for address, data in case.config:
        require(address != REG_CTRL, "config must not write CTRL")
        require(write_register(registers, address, data),
                "config write 0x%04X = 0x%08X is refused" % (address, data))
    require(frame_size(registers[REG_FRAME]) == (case.width, case.height), "FRAME does not match the case")
    frame_count = len(case.frames)
    require(len(case.faults) == frame_count and len(case.vblank) == frame_count, "per-frame lists")
    require(case.frames.shape[1:] == (case.height, case.width), "frame shape")
    require(int(case.frames.min()) >= 0 and int(case.frames.max()) <= PIXEL_MAX, "pixel exceeds 14 bits")
    require(case.hblank == 0 or case.hblank >= HBLANK_MIN, "horizontal blanking below 32")
    polarity = case.polarity if case.polarity is not None else [0] * frame_count
    require(len(polarity) == frame_count and set(polarity) <= {0, 1}, "one polarity bit per frame")

    dl_words = [0] * DL_ENTRIES
    for index, (raw, word) in enumerate(case.dl_writes):
        dl_words[index] = dl_stored_word(raw, word)
    require(len(case.palette) == PAL_ENTRIES, "palette needs 256 entries")

    defect_list = process_defect_list(dl_words, registers[REG_DL_SIZE])
    weight = registers[REG_SP_WEIGHT]
    sp_shift = registers[REG_SP_SHIFT]
    alpha = registers[REG_TF_ALPHA]
    tf_shift = registers[REG_TF_SHIFT]
    plateau = registers[REG_PLATEAU]

    result = Result(defect_list=defect_list)
    history = case.history.astype(np.int64)
    previous_errored = False
    previous_fault = 0
    previous_table = None
    previous_counted = False

    for index in range(frame_count):
        frame, events, errored = sensor_frame(case.frames[index], case.faults[index])
        result.status |= events | defect_list.status()

        corrected = defect_frame(frame, defect_list.defects)
        filtered_pixels, zero_weight = spatial_frame(corrected, weight, sp_shift, case.spatial_size)
        result.zero_weight_pixels += zero_weight

        filtered = index > 0 and not previous_errored
        store, temporal_out = temporal_frame(filtered_pixels, history, filtered, alpha, tf_shift)

        late = index > 0 and frame_is_late(case.vblank[index - 1], case.width, case.height, previous_fault)
        if late:
            result.status |= 1 << HIST_LATE
        table = previous_table if previous_counted and not late else None
        luma = tonemap_frame(temporal_out, table if table is not None else linear_table())
        luma = polarity_frame(luma, polarity[index])
        rgb = palette_frame(luma, case.palette)

        result.spatial.append(filtered_pixels)
        result.store.append(store)
        result.luma.append(luma)
        result.rgb.append(rgb)
        result.dl_count.append(defect_list.count_word())
        result.filtered.append(filtered)
        result.late.append(late)
        result.table_built.append(table is not None)

        previous_counted = not late
        previous_table = build_table(histogram_counts(temporal_out), plateau) if previous_counted else None
        previous_errored = errored
        previous_fault = case.faults[index]
        history = store

    result.status &= STATUS_PREDICTED
    return result


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("//"):
                values.append(int(text, 16))
    return values


def load_case(directory):
    """Read the inputs of a case directory back into a Case."""
    def path(name):
        return os.path.join(directory, name)

    meta = read_hex(path("meta.hex"))
    width, height, frame_count, config_count, dl_count, palette_count, hblank = meta[:7]
    config = read_hex(path("config.hex")) if config_count else []
    dl_values = read_hex(path("dl.hex")) if dl_count else []
    palette = read_hex(path("pal.hex")) if palette_count else []
    require(len(config) == 2 * config_count and len(dl_values) == 2 * dl_count, "pair counts")
    require(len(palette) in (0, PAL_ENTRIES), "palette size")
    pixels = np.array(read_hex(path("frames.hex")), dtype=np.int64)
    history = np.array(read_hex(path("history.hex")), dtype=np.int64)
    polarity = read_hex(path("polarity.hex")) if os.path.exists(path("polarity.hex")) else None
    return Case(
        width=width,
        height=height,
        config=list(zip(config[0::2], config[1::2])),
        dl_writes=list(zip(dl_values[0::2], dl_values[1::2])),
        palette=palette if palette else [0] * PAL_ENTRIES,
        frames=pixels.reshape(frame_count, height, width),
        faults=read_hex(path("errors.hex")),
        vblank=read_hex(path("vblank.hex")),
        history=history.reshape(height, width),
        hblank=hblank,
        polarity=polarity,
    )


def check_case(directory):
    """Rerun the model on a case's inputs and compare every expect file."""
    case = load_case(directory)
    result = run_sequence(case)
    expected = {
        "expect_spatial.hex": np.concatenate([a.ravel() for a in result.spatial]),
        "expect_store.hex":   np.concatenate([a.ravel() for a in result.store]),
        "expect_out.hex":     np.concatenate([(l << 24 | c).ravel() for l, c in zip(result.luma, result.rgb)]),
        "expect_regs.hex":    np.array(result.dl_count + [result.status]),
    }
    mismatches = []
    for name, values in expected.items():
        stored = read_hex(os.path.join(directory, name))
        if stored != [int(value) for value in values]:
            mismatches.append(name)
    return mismatches


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def _check(failures, name, actual, expected):
    if actual != expected:
        failures.append("%s: got %r, expected %r" % (name, actual, expected))


def selftest_ecc(failures):
    for row, mask in enumerate(ROW_MASKS):
        _check(failures, "row %d weight" % row, bin(mask).count("1"), 15)
    _check(failures, "row masks", ROW_MASKS,
           (0x1F12CB7, 0x2F2555B, 0x3749A6D, 0x3B8E38E, 0x3DF03F0, 0x3EFFC00))
    _check(failures, "columns distinct", len(set(DATA_COLUMNS)), DATA_BITS)
    _check(failures, "odd syndromes covered",
           sorted(COLUMN_TO_BIT), [s for s in range(64) if parity(s)])

    # Hand-worked words
    _check(failures, "encode 0", hsiao_encode(0), 0xFC000000)
    _check(failures, "encode 1", hsiao_encode(1), 0xE0000001)
    _check(failures, "decode bit 0", hsiao_decode(0xE0000000), (ECC_CORRECTED, 1, 0))
    _check(failures, "decode check bit 5", hsiao_decode(0x7C000000), (ECC_CORRECTED, 0, 31))
    _check(failures, "all-zero word", hsiao_decode(0)[0], ECC_UNCORRECTABLE)
    _check(failures, "all-ones word", hsiao_decode(0xFFFFFFFF)[0], ECC_UNCORRECTABLE)

    # Every single and double error of a few words
    for data in (0x0000000, 0x3FFFFFF, 0x2A5A5A5, 0x15C3D2E, defect_entry(1023, 767, 0x3F)):
        word = hsiao_encode(data)
        _check(failures, "good %07X" % data, hsiao_decode(word), (ECC_GOOD, data, None))
        for first in range(32):
            outcome = hsiao_decode(word ^ 1 << first)
            _check(failures, "single %d of %07X" % (first, data), outcome, (ECC_CORRECTED, data, first))
            for second in range(first + 1, 32):
                outcome = hsiao_decode(word ^ 1 << first ^ 1 << second)[0]
                if outcome != ECC_UNCORRECTABLE:
                    failures.append("double %d,%d of %07X not flagged" % (first, second, data))


def selftest_defect(failures):
    window = np.array([[10, 20, 30],
                       [40, 99, 60],
                       [70, 80, 91]])
    centre = 1 * LINE_STRIDE + 1
    expected = {0x00: 50, 0x10: 50, 0x21: 52, 0x3E: 47, 0x2F: 51, 0x3F: 50, 0x0F: 99}
    for pattern, value in expected.items():
        result = defect_frame(window, {centre: pattern})
        _check(failures, "defect pattern %02X" % pattern, int(result[1, 1]), value)

    # Corner pixel: clamped left and up repeat the pixel itself
    result = defect_frame(window, {0: 0x00})
    _check(failures, "defect corner", int(result[0, 0]), 20)

    # Decode, skip and order rules
    words = [hsiao_encode(defect_entry(5, 0, 0)),
             hsiao_encode(defect_entry(5, 0, 1)),
             hsiao_encode(defect_entry(2, 0, 1)),
             hsiao_encode(defect_entry(7, 0, 2)) ^ 1 << 3,
             0,
             hsiao_encode(defect_entry(9, 0, 3)) ^ 0x3,
             hsiao_encode(defect_entry(40, 1, 0))]
    listing = process_defect_list(words, len(words))
    _check(failures, "list defects", listing.defects, {5: 0, 7: 2, 1064: 0})
    _check(failures, "list counts", (listing.corrected, listing.uncorrectable, listing.order), (1, 2, 2))
    _check(failures, "DL_COUNT word", listing.count_word(), 2 << 22 | 2 << 11 | 1)


def selftest_spatial(failures):
    window = np.array([[100, 104,  200],
                       [ 96, 100,  300],
                       [100, 108, 1000]])
    result, _ = spatial_frame(window, 0x00112468, 2, size=3)
    _check(failures, "spatial 3x3 centre", int(result[1, 1]), 101)
    result, zero = spatial_frame(window, 0, 0, size=5)
    _check(failures, "spatial zero weights", result.tolist(), window.tolist())
    _check(failures, "spatial zero count", zero, 9)
    flat = np.full((3, 3), PIXEL_MAX)
    result, _ = spatial_frame(flat, 0xFFFFFFFF, 0, size=5)
    _check(failures, "spatial full scale", result.tolist(), flat.tolist())


def spatial_pixel(frame, x, y, weight, shift, size):
    height, width = len(frame), len(frame[0])
    radius = size // 2
    weights = fields4(weight)
    centre = frame[y][x]
    products = weights[0] * centre
    total = weights[0]
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            if dx or dy:
                value = frame[clamp(y + dy, 0, height - 1)][clamp(x + dx, 0, width - 1)]
                chosen = weights[min(abs(value - centre) >> shift, 7)]
                products += chosen * value
                total += chosen
    return centre if total == 0 else (products + total // 2) // total


def selftest_vector(failures):
    # Vector code against plain scalar loops on a random frame
    import random
    generator = random.Random(1)
    frame = [[generator.choice((0, PIXEL_MAX, generator.randint(0, PIXEL_MAX), 5000 + generator.randint(0, 300)))
              for _ in range(16)] for _ in range(8)]
    array = np.array(frame)
    for size in (3, 5):
        for weight, shift in ((0x12345678, 3), (0x0FEDCBA0, 7), (0xF0000000, 0)):
            result, _ = spatial_frame(array, weight, shift, size)
            scalar = [[spatial_pixel(frame, x, y, weight, shift, size) for x in range(16)] for y in range(8)]
            _check(failures, "spatial vector %d %08X" % (size, weight), result.tolist(), scalar)

    history = [[generator.randint(0, 0xFFFF) for _ in range(16)] for _ in range(8)]
    alpha = 0x9E3779B9
    store, _ = temporal_frame(array, np.array(history), True, alpha, 5)
    scalar = []
    for row, past in zip(frame, history):
        line = []
        for pixel, word in zip(row, past):
            difference = 4 * pixel - word
            gain = fields4(alpha)[min(abs(difference) >> 5, 7)] + 1
            line.append(word + (gain * difference + 8) // 16)
        scalar.append(line)
    _check(failures, "temporal vector", store.tolist(), scalar)


def selftest_temporal(failures):
    pixels = np.array([[1000, 500]])
    history = np.array([[3000, 2010]])
    store, out = temporal_frame(pixels, history, True, 0x30000005, 4)
    _check(failures, "temporal store", store.tolist(), [[3250, 2006]])
    _check(failures, "temporal out", out.tolist(), [[812, 501]])
    store, _ = temporal_frame(pixels, history, True, 0xFFFFFFFF, 4)
    _check(failures, "temporal k = 16", store.tolist(), [[4000, 2000]])
    store, _ = temporal_frame(pixels, history, False, 0, 0)
    _check(failures, "temporal unfiltered", store.tolist(), [[4000, 2000]])


def selftest_histogram(failures):
    pixels = np.array([0, 5, 15, 2 * 16 + 3] + [1023 * 16 + 1] * 5)
    counts = histogram_counts(pixels)
    _check(failures, "counts", (int(counts[0]), int(counts[2]), int(counts[1023]), int(counts.sum())), (3, 1, 5, 9))
    table = build_table(counts, 4)
    _check(failures, "table head", table[:4], [0, 95, 95, 127])
    _check(failures, "table tail", table[1022:], [127, 127, 255])
    _check(failures, "tone word 2", tone_words(table)[2], 127 << 8 | 95)
    luma = tonemap_frame(np.array([4, 1023 * 16 + 8]), table)
    _check(failures, "tone map", luma.tolist(), [24, 191])
    _check(failures, "empty build", build_table(np.zeros(BINS, dtype=np.int64), 20), None)
    _check(failures, "zero plateau", build_table(counts, 0), None)

    # Linear luma in closed form
    every = np.arange(PIXEL_MAX + 1)
    linear = tonemap_frame(every, linear_table())
    closed = np.minimum((every + 8) >> 6, 255)
    _check(failures, "linear luma", bool((linear == closed).all()), True)


def selftest_palette(failures):
    palette = [index * 0x010101 for index in range(PAL_ENTRIES)]
    palette[7] = 0x123456
    rgb = palette_frame(np.array([[0, 7], [255, 128]]), palette)
    _check(failures, "palette", rgb.tolist(), [[0, 0x123456], [0xFFFFFF, 0x808080]])
    black = polarity_frame(np.array([[0, 7], [255, 128]]), 1)
    _check(failures, "black-hot luma", black.tolist(), [[255, 248], [0, 127]])
    _check(failures, "black-hot palette", palette_frame(black, palette)[0].tolist(), [0xFFFFFF, 0xF8F8F8])
    _check(failures, "white-hot luma", polarity_frame(np.array([3, 250]), 0).tolist(), [3, 250])


def selftest_sensor(failures):
    nominal = np.arange(1, 1 + 4 * 6).reshape(4, 6)
    frame, events, errored = sensor_frame(nominal, fault_word(FAULT_SHORT_LINE, 1, 2))
    _check(failures, "short line",
           (frame.tolist(), events, errored),
           ([[1, 2, 3, 4, 5, 6], [7, 8, 9, 0, 0, 0], [0] * 6, [0] * 6], 1 << LINE_SHORT, True))
    frame, events, errored = sensor_frame(nominal, fault_word(FAULT_LONG_LINE, 2, 3))
    _check(failures, "long line", (frame[2:].tolist(), events, errored),
           ([[13, 14, 15, 16, 17, 18], [0] * 6], 1 << LINE_LONG, True))
    frame, events, errored = sensor_frame(nominal, fault_word(FAULT_EARLY_START, 3, 0))
    _check(failures, "missing last row", (frame[3].tolist(), int(frame[2, 5]), events, errored),
           ([0] * 6, 18, 1 << SOF_EARLY, True))
    frame, events, errored = sensor_frame(nominal, fault_word(FAULT_EXTRA_ROWS, 0, 2))
    _check(failures, "extra rows", (frame.tolist(), events, errored), (nominal.tolist(), 1 << ROW_EXTRA, False))
    _check(failures, "late after 300", frame_is_late(300, 32, 16, 0), True)
    _check(failures, "not late after minimum", frame_is_late(0, 32, 16, 0), False)


def selftest_sequence(failures):
    # Two frames of one flat value: frame 1 uses the table built from frame 0
    width, height = 16, 8
    frames = np.full((2, height, width), 8000, dtype=np.int64)
    case = Case(width=width, height=height,
                config=[(REG_FRAME, frame_word(width, height)), (REG_PLATEAU, 20)],
                dl_writes=[], palette=list(range(PAL_ENTRIES)),
                frames=frames, faults=[0, 0], vblank=[0, 0],
                history=np.zeros((height, width), dtype=np.int64))
    result = run_sequence(case)
    _check(failures, "sequence linear frame 0", int(result.luma[0][0, 0]), (8000 + 8) >> 6)
    _check(failures, "sequence built frame 1", int(result.luma[1][0, 0]), 0)
    _check(failures, "sequence filtering", result.filtered, [False, True])
    case.polarity = [1, 0]
    result = run_sequence(case)
    _check(failures, "sequence black-hot frame 0", int(result.luma[0][0, 0]), 255 - ((8000 + 8) >> 6))
    _check(failures, "sequence white-hot frame 1", int(result.luma[1][0, 0]), 0)


def selftest():
    failures = []
    for check in (selftest_ecc, selftest_defect, selftest_spatial, selftest_vector, selftest_temporal,
                  selftest_histogram, selftest_palette, selftest_sensor, selftest_sequence):
        try:
            check(failures)
        except ModelError as error:
            failures.append("%s: %s" % (check.__name__, error))
    return failures


def main():
    parser = argparse.ArgumentParser(description="KUBAN-ISP reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--check", metavar="DIR", nargs="*", default=[],
                        help="rerun the model on case directories and compare")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.check:
        parser.error("nothing to do")

    status = 0
    if arguments.selftest:
        failures = selftest()
        for failure in failures:
            print("FAIL", failure)
        print("selftest: %d failures" % len(failures))
        status |= bool(failures)
    for directory in arguments.check:
        mismatches = check_case(directory)
        print("%s: %s" % (directory, ", ".join(mismatches) if mismatches else "match"))
        status |= bool(mismatches)
    return status


if __name__ == "__main__":
    sys.exit(main())
