#!/usr/bin/env python3
"""Reads the hand-off views back and holds them to the interface's port table
and the floorplan: the LEF abstract, the Liberty view of each corner, the
netlist and the SPEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CENTRE_PORTS, SIDES, Report  # noqa: E402
import signoff_config  # noqa: E402

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
CORNERS = ("SS", "TT", "FF")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[{}():;,]')


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def read_interface(path):
    """Ports of the interface's port table: {bit: (direction, clock)} and {port: width}."""
    with open(path) as text:
        content = text.read()
    section = content.split("\nPorts\n-----\n", 1)[1].split("\n.. list-table::", 1)[1]
    section = re.split(r"\n\S", section, 1)[0]
    rows = re.split(r"\n   \* - ", section)[2:]
    ports = {}
    widths = {}
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"\n     - ?", row)]
        names = re.findall(r"``(\w+)``", cells[0])
        directions = [word.strip() for word in cells[1].split(",")]
        sizes = [int(word) for word in cells[2].split(",")]
        clock = cells[3].strip()
        if len(directions) == 1:
            directions *= len(names)
        if len(sizes) == 1:
            sizes *= len(names)
        if not names or len(directions) != len(names) or len(sizes) != len(names):
            raise ValueError(f"interface: unread row '{cells[0]}'")
        for name, direction, width in zip(names, directions, sizes):
            widths[name] = width
            for bit in bits(name, width):
                ports[bit] = ({"in": "input", "out": "output"}[direction], clock)
    if not ports:
        raise ValueError("interface: no port table")
    return ports, widths


def read_lef(path):
    macro = {"size": None, "class": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obs = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if in_obs:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    macro["obstructions"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END":
                    in_obs = False
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
                in_obs = True
    return macro


def parse_liberty(path):
    """The group tree of a Liberty file: (kind, arguments, attributes, children)."""
    with open(path) as text:
        content = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(content)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(values)
            else:
                raise ValueError(f"{path}: unread Liberty near '{' '.join(tokens[position - 3:position + 5])}'")
        position += 1
        return (kind, arguments, attributes, children)

    if tokens[0] != "library":
        raise ValueError(f"{path}: not a Liberty library")
    position = tokens.index("{") + 1
    return group("library", [tokens[2].strip('"')])


def read_liberty(path):
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    view = {
        "library": library[1][0],
        "cell": cell[1][0],
        "voltage": float(library[2].get("nom_voltage", "nan")),
        "temperature": float(library[2].get("nom_temperature", "nan")),
        "area": float(cell[2].get("area", "nan")),
        "pins": {},
        "buses": {},
    }

    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            variables = [child[2].get(f"variable_{axis}") for axis in (1, 2)]
            indices = [[float(number) for number in child[2][f"index_{axis}"][0][0].split(",")]
                       for axis in (1, 2) if f"index_{axis}" in child[2]]
            templates[child[1][0]] = list(zip(variables, indices))

    def add_pin(group, bus=None):
        name = group[1][0]
        pin = {"direction": group[2].get("direction"), "clock": group[2].get("clock") == "true", "arcs": []}
        for timing in (child for child in group[3] if child[0] == "timing"):
            tables = {}
            for table in timing[3]:
                values = table[2].get("values")
                if not values:
                    continue
                axes = [list(axis) for axis in templates.get(table[1][0] if table[1] else "", [])]
                for axis, (variable, _) in enumerate(axes):
                    if f"index_{axis + 1}" in table[2]:
                        axes[axis] = (variable, [float(number) for number in table[2][f"index_{axis + 1}"][0][0].split(",")])
                rows = [[float(number) for number in row.split(",")] for row in values[0]]
                tables[table[0]] = (axes, rows)
            pin["arcs"].append({
                "related": timing[2].get("related_pin"),
                "type": timing[2].get("timing_type", "combinational"),
                "early": "sdf_cond" in timing[2],
                "tables": tables,
            })
        view["pins"][name] = pin
        if bus:
            view["buses"].setdefault(bus, []).append(name)

    for child in cell[3]:
        if child[0] == "pin":
            add_pin(child)
        elif child[0] == "bus":
            for member in child[3]:
                if member[0] == "pin":
                    add_pin(member, child[1][0])
    return view


def read_netlist_ports(path):
    ports = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                for bit in bits(name, width):
                    ports[bit] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line) and ports:
                break
    return ports


def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2 and re.match(r"\*\d+$", words[0]):
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(words[0], words[0])] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    return design, ports


