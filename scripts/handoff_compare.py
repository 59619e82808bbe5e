# ------------------------------------------------------------------
# handoff_compare.py   Read-back views against the sign-off report
# ------------------------------------------------------------------

# python3 scripts/handoff_compare.py READBACK_DIR SIGNOFF_REPORT_JSON

import fnmatch
import json
import re
import sys
from pathlib import Path

# The netlist, SPEF and constraints are those that sign-off timed, so
# reg-to-reg slacks agree to rounding. Port paths count from the
# reference register of the hand-off SDC, which the slow-corner session
# chose, where sign-off chooses its own over all corners. 5 ps allows
# for the latency between the two registers, and stays under the 8 ps
# hold uncertainty.
SLACK_TOLERANCE_PS = 5.0
SIZE_TOLERANCE_UM = 0.001

SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
SUPPLY_LAYERS = {"M9"}
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")

# ports       edge
SIDES = [
    ("core_*",     "west"),
    ("l2_*",       "east"),
    ("axi_*",      "south"),
    ("rty_*",      "south"),
    ("scan_*",     "south"),
    ("clk",        "south"),
    ("clk_axi_en", "south"),
    ("rst_n",      "south"),
]

readback, report_file = Path(sys.argv[1]), Path(sys.argv[2])
report = json.loads(report_file.read_text())
figures = report["figures"]
rows = []


def row(what, value, reference, difference, tolerance, passed):
    rows.append((what, str(value), str(reference), str(difference), str(tolerance), "pass" if passed else "FAIL"))


def read_pins(name):
    pins = {}
    for line in (readback / name).read_text().splitlines():
        fields = line.split()
        pins[fields[0]] = fields[1:]
    return pins


def names_text(names):
    names = sorted(names)
    return " ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "") if names else "none"


# ==================================================================
# Abstract
# ==================================================================

views = [line.split() for line in (readback / "views.txt").read_text().splitlines()]
lef_class = next(fields[1] for fields in views if fields[0] == "lef_class")
width, height = next(map(float, fields[1:3]) for fields in views if fields[0] == "lef_size")
row("LEF class", lef_class, "BLOCK", "-", "-", lef_class == "BLOCK")
for label, value, reference in (("LEF width (um)", width, figures["die_width_um"]),
                                ("LEF height (um)", height, figures["die_height_um"])):
    difference = value - reference
    row(label, f"{value:.3f}", f"{reference:.3f}", f"{difference:+.3f}", SIZE_TOLERANCE_UM,
        abs(difference) <= SIZE_TOLERANCE_UM)

netlist = read_pins("netlist_pins.txt")
lef = read_pins("lef_pins.txt")
libs = {corner: read_pins(f"lib_{corner}_pins.txt") for corner in KIT_CORNERS}
lib_signals = {corner: {name: fields for name, fields in pins.items() if fields[0] not in ("power", "ground")}
               for corner, pins in libs.items()}
for label, pins in (("LEF signal pins", lef),
                    ("Liberty slow signal ports", lib_signals["slow"]),
                    ("Liberty fast signal ports", lib_signals["fast"])):
    extra = set(pins) - set(netlist)
    missing = set(netlist) - set(pins)
    turned = [name for name in set(pins) & set(netlist) if pins[name][0] != netlist[name][0]]
    row(f"{label} against netlist ports", len(pins), len(netlist),
        f"extra: {names_text(extra)}; missing: {names_text(missing)}; direction: {names_text(turned)}", 0,
        not (extra or missing or turned))

off_side = []
for name, (_, layers, edges) in lef.items():
    wanted = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern)), "no group")
    if edges != wanted:
        off_side.append(f"{name} ({edges})")
row("LEF pins on the edge of their group", len(lef) - len(off_side), len(lef), names_text(off_side), 0, not off_side)

pin_layers = {layer for _, layers, _ in lef.values() for layer in layers.split(",")}
row("LEF signal pin layers", ",".join(sorted(pin_layers)), "M1 to M7", names_text(pin_layers - SIGNAL_LAYERS), 0,
    pin_layers <= SIGNAL_LAYERS)

supplies = {fields[1]: (fields[2], set(fields[3].split(","))) for fields in views if fields[0] == "lef_supply"}
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    found_use, layers = supplies.get(net, ("none", set()))
    row(f"LEF supply pin {net}", f"{found_use} on {','.join(sorted(layers)) or 'none'}", f"{use} on M9", "-", "-",
        found_use == use and layers == SUPPLY_LAYERS)

