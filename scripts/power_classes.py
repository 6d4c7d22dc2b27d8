import argparse
import csv
import json
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = [
    ("clock_tree", "clock tree buffers and clock gates"),
    ("balancing_loads", "clock tree balancing loads"),
    ("flops", "flops"),
    ("hold_cells", "hold delay cells"),
    ("port_buffers", "port buffers"),
    ("scan_en_tree", "scan_en tree"),
    ("srams", "SRAMs"),
    ("repair_buffers", "placement and timing repair buffers"),
    ("other_logic", "other logic"),
    ("fill_and_taps", "fill and taps"),
]
HOLD_CLASSES = [
    ("sram_inputs", "SRAM inputs"),
    ("port_registers", "port-input registers"),
    ("gated_port_registers", "gated port registers"),
    ("shift_between_leaves", "shift paths between leaves"),
    ("other", "other"),
    ("unresolved", "unresolved"),
]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "cell_area_um2"]
POWER_FIELDS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_classes: FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            fail(f"{path} has the header {header}, not {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"{path} line {number} has {len(row)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, row)))
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    print("\n".join(lines))
    print()


parser = argparse.ArgumentParser()
parser.add_argument("--tables", type=Path, required=True)
parser.add_argument("--power", type=Path, required=True)
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--limits", type=Path, required=True)
parser.add_argument("--signoff-timing", type=Path, nargs="+", required=True)
arguments = parser.parse_args()

for path in (arguments.power, arguments.report, arguments.limits, *arguments.signoff_timing):
    if not path.is_file():
        fail(f"{path} is missing")

# INSTANCES OF THE DATABASE
class_of = {}
master_of = {}
area_of = {}
for row in read_table(arguments.tables / "classes.tsv", ["instance", "class", "master", "area_um2"]):
    if row["instance"] in class_of:
        fail(f"two database instances read as {row['instance']}")
    if row["class"] not in dict(CLASSES):
        fail(f"{row['instance']} has the unknown class {row['class']}")
    class_of[row["instance"]] = row["class"]
    master_of[row["instance"]] = row["master"]
    area_of[row["instance"]] = number(row["area_um2"], row["instance"])

# SIGN-OFF FIGURES
report = json.loads(arguments.report.read_text())
figures = report.get("figures", {})
missing = [name for name in FIGURES if name not in figures]
if missing:
    fail(f"{arguments.report} lacks {', '.join(missing)}")
print(f"power_classes: sign-off figures from {arguments.report} (verdict {report.get('verdict')})")
table(["figure", "value"], [[name, f"{figures[name]:.3f}"] for name in FIGURES])

# INSTANCE POWER
sums = defaultdict(lambda: dict.fromkeys(POWER_FIELDS, 0.0))
counted = set()
with open(arguments.power, newline="") as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell"] + POWER_FIELDS:
        fail(f"{arguments.power} has the header {header}")
    for number_of_line, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        where = f"{arguments.power} line {number_of_line}"
        if len(fields) != 6:
            fail(f"{where} is not six tab-separated fields: {line.strip()[:80]}")
        name, cell = fields[:2]
        values = [number(text, where) for text in fields[2:]]
        if name not in class_of:
            fail(f"{where}: instance {name} is not in the database")
        if cell != master_of[name]:
            fail(f"{where}: {name} is {cell} in the power table and {master_of[name]} in the database")
        if name in counted:
            fail(f"{where}: {name} is listed twice")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-15:
            fail(f"{where}: internal, switching and leakage do not add to the total")
        counted.add(name)
        for field, value in zip(POWER_FIELDS, values):
            sums[class_of[name]][field] += value
absent = [name for name in class_of if name not in counted]
if absent:
    fail(f"{len(absent)} database instances are not in {arguments.power}, {absent[0]} the first")

# SRAM POWER OF THE LIMITS
limits = tomllib.loads(arguments.limits.read_text())
macro_mw = limits.get("power", {}).get("macro_mw", {})
srams = [name for name, kind in class_of.items() if kind == "srams"]
for name in srams:
    if master_of[name] not in macro_mw:
        fail(f"the limits give no power for {master_of[name]} ({name})")
