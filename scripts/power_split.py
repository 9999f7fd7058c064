#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_split.py    Power tables by group, unit, bank and clock tree
# ---------------------------------------------------------------------------

import csv
import itertools
import os
import random
import re
import sys
from collections import Counter, defaultdict

import numpy

work = sys.argv[1] if len(sys.argv) > 1 else "build/kuban_isp/power_split"
liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
                       "sg13g2_stdcell_slow_1p08V_125C.lib")

units = ["u_spatial", "u_temporal", "u_defect", "u_histogram", "u_regs", "u_ring_node",
         "u_tonemap", "u_palette", "u_sensor_if"]
shared = "clock tree, shared"
top = "top level"
full_density = {"pix_clk": 2e8, "ring_clk": 4e7}
aim_ns = 0.20
rare = 0.10


def read(name):
    with open(os.path.join(work, name)) as file:
        return list(csv.DictReader(file))


def write(name, header, rows):
    with open(os.path.join(work, name), "w", newline="") as file:
        out = csv.writer(file)
        out.writerow(header)
        out.writerows(rows)


def unit_of(name):
    head = name.split(".")[0]
    return head if head in units else top


def bank_of(name):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def mw(value):
    return 1e3 * value


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

instances = {row["instance"]: row for row in read("instances.csv")}
for row in instances.values():
    for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
        row[key] = float(row[key])
clock_cells = {row["instance"]: row for row in read("clock_cells.csv")}
sinks = read("clock_sinks.csv")
registers = read("registers.csv")
gates = read("clock_gates.csv")
leaves = {row["net"]: float(row["duty"]) for row in read("leaves.csv")}
cones = defaultdict(list)
for row in read("cones.csv"):
    cones[row["instance"]].append(row)

# ---------------------------------------------------------------------------
# Clock tree units
# ---------------------------------------------------------------------------

# A clock cell belongs to the unit of every sink below it, or to the
# shared tree when they lie in more than one unit.
children = defaultdict(list)
for name, row in clock_cells.items():
    children[row["driver"]].append(name)
sink_units = defaultdict(set)
for row in sinks:
    if row["master"] != "sg13g2_antennanp":
        sink_units[row["driver"]].add(unit_of(row["pin"]))

below = {}


def units_below(name):
    if name not in below:
        found = set(sink_units[name])
        for child in children[name]:
            found |= units_below(child)
        below[name] = found
    return below[name]


clock_unit = {}
for name, row in clock_cells.items():
    found = units_below(name) if row["output_net"] else units_below(row["driver"])
    clock_unit[name] = found.pop() if len(found) == 1 else shared

# ---------------------------------------------------------------------------
# Groups and units
# ---------------------------------------------------------------------------

parts = ("internal_w", "switching_w", "leakage_w", "total_w")
by_group = defaultdict(lambda: [0.0] * 4)
by_unit = defaultdict(lambda: defaultdict(float))
for name, row in instances.items():
    if row["group"] == "clock":
        unit = clock_unit.get(name, shared)
    elif unit_of(name) != top or name.startswith("u_"):
        unit = unit_of(name)
    else:
        unit = row["load_unit"] if row["load_unit"] in units else top
    for index, key in enumerate(parts):
        by_group[row["group"]][index] += row[key]
        by_unit[unit][key] += row[key]
    by_unit[unit][row["group"]] += row["total_w"]

rows = []
for group in ("clock", "register", "combinational", "macro"):
    rows.append([group] + [f"{mw(value):.3f}" for value in by_group[group]])
cells = [sum(by_group[group][index] for group in ("clock", "register", "combinational"))
         for index in range(4)]
rows.append(["standard cells"] + [f"{mw(value):.3f}" for value in cells])
write("groups.csv", ["group", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], rows)
groups_table = rows

rows = []
for unit in units + [top, shared]:
    values = by_unit[unit]
    rows.append([unit] + [f"{mw(values[key]):.3f}" for key in
                          ("clock", "register", "combinational", "macro") + parts])
