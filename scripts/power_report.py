#!/usr/bin/env python3
"""Power by group and by unit of the workload and virus runs, from the
timer's power of every cell, and the virus against sign-off's figures."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_config  # noqa: E402

GROUPS = (("sequential", "sequential"), ("combinational", "combinational"), ("clock", "clock tree"))
PARTS = ("internal", "switching", "leakage")


def unit_of(instance):
    """The unit is the first part of a flat name (u_bicubic, ...), else top."""
    first, dot, _ = instance.partition(".")
    return first if dot and first.startswith("u_") else "top"


def read_table(path):
    """Power in mW of every cell: [(instance, cell, group, internal, switching, leakage)]."""
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w"]:
            raise ValueError(f"{path}: unexpected header {header[:6]}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0], fields[1], fields[2], *(float(value) * 1e3 for value in fields[3:6])))
    if not rows:
        raise ValueError(f"{path}: no cells")
    return rows


def read_log(path):
    """Annotation counts and the timer's own group totals (mW) from the table's log."""
    found = {"groups": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if line.startswith("Annotated"):
                found["annotated"] = int(words[1])
            elif words[:1] == ["unannotated"]:
                found["unannotated"] = int(words[1])
            elif words[:1] in (["Sequential"], ["Combinational"], ["Clock"], ["Macro"]) and len(words) >= 5:
                found["groups"][words[0].lower()] = float(words[4]) * 1e3
    if "annotated" not in found or "unannotated" not in found or len(found["groups"]) != 4:
        raise ValueError(f"{path}: no annotation counts or group totals")
    return found


def read_window(path):
    """Duration (ps) of a SAIF and the clk cycles in it, from the clk net's toggles."""
    duration = None
    instance = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(INSTANCE "):
                instance = stripped.split(None, 1)[1]
            match = re.match(r"\(clk \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)", stripped)
            if match and instance == "dut" and duration:
                return duration, int(match.group(1)) // 2
    raise ValueError(f"{path}: no duration or clk net")


def summarize(rows):
    """Power by group and by unit of the cells, and of the SRAMs apart."""
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    macros = {}
    for instance, cell, group, *power in rows:
        for index, value in enumerate(power):
            groups[group][index] += value
        if group == "macro":
            macros[instance] = (cell, sum(power))
            continue
        unit = units[unit_of(instance)]
        unit["cells"] += 1
        unit[group] += sum(power)
        unit["leakage"] += power[2]
    return groups, units, macros


def section(label, table, log, saif, duration, cycles):
    groups, units, macros = summarize(table)
    lines = []
    mismatch = [name for name, value in log["groups"].items() if abs(sum(groups[name]) - value) > 1e-3]
    if mismatch or len(macros) != 12:
        raise ValueError(f"{label}: groups {mismatch} differ from the timer's totals, {len(macros)} SRAMs")
    cells = [sum(groups[name][index] for name, _ in GROUPS) for index in range(3)]
    total = sum(sum(values) for values in groups.values())
    lines.append(f"{label.capitalize()}")
    lines.append(f"{'=' * len(label)}")
    lines.append(f"activity {saif}")
    lines.append(f"window {cycles} clk cycles ({duration / 1e6:.3f} us), pins annotated {log['annotated']}, "
                 f"not annotated {log['unannotated']}")
    lines.append(f"CELLS POWER {label} {sum(cells):.3f} mW")
    lines.append("")
    lines.append(f"Power by group, {label}, mW")
    lines.append(f"{'group':16} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    for name, title in GROUPS:
        values = groups[name]
        lines.append(f"{title:16} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} {sum(values):9.3f} "
                     f"{100 * sum(values) / total:6.1f}%")
    lines.append(f"{'cells':16} {cells[0]:9.3f} {cells[1]:9.3f} {cells[2]:9.3f} {sum(cells):9.3f} "
                 f"{100 * sum(cells) / total:6.1f}%")
    values = groups["macro"]
    lines.append(f"{'SRAMs':16} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} {sum(values):9.3f} "
                 f"{100 * sum(values) / total:6.1f}%")
    parts = [sum(values[index] for values in groups.values()) for index in range(3)]
    lines.append(f"{'total':16} {parts[0]:9.3f} {parts[1]:9.3f} {parts[2]:9.3f} {total:9.3f}")
    lines.append("")
    lines.append(f"Power of the cells by unit, {label}, mW")
    lines.append(f"{'unit':14} {'cells':>6} {'sequential':>10} {'combinational':>13} {'clock tree':>10} "
                 f"{'leakage':>8} {'total':>8} {'share':>7}")
    ordered = sorted(units.items(), key=lambda item: -sum(item[1][name] for name, _ in GROUPS))
    for unit, values in ordered:
        unit_total = sum(values[name] for name, _ in GROUPS)
        lines.append(f"{unit:14} {int(values['cells']):6d} {values['sequential']:10.3f} {values['combinational']:13.3f} "
                     f"{values['clock']:10.3f} {values['leakage']:8.3f} {unit_total:8.3f} {100 * unit_total / sum(cells):6.1f}%")
    lines.append(f"{'cells':14} {sum(int(values['cells']) for values in units.values()):6d} "
                 f"{sum(groups['sequential']):10.3f} {sum(groups['combinational']):13.3f} "
                 f"{sum(groups['clock']):10.3f} {cells[2]:8.3f} {sum(cells):8.3f}")
    lines.append("")
    return lines, groups, macros


def signoff_section(groups, macros, report_path, config_path):
    """The virus against sign-off, with sign-off's own additions to each SRAM."""
    lines = ["Virus against sign-off", "======================"]
    try:
        with open(report_path) as text:
            figures = json.load(text)["figures"]
        adders = signoff_config.load(config_path)["power"]["macro_mw"]
    except (OSError, KeyError, ValueError) as error:
        return lines + [f"not compared: {error}", ""]

    added = sum(adders[cell] for cell, _ in macros.values())
    ours = {
        "sequential_power_mw": sum(groups["sequential"]),
        "combinational_power_mw": sum(groups["combinational"]),
        "clock_power_mw": sum(groups["clock"]),
        "leakage_power_mw": sum(values[2] for values in groups.values()),
        "macro_power_mw": sum(groups["macro"]) + added,
    }
    ours["cells"] = ours["sequential_power_mw"] + ours["combinational_power_mw"] + ours["clock_power_mw"]
    ours["power_mw"] = ours["cells"] + ours["macro_power_mw"]
    theirs = dict(figures)
    theirs["cells"] = sum(figures[key] for key in ("sequential_power_mw", "combinational_power_mw", "clock_power_mw"))
    lines.append(f"sign-off run {report_path}, SRAMs with {config_path}'s power.macro_mw "
                 f"({added:.3f} mW over the 12 SRAMs)")
    lines.append(f"{'figure, mW':24} {'ours':>8} {'sign-off':>8} {'difference':>10} {'':>7}")
    for key, title in (("sequential_power_mw", "sequential"), ("combinational_power_mw", "combinational"),
                       ("clock_power_mw", "clock tree"), ("cells", "cells"),
                       ("macro_power_mw", "SRAMs with macro_mw"), ("leakage_power_mw", "leakage, SRAMs too"),
                       ("power_mw", "total")):
        difference = ours[key] - theirs[key]
        lines.append(f"{title:24} {ours[key]:8.3f} {theirs[key]:8.3f} {difference:+10.3f} {100 * difference / theirs[key]:+6.1f}%")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for run in ("workload", "virus"):
        parser.add_argument(f"--{run}", required=True, help=f"power table of the {run} run")
        parser.add_argument(f"--{run}-saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same database")
    parser.add_argument("--signoff-config", required=True, help="sign-off configuration with power.macro_mw")
    args = parser.parse_args()

    lines = ["Power at SS of the routed netlist", "",
             f"netlist     {args.netlist}", f"parasitics  {args.spef}", ""]
    virus_groups = virus_macros = None
    for run, table, saif in (("workload", args.workload, args.workload_saif), ("virus", args.virus, args.virus_saif)):
        duration, cycles = read_window(saif)
        log = read_log(table.rsplit(".", 1)[0] + ".log")
        body, groups, macros = section(run, read_table(table), log, saif, duration, cycles)
        lines += body
        if run == "virus":
            virus_groups, virus_macros = groups, macros
    lines += signoff_section(virus_groups, virus_macros, args.signoff, args.signoff_config)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL power_report: {error}")
        sys.exit(1)