limits_mw = sum(macro_mw[master_of[name]] for name in srams)

mw = {kind: {field: value * 1e3 for field, value in fields.items()} for kind, fields in sums.items()}
total = {field: sum(mw[kind][field] for kind in mw) for field in POWER_FIELDS}
area = Counter()
count = Counter()
for name, kind in class_of.items():
    area[kind] += area_of[name]
    count[kind] += 1

print("power_classes: instance power (sign-off's power table) and cell area by class")
rows = []
for kind, label in CLASSES:
    fields = mw.get(kind, dict.fromkeys(POWER_FIELDS, 0.0))
    rows.append([label, count[kind], f"{area[kind]:.1f}", f"{fields['total_w']:.3f}", f"{fields['internal_w']:.3f}",
                 f"{fields['switching_w']:.3f}", f"{fields['leakage_w']:.4f}",
                 f"{100 * fields['total_w'] / total['total_w']:.1f}"])
rows.append(["sum", sum(count.values()), f"{sum(area.values()):.1f}", f"{total['total_w']:.3f}",
             f"{total['internal_w']:.3f}", f"{total['switching_w']:.3f}", f"{total['leakage_w']:.4f}", "100.0"])
table(["class", "instances", "area um2", "total mW", "internal mW", "switching mW", "leakage mW", "share %"], rows)

# AGAINST THE REPORT
checks = [
    ("internal", total["internal_w"], figures["internal_power_mw"]),
    ("switching", total["switching_w"], figures["switching_power_mw"]),
    ("leakage", total["leakage_w"], figures["leakage_power_mw"]),
    ("total plus the limits' SRAM power", total["total_w"] + limits_mw, figures["power_mw"]),
    ("SRAMs plus the limits' SRAM power, against the macro group", mw.get("srams", {}).get("total_w", 0.0) + limits_mw,
     figures["macro_power_mw"]),
]
print(f"power_classes: the limits give {limits_mw:.3f} mW for the {len(srams)} SRAMs; "
      f"power_mw less the instance sum is {figures['power_mw'] - total['total_w']:.4f} mW")
failed = False
for label, ours, theirs in checks:
    agrees = abs(ours - theirs) < 1e-3
    failed |= not agrees
    print(f"power_classes: {'agrees' if agrees else 'FAIL differs'} {label}: {ours:.4f} mW against {theirs:.4f} mW")
placed = sum(area[kind] for kind, _ in CLASSES if kind not in ("srams", "fill_and_taps"))
agrees = abs(placed - figures["cell_area_um2"]) < 0.5
failed |= not agrees
print(f"power_classes: {'agrees' if agrees else 'FAIL differs'} cell area without SRAMs, fill and taps: "
      f"{placed:.1f} um2 against {figures['cell_area_um2']:.1f} um2")

# Sign-off's groups, by the timer's own rules: the clock group takes every cell on a clock net, balancing loads too
def class_mw(*kinds):
    return sum(mw.get(kind, {}).get("total_w", 0.0) for kind in kinds)


groups = [
    ("clock", class_mw("clock_tree", "balancing_loads"), figures["clock_power_mw"]),
    ("sequential", class_mw("flops"), figures["sequential_power_mw"]),
    ("combinational", class_mw("hold_cells", "port_buffers", "scan_en_tree", "repair_buffers", "other_logic", "fill_and_taps"),
     figures["combinational_power_mw"]),
]
for label, ours, theirs in groups:
    print(f"power_classes: {'matches' if abs(ours - theirs) < 1e-3 else 'does not match'} sign-off's {label} group: "
          f"{ours:.4f} mW against {theirs:.4f} mW")
print()

# HOLD CELLS BY ENDPOINT
hold_columns = ["hold_cell", "stage", "class", "kind", "endpoint", "endpoints", "cone_classes", "corner", "slack_ps", "start",
                "start_kind", "launch_ps", "capture_ps", "data_ps", "hold_delay_ps", "hold_time_ps", "uncertainty_ps",
                "on_path"]
