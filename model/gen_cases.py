#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py    Test case writer for tests/cases
# ---------------------------------------------------------------------------

import math
import os
import random
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kuban_isp_model as model  # noqa: E402

GENERATOR  = "model/gen_cases.py"
ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(ROOT, "tests", "cases")
SIZE_LIMIT = 8 * 1024 * 1024


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------

def scene(rng, width, height, frames, noise=40.0, hot_spot=True):
    """Smooth thermal scene with drifting warm blobs and sensor noise."""
    base = rng.uniform(3000, 6000)
    slope_x = rng.uniform(-1500, 1500) / width
    slope_y = rng.uniform(-1500, 1500) / height
    blobs = []
    for _ in range(3):
        blobs.append((rng.uniform(0, width), rng.uniform(0, height),
                      rng.uniform(2, max(3, width / 6)), rng.uniform(-2500, 4000),
                      rng.uniform(-1.5, 1.5), rng.uniform(-0.7, 0.7)))
    if hot_spot:
        # Saturates at full scale to exercise the top of every range
        blobs.append((rng.uniform(width / 4, 3 * width / 4), rng.uniform(0, height),
                      2.5, 16000.0, 0.8, 0.3))

    result = np.zeros((frames, height, width), dtype=np.int64)
    for index in range(frames):
        for y in range(height):
            for x in range(width):
                value = base + slope_x * x + slope_y * y + rng.gauss(0, noise)
                for cx, cy, radius, amplitude, vx, vy in blobs:
                    dx = x - cx - vx * index
                    dy = y - cy - vy * index
                    value += amplitude * math.exp(-(dx * dx + dy * dy) / (2 * radius * radius))
                result[index, y, x] = min(max(int(round(value)), 0), model.PIXEL_MAX)
    return result


def history_from(rng, frame):
    words = frame.astype(np.int64) * 4
    for y in range(frame.shape[0]):
        for x in range(frame.shape[1]):
            words[y, x] = min(max(words[y, x] + rng.randint(-200, 200), 0), 0xFFFF)
    return words


def random_history(rng, width, height):
    words = [rng.randint(0, 0xFFFF) for _ in range(width * height)]
    words[0] = 0
    words[-1] = 0xFFFF
    return np.array(words, dtype=np.int64).reshape(height, width)


def random_palette(rng):
    return [rng.randint(0, 0xFFFFFF) for _ in range(model.PAL_ENTRIES)]


def gray_palette():
    return [index * 0x010101 for index in range(model.PAL_ENTRIES)]


def random_fields(rng, low, high):
    word = 0
    for index in range(8):
        word |= rng.randint(low, high) << 4 * index
    return word


# ---------------------------------------------------------------------------
# Defect lists
# ---------------------------------------------------------------------------

class DefectPlan:
    """Defect pixels of a case, their patterns and the DL words written."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.bad = set()
        self.entries = []
        self.stuck = {}

    def inside(self, x, y):
        return 0 <= x < self.width and 0 <= y < self.height

    def mark(self, positions, stuck=True, rng=None):
        for x, y in positions:
            self.bad.add((x, y))
            if stuck and self.inside(x, y):
                self.stuck[(x, y)] = rng.choice((0, model.PIXEL_MAX, rng.randint(0, model.PIXEL_MAX)))

    def isolated(self, x, y):
        return all((x + dx, y + dy) not in self.bad for dx in (-1, 0, 1) for dy in (-1, 0, 1))

    def clamped(self, x, y, dx, dy):
        return (model.clamp(x + dx, 0, self.width - 1), model.clamp(y + dy, 0, self.height - 1))

    def usable(self, x, y, dx, dy):
        neighbour = self.clamped(x, y, dx, dy)
        return neighbour != (x, y) and neighbour not in self.bad

    def pattern(self, rng, x, y, extra_bad=0.0):
        value = 0
        for bit, dx, dy in model.ORTHOGONAL:
            if not self.usable(x, y, dx, dy) or rng.random() < extra_bad:
                value |= bit
        modes = [mode for mode, offsets in model.DIAGONALS.items()
                 if all(self.usable(x, y, dx, dy) for dx, dy in offsets)]
        return value | rng.choice(modes) << 4

    def check_pattern(self, x, y, pattern):
        for dx, dy in model.good_neighbours(pattern):
            require(self.usable(x, y, dx, dy),
                    "defect (%d, %d) pattern %02X uses a bad or clamped-self neighbour" % (x, y, pattern))

    def add(self, x, y, pattern, flips=(), expect="good"):
        word = model.defect_entry(x, y, pattern)
        self.entries.append({"x": x, "y": y, "pattern": pattern, "data": word,
                             "flips": tuple(flips), "expect": expect})

    def add_raw(self, word, expect):
        self.entries.append({"x": None, "y": None, "pattern": None, "data": word & model.DATA_MASK,
                             "flips": (), "expect": expect, "raw": word})

    def writes(self):
        """(raw flag, word) pairs: clean entries go through the block's encoder."""
        pairs = []
        for entry in self.entries:
            if "raw" in entry:
                pairs.append((1, entry["raw"]))
            elif entry["flips"]:
                word = model.hsiao_encode(entry["data"])
                for bit in entry["flips"]:
                    word ^= 1 << bit
                pairs.append((1, word))
            else:
                pairs.append((0, entry["data"]))
        return pairs


