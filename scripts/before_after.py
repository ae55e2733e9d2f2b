#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
DOMAINS = (("core", "clk_core"), ("ts", "clk_ts"), ("pclk", "pclk"))
GATE_KINDS = ("ungated", "gated")
GATE_FIELDS = ("sinks", "insertion", "earliest", "spread", "slew")

# CLOCK TREE LINES
# Every build prints the tree line; builds with register clock gates also print the ungated and gated lines.
TREE = re.compile(r"^FIGURE (\w+) (\w+) (\w+) sinks (\d+) \(\d+ RAM pins\) insertion (-?[\d.]+) ps "
                  r"skew (-?[\d.]+) ps slew (-?[\d.]+) ps")
GATE = re.compile(r"^FIGURE (\w+) (\w+) (\w+) (ungated|gated) sinks (\d+)(?: insertion (-?[\d.]+) ps "
                  r"earliest (-?[\d.]+) ps spread (-?[\d.]+) ps slew (-?[\d.]+) ps)?\s*$")
UNIT = re.compile(r"^(\S.*?)\s+(\d+)\s+\d+\s+\d+\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")

# Every hold repair of the flow (clock tree, test-mode hold, global route and both ECO views) is a plain
# repair_timing -hold, which names each buffer that it inserts hold<N>. In release 1.0 the count of such
# instances in the final netlist equals the sum of the RSZ-0032 lines of those stages' logs.
HOLD_BUFFER = re.compile(r"^hold\d+$")

# Clock buffers are the tree's own (clkbuf_*), and the tree's balancing loads are clkload*. A clock gate is an
# ICG cell; the clock controllers' gates stand apart from the register gates.
CLOCK_BUFFER = re.compile(r"^clkbuf_")
CLOCK_LOAD = re.compile(r"^clkload")
CONTROLLER = re.compile(r"^(u_occ_|u_pclk_mux\.)")

NOT_REPORTED = "not reported"
NO_SINKS = "no sinks"


class Build:
    def __init__(self, folder, name):
        self.folder = folder
        self.name = name
        self.read = []
        self.absent = []
        self.figures = {}
        self.units = []
        self.gated_format = False

    def text(self, relative):
        path = os.path.join(self.folder, relative)
        try:
            with open(path) as handle:
                content = handle.read()
        except OSError:
            self.absent.append(relative)
            return None
        self.read.append(relative)
        return content


def read_report(build):
    text = build.text("signoff/dcr_bank/report.json")
    if text is None:
        return
    for key, value in json.loads(text).get("figures", {}).items():
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            build.figures[key] = value


def read_netlist(build):
    text = build.text("flow/final.v")
    if text is None:
        return
    counts = dict.fromkeys(("hold_buffers", "clock_buffers", "clock_loads", "gates_controllers",
                            "gates_registers"), 0)
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) == "module":
            continue
        master, name = match.groups()
        counts["hold_buffers"] += bool(HOLD_BUFFER.match(name))
        counts["clock_buffers"] += bool(CLOCK_BUFFER.match(name))
        counts["clock_loads"] += bool(CLOCK_LOAD.match(name))
        if master.startswith("ICG"):
            counts["gates_controllers" if CONTROLLER.match(name) else "gates_registers"] += 1
    build.figures.update(counts)


def read_units(build):
    text = build.text("flow/logs/final_units.log")
    if text is None:
        return
    inside = False
    for line in text.splitlines():
        if line.startswith("unit "):
            inside = True
            continue
        match = UNIT.match(line)
        if inside and match:
            build.units.append(match.group(1))
            build.figures[("unit", match.group(1))] = int(match.group(2))
            inside = match.group(1) != "total"


def read_clocks(build):
    for mode in MODES:
        for corner in CORNERS:
            text = build.text(f"flow/checks/clocks/{mode}_{corner}.log")
            if text is None:
                continue
            for line in text.splitlines():
                tree = TREE.match(line)
                gate = GATE.match(line)
                if tree and tree.group(1, 2) == (mode, corner):
                    values = [int(tree.group(4))] + [float(value) for value in tree.group(5, 6, 7)]
                    for field, value in zip(("sinks", "insertion", "skew", "slew"), values):
                        build.figures[("clock", mode, corner, tree.group(3), field)] = value
                elif gate and gate.group(1, 2) == (mode, corner):
                    build.gated_format = True
                    key = ("clock", mode, corner, gate.group(3), gate.group(4))
                    build.figures[key + ("sinks",)] = int(gate.group(5))
                    for field, value in zip(GATE_FIELDS[1:], gate.group(6, 7, 8, 9)):
                        build.figures[key + (field,)] = NO_SINKS if value is None else float(value)


# FORMATTING
def number(value, decimals):
    if isinstance(value, tuple):
        return " x ".join(number(part, decimals) for part in value)
    return f"{value:,.{decimals}f}"


def change(before, after, decimals, relative):
    if isinstance(before, tuple):
        return " x ".join(change(b, a, decimals, False) for b, a in zip(before, after))
    difference = after - before
    if round(difference, decimals) == 0:
        return "0"
    text = f"{difference:+,.{decimals}f}"
    if relative and before:
        text += f" ({100.0 * difference / before:+.1f}%)"
    return text


def lookup(build, key, scale):
    if isinstance(key, tuple) and key[0] == "pair":
        parts = [lookup(build, part, scale) for part in key[1:]]
        return None if None in parts else tuple(parts)
    # A build whose clock logs predate the gated and ungated lines is shown as not reporting them, not as missing
    # them. A build that prints them anywhere must print them for every tree.
    if isinstance(key, tuple) and key[-2] in GATE_KINDS and not build.gated_format:
        return NOT_REPORTED
    value = build.figures.get(key)
    if isinstance(value, (int, float)):
        return value * scale
    return value


