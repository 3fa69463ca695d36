#!/usr/bin/env python3
"""Worst static IR-drop points of a sign-off run, where they lie in the
floorplan, and the current drawn around them, as reStructuredText tables."""

import argparse
import collections
import csv
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402
import signoff_config  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLASSES = ("SRAM macros", "clock buffers and gates", "flip-flops", "other logic")
# Feed points of one bump lie within its 16 um pad, and bumps of a rail are
# 50 um apart, so points this close to a bump's first point join it
BUMP_REACH = 12.0


def fail(message):
    raise SystemExit(f"ir_hotspots: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def table_rows(path, columns, delimiter=","):
    """(line number, values of the named columns) of every row of a table."""
    need_file(path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        header = next(reader, None)
        if not header:
            fail(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(repr(column) for column in missing)}")
        index = [header.index(column) for column in columns]
        count = 0
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{line}: unparsed line, {len(row)} fields against {len(header)} in the header")
            count += 1
            yield line, [row[k] for k in index]
    if count == 0:
        fail(f"{path} has a header and no rows")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: unparsed number {text!r}")
    if not math.isfinite(value):
        fail(f"{path}:{line}: {text!r} is not a finite number")
    return value


def logged_figure(path, label):
    """A figure of the solver's log, and half a unit of its last printed digit."""
    with open(need_file(path)) as text:
        match = re.search(rf"^{label}\s*:\s*(\S+)\s", text.read(), re.M)
    if not match:
        fail(f"{path} has no line '{label}'")
    printed = match.group(1)
    mantissa, _, exponent = printed.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return number(printed, path, label), 0.5 * 10 ** (int(exponent or 0) - decimals)


# Sign-off configuration: SRAM power adders and bump feed points

def read_config(path):
    try:
        config = signoff_config.load(need_file(path))
    except signoff_config.ConfigError as error:
        fail(str(error))
    power = config.get("power")
    if not isinstance(power, dict) or not isinstance(power.get("sources"), dict):
        fail(f"{path} has no [power] table with sources")
    adders = {master: float(milliwatts) / 1000.0 for master, milliwatts in power.get("macro_mw", {}).items()}
    bumps = {}
    for net, points in power["sources"].items():
        groups = []
        for point in points:
            if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                fail(f"{path}: unparsed source {point!r} of {net}")
            _, x, y = point
            for group in groups:
                if abs(group[0][0] - x) <= BUMP_REACH and abs(group[0][1] - y) <= BUMP_REACH:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        bumps[net] = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
                      for group in groups]
    return adders, bumps


# DEF: supply nets and their wires, clock cells

SEGMENT = re.compile(
    r"^(\S+)\s+(\d+)\s*(?:\+\s*SHAPE\s+(\w+)\s*)?(?:\+\s*MASK\s+\d+\s*)?"
    r"((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*)+)(\S+)?\s*$")


def supply_nets(content, path, scale):
    """{net: (use, wires)}, each wire (layer, width, x1, y1, x2, y2) in um,
    without vias and fill shapes."""
    section = ir_map.def_section(content, "SPECIALNETS")
    if section is None:
        fail(f"{path} has no SPECIALNETS section")
    nets = {}
    for statement in section.split(";"):
        text = " ".join(statement.split())
        if not text:
            continue
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER) | NEW ", text)
        header = re.match(r"- (\S+) .*?\+ USE (\w+)", parts[0] + " ")
        if not header:
            fail(f"{path}: unparsed special net: {parts[0][:80]}")
        wires = []
        for part in parts[1:]:
            match = SEGMENT.match(part.strip())
            if not match:
                fail(f"{path}: unparsed wire of {header.group(1)}: {part[:80]}")
            layer, width, shape, points, via = match.groups()
            corners = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", points):
                previous = corners[-1] if corners else (None, None)
                corners.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if via and len(corners) == 1:
                continue
            if via or len(corners) != 2 or None in corners[0] or None in corners[1]:
                fail(f"{path}: unparsed wire of {header.group(1)}: {part[:80]}")
            if shape == "DRCFILL":
                continue
            (x1, y1), (x2, y2) = corners
            wires.append((layer, int(width) / scale, min(x1, x2) / scale, min(y1, y2) / scale,
                          max(x1, x2) / scale, max(y1, y2) / scale))
        nets[header.group(1)] = (header.group(2), wires)
    return nets