def side_of(shapes, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 < 1e-3:
            sides.add("west")
        elif x1 > width - 1e-3:
            sides.add("east")
        elif y0 < 1e-3:
            sides.add("south")
        elif y1 > height - 1e-3:
            sides.add("north")
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else "/".join(sorted(sides))


def read_def_outline(path):
    die = None
    keepout = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / unit for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("- PLACEMENT RECT") or line.strip().startswith("- PLACEMENT RECT"):
                numbers = [float(word) / unit for word in re.findall(r"-?\d+", line)]
                keepout = tuple(numbers[:4])
            elif line.startswith("END BLOCKAGES"):
                break
    return die, keepout


def clocks_of(ports):
    """The ports that the table names as the clock of another port."""
    return sorted({clock for _, clock in ports.values() if clock in ports})


def check_lef(report, lef, ports, widths, die, keepout):
    report.result(lef.get("name") == "mvr" and lef["class"] == "BLOCK", "LEF macro", f"{lef.get('name')}, class {lef['class']}")
    size = lef["size"]
    report.result(size is not None and abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3,
                  "LEF size", f"{size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = [f"{name} {pin['direction']}" for name, pin in signals.items()
             if name in ports and pin["direction"] != ports[name][0]]
    report.result(not missing and not extra and not wrong, "LEF ports",
                  f"{len(signals)} signal pins of {len(ports)} port bits in {len(widths)} ports"
                  + (f"; missing {missing[:6]}" if missing else "") + (f"; extra {extra[:6]}" if extra else "")
                  + (f"; direction {wrong[:6]}" if wrong else ""))

    clocks = clocks_of(ports)
    clock_use = [name for name in clocks if name in signals and signals[name]["use"] != "CLOCK"]
    report.result(bool(clocks) and not clock_use, "LEF clock pins", f"{', '.join(clocks)} USE CLOCK" + (f"; not {clock_use}" if clock_use else ""))

    layers = {}
    wrong_layer = []
    for name, pin in signals.items():
        for layer, *_ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append(f"{name} {layer}")
    report.result(not wrong_layer and bool(layers), "LEF signal layers",
                  ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                  + (f"; outside M1 to M7 {wrong_layer[:6]}" if wrong_layer else ""))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = sorted({layer for pin in supplies.values() for layer, *_ in pin["shapes"]})
    report.result(sorted(supplies) == ["VDD", "VSS"] and bool(supply_layers) and set(supply_layers) <= SUPPLY_LAYERS,
                  "LEF supply pins", f"{sorted(supplies)} on {supply_layers}")

    # the chip places the PLL in the keep-out, so the abstract must leave it open
    inside = [f"{layer} {x1:g} {y1:g} {x2:g} {y2:g}" for layer, x1, y1, x2, y2 in lef["obstructions"]
              if keepout and min(x2, keepout[2]) - max(x1, keepout[0]) > 1e-3 and min(y2, keepout[3]) - max(y1, keepout[1]) > 1e-3]
    supply_inside = [f"{name} {layer}" for name, pin in supplies.items() for layer, x1, y1, x2, y2 in pin["shapes"]
                     if keepout and min(x2, keepout[2]) - max(x1, keepout[0]) > 1e-3 and min(y2, keepout[3]) - max(y1, keepout[1]) > 1e-3]
    report.result(keepout is not None and bool(lef["obstructions"]) and not inside and not supply_inside, "LEF keep-out open",
                  f"{len(lef['obstructions'])} obstructions, none over the keep-out {keepout}" if not inside and not supply_inside
                  else f"over the keep-out: {(inside + supply_inside)[:4]}")

    width, height = die
    misplaced = []
    counts = {}
    for name, pin in signals.items():
        if name not in ports:
            continue
        side = side_of(pin["shapes"], width, height)
        counts[side] = counts.get(side, 0) + 1
        base = name.split("[")[0]
        wanted = next((edge for edge, pattern in SIDES if re.fullmatch(pattern, base)), None)
        x = min(shape[1] for shape in pin["shapes"])
        y = min(shape[2] for shape in pin["shapes"])
        if side != wanted:
            misplaced.append(f"{name} {side}, wanted {wanted}")
        elif base in CENTRE_PORTS and abs(x - width / 2) > 0.1 * width:
            misplaced.append(f"{name} off centre")
        elif keepout and x > keepout[0] - 1e-3 and y > keepout[1] - 1e-3:
            misplaced.append(f"{name} in the keep-out")
    report.result(not misplaced, "LEF pin sides",
                  ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
                  + (f"; misplaced {misplaced[:6]}" if misplaced else ""))


def check_liberty(report, corner, view, ports, die, unread):
    # The specification's slow corner is 0.63 V at 100 C.
    slow_ok = corner != "SS" or (abs(view["voltage"] - 0.63) < 1e-6 and abs(view["temperature"] - 100) < 1e-6)
    report.result(view["cell"] == "mvr" and view["library"] == f"mvr_{corner}" and slow_ok, f"{corner} library",
                  f"{view['library']}, cell {view['cell']}, {view['voltage']:.2f} V, {view['temperature']:.0f} C")
    report.result(abs(view["area"] - die[0] * die[1]) < 0.01, f"{corner} area",
                  f"{view['area']:.3f} um2, die {die[0] * die[1]:.3f} um2")

    pins = view["pins"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = [f"{name} {pin['direction']}" for name, pin in pins.items() if name in ports and pin["direction"] != ports[name][0]]
    bus_wrong = [bus for bus, members in view["buses"].items() if sorted(members) != sorted(bits(bus, len(members)))]
    report.result(not missing and not extra and not wrong and not bus_wrong, f"{corner} ports",
                  f"{len(pins)} pins, {len(view['buses'])} buses" + (f"; missing {missing[:6]}" if missing else "")
                  + (f"; extra {extra[:6]}" if extra else "") + (f"; direction {wrong[:6]}" if wrong else "")
                  + (f"; buses {bus_wrong}" if bus_wrong else ""))

    clocks = clocks_of(ports)
    not_clock = [name for name in clocks if not pins.get(name, {}).get("clock")]
    report.result(bool(clocks) and not not_clock, f"{corner} clocks", f"{', '.join(clocks)} marked as clocks" + (f"; not {not_clock}" if not_clock else ""))

    lacking = []
    counts = {"setup": 0, "hold": 0, "clock-to-output": 0}
    for name, (direction, clock) in sorted(ports.items()):
        if clock not in clocks or name not in pins:
            continue
        types = {(arc["type"], arc["related"]) for arc in pins[name]["arcs"]}
        if direction == "input":
            if name in unread:
                continue
            for kind in ("setup", "hold"):
                if (f"{kind}_rising", clock) in types:
                    counts[kind] += 1
                else:
                    lacking.append(f"{name} {kind} to {clock}")
        else:
            late = any(arc["type"] == "rising_edge" and arc["related"] == clock and not arc["early"] for arc in pins[name]["arcs"])
            early = any(arc["type"] == "rising_edge" and arc["related"] == clock and arc["early"] for arc in pins[name]["arcs"])
            if late and early:
                counts["clock-to-output"] += 1
            else:
                lacking.append(f"{name} clock-to-output from {clock}")
    report.result(not lacking, f"{corner} arcs",
                  ", ".join(f"{kind} {count}" for kind, count in counts.items())
                  + f", {len(unread & set(ports))} unread inputs left out" + (f"; missing {lacking[:6]}" if lacking else ""))


def interpolate(index, value):
    """Position of value on an index: the lower entry and the fraction to the next."""
    if len(index) == 1:
        return 0, 0.0
    lower = max(0, min(len(index) - 2, sum(1 for entry in index[1:-1] if entry <= value)))
    return lower, (value - index[lower]) / (index[lower + 1] - index[lower])


def table_value(table, slew, load):
    """A delay table at one clock slew and one output load, by linear interpolation."""
    axes, rows = table
    point = []
    for variable, index in axes:
        point.append(interpolate(index, load if "capacitance" in variable else slew))
    if len(point) == 1:
        row = rows[0] if len(rows) == 1 else [entry[0] for entry in rows]
        lower, fraction = point[0]
        return row[lower] + fraction * (row[min(lower + 1, len(row) - 1)] - row[lower])
    (first, first_fraction), (second, second_fraction) = point
    def at(i, j):
        return rows[min(i, len(rows) - 1)][min(j, len(rows[0]) - 1)]
    low = at(first, second) + second_fraction * (at(first, second + 1) - at(first, second))
    high = at(first + 1, second) + second_fraction * (at(first + 1, second + 1) - at(first + 1, second))
    return low + first_fraction * (high - low)


def output_delays(view, slew, load):
    """Every clock-to-output delay at one clock slew and load, keyed by pin, clock, early or late and edge."""
    delays = {}
    for name, pin in view["pins"].items():
        for arc in pin["arcs"]:
            if arc["type"] == "rising_edge":
                for table in ("cell_rise", "cell_fall"):
                    if table in arc["tables"]:
                        delays[(name, arc["related"], arc["early"], table)] = table_value(arc["tables"][table], slew, load)
    return delays


def check_ordering(report, views, slew, load):
    delays = {corner: output_delays(view, slew, load) for corner, view in views.items()}
    keys = set(delays["SS"]) & set(delays["TT"]) & set(delays["FF"])
    unordered = [key[0] + (" early " if key[2] else " late ") + key[3] for key in sorted(keys)
                 if not delays["FF"][key] < delays["TT"][key] < delays["SS"][key]]
    missing = len(set(delays["SS"]) ^ set(delays["FF"]))
    ratios = sorted(delays["FF"][key] / delays["SS"][key] for key in keys)
    sample = ("vec_tdata[0]", "clk", False, "cell_rise")
    figure = ""
    if sample in keys:
        figure = "; vec_tdata[0] late rise " + ", ".join(f"{corner} {delays[corner][sample]:.1f} ps" for corner in CORNERS)
    detail = "no clock-to-output delays"
    if keys:
        detail = (f"{len(keys)} delays at {slew:g} ps clock slew and {load:g} fF, "
                  f"FF over SS {ratios[0]:.2f} to {ratios[-1]:.2f}{figure}")
    if unordered:
        detail += f"; not FF < TT < SS {unordered[:4]} of {len(unordered)}"
    if missing:
        detail += f"; {missing} delays in one of SS and FF only"
    report.result(bool(keys) and not unordered and not missing, "SS, TT, FF clock-to-output", detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True, help="the interface specification with the port table")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the inputs allowed to stay unread")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, for the die and the keep-out")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=3, required=True, metavar=CORNERS, help="the SS, TT and FF views")
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew for the delay comparison, in ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load for the delay comparison, in fF")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    args = parser.parse_args()

    report = Report()
    ports, widths = read_interface(args.interface)
    allowed = signoff_config.load(args.signoff).get("allow", [])
    unread = {name for entry in allowed if entry.get("what") == "unread_input" for name in entry.get("names", [])}
    die, keepout = read_def_outline(args.def_path)
    if die is None:
        raise ValueError(f"{args.def_path}: no DIEAREA")
    print(f"interface: {len(widths)} ports, {len(ports)} bits; die {die[0]:.3f} x {die[1]:.3f} um, keep-out {keepout}")

    check_lef(report, read_lef(args.lef), ports, widths, die, keepout)
    views = {}
    for corner, path in zip(CORNERS, args.liberty):
        views[corner] = read_liberty(path)
        check_liberty(report, corner, views[corner], ports, die, unread)
    check_ordering(report, views, args.slew, args.load)

    if args.netlist:
        netlist = read_netlist_ports(args.netlist)
        wrong = sorted(name for name in set(ports) | set(netlist) if netlist.get(name) != ports.get(name, (None,))[0])
        report.result(not wrong, "netlist ports", f"{len(netlist)} port bits" + (f"; differ {wrong[:6]}" if wrong else ""))
    if args.spef:
        design, spef = read_spef_ports(args.spef)
        wrong = sorted(name for name in set(ports) | set(spef) if spef.get(name) != ports.get(name, (None,))[0])
        report.result(design == "mvr" and not wrong, "SPEF ports",
                      f"design {design}, {len(spef)} port bits" + (f"; differ {wrong[:6]}" if wrong else ""))

    print(f"VIEWS CHECK {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check_views could not run: {error!r}")
        print("VIEWS CHECK FAIL")
        sys.exit(2)