def row_cycles(width, first, second):
    (y1, x1), (y2, x2) = divmod(first, model.LINE_STRIDE), divmod(second, model.LINE_STRIDE)
    return (y2 - y1) * (width + model.HBLANK_MIN) + (x2 - x1)


def check_defect_plan(plan, count):
    """Raise where the model's reading of the list differs from the plan."""
    writes = plan.writes()
    stored = [model.dl_stored_word(raw, word) for raw, word in writes]
    listing = model.process_defect_list(stored, count)
    for entry, outcome in zip(plan.entries, listing.outcomes):
        require(outcome == entry["expect"],
                "entry %07X: planned %s, decoded %s" % (entry["data"], entry["expect"], outcome))
    for entry in plan.entries[:count]:
        if entry["expect"] in ("good", "corrected") and plan.inside(entry["x"], entry["y"]):
            plan.check_pattern(entry["x"], entry["y"], entry["pattern"])

    # Skipped entries need a row period before the next defect is due
    previous = None
    skipped = 0
    below_row = 0
    for entry, outcome in zip(plan.entries[:count], listing.outcomes):
        if outcome in ("uncorrectable", "order"):
            skipped += 1
            continue
        address = entry["y"] * model.LINE_STRIDE + entry["x"]
        if skipped and previous is not None and entry["y"] < plan.height:
            require(row_cycles(plan.width, previous, address) >= plan.width + model.HBLANK_MIN,
                    "skipped entries too close before %07X" % address)
        require(skipped <= 8, "more than eight skipped entries in a row")
        below_row = below_row + 1 if entry["x"] >= plan.width else 0
        require(below_row <= 2, "more than two entries beyond the row end in a row")
        previous = address
        skipped = 0
    return listing


def apply_stuck(frames, plan):
    result = frames.copy()
    for (x, y), value in plan.stuck.items():
        result[:, y, x] = value
    return result


def random_defects(rng, plan, number, rows=None, extra_bad=0.25):
    placed = []
    rows = rows if rows is not None else range(plan.height)
    candidates = [(x, y) for y in rows for x in range(plan.width)]
    rng.shuffle(candidates)
    for x, y in candidates:
        if len(placed) == number:
            break
        if plan.isolated(x, y):
            plan.mark([(x, y)], rng=rng)
            placed.append((x, y))
    require(len(placed) == number, "no room for %d isolated defects" % number)
    return [(x, y, plan.pattern(rng, x, y, extra_bad)) for x, y in placed]


def structured_defects(rng, plan, groups):
    """Mark every group first so that patterns see all their bad neighbours."""
    for group in groups:
        plan.mark(group, rng=rng)
    return [(x, y, plan.pattern(rng, x, y)) for group in groups for x, y in group]