def clock_cells(content, path):
    """Instances with a pin on a net of USE CLOCK."""
    section = ir_map.def_section(content, "NETS")
    if section is None:
        fail(f"{path} has no NETS section")
    found = set()
    for statement in section.split(";"):
        if not re.search(r"\+\s+USE\s+CLOCK\b", statement):
            continue
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance != "PIN":
                found.add(instance.replace("\\", ""))
    if not found:
        fail(f"{path} has no net of USE CLOCK, so clock cells cannot be told apart")
    return found


# Where a point lies

def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def compass(dx, dy):
    words = []
    if abs(dy) > 1e-6:
        words.append("north" if dy > 0 else "south")
    if abs(dx) > 1e-6:
        words.append("east" if dx > 0 else "west")
    return "-".join(words)


def locate(x, y, plan, widest):
    """(description, channel box or None) of a point."""
    obstacles = [(name, box) for name, _, box in plan["macros"]]
    obstacles += [("the PLL keep-out", box) for box in plan["keepouts"]]
    die = plan["die"]
    found = []

    # Channels running north and south, then east and west
    for axis in (0, 1):
        low_edge = ("the west die edge", (die[0], die[1], die[0], die[3])) if axis == 0 \
            else ("the south die edge", (die[0], die[1], die[2], die[1]))
        high_edge = ("the east die edge", (die[2], die[1], die[2], die[3])) if axis == 0 \
            else ("the north die edge", (die[0], die[3], die[2], die[3]))
        along, across = (y, x) if axis == 0 else (x, y)
        span = 1 - axis
        beside = [(name, box) for name, box in obstacles if box[span] <= along <= box[span + 2]]
        lower = max((o for o in beside if o[1][axis + 2] <= across), key=lambda o: o[1][axis + 2], default=low_edge)
        upper = min((o for o in beside if o[1][axis] >= across), key=lambda o: o[1][axis], default=high_edge)
        if lower is low_edge and upper is high_edge:
            continue
        gap = upper[1][axis] - lower[1][axis + 2]
        if gap > widest:
            continue
        sides = [side for side in (lower, upper) if side is not low_edge and side is not high_edge]
        start = max(side[1][span] for side in sides)
        end = min(side[1][span + 2] for side in sides)
        fraction = (along - start) / (end - start) if end > start else 0.5
        ends = ("south end", "middle", "north end") if axis == 0 else ("west end", "middle", "east end")
        part = ends[0] if fraction < 1 / 3 else ends[2] if fraction > 2 / 3 else ends[1]
        box = (lower[1][2], start, upper[1][0], end) if axis == 0 else (start, lower[1][3], end, upper[1][1])
        found.append((gap, f"{part} of the {gap:.1f} um channel between {lower[0]} and {upper[0]}", box))
    if found:
        _, text, box = min(found)
        return text, box

    name, box = min(obstacles, key=lambda o: box_distance(x, y, o[1]))
    distance = box_distance(x, y, box)
    if distance == 0:
        return f"inside {name}", None
    dx = x - min(max(x, box[0]), box[2])
    dy = y - min(max(y, box[1]), box[3])
    return f"open core, {distance:.1f} um {compass(dx, dy)} of {name}", None


def band_test(keepout, width):
    """Membership of the band along the keep-out's west and south edges."""
    kx1, ky1, kx2, ky2 = keepout

    def inside(x, y):
        west = kx1 - width <= x < kx1 and ky1 - width <= y <= ky2
        south = ky1 - width <= y < ky1 and kx1 - width <= x <= kx2
        return west or south
    return inside


# Current of the cells

def unit_of(name):
    """Top-level instance, or the name stem of a cell that the flow added."""
    if "." in name:
        return name.split(".")[0]
    stem = re.sub(r"\d.*$", "", name).rstrip("_")
    if stem.startswith("clkbuf"):
        stem = "clkbuf"
    return f"{stem}*" if stem else "top-level cells"


def scope_current(scope, cells, macro_taps, reference):
    """Current by class, by unit and by instance inside a scope, in A."""
    by_class = collections.Counter()
    by_unit = collections.Counter()
    consumers = []
    inside = scope["inside"]
    for name, cell, kind, unit, x, y, amps in cells:
        if inside(x, y):
            by_class[kind] += amps
            by_unit[unit] += amps
            consumers.append((amps, name, cell, kind, math.hypot(x - reference[0], y - reference[1]), None))
    for (name, cell, box, total), taps in macro_taps.items():
        amps = sum(via for x, y, via in taps if inside(x, y))
        if amps > 0:
            by_class["SRAM macros"] += amps
            by_unit[unit_of(name)] += amps
            consumers.append((amps, name, cell, "SRAM macros", box_distance(*reference, box), amps / total))
    consumers.sort(reverse=True)
    return by_class, by_unit, consumers


