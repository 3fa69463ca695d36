#!/usr/bin/env python3
"""Hold duty of every register group of the routed netlist, from the cells'
SAIF of the workload (and the virus) and the power table of each run."""

import argparse
import re
import sys
from collections import defaultdict

SUFFIX = re.compile(r"\$_\w+$")
INDICES = re.compile(r"(\[\d+\])+$")
PIN = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$")
BANDS = ((90, 101, ">= 90%"), (70, 90, "70 to 90%"), (50, 70, "50 to 70%"), (0, 50, "< 50%"))


def register_name(instance):
    """The RTL register of a flop: its name without bit indices and synthesis suffix."""
    return INDICES.sub("", SUFFIX.sub("", instance))


def read_registers(path):
    """Each register of a power table: {instance: (cell, mW, clock pin, output pin, gate, clock port)}."""
    registers = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[-4:] != ["clock_pin", "output_pin", "clock_gate", "clock_port"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in text:
            instance, cell, group, internal, switching, leakage, clock_pin, output_pin, gate, port = line.rstrip("\n").split("\t")
            if group != "sequential":
                continue
            if port not in ("clk", "pclk"):
                raise ValueError(f"{path}: {instance} is clocked from {gate} {port}")
            power = (float(internal) + float(switching) + float(leakage)) * 1e3
            registers[instance] = (cell, power, clock_pin, output_pin, gate, port)
    if not registers:
        raise ValueError(f"{path}: no registers")
    return registers


def read_toggles(path, registers):
    """Toggles of each register's clock and output pins, and the cycles of clk and pclk."""
    toggles = {}
    cycles = {}
    instance = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                instance = stripped.split(None, 1)[1]
                continue
            match = PIN.match(stripped)
            if not match:
                continue
            pin, count = match.group(1), int(match.group(2))
            if instance == "dut" and pin in ("clk", "pclk"):
                cycles[pin] = count // 2
            elif instance in registers and pin in registers[instance][2:4]:
                toggles[(instance, pin)] = count
    missing = [name for name, fields in registers.items() if (name, fields[2]) not in toggles or (name, fields[3]) not in toggles]
    if missing or sorted(cycles) != ["clk", "pclk"]:
        raise ValueError(f"{path}: no activity for {len(missing)} registers ({missing[:3]}), clocks {sorted(cycles)}")
    return toggles, cycles


def duties(registers, toggles, cycles):
    """Clocked and hold share of each bit, over the cycles of its own clock."""
    result = {}
    for name, (cell, power, clock_pin, output_pin, gate, port) in registers.items():
        clocked = toggles[(name, clock_pin)] / 2
        changes = toggles[(name, output_pin)]
        result[name] = (clocked / cycles[port], max(clocked - changes, 0) / cycles[port], changes > clocked + 1)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="power table of the workload run")
    parser.add_argument("--workload-saif", required=True)
    parser.add_argument("--virus", help="power table of the virus run")
    parser.add_argument("--virus-saif")
    parser.add_argument("--gate-list", help="write the register groups to gate to this file")
    parser.add_argument("--min-hold", type=float, default=50, help="least hold duty of a gated group, percent")
    parser.add_argument("--min-width", type=int, default=8, help="least width of a gated group, bits")
    parser.add_argument("--enabled", nargs="*", default=[],
                        help="groups that gained a load enable in the RTL after the reported netlist")
    args = parser.parse_args()

    registers = read_registers(args.workload)
    toggles, cycles = read_toggles(args.workload_saif, registers)
    workload = duties(registers, toggles, cycles)
    virus = None
    if args.virus:
        virus_registers = read_registers(args.virus)
        if set(virus_registers) != set(registers):
            raise ValueError("the workload and virus tables hold different registers")
        virus_toggles, virus_cycles = read_toggles(args.virus_saif, virus_registers)
        virus = duties(virus_registers, virus_toggles, virus_cycles)

    groups = defaultdict(list)
    for name in registers:
        groups[register_name(name)].append(name)
    rows = []
    for group, bits in groups.items():
        gates = sorted({registers[bit][4] for bit in bits})
        enables = {"DFFE" in bit for bit in bits}
        rows.append({
            "unit": group.split(".")[0] if "." in group else "top",
            "name": group,
            "width": len(bits),
            "gate": gates[0] if len(gates) == 1 else "mixed",
            "enable": "yes" if enables == {True} else "no" if enables == {False} else "some",
            "clocked": 100 * sum(workload[bit][0] for bit in bits) / len(bits),
            "hold": 100 * sum(workload[bit][1] for bit in bits) / len(bits),
            "virus": 100 * sum(virus[bit][1] for bit in bits) / len(bits) if virus else None,
            "power": sum(registers[bit][1] for bit in bits),
        })
    rows.sort(key=lambda row: (-row["width"] * row["hold"], row["name"]))
    unknown = set(args.enabled) - set(groups)
    if unknown:
        raise ValueError(f"no register group named {' '.join(sorted(unknown))}")
    odd = sum(workload[bit][2] for bit in registers)

    print("Register hold duty at the workload")
    print()
    print(f"Window: {cycles['clk']} clk and {cycles['pclk']} pclk cycles of the workload SAIF {args.workload_saif}.")
    print("For each register bit, clocked cycles = toggles of its clock pin / 2 and changes = toggles of its")
    print("output. Clocked share = clocked cycles / cycles of its clock in the window, hold duty = (clocked")
    print("cycles - changes) / cycles of its clock, so a gated bit counts only the cycles its gate is open.")
    print("A group is the flop names less bit indices and the synthesis suffix. Its shares are the mean")
    print("over its bits, its power is the timer's power of its flops at the workload (hold mux and clock")
    print("tree not included), and the list is sorted by width x hold duty. The enable column says whether")
    print("synthesis found a load enable (a hold mux ahead of the flop).")
    print(f"Bits whose output toggles more often than their clock: {odd}")
    print()
    print(f"{len(rows)} groups, {len(registers)} bits, {sum(row['power'] for row in rows):.3f} mW in flops")
    print(f"{'hold duty':10} {'groups':>6} {'bits':>6} {'flops mW':>9}")
    for low, high, title in BANDS:
        band = [row for row in rows if low <= row["hold"] < high]
        print(f"{title:10} {len(band):6d} {sum(row['width'] for row in band):6d} {sum(row['power'] for row in band):9.3f}")
    print()
    virus_title = "virus hold" if virus else ""
    print(f"{'unit':13} {'register':46} {'bits':>5} {'clock gate':26} {'enable':6} {'clocked':>7} {'hold':>6} "
          f"{'flops mW':>8} {virus_title:>10}")
    for row in rows:
        virus_hold = f"{row['virus']:9.1f}%" if virus else ""
        print(f"{row['unit']:13} {row['name']:46} {row['width']:5d} {row['gate']:26} {row['enable']:6} "
              f"{row['clocked']:6.1f}% {row['hold']:5.1f}% {row['power']:8.4f} {virus_hold:>10}")

    if args.gate_list:
        chosen = [row for row in rows
                  if (row["enable"] == "yes" or row["name"] in args.enabled)
                  and row["hold"] >= args.min_hold and row["width"] >= args.min_width]
        added = [row for row in chosen if row["enable"] != "yes"]
        with open(args.gate_list, "w") as output:
            output.write(f"# Generated by scripts/hold_duty.py (make gate-list); do not edit.\n"
                         f"# Register groups with a load enable that hold in at least {args.min_hold:.0f}% of the\n"
                         f"# workload's cycles and are at least {args.min_width} bits wide: {len(chosen)} groups, "
                         f"{sum(row['width'] for row in chosen)} bits.\n"
                         f"# {len(added)} of them, {sum(row['width'] for row in added)} bits, gained their enable "
                         f"in the RTL after the reported netlist.\n"
                         f"# One flat register name a line; brackets are part of the name.\n")
            for row in chosen:
                output.write(row["name"] + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL hold_duty: {error}")
        sys.exit(1)