write("units.csv", ["unit", "clock_mw", "register_mw", "combinational_mw", "macro_mw",
                    "internal_mw", "switching_mw", "leakage_mw", "total_mw"], rows)
units_table = rows

# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

functions = {}
with open(liberty) as file:
    cell = None
    for line in file:
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if found and cell and cell not in functions:
            text = found.group(1).replace("!", " not ").replace("*", " and ")
            text = text.replace("+", " or ").replace("^", " != ")
            functions[cell] = compile(text.strip(), cell, "eval")


def cone_load(rows, q_net):
    # Probability that D differs from a held Q, leaves taken as independent
    rows = [row for row in rows if row["master"] in functions and not row["master"].startswith("sg13g2_sdf")]
    if not rows:
        return 1.0
    drivers = {row["output_net"]: row for row in rows}
    inputs = {}
    for row in rows:
        inputs[row["output_net"]] = dict(item.split("=", 1) for item in row["inputs"].split(";") if item)
    names = sorted({net for pins in inputs.values() for net in pins.values()
                    if net not in drivers and net != q_net})

    def value(net, assignment, path=()):
        if net in assignment or net in path:
            return assignment.get(net, False)
        pins = {pin: value(source, assignment, path + (net,)) for pin, source in inputs[net].items()}
        return bool(eval(functions[drivers[net]["master"]], {}, pins))

    d_net = rows[0]["output_net"]

    def loads(assignment):
        low = value(d_net, {**assignment, q_net: False})
        high = value(d_net, {**assignment, q_net: True})
        return not (low is False and high is True)

    if len(names) <= 12:
        total = 0.0
        for bits in itertools.product((False, True), repeat=len(names)):
            weight = 1.0
            for net, bit in zip(names, bits):
                weight *= leaves.get(net, 0.5) if bit else 1 - leaves.get(net, 0.5)
            if weight and loads(dict(zip(names, bits))):
                total += weight
        return total
    generator = random.Random(1)
    samples = 4096
    hits = sum(loads({net: generator.random() < leaves.get(net, 0.5) for net in names})
               for _ in range(samples))
    return hits / samples


# ---------------------------------------------------------------------------
# Registers and banks
# ---------------------------------------------------------------------------

root_of = {row["pin"].rsplit("/", 1)[0]: row for row in sinks}
gate_open = {row["gated_net"]: float(row["gated_density"]) / full_density["pix_clk"] for row in gates}

for row in registers:
    name = row["instance"]
    sink = root_of[name]
    row["root"] = sink["root"]
    row["gate"] = sink["gate"]
    row["open"] = float(row["clock_density"]) / full_density[sink["root"]]
    row["changes"] = float(row["q_density"]) / (full_density[sink["root"]] / 2)
    kind = re.search(r"\$_([A-Z0-9]+)_", name)
    row["enable"] = bool(kind) and "E" in kind.group(1)
    if row["feedback"] == "mux":
        duty = float(row["select_duty"])
        row["load"] = duty if row["load_level"] == "1" else 1 - duty
    elif row["feedback"] == "logic":
        row["load"] = cone_load(cones[name], row["q_net"])
    else:
        row["load"] = row["open"]
    row["load"] = min(row["load"], row["open"])

banks = defaultdict(list)
for row in registers:
    banks[bank_of(row["instance"])].append(row)

# Clock pin and D pin shares of register internal power, fitted over the
# single-drive registers from their own activities.
fitted = [row for row in registers if row["master"] == "sg13g2_sdfrbpq_1"]
matrix = numpy.array([[float(row["clock_density"]), float(row["q_density"]), float(row["d_density"])]
                      for row in fitted])
power = numpy.array([instances[row["instance"]]["internal_w"] for row in fitted])
per_clock, per_q, per_d = numpy.linalg.lstsq(matrix, power, rcond=None)[0]