def sorted_entries(defects):
    return sorted(defects, key=lambda item: item[1] * model.LINE_STRIDE + item[0])


# ---------------------------------------------------------------------------
# Case assembly
# ---------------------------------------------------------------------------

def base_config(width, height, dl_size, weight, sp_shift, alpha, tf_shift, plateau):
    return [
        (model.REG_FRAME,     model.frame_word(width, height)),
        (model.REG_DL_SIZE,   dl_size),
        (model.REG_SP_WEIGHT, weight),
        (model.REG_SP_SHIFT,  sp_shift),
        (model.REG_TF_ALPHA,  alpha),
        (model.REG_TF_SHIFT,  tf_shift),
        (model.REG_PLATEAU,   plateau),
    ]


def feature_case(seed, width, height, frames, defects, extra_entries=0, noise=40.0):
    """Case with every unit active, as the workload, reset and size cases use."""
    rng = random.Random(seed)
    plan = DefectPlan(width, height)
    listed = sorted_entries(defects(rng, plan))
    for x, y, pattern in listed:
        plan.add(x, y, pattern)

    # Entries past DL_SIZE point at stuck pixels, which must stay unreplaced
    spare = random_defects(rng, plan, extra_entries)
    for x, y, pattern in sorted_entries(spare):
        plan.add(x, y, pattern)

    pixels = apply_stuck(scene(rng, width, height, frames, noise), plan)
    config = base_config(width, height, len(listed), random_fields(rng, 1, 15), 6,
                         random_fields(rng, 0, 14), 4, 40)
    return model.Case(width=width, height=height, config=config, dl_writes=plan.writes(),
                      palette=random_palette(rng), frames=pixels, faults=[0] * frames,
                      vblank=[0] * frames, history=history_from(rng, pixels[0])), plan, len(listed)


def workload_case():
    def defects(rng, plan):
        structured = structured_defects(rng, plan, [
            [(20, 5), (21, 5), (22, 5)],
            [(63, 10), (0, 11)],
            [(63, 31)],
        ])
        return structured + random_defects(rng, plan, 6)
    case, plan, count = feature_case(101, 64, 32, 4, defects)
    return case, plan, count


def reset_case():
    def defects(rng, plan):
        structured = structured_defects(rng, plan, [
            [(9, 3), (10, 3), (11, 3)],
            [(31, 7), (0, 8)],
            [(0, 0)],
        ])
        return structured + random_defects(rng, plan, 3)
    return feature_case(202, 32, 16, 3, defects)


def size_min_case():
    def defects(rng, plan):
        structured = structured_defects(rng, plan, [
            [(0, 0)],
            [(15, 3), (0, 4)],
            [(6, 6), (7, 6), (8, 6)],
            [(15, 7)],
        ])
        return structured + random_defects(rng, plan, 1)
    return feature_case(303, 16, 8, 3, defects, extra_entries=2)


def size_max_case():
    def defects(rng, plan):
        structured = structured_defects(rng, plan, [
            [(1023, 0)],
            [(511, 2), (512, 2), (513, 2)],
            [(1023, 4), (0, 5)],
            [(0, 7)],
            [(1023, 7)],
        ])
        return structured + random_defects(rng, plan, 12)
    return feature_case(404, 1024, 8, 2, defects)


def polarity_case():
    def defects(rng, plan):
        return random_defects(rng, plan, 4)
    case, plan, count = feature_case(505, 32, 16, 5, defects)
    case.polarity = [0, 1, 1, 0, 1]
    case.vblank[2] = 220
    return case, plan, count


def stream_case():
    rng = random.Random(505)
    width, height, frames = 64, 16, 4
    pixels = scene(rng, width, height, frames, noise=60.0)

    # Unlisted spikes with weight fields 0 and 7 cleared give T = 0 there only
    spikes = [(0, 0)] + [(rng.randint(2, width - 3), rng.randint(2, height - 3)) for _ in range(6)]
    for number, (x, y) in enumerate(spikes):
        pixels[:, y, x] = model.PIXEL_MAX if number % 2 == 0 else 0
    weight = random_fields(rng, 1, 15) & 0x0FFFFFF0

    config = base_config(width, height, 0, weight, 5, random_fields(rng, 0, 14), 3, 30)
    case = model.Case(width=width, height=height, config=config, dl_writes=[],
                      palette=random_palette(rng), frames=pixels, faults=[0] * frames,
                      vblank=[0] * frames, history=random_history(rng, width, height))
    return case, DefectPlan(width, height), 0