# Grid near a point

def segment_distance(x, y, wire):
    return box_distance(x, y, wire[2:])


def grid_rows(x, y, wires, radius, crossing):
    rows = []
    for layer in sorted({wire[0] for wire in wires}, key=lambda name: (len(name), name)):
        on_layer = [wire for wire in wires if wire[0] == layer]
        vertical = [wire for wire in on_layer if wire[2] == wire[4] and wire[3] != wire[5]]
        horizontal = [wire for wire in on_layer if wire[3] == wire[5] and wire[2] != wire[4]]
        if len(vertical) >= len(horizontal):
            direction, straps = "vertical", vertical
            centres = sorted({round(wire[2], 3) for wire in straps})
        else:
            direction, straps = "horizontal", horizontal
            centres = sorted({round(wire[3], 3) for wire in straps})
        near = [wire for wire in straps if segment_distance(x, y, wire) <= radius]
        widths = ", ".join(f"{width:g}" for width in sorted({wire[1] for wire in near})) or "none"
        spacings = collections.Counter(round(b - a, 2) for a, b in zip(centres, centres[1:]))
        spacing = ", ".join(f"{value:g} (x{count})" for value, count in spacings.most_common(3)) or "none"
        nearest = min(straps, key=lambda wire: segment_distance(x, y, wire))
        at = f"x {nearest[2]:.2f}" if direction == "vertical" else f"y {nearest[3]:.2f}"
        flow = crossing.get(layer)
        rows.append([layer, direction, widths, len(near), spacing, at,
                     f"{segment_distance(x, y, nearest):.2f}",
                     milliamps(flow) if flow is not None else "no segment"])
    return rows


# Output