# Switching power of each clock net shared over its loads
leaf_share = {}
load_count = Counter(row["driver"] for row in sinks)
for name, row in clock_cells.items():
    load_count[row["driver"]] += 1
for row in sinks:
    driver = instances.get(row["driver"])
    if driver:
        leaf_share[row["pin"].rsplit("/", 1)[0]] = driver["switching_w"] / load_count[row["driver"]]

gate_power = [instances[row["instance"]] for row in gates]
gate_cost = sum(row["internal_w"] + row["leakage_w"] for row in gate_power) / len(gate_power)


def saving(rows):
    # Clock pin and leaf wire power above the load fraction, the feedback
    # multiplexers, less the D pin following its data and one bank gate.
    open_fraction = max(row["open"] for row in rows)
    load = max(row["load"] for row in rows)
    if open_fraction == 0:
        return 0.0
    idle = 1 - load / open_fraction
    clock = sum(per_clock * float(row["clock_density"]) + leaf_share.get(row["instance"], 0)
                for row in rows) * idle
    muxes = sum(instances[row["d_cell"]]["total_w"] for row in rows
                if row["feedback"] == "mux" and row["d_cell"] in instances)
    data = sum(per_d * max(float(row["data_density"] or 0) - float(row["d_density"]), 0)
               for row in rows if row["feedback"] == "mux")
    return clock + muxes - data - gate_cost * open_fraction


table = []
for bank, rows in banks.items():
    enable = [row for row in rows if row["enable"]]
    kinds = Counter(row["feedback"] for row in enable)
    load = max(row["load"] for row in enable) if enable else max(row["open"] for row in rows)
    table.append({
        "bank": bank, "unit": unit_of(bank), "flops": len(rows), "enable": len(enable),
        "form": "/".join(sorted(kinds)) if enable else "none",
        "open": max(row["open"] for row in rows), "load": load,
        "changes": max(row["changes"] for row in rows),
        "power": sum(instances[row["instance"]]["total_w"] for row in rows),
        "saving": saving(rows) if enable else 0.0,
    })
table.sort(key=lambda item: (-item["flops"], item["bank"]))
write("banks.csv", ["bank", "unit", "flops", "enable_flops", "form", "clock_open", "load_fraction",
                    "changes_per_cycle", "power_mw", "gating_saving_mw"],
      [[item["bank"], item["unit"], item["flops"], item["enable"], item["form"], f"{item['open']:.4f}",
        f"{item['load']:.4f}", f"{item['changes']:.4f}", f"{mw(item['power']):.4f}",
        f"{mw(item['saving']):.4f}"] for item in table])

# ---------------------------------------------------------------------------
# Planned changes
# ---------------------------------------------------------------------------

plans = {"a": [], "b": [], "c": []}
for item in table:
    if item["enable"] and re.match(r"u_temporal\.u_(fetch|store)_fifo\.entry\[", item["bank"]):
        plans["a"].append(item)
    elif not item["enable"] or item["load"] >= rare:
        continue
    elif item["unit"] in ("u_regs", "u_defect", "u_histogram") or \
            re.search(r"u_weight\.|u_temporal\.(alpha|shift)", item["bank"]):
        plans["b"].append(item)
    elif item["flops"] > 16:
        plans["c"].append(item)
write("savings.csv", ["plan", "banks", "flops", "bank_power_mw", "saving_mw"],
      [[plan, len(items), sum(item["flops"] for item in items),
        f"{mw(sum(item['power'] for item in items)):.3f}",
        f"{mw(sum(item['saving'] for item in items)):.3f}"] for plan, items in plans.items()])

# ---------------------------------------------------------------------------
# Clock tree of pix_clk
# ---------------------------------------------------------------------------

tree = [row for row in clock_cells.values() if row["root"] == "pix_clk"]
masters = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for row in tree:
    kind = row["master"] if row["output_net"] else row["master"] + " (load)"
    entry = masters[kind]
    entry[0] += 1
    for index, key in enumerate(parts):
        entry[index + 1] += instances.get(row["instance"], {}).get(key, 0.0)