holds = read_table(arguments.tables / "hold.tsv", hold_columns)
if len(holds) != count["hold_cells"]:
    fail(f"{len(holds)} hold cells traced against {count['hold_cells']} in the class table")
print(f"power_classes: hold cells by the endpoint class they serve ({len(holds)} cells)")
rows = []
for kind, label in HOLD_CLASSES:
    cells = [row for row in holds if row["class"] == kind]
    if not cells:
        rows.append([label, 0, 0, "-", "-", "-", "-", "-", "-", "-", "-"])
        continue
    endpoints = {row["endpoint"]: row for row in cells if row["slack_ps"]}
    paths = list(endpoints.values())

    def values(field):
        return [float(row[field]) for row in paths]

    skew = [float(row["capture_ps"]) - float(row["launch_ps"]) for row in paths]
    starts = Counter(row["start_kind"] for row in paths)
    mixed = sum(1 for row in cells if "," in row["cone_classes"])
    rows.append([label, len(cells), len(endpoints), median(skew), median(values("data_ps")),
                 median(values("hold_delay_ps")), median(values("hold_time_ps")), median(values("uncertainty_ps")),
                 median(values("slack_ps")), " ".join(f"{name} {value}" for name, value in sorted(starts.items())),
                 mixed])
table(["endpoint class", "cells", "endpoints", "skew ps", "data ps", "hold cells ps", "hold time ps",
       "uncert. ps", "slack ps", "worst path starts", "mixed cones"], rows)
print("power_classes: medians over endpoints of the worst hold path; skew is capture less launch clock arrival, "
      "data includes the hold cells")
print()
slack_bins = [(-1e9, 0), (0, 10), (10, 25), (25, 45), (45, 1e9)]
print("power_classes: endpoints by hold slack (ps)")
rows = []
for kind, label in HOLD_CLASSES:
    slacks = {row["endpoint"]: float(row["slack_ps"]) for row in holds if row["class"] == kind and row["slack_ps"]}
    rows.append([label] + [sum(1 for value in slacks.values() if low <= value < high) for low, high in slack_bins])
table(["endpoint class", "below 0", "0 to 10", "10 to 25", "25 to 45", "45 and over"], rows)
kinds = Counter((row["class"], row["kind"]) for row in holds)
table(["class", "kind", "cells"], [[kind, sub, value] for (kind, sub), value in sorted(kinds.items())])
stage_rows = read_table(arguments.tables / "stages.tsv", ["stage", "hold_cells"])
stages = [row["stage"] for row in stage_rows]
stages += sorted({row["stage"] for row in holds} - set(stages))
print("power_classes: hold cells in each earlier database: "
      + ", ".join(f"{row['stage']} {row['hold_cells']}" for row in stage_rows))
by_stage = Counter((row["class"], row["stage"]) for row in holds)
print("power_classes: hold cells by the first stage whose database holds them")
table(["endpoint class"] + stages + ["sum"],
      [[label] + [by_stage[(kind, stage)] for stage in stages] + [sum(by_stage[(kind, stage)] for stage in stages)]
       for kind, label in HOLD_CLASSES])
# Sign-off's own hold slack of the same endpoints, the worst over its corners, checks the session's timing
signoff_slack = {}
for path in arguments.signoff_timing:
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, start=1):
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path} line {number_of_line} is not a slack line: {line.strip()[:80]}")
            value = number(fields[4], f"{path} line {number_of_line}") * 1e3
            signoff_slack[fields[5]] = min(signoff_slack.get(fields[5], value), value)
ours = {row["endpoint"]: float(row["slack_ps"]) for row in holds if row["slack_ps"]}
found = [name for name in ours if name in signoff_slack]
if not found:
    fail("sign-off's timing tables hold none of the served endpoints")