for corner, pins in libs.items():
    found = " ".join(f"{name} {fields[0]}" for name, fields in sorted(pins.items()) if name not in lib_signals[corner])
    row(f"Liberty {corner} supply pins", found or "none", "VDD power VSS ground", "-", "-",
        found == "VDD power VSS ground")

# Every layer of M1 to M7 must be obstructed over the whole outline,
# the strips between core and die included, so that the chip routes
# nothing over the block's rails and pins.
def covers(boxes, target):
    xs = sorted({target[0], target[2]} | {v for box in boxes for v in (box[0], box[2]) if target[0] < v < target[2]})
    ys = sorted({target[1], target[3]} | {v for box in boxes for v in (box[1], box[3]) if target[1] < v < target[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


obstructions = {}
for fields in views:
    if fields[0] == "lef_obstruction":
        obstructions.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
outline = (0.0, 0.0, width, height)
open_layers = [layer for layer in sorted(SIGNAL_LAYERS) if not covers(obstructions.get(layer, []), outline)]
extents = {(min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
           for layer, boxes in obstructions.items() if layer in SIGNAL_LAYERS}
row("LEF obstruction over the outline, M1 to M7", f"{7 - len(open_layers)} layers",
    f"7 (outline {width:.3f} by {height:.3f})",
    "extent " + "; ".join(" ".join(f"{v:.3f}" for v in extent) for extent in sorted(extents)), 0, not open_layers)

arcs = {fields[1]: int(fields[3]) for fields in views if fields[0] == "lib_cell"}
row("Liberty timing arc sets, fast against slow", arcs["fast"], arcs["slow"], arcs["fast"] - arcs["slow"], 0,
    arcs["fast"] == arcs["slow"])

# ==================================================================
# Timing
# ==================================================================


def report_slack(group, mode, kit_corner):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == f"{group}/{mode}/{kit_corner}":
            return 1e3 * float(re.match(r"\s*(-?[0-9.eE+-]+) ns", item["text"]).group(1))
    raise SystemExit(f"handoff_compare: {report_file} has no slack item {group}/{mode}/{kit_corner}")


def report_count(check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return int(re.match(r"\s*([0-9]+) ", item["text"]).group(1))
    raise SystemExit(f"handoff_compare: {report_file} has no item {check} {name}")


for mode in MODES:
    for corner, kit_corner in KIT_CORNERS.items():
        timing = {}
        for line in (readback / f"timing_{mode}_{corner}.txt").read_text().splitlines():
            fields = line.split()
            timing[fields[0]] = float(fields[1]) if fields[1] != "none" else None
        unconstrained = int(timing["unconstrained"])
        reference = report_count("constrained", f"endpoints/{mode}")
        row(f"{mode} {corner} unconstrained endpoints", unconstrained, reference, unconstrained - reference, 0,
            unconstrained == reference)
        references = {"setup": 1e3 * figures[f"setup_slack_{mode}_{kit_corner}_ns"],
                      "hold": 1e3 * figures[f"hold_slack_{mode}_{kit_corner}_ns"],
                      "output_setup": report_slack("output_setup", mode, kit_corner),
                      "output_hold": report_slack("output_hold", mode, kit_corner)}
        for key, reference in references.items():
            value = timing.get(key)
            if value is None:
                row(f"{mode} {corner} {key.replace('_', ' ')} (ps)", "none", f"{reference:.2f}", "-",
                    SLACK_TOLERANCE_PS, False)
                continue
            # A view may not show a miss that sign-off does not.
            difference = value - reference
            row(f"{mode} {corner} {key.replace('_', ' ')} (ps)", f"{value:.2f}", f"{reference:.2f}",
                f"{difference:+.2f}", SLACK_TOLERANCE_PS,
                abs(difference) <= SLACK_TOLERANCE_PS and (value >= 0.0 or reference < 0.0))

# ==================================================================
# Table
# ==================================================================

header = ("Compared", "Read back", "Sign-off or expected", "Difference", "Tolerance", "Result")
widths = [max(len(line[column]) for line in rows + [header]) for column in range(len(header))]
lines = [f"Hand-off read-back of {readback} against {report_file}", ""]
for line in [header, tuple("-" * width for width in widths)] + rows:
    lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
failed = sum(line[5] == "FAIL" for line in rows)
lines += ["", f"{failed} of {len(rows)} comparisons failed" if failed else f"all {len(rows)} comparisons passed"]
(readback / "comparison.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