write("clock_masters.csv", ["master", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"],
      [[kind] + [entry[0]] + [f"{mw(value):.4f}" for value in entry[1:]]
       for kind, entry in sorted(masters.items())])

ends = [row for row in sinks if row["root"] == "pix_clk" and row["master"] != "sg13g2_antennanp"]
fanout = Counter(row["driver"] for row in ends)
levels = Counter(int(row["level"]) for row in ends)
slews = sorted(((float(row["slew_ns"]), row["pin"]) for row in ends), reverse=True)
write("clock_sinks_per_driver.csv", ["sinks", "drivers"],
      sorted(Counter(fanout.values()).items()))
write("clock_levels.csv", ["level", "sinks"], sorted(levels.items()))
summary = [
    ["clock cells", len(tree)],
    ["sinks", len(ends)],
    ["drivers of sinks", len(fanout)],
    ["sinks per driver, mean", f"{len(ends) / len(fanout):.1f}"],
    ["sinks per driver, most", max(fanout.values())],
    ["levels to sinks", f"{min(levels)} to {max(levels)}"],
    ["worst sink slew ns", f"{slews[0][0]:.3f} ({slews[0][1]})"],
    [f"sinks over {aim_ns:.2f} ns", sum(1 for slew, pin in slews if slew > aim_ns)],
    ["worst register clock pin slew ns", f"{max(float(row['slew_ns']) for row in ends if row['master'].startswith('sg13g2_sdf')):.3f}"],
    ["register internal W per clock toggle/s", f"{per_clock:.3e}"],
    ["register internal W per D toggle/s", f"{per_d:.3e}"],
    ["register internal W per Q toggle/s", f"{per_q:.3e}"],
    ["bank gate cost mW at full clock", f"{mw(gate_cost):.4f}"],
]
write("clock_summary.csv", ["figure", "value"], summary)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------


def show(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


show("Groups, mW", ["group", "internal", "switching", "leakage", "total"], groups_table)
show("Units, mW", ["unit", "clock", "register", "comb", "macro", "internal", "switching", "leakage",
                   "total"], units_table)
enable_count = sum(1 for row in registers if row["enable"])
forms = Counter(row["feedback"] for row in registers if row["enable"])
print(f"\nenable registers {enable_count}: {dict(forms)}; feedback without enable "
      f"{sum(1 for row in registers if not row['enable'] and row['feedback'] != 'none')}")
show("Banks by flops", ["bank", "flops", "form", "open", "load", "changes", "mW", "saving mW"],
     [[item["bank"], item["flops"], item["form"], f"{item['open']:.3f}", f"{item['load']:.4f}",
       f"{item['changes']:.4f}", f"{mw(item['power']):.3f}", f"{mw(item['saving']):.3f}"]
      for item in table[:40]])
show("Clock gates", ["gate", "enable duty", "open"],
     [[row["instance"], f"{float(row['enable_duty']):.3f}",
       f"{float(row['gated_density']) / full_density['pix_clk']:.4f}"] for row in gates])
show("pix_clk tree cells", ["master", "count", "int", "sw", "leak", "total"],
     [[kind, entry[0]] + [f"{mw(value):.4f}" for value in entry[1:]] for kind, entry in sorted(masters.items())])
show("pix_clk summary", ["figure", "value"], summary)
show("Sinks per driver", ["sinks", "drivers"], sorted(Counter(fanout.values()).items()))
show("Levels", ["level", "sinks"], sorted(levels.items()))
show("Savings", ["plan", "banks", "flops", "bank mW", "saving mW"],
     [[plan, len(items), sum(item["flops"] for item in items),
       f"{mw(sum(item['power'] for item in items)):.3f}",
       f"{mw(sum(item['saving'] for item in items)):.3f}"] for plan, items in plans.items()])