offsets = [ours[name] - signoff_slack[name] for name in found]
print(f"power_classes: {len(found)} of {len(ours)} served endpoints are in sign-off's hold tables "
      f"({len(arguments.signoff_timing)} corners); this session's slack less sign-off's worst is median "
      f"{statistics.median(offsets):.1f} ps, from {min(offsets):.1f} to {max(offsets):.1f} ps")
corners = Counter(row["corner"] for row in holds if row["corner"])
off_path = sum(1 for row in holds if row["on_path"] == "no")
print(f"power_classes: worst path corner of the cells: {dict(sorted(corners.items()))}; "
      f"{off_path} cells are not on their endpoint's worst path")
print()

# CLOCK TREE
leaves = read_table(arguments.tables / "leaves.tsv",
                    ["leaf", "level", "gated", "sinks", "registers", "gates", "srams", "balancing_loads", "net"])
levels = read_table(arguments.tables / "levels.tsv", ["cell", "kind", "level", "master"])
gates = read_table(arguments.tables / "gates.tsv", ["gate", "registers", "width_um", "height_um"])
sinks = [int(row["sinks"]) for row in leaves]
print(f"power_classes: {len(leaves)} leaves ({sum(1 for row in leaves if row['gated'] == '1')} below a clock gate) drive "
      f"{sum(int(row['registers']) for row in leaves)} registers, {sum(int(row['gates']) for row in leaves)} clock gates and "
      f"{sum(int(row['srams']) for row in leaves)} SRAMs, with {sum(int(row['balancing_loads']) for row in leaves)} balancing loads; "
      f"sinks per leaf {min(sinks)} to {max(sinks)}, mean {statistics.mean(sinks):.2f}")
histogram = Counter(sinks)
table(["sinks per leaf", "leaves"], [[value, histogram[value]] for value in sorted(histogram)])
per_level = defaultdict(Counter)
for row in levels:
    per_level[int(row["level"])][row["kind"]] += 1
leaf_levels = Counter(int(row["level"]) for row in leaves)
table(["level", "buffers", "clock gates", "leaves"],
      [[level, per_level[level]["buffer"], per_level[level]["gate"], leaf_levels[level]] for level in sorted(per_level)])
masters = Counter(row["master"] for row in levels)
print("power_classes: clock cells by master: " + ", ".join(f"{name} {value}" for name, value in masters.most_common()))
print()

spans = [(max(float(row["width_um"]), float(row["height_um"])), row) for row in gates]
bins = [0, 10, 20, 40, 80, 120, 160, 1000]
span_rows = []
for low, high in zip(bins, bins[1:]):
    members = [row for span, row in spans if low <= span < high]
    span_rows.append([f"{low} to {high}" if high < 1000 else f"{low} and over", len(members),
                      sum(int(row["registers"]) for row in members)])
print(f"power_classes: {len(gates)} gated groups, span is the larger side of the box around their registers' clock pins")
table(["span um", "groups", "registers"], span_rows)
# Gates of one kind differ only in their indices
kinds = defaultdict(list)
for row in gates:
    kinds[re.sub(r"\[\d+\]", "[]", row["gate"])].append(row)
kind_rows = []
for name, members in sorted(kinds.items(), key=lambda item: -len(item[1])):
    registers = [int(row["registers"]) for row in members]
    widths = [float(row["width_um"]) for row in members]
    heights = [float(row["height_um"]) for row in members]
    kind_rows.append([name, len(members), f"{min(registers)} to {max(registers)}", f"{min(widths):.1f} to {max(widths):.1f}",
                      f"{min(heights):.1f} to {max(heights):.1f}", f"{statistics.median(heights):.1f}"])
table(["gate", "groups", "registers", "width um", "height um", "median height um"], kind_rows)
widest = sorted(spans, key=lambda item: -item[0])[:10]
table(["gate", "registers", "width um", "height um"],
      [[row["gate"], row["registers"], row["width_um"], row["height_um"]] for _, row in widest])

if failed:
    fail("the class sums do not match the sign-off report")
print("power_classes: done")