def histogram_frames(rng, width, height, frames):
    size = width * height
    sequences = []

    # One bin, low bits varied
    sequences.append([300 * 16 + rng.randint(0, 15) for _ in range(size)])

    # Two bins alternating
    sequences.append([(100 if index % 2 == 0 else 700) * 16 + rng.randint(0, 15) for index in range(size)])

    # A, B, A triples from a small pool of bins
    pool = [5, 60, 61, 512, 900, 1023]
    values = []
    while len(values) < size:
        first, second = rng.sample(pool, 2)
        values.extend(bin_index * 16 + rng.randint(0, 15) for bin_index in (first, second, first))
    sequences.append(values[:size])

    # Random over 40 bins (below the plateau) and over 10 bins with the extremes
    spread = rng.sample(range(1024), 40)
    sequences.append([rng.choice(spread) * 16 + rng.randint(0, 15) for _ in range(size)])
    while len(sequences) < frames:
        narrow = [0, 1023] + rng.sample(range(1, 1023), 8)
        sequence = [rng.choice(narrow) * 16 + rng.randint(0, 15) for _ in range(size)]
        sequence[0] = 0
        sequence[-1] = model.PIXEL_MAX
        sequences.append(sequence)
    return np.array(sequences[:frames], dtype=np.int64).reshape(frames, height, width)


def hist_case(seed, frames, vblank):
    rng = random.Random(seed)
    width, height = 32, 16
    pixels = histogram_frames(rng, width, height, frames)
    config = base_config(width, height, 0, 0, 0, 0xFFFFFFFF, 0, 20)
    case = model.Case(width=width, height=height, config=config, dl_writes=[],
                      palette=gray_palette(), frames=pixels, faults=[0] * frames,
                      vblank=vblank, history=random_history(rng, width, height))
    return case, DefectPlan(width, height), 0


def frame_err_case():
    rng = random.Random(606)
    width, height, frames = 32, 16, 8
    plan = DefectPlan(width, height)
    for x, y, pattern in sorted_entries(random_defects(rng, plan, 4)):
        plan.add(x, y, pattern)
    pixels = apply_stuck(scene(rng, width, height, frames), plan)
    faults = [
        0,
        model.fault_word(model.FAULT_SHORT_LINE, 6, 9),
        0,
        model.fault_word(model.FAULT_LONG_LINE, 4, 5),
        0,
        model.fault_word(model.FAULT_EARLY_START, height - 1, 0),
        model.fault_word(model.FAULT_EXTRA_ROWS, 0, 2),
        model.fault_word(model.FAULT_START_FLUSH),
    ]

    # Completed frames end later than the bench's last pixel, so they get a long blanking
    vblank = [12000 if model.completion_cycles(fault, width, height) else 0 for fault in faults]
    config = base_config(width, height, len(plan.entries), random_fields(rng, 1, 15), 6,
                         random_fields(rng, 0, 14), 4, 25)
    case = model.Case(width=width, height=height, config=config, dl_writes=plan.writes(),
                      palette=random_palette(rng), frames=pixels, faults=faults,
                      vblank=vblank, history=history_from(rng, pixels[0]))
    return case, plan, len(plan.entries)