def table(title, rows, builds, missing):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    print("     - before")
    print("     - after")
    print("     - change")
    for label, key, decimals, scale, relative in rows:
        values = [lookup(build, key, scale) for build in builds]
        cells = []
        for build, value in zip(builds, values):
            if value is None:
                missing.append(f"{build.name}: {title.split(',')[0]}: {label}")
                cells.append("missing")
            elif isinstance(value, str):
                cells.append(value)
            else:
                cells.append(number(value, decimals))
        if any(value is None or isinstance(value, str) for value in values):
            cells.append("n/a")
        else:
            cells.append(change(*values, decimals, relative))
        print(f"   * - {label}")
        for cell in cells:
            print(f"     - {cell}")
    print()


# ROWS
def size_rows():
    return [
        ("placed instances", "placed_cells", 0, 1, True),
        ("synthesized cells", "synth_cells", 0, 1, True),
        ("registers", "registers", 0, 1, True),
        ("cell area, um2", "cell_area_um2", 1, 1, True),
        ("die area, um2", "die_area_um2", 1, 1, True),
        ("die width x height, um", ("pair", "die_width_um", "die_height_um"), 2, 1, False),
        ("utilization, %", "utilisation_pct", 2, 1, False),
        ("hold buffers", "hold_buffers", 0, 1, True),
        ("clock buffers", "clock_buffers", 0, 1, True),
        ("clock tree load cells", "clock_loads", 0, 1, True),
        ("clock gates, controllers", "gates_controllers", 0, 1, False),
        ("clock gates, registers", "gates_registers", 0, 1, False),
    ]


def unit_rows(builds):
    units = []
    for build in builds:
        units += [unit for unit in build.units if unit not in units and unit != "total"]
    return [(unit, ("unit", unit), 0, 1, True) for unit in units + ["total"]]


def power_rows(builds):
    rows = [(f"power, {part}mW", f"{key}power_mw", 3, 1, True) for part, key in (
        ("", ""), ("clock, ", "clock_"), ("combinational, ", "combinational_"),
        ("sequential, ", "sequential_"), ("macros, ", "macro_"), ("pads, ", "pad_"),
        ("internal, ", "internal_"), ("switching, ", "switching_"), ("leakage, ", "leakage_"))]
    rows.append(("workload energy, nJ", "workload_energy_nj", 1, 1, True))
    rows.append(("wire length, um", "wire_length_um", 0, 1, True))
    layers = sorted({key for build in builds for key in build.figures
                     if isinstance(key, str) and re.match(r"^wire_length_M\d+_um$", key)})
    rows += [(f"wire length {key.split('_')[2]}, um", key, 0, 1, True) for key in layers]
    rows.append(("vias", "vias", 0, 1, True))
    rows.append(("static IR drop, mV", "ir_drop_mv", 2, 1, False))
    rows.append(("static IR drop, %", "ir_drop_pct", 2, 1, False))
    return rows


def slack_rows():
    rows = [("worst setup slack, ps", "setup_slack_ns", 1, 1000, False),
            ("worst hold slack, ps", "hold_slack_ns", 1, 1000, False)]
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                rows.append((f"{check} {mode} {corner}, ps", f"{check}_slack_{mode}_{corner}_ns", 1, 1000, False))
    return rows


def clock_rows(domain, gated):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            key = ("clock", mode, corner, domain)
            rows.append((f"{mode} {corner} sinks", key + ("sinks",), 0, 1, False))
            for field, label in (("insertion", "insertion"), ("skew", "skew"), ("slew", "clock-pin slew")):
                rows.append((f"{mode} {corner} {label}, ps", key + (field,), 1, 1, False))
            for kind in GATE_KINDS if gated else ():
                rows.append((f"{mode} {corner} {kind} sinks", key + (kind, "sinks"), 0, 1, False))
                for field in GATE_FIELDS[1:]:
                    rows.append((f"{mode} {corner} {kind} {field}, ps", key + (kind, field), 1, 1, False))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    arguments = parser.parse_args()

    builds = [Build(arguments.before, arguments.before_name), Build(arguments.after, arguments.after_name)]
    for build in builds:
        read_report(build)
        read_netlist(build)
        read_units(build)
        read_clocks(build)

    names = f"{builds[0].name} against {builds[1].name}"
    gated = any(build.gated_format for build in builds)
    missing = []
    table(f"Size, {names}", size_rows(), builds, missing)
    table(f"Cells per unit, {names}", unit_rows(builds), builds, missing)
    table(f"Power at the workload and wiring, {names}", power_rows(builds), builds, missing)
    table(f"Slack per mode and corner, {names}", slack_rows(), builds, missing)
    for domain, clock in DOMAINS:
        table(f"Clock tree {clock}, {names}", clock_rows(domain, gated), builds, missing)

    for build in builds:
        clocks = sum(name.startswith("flow/checks/clocks/") for name in build.read)
        files = [name for name in build.read if not name.startswith("flow/checks/clocks/")]
        files.append(f"flow/checks/clocks/MODE_CORNER.log ({clocks} of {len(MODES) * len(CORNERS)})")
        absent = f"; absent: {', '.join(build.absent)}" if build.absent else ""
        print(f".. {build.name} read {build.folder}: {', '.join(files)}{absent}")

    if missing:
        print(f"before_after: {len(missing)} figures missing, first {missing[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