def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[k]) for row in cells]) for k, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def milliamps(amps):
    if 0 < amps < 0.0000005:
        return "<0.001"
    return f"{1000 * amps:.3f}"


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, with ir/, power/, layout/ and report.json")
    parser.add_argument("--def", dest="def_file", help="routed DEF; the run's layout/final.def by default")
    parser.add_argument("--lef", nargs="+", help="LEF files of the macros; the run's macros/*/*.lef by default")
    parser.add_argument("--config", default=os.path.join(here, "..", "signoff", "mvr.toml"),
                        help="sign-off configuration with the [power] table that the run used")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage, V")
    parser.add_argument("--top", type=int, default=10, help="worst points listed for each rail")
    parser.add_argument("--merge", type=float, default=2.0, help="pins this close to a worse one join it, um")
    parser.add_argument("--radius", type=float, default=10.0, help="radius of the current drawn around a point, um")
    parser.add_argument("--band", type=float, default=10.0, help="width of the band beside the keep-out, um")
    parser.add_argument("--widest", type=float, default=20.0, help="widest gap between macros taken as a channel, um")
    parser.add_argument("--consumers", type=int, default=5, help="largest consumers listed for each scope")
    args = parser.parse_args()

    if not os.path.isdir(args.run):
        fail(f"missing run folder {args.run}")
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    lef_files = args.lef or sorted(glob.glob(os.path.join(args.run, "macros", "*", "*.lef")))
    if not lef_files:
        fail(f"no macro LEF in {args.run}/macros and no --lef")
    report_path = need_file(os.path.join(args.run, "report.json"))

    # Floorplan, supply nets and clock cells of the DEF
    sizes = ir_map.read_lef_sizes([need_file(path) for path in lef_files])
    with open(need_file(def_file)) as text:
        content = text.read()
    plan = ir_map.floorplan_from_def(content, sizes, def_file)
    if len(plan["keepouts"]) != 1:
        fail(f"{def_file} has {len(plan['keepouts'])} hard placement blockages, the keep-out must be exactly one")
    keepout = plan["keepouts"][0]
    in_band = band_test(keepout, args.band)
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content, re.M).group(1))
    nets = supply_nets(content, def_file, units)
    rails = [net for net, (use, _) in nets.items() if use in ("POWER", "GROUND")]
    if not rails:
        fail(f"{def_file} has no special net of USE POWER or GROUND")
    clocked = clock_cells(content, def_file)
    del content
    macro_masters = {master for _, master, _ in plan["macros"]}
    macro_boxes = {name: (master, box) for name, master, box in plan["macros"]}

    # Instance power, with the configuration's SRAM adders as the solver had them
    adders, bumps = read_config(args.config)
    power_path = os.path.join(args.run, "power", "instances.tsv")
    power, cell_of = {}, {}
    for line, (name, cell, watts) in table_rows(power_path, ("instance", "cell", "total_w"), "\t"):
        value = number(watts, power_path, line)
        name = name.replace("\\", "")
        if value < 0:
            fail(f"{power_path}:{line}: negative power {watts}")
        if name in power:
            fail(f"{power_path}:{line}: {name} listed twice")
        power[name] = value + adders.get(cell, 0.0)
        cell_of[name] = cell
    unused = set(adders) - set(cell_of.values())
    if unused:
        fail(f"{args.config}: power.macro_mw names {', '.join(sorted(unused))}, which no instance uses")
    total_watts = sum(power.values())

    def kind_of(name, cell):
        if cell in macro_masters:
            return "SRAM macros"
        if SEQUENTIAL.match(cell):
            return "flip-flops"
        if name in clocked:
            return "clock buffers and gates"
        return "other logic"

    kinds = {name: kind_of(name, cell) for name, cell in cell_of.items()}
    die_by_class = collections.Counter()
    for name, watts in power.items():
        die_by_class[kinds[name]] += watts / args.supply
    for kind in CLASSES:
        if die_by_class[kind] <= 0:
            fail(f"no current found for {kind}; the cell names or the DEF do not match this script's classes")
    missing_macros = set(macro_boxes) - set(power)
    if missing_macros:
        fail(f"{power_path} has no power for the macros {', '.join(sorted(missing_macros))}")

    with open(report_path) as text:
        try:
            figures = json.load(text).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{report_path}: {error}")
    if "ir_drop_mv" not in figures:
        fail(f"{report_path} has no figure ir_drop_mv")

    # The classes must add up to sign-off's own split of the power
    signed_split = {"SRAM macros": "macro_power_mw", "clock buffers and gates": "clock_power_mw",
                    "flip-flops": "sequential_power_mw", "other logic": "combinational_power_mw"}
    for kind, key in signed_split.items():
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
        ours = 1000 * die_by_class[kind] * args.supply
        if abs(ours - figures[key]) > 0.005 * figures[key]:
            fail(f"{kind}: {ours:.3f} mW here, {key} {figures[key]:.3f} in {report_path}")

    out = []
    die_current = total_watts / args.supply
    out.append(heading(f"Static IR hot spots of {os.path.basename(os.path.normpath(args.run))}", "="))
    out.append(f"Sign-off run ``{os.path.normpath(args.run)}``, DEF ``{def_file}``, SRAM adders and bumps from "
               f"``{os.path.relpath(args.config)}``. Drops are taken from {args.supply} V. Pins within "
               f"{args.merge:g} um of a worse pin are merged into it, current is counted within {args.radius:g} um "
               f"of a point, the keep-out band is {args.band:g} um wide, and a gap of up to {args.widest:g} um "
               f"between macros counts as a channel. Current is instance power over {args.supply} V, "
               f"with SRAM power raised by the configuration's power.macro_mw.\n")
    out.append(heading("Current per rail", "-"))
    out.append(f"Every rail carries the same {1000 * die_current:.2f} mA "
               f"({1000 * total_watts:.2f} mW at {args.supply} V).\n")
    out.append(rst_table(["Class", "Current (mA)", "Share"],
                         [[kind, milliamps(die_by_class[kind]), f"{100 * die_by_class[kind] / die_current:.1f}%"]
                          for kind in CLASSES] + [["total", milliamps(die_current), "100.0%"]]))
    out.append("Each class's power agrees within 0.5% with sign-off's own split in report.json ("
               + ", ".join(signed_split.values()) + ").\n")

    worst_of_rails = {}
    for rail in rails:
        use, wires = nets[rail]
        ground = use == "GROUND"
        ir = os.path.join(args.run, "ir")
        log_path = os.path.join(ir, f"{rail}.log")

        # The solver's own total must match the power table with the adders
        logged_watts, tolerance = logged_figure(log_path, "Total power")
        if abs(logged_watts - total_watts) > tolerance + 1e-9:
            fail(f"{log_path}: the solver took {logged_watts:g} W, the power table and adders give {total_watts:.6g} W")

        # Drop at every supply pin
        voltage_path = os.path.join(ir, f"{rail}.voltage.csv")
        pins, location = [], {}
        for line, (name, x, y, volts) in table_rows(
                voltage_path, ("Instance", "X location", "Y location", "Voltage")):
            x, y, volts = (number(v, voltage_path, line) for v in (x, y, volts))
            name = name.replace("\\", "")
            drop = 1000 * (volts if ground else args.supply - volts)
            pins.append((drop, x, y, name))
            location.setdefault(name, (x, y))
        unknown = [name for name in location if name not in power]
        if unknown:
            fail(f"{voltage_path} has {len(unknown)} instances without power, {unknown[0]} first")
        unplaced = [name for name, watts in power.items() if watts > 0 and name not in location]
        if unplaced:
            fail(f"{power_path} has {len(unplaced)} instances with power and no {rail} pin, {unplaced[0]} first")
        pins.sort(reverse=True)
        logged_drop, tolerance = logged_figure(log_path, "Worstcase IR drop")
        if abs(logged_drop * 1000 - pins[0][0]) > tolerance * 1000 + 1e-6:
            fail(f"{voltage_path}: worst drop {pins[0][0]:.3f} mV, the solver's log {logged_drop * 1000:g} mV")
        worst_of_rails[rail] = pins[0][0]

        # Worst distinct points
        points = []
        for drop, x, y, name in pins:
            if any(math.hypot(x - p["x"], y - p["y"]) <= args.merge for p in points):
                continue
            points.append({"drop": drop, "x": x, "y": y, "instance": name})
            if len(points) == args.top:
                break
        for point in points:
            point["pins"] = sum(1 for _, x, y, _ in pins if math.hypot(x - point["x"], y - point["y"]) <= args.merge)
            point["place"], point["channel"] = locate(point["x"], point["y"], plan, args.widest)
            if in_band(point["x"], point["y"]):
                point["place"] += ", in the keep-out band"

        # The band beside the keep-out
        band_pins = [pin for pin in pins if in_band(pin[1], pin[2])]
        if not band_pins:
            fail(f"no {rail} pin in the {args.band:g} um band beside the keep-out")
        band_worst = {"drop": band_pins[0][0], "x": band_pins[0][1], "y": band_pins[0][2],
                      "instance": band_pins[0][3]}
        band_worst["place"], band_worst["channel"] = locate(band_worst["x"], band_worst["y"], plan, args.widest)

        # Scopes of the current tables
        def circle(point):
            cx, cy = point["x"], point["y"]
            return lambda x, y: math.hypot(x - cx, y - cy) <= args.radius

        def in_box(box):
            return lambda x, y: box[0] <= x <= box[2] and box[1] <= y <= box[3]

        scopes = []
        channels = set()
        for rank, point in enumerate(points, start=1):
            scopes.append({"label": f"{rank}, r {args.radius:g}", "inside": circle(point), "point": point})
            if point["channel"] and point["channel"] not in channels:
                channels.add(point["channel"])
                scopes.append({"label": f"{rank}, channel", "inside": in_box(point["channel"]), "point": point})
        scopes.append({"label": "band", "inside": in_band, "point": band_worst})
        scopes.append({"label": f"band worst, r {args.radius:g}", "inside": circle(band_worst), "point": band_worst})

        # Grid current: macro taps, and segments that cross the circles of
        # the worst point and the band's worst point
        circles = {"worst": points[0], "band": band_worst}
        crossing = {key: collections.Counter() for key in circles}
        taps = {name: [] for name in macro_boxes}
        current_path = os.path.join(ir, f"{rail}.current.csv")
        for line, values in table_rows(current_path, (
                "Node0 Layer", "Node0 X location", "Node0 Y location",
                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")):
            layer0, x0, y0, layer1, x1, y1, amps = values
            x0, y0, x1, y1, amps = (number(v, current_path, line) for v in (x0, y0, x1, y1, amps))
            if layer0 != layer1:
                # A macro's current enters the grid at the vias from its M4
                # pins up to M5, so they locate it over the macro.
                if {layer0, layer1} == {"M4", "M5"}:
                    for name, (_, box) in macro_boxes.items():
                        if box[0] < x0 < box[2] and box[1] < y0 < box[3]:
                            taps[name].append((x0, y0, amps))
                            break
                continue
            for key, point in circles.items():
                inside0 = math.hypot(x0 - point["x"], y0 - point["y"]) <= args.radius
                inside1 = math.hypot(x1 - point["x"], y1 - point["y"]) <= args.radius
                if inside0 != inside1:
                    crossing[key][layer0] += amps
        # The solver ties all supply pins of a macro to one node, so the
        # macro draws its current where the grid is stiffest, and grid
        # current can also pass through it from one pin to another. The vias
        # carry both, and are taken as they are.
        macro_taps = {}
        macro_rows = []
        for name, (master, box) in sorted(macro_boxes.items()):
            amps = power[name] / args.supply
            carried = sum(a for _, _, a in taps[name])
            if not taps[name] or carried < 0.98 * amps:
                fail(f"{current_path}: the M4 to M5 vias over {name} carry {1000 * carried:.3f} mA, "
                     f"less than the {1000 * amps:.3f} mA that its power gives")
            macro_taps[(name, master, box, carried)] = taps[name]
            third = sum(a for _, y, a in taps[name] if y < box[1] + (box[3] - box[1]) / 3)
            excess = 100 * (carried / amps - 1)
            if abs(excess) < 0.05:
                excess = 0.0
            macro_rows.append([name, milliamps(amps), milliamps(carried), f"{excess:.1f}%",
                               f"{100 * third / carried:.0f}%", f"{100 * (1 - third / carried):.0f}%"])

        cells = [(name, cell_of[name], kinds[name], unit_of(name), *location[name], power[name] / args.supply)
                 for name in location if name not in macro_boxes and power[name] > 0]
        for scope in scopes:
            reference = (scope["point"]["x"], scope["point"]["y"])
            scope["by_class"], scope["by_unit"], scope["consumers"] = \
                scope_current(scope, cells, macro_taps, reference)

        # Rail section
        out.append(heading(rail, "-"))
        out.append(heading(f"{rail} worst points", "~"))
        out.append(rst_table(
            ["Rank", "Drop (mV)", "Drop (%)", "X (um)", "Y (um)", "Pins", "Worst pin", "Place"],
            [[rank, f"{p['drop']:.2f}", f"{100 * p['drop'] / 1000 / args.supply:.2f}", f"{p['x']:.2f}",
              f"{p['y']:.2f}", p["pins"], p["instance"], p["place"]] for rank, p in enumerate(points, start=1)]))

        out.append(heading(f"{rail} beside the keep-out", "~"))
        kx1, ky1, kx2, ky2 = keepout
        out.append(f"The keep-out spans x {kx1:.2f} to {kx2:.2f} um and y {ky1:.2f} to {ky2:.2f} um. The band "
                   f"takes the {args.band:g} um west of it (x {kx1 - args.band:.2f} to {kx1:.2f} um, from "
                   f"y {ky1 - args.band:.2f} um north) and the {args.band:g} um south of it (y "
                   f"{ky1 - args.band:.2f} to {ky1:.2f} um, from x {kx1 - args.band:.2f} um east). Means are "
                   f"over every supply pin, fillers and decaps included.\n")
        all_mean = sum(pin[0] for pin in pins) / len(pins)
        band_mean = sum(pin[0] for pin in band_pins) / len(band_pins)
        band_rank = next(k for k, pin in enumerate(pins, start=1) if pin is band_pins[0])
        out.append(rst_table(
            ["Region", "Pins", "Worst (mV)", "Worst (%)", "At (um)", "Mean (mV)"],
            [["band", len(band_pins), f"{band_worst['drop']:.2f}",
              f"{100 * band_worst['drop'] / 1000 / args.supply:.2f}",
              f"{band_worst['x']:.2f}, {band_worst['y']:.2f}", f"{band_mean:.2f}"],
             ["die", len(pins), f"{pins[0][0]:.2f}", f"{100 * pins[0][0] / 1000 / args.supply:.2f}",
              f"{pins[0][1]:.2f}, {pins[0][2]:.2f}", f"{all_mean:.2f}"]]))
        out.append(f"The band's worst pin ({band_worst['instance']}) is pin {band_rank} of {len(pins)} "
                   f"by drop, {band_worst['place']}.\n")

        out.append(heading(f"{rail} current drawn around the points", "~"))
        out.append(f"Scope ``N, r {args.radius:g}`` is the circle of {args.radius:g} um around worst point N, "
                   f"``N, channel`` the whole channel that holds it, ``band`` the band beside the keep-out and "
                   f"``band worst`` the circle around its worst pin. An SRAM macro counts with the current in "
                   f"the vias from its M4 supply pins up to M5 inside the scope (see the table of macros below).\n")
        out.append(rst_table(
            ["Scope"] + [f"{kind} (mA)" for kind in CLASSES] + ["Total (mA)"],
            [[scope["label"]] + [milliamps(scope["by_class"][kind]) for kind in CLASSES]
             + [milliamps(sum(scope["by_class"].values()))] for scope in scopes]))
        out.append(rst_table(
            ["Scope", "Current by unit (mA)"],
            [[scope["label"], ", ".join(f"{unit} {milliamps(amps)}" for unit, amps in scope["by_unit"].most_common())
              or "no current"] for scope in scopes]))
        consumer_rows = []
        for scope in scopes:
            for amps, name, cell, kind, distance, share in scope["consumers"][:args.consumers]:
                shown = f"{name} ({100 * share:.0f}% of its vias)" if share is not None else name
                consumer_rows.append([scope["label"], shown, cell, kind, milliamps(amps), f"{distance:.1f}"])
        out.append(heading(f"{rail} SRAM macros in the solver", "~"))
        out.append("The solver joins every supply pin of a macro to one node. A macro therefore draws its "
                   "current through the pins where the grid is stiffest, and grid current can also pass through "
                   "it between pins. The vias from its M4 pins to M5 carry both, so their total can exceed the "
                   "macro's own current.\n")
        out.append(rst_table(["Macro", "Own (mA)", "Vias (mA)", "Excess", "South third", "North two thirds"],
                             macro_rows))
        out.append(heading(f"{rail} largest consumers", "~"))
        out.append(f"Distance is from the scope's point to the cell's supply pin, or to the macro's outline.\n")
        out.append(rst_table(["Scope", "Instance", "Cell", "Class", "Current (mA)", "Distance (um)"],
                             consumer_rows))

        out.append(heading(f"{rail} grid near the worst points", "~"))
        for key, point, title in (("worst", points[0], "worst point"), ("band", band_worst, "band's worst pin")):
            x, y = point["x"], point["y"]
            out.append(f"{rail} straps around the {title} at ({x:.2f}, {y:.2f}) um. "
                       f"Within r counts the straps within {args.radius:g} um. Spacings are between neighbouring "
                       f"straps of the layer anywhere on the die, with their counts, and distances are to a "
                       f"strap's centre line. Into circle is the sum of the "
                       f"currents in the layer's segments that cross the {args.radius:g} um circle, either way.\n")
            out.append(rst_table(["Layer", "Direction", "Width (um)", "Within r", "Spacing (um)",
                                  "Nearest", "Distance (um)", "Into circle (mA)"],
                                 grid_rows(x, y, wires, args.radius, crossing[key])))
            if rail not in bumps or not bumps[rail]:
                fail(f"{args.config}: no bump feed points for {rail}")
            bx, by = min(bumps[rail], key=lambda b: math.hypot(b[0] - x, b[1] - y))
            out.append(f"The nearest {rail} bump of {len(bumps[rail])} is centred at ({bx:.2f}, {by:.2f}) um, "
                       f"{abs(bx - x):.2f} um {'east' if bx >= x else 'west'} and {abs(by - y):.2f} um "
                       f"{'north' if by >= y else 'south'} of the {title}, {math.hypot(bx - x, by - y):.2f} um "
                       f"away.\n")

    # The sign-off figure is the worse rail's drop
    signed = float(figures["ir_drop_mv"])
    if abs(max(worst_of_rails.values()) - signed) > 0.0015:
        fail(f"{report_path}: ir_drop_mv {signed} against {max(worst_of_rails.values()):.3f} mV from the tables")
    out.append(heading("Sign-off figure", "-"))
    out.append(f"report.json gives ir_drop_mv {signed:g}, the worst of "
               + ", ".join(f"{rail} {drop:.3f} mV" for rail, drop in worst_of_rails.items()) + ".\n")
    print("\n".join(out), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