def ecc_case():
    rng = random.Random(707)
    width, height, frames = 32, 16, 3
    plan = DefectPlan(width, height)

    # Defects in the frame
    groups = [
        [(0, 0), (1, 0), (1, 1)],
        [(10, 2), (11, 2), (12, 2)],
        [(20, 4), (21, 4), (22, 4), (23, 4)],
        [(31, 6), (0, 7)],
    ]
    used = structured_defects(rng, plan, groups)
    plan.mark([(3, 12)], stuck=False)
    used.append((3, 12, 0x0F))
    used += random_defects(rng, plan, 22, rows=range(9, 16))

    # Entries without effect: beyond the row end and beyond the last row
    used += [(36, 8, 0x00), (40, 8, 0x13), (3, 16, 0x00), (7, 20, 0x21)]
    used = sorted_entries(used)

    # Single errors in all 32 positions, spread over the used entries
    flips = {}
    for bit, index in enumerate(rng.sample(range(len(used)), 32)):
        flips[index] = bit

    # Targets of skipped entries are stuck pixels that must stay unreplaced
    targets = [(16, 3), (5, 5), (27, 5)]
    plan.mark(targets, rng=rng)

    doubles = [(0, 1), (2, 19), (5, 25), (25, 26), (13, 30), (26, 31), (7, 28), (30, 31)]
    skipped_before = {
        0: [("raw", 0x00000000), ("raw", 0xFFFFFFFF)],
        3: [("double", (16, 3)), ("order_equal", None), ("order_lower", None)],
        6: [("double", (5, 5)), ("double", (27, 5))],
        10: [("order_equal", None), ("double", (24, 5))],
        "end_frame": [("double", (14, 13)), ("order_lower", None)],
        "end": [("double", (2, 2)), ("order_equal", None), ("double", (8, 9))],
    }
    first_beyond = next(index for index, item in enumerate(used) if item[1] >= height)

    double_index = 0
    last_used = None

    def add_skipped(items):
        nonlocal double_index
        for kind, value in items:
            if kind == "raw":
                plan.add_raw(value, "uncorrectable")
            elif kind == "double":
                x, y = value
                plan.add(x, y, 0x00, doubles[double_index], "uncorrectable")
                double_index += 1
            elif kind == "order_equal":
                x, y, pattern = last_used
                plan.add(x, y, pattern ^ 0x30, (), "order")
            else:
                x, y, _ = used[0]
                plan.add(x, y, 0x00, (), "order")

    for index, (x, y, pattern) in enumerate(used):
        if index == first_beyond:
            add_skipped(skipped_before["end_frame"])
        add_skipped(skipped_before.get(index, []))
        flip = (flips[index],) if index in flips else ()
        plan.add(x, y, pattern, flip, "corrected" if flip else "good")
        last_used = (x, y, pattern)
    add_skipped(skipped_before["end"])

    pixels = apply_stuck(scene(rng, width, height, frames), plan)
    config = base_config(width, height, len(plan.entries), 0, 0, random_fields(rng, 0, 14), 4, 30)
    case = model.Case(width=width, height=height, config=config, dl_writes=plan.writes(),
                      palette=random_palette(rng), frames=pixels, faults=[0] * frames,
                      vblank=[0] * frames, history=history_from(rng, pixels[0]))
    return case, plan, len(plan.entries)


# ---------------------------------------------------------------------------
# Case checks
# ---------------------------------------------------------------------------

def addresses(plan, count):
    return {(entry["x"], entry["y"]) for entry in plan.entries[:count] if entry["expect"] != "uncorrectable"}


def check_features(name, case, plan, count, result):
    width, height = case.width, case.height
    listing = result.defect_list
    frames = len(case.frames)

    for frame in result.spatial:
        require(int(frame.min()) >= 0 and int(frame.max()) <= model.PIXEL_MAX, "spatial width")
    for words in result.store:
        require(int(words.max()) <= 0xFFFF, "store width")
    for rgb in result.rgb:
        require(int(rgb.max()) <= 0xFFFFFF, "rgb width")
    require(result.filtered[0] is False, "frame 0 must be unfiltered")

    if name in ("workload", "reset", "size_min", "size_max"):
        listed = addresses(plan, count)
        runs = [(x, y) for x, y in listed if (x + 1, y) in listed and (x + 2, y) in listed]
        require(runs, "%s: no run of three" % name)
        require(any((width - 1, y) in listed and (0, y + 1) in listed for y in range(height)),
                "%s: no row end followed by a row start" % name)
        require(any(corner in listed for corner in
                    ((0, 0), (width - 1, 0), (0, height - 1), (width - 1, height - 1))),
                "%s: no corner defect" % name)
        weights = model.fields4(dict(case.config)[model.REG_SP_WEIGHT])
        require(all(weights), "%s: weights must be nonzero" % name)
        require(result.filtered[1:] == [True] * (frames - 1), "%s: filtering" % name)
        require(all(result.table_built[1:]), "%s: tables" % name)

    if name == "polarity":
        polarity = case.polarity
        require(polarity[0] == 0, "polarity frame 0 follows the reset value")
        require(any(a == b == 1 for a, b in zip(polarity, polarity[1:])), "polarity needs a frame held at 1")
        require(any(a != b for a, b in zip(polarity, polarity[1:])), "polarity must toggle")
        require(result.late == [False, False, False, True, False], "polarity frame 3 is late")

    if name == "size_min":
        require(len(plan.entries) > count, "size_min needs entries past DL_SIZE")

    if name in ("hist", "late"):
        counts = [model.histogram_counts(frame) for frame in result.spatial]
        require(np.count_nonzero(counts[0]) == 1, "hist frame 0 is one bin")
        bins = result.spatial[1].ravel() >> 4
        require(np.count_nonzero(counts[1]) == 2 and all(bins[0::2] == bins[0]) and all(bins[1::2] == bins[1]),
                "hist frame 1 alternates two bins")
        triples = (result.spatial[2].ravel() >> 4)[:(width * height) // 3 * 3].reshape(-1, 3)
        require(all(triples[:, 0] == triples[:, 2]) and all(triples[:, 0] != triples[:, 1]),
                "hist frame 2 is A, B, A")
        for index in range(frames):
            require(bool((result.spatial[index] == case.frames[index]).all()), "hist input must pass unchanged")
        require(any(int(c.max()) > 20 for c in counts) and any(0 < int(c[c > 0].min()) < 20 for c in counts),
                "hist must clip some bins and not others")

    if name == "hist":
        require(result.late == [False] * frames and all(result.table_built[1:]), "hist timing")

    if name == "late":
        require(result.late == [False, True, True, True, False, False], "late frames")
        require(result.table_built == [False, False, False, False, False, True], "late tables")
        require(result.status >> model.HIST_LATE & 1, "late must set HIST_LATE")

    if name == "stream":
        alpha = model.fields4(dict(case.config)[model.REG_TF_ALPHA])
        require(max(alpha) < 15, "stream alpha below 15")
        require(result.filtered == [False, True, True, True], "stream filtering")
        require(0 < result.zero_weight_pixels < case.frames.size, "stream needs some pixels with T = 0")

    if name == "frame_err":
        require(result.filtered == [False, True, False, True, False, True, False, True], "frame_err filtering")
        require(result.status & 0x1F == 0x1F, "frame_err must set every sensor bit")

    if name == "ecc":
        flipped = sorted(bit for entry in plan.entries[:count] if entry["expect"] == "corrected"
                         for bit in entry["flips"])
        require(flipped == list(range(32)), "ecc needs a single error in every bit position")
        require(listing.corrected == 32 and listing.uncorrectable >= 8 and listing.order >= 4, "ecc counts")
        require(any(entry["x"] is not None and entry["x"] >= width for entry in plan.entries), "ecc row end entries")
        require(any(entry["y"] is not None and entry["y"] >= height for entry in plan.entries), "ecc beyond frame")
        listed = addresses(plan, count)
        require(any(all((x + step, y) in listed for step in range(4)) for x, y in listed), "ecc run of four")
        require(any(pattern & 0x3F == 0x0F for pattern in listing.defects.values()), "ecc pattern with n = 0")
        for (x, y), value in plan.stuck.items():
            if (x, y) not in listed:
                for frame in result.spatial:
                    require(int(frame[y, x]) == value, "ecc skipped target (%d, %d) was replaced" % (x, y))


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_hex(directory, name, values, digits, description):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("// %s: %s\n" % (GENERATOR, description))
        for value in values:
            handle.write("%0*x\n" % (digits, int(value)))


def write_case(name, case, plan, result):
    directory = os.path.join(CASES, name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    frames = len(case.frames)

    meta = [case.width, case.height, frames, len(case.config), len(case.dl_writes),
            len(case.palette), case.hblank, 0]
    write_hex(directory, "meta.hex", meta, 8, "%s W H F NCFG NDL NPAL HBLANK 0" % name)
    write_hex(directory, "vblank.hex", case.vblank, 8, "%s vertical blanking after each frame" % name)
    write_hex(directory, "config.hex", [v for pair in case.config for v in pair], 8,
              "%s register writes, address then data" % name)
    if case.dl_writes:
        write_hex(directory, "dl.hex", [v for pair in case.dl_writes for v in pair], 8,
                  "%s DL writes, raw flag then word" % name)
        write_hex(directory, "dl_stored.hex", [model.dl_stored_word(raw, word) for raw, word in case.dl_writes],
                  8, "%s DL words as stored" % name)
    write_hex(directory, "pal.hex", case.palette, 6, "%s palette entries" % name)
    write_hex(directory, "frames.hex", case.frames.ravel(), 4, "%s nominal input pixels" % name)
    write_hex(directory, "errors.hex", case.faults, 8, "%s sensor fault of each frame" % name)
    write_hex(directory, "history.hex", case.history.ravel(), 4, "%s fetch words of frame 0" % name)
    if case.polarity is not None:
        write_hex(directory, "polarity.hex", case.polarity, 1, "%s CTRL.POLARITY of each frame" % name)
    write_hex(directory, "expect_spatial.hex", np.concatenate([a.ravel() for a in result.spatial]), 4,
              "%s spatial filter output" % name)
    write_hex(directory, "expect_store.hex", np.concatenate([a.ravel() for a in result.store]), 4,
              "%s store words" % name)
    write_hex(directory, "expect_out.hex",
              np.concatenate([(luma << 24 | rgb).ravel() for luma, rgb in zip(result.luma, result.rgb)]), 8,
              "%s out_luma and out_rgb" % name)
    write_hex(directory, "expect_regs.hex", result.dl_count + [result.status], 8,
              "%s DL_COUNT after each frame, then STATUS" % name)

    mismatches = model.check_case(directory)
    require(not mismatches, "%s: read-back differs in %s" % (name, ", ".join(mismatches)))
    return sum(os.path.getsize(os.path.join(directory, item)) for item in os.listdir(directory))


CASE_LIST = [
    ("workload",  workload_case),
    ("reset",     reset_case),
    ("hist",      lambda: hist_case(808, 5, [0] * 5)),
    ("late",      lambda: hist_case(909, 6, [300, 300, 300, 12000, 0, 0])),
    ("stream",    stream_case),
    ("polarity",  polarity_case),
    ("frame_err", frame_err_case),
    ("ecc",       ecc_case),
    ("size_min",  size_min_case),
    ("size_max",  size_max_case),
]


def main():
    failures = model.selftest()
    if failures:
        raise CaseError("model self-test failed: " + "; ".join(failures))

    os.makedirs(CASES, exist_ok=True)
    total = 0
    for name, build in CASE_LIST:
        case, plan, count = build()
        if plan.entries:
            check_defect_plan(plan, count)
        result = model.run_sequence(case)
        check_features(name, case, plan, count, result)
        size = write_case(name, case, plan, result)
        total += size
        listing = result.defect_list
        print("%-9s %4d x %3d x %d  defects %2d  dl %2d/%2d/%2d  filtered %s  late %s  tables %s  "
              "status %04x  %6.1f kB"
              % (name, case.width, case.height, len(case.frames), len(listing.defects),
                 listing.corrected, listing.uncorrectable, listing.order,
                 "".join("F" if flag else "-" for flag in result.filtered),
                 "".join("L" if flag else "-" for flag in result.late),
                 "".join("T" if flag else "-" for flag in result.table_built),
                 result.status, size / 1024))
    require(total < SIZE_LIMIT, "tests/cases exceeds 8 MB")
    print("total %.1f kB" % (total / 1024))


if __name__ == "__main__":
    main()
