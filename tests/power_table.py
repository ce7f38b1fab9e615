#!/usr/bin/env python3
"""Power of the sign-off levels by cell class, by unit and for the memories.

Exits 1 when an input is missing or unreadable, or when a level does not add up
to its report within 0.1%."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE = 0.001
# a gated memory clock pin may toggle this much above its enable's duty
GATE_TOLERANCE = 0.05
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# ASAP7 output pins; macros and partitions take theirs from Liberty
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL_CLOCKS = {"CLK"}

# enable of each memory clock pin, as in the memory models
MEMORY_ENABLES = {
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
}

CLASSES = [
    ("clock", "clock tree buffers"),
    ("gate", "clock gates and their copies"),
    ("flop", "flops"),
    ("hold", "hold buffers"),
    ("repair", "repair and slew buffers"),
    ("remap", "remapped gates of the timing repair"),
    ("port", "port buffers"),
    ("scan", "scan buffers"),
    ("eco", "ECO cells"),
    ("logic", "other logic"),
    ("memory", "memories (Liberty)"),
    ("stated", "memories (stated full-rate power)"),
    ("partition", "partitions"),
    ("physical", "fill, tap and decap cells"),
]

# name prefixes of the cells that the flow inserts
PREFIXES = [
    ("hold", "hold"),
    # rebuffering, slew, length, load splitting, fanout and wire repair
    ("rebuffer", "repair"),
    ("load_slew", "repair"),
    ("max_length", "repair"),
    ("split", "repair"),
    ("fanout", "repair"),
    ("wire", "repair"),
    # gates that the timing repair remapped, which are logic rather than buffers
    ("remap", "remap"),
    ("input", "port"),
    ("output", "port"),
    # scan enable and scan-out buffers
    ("scan_", "scan"),
    # release 1.1's ECO gates and the buffers beside its start nets
    ("eco_", "eco"),
    ("status_buffer", "eco"),
]

TOP_NETS = "top-level nets"


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# inputs

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: cannot read ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no power figures {', '.join(missing)}")
    if "top" not in report:
        raise Failure(f"{path}: no top module named")
    return report


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path} line 1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failure(f"{path} line {number}: cannot parse {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: cannot parse {line.strip()!r}")
            # Liberty's internal power tables may hold negative energies, so only switching
            # and leakage power must not be negative
            if not all(math.isfinite(value) for value in values) or min(values[1], values[2]) < 0:
                raise Failure(f"{path} line {number}: power not a finite number, or a negative switching or "
                              f"leakage power")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
                raise Failure(f"{path} line {number}: total_w is not the sum of its parts")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise Failure(f"{path}: an instance is listed twice")
    return rows


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;?')
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise Failure("unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip()
    return root


def read_liberty(folder):
    paths = sorted(os.path.join(folder, "power", name) for name in os.listdir(os.path.join(folder, "power"))
                   if re.fullmatch(r"macro\d*\.lib", name))
    if not paths:
        raise Failure(f"missing file {os.path.join(folder, 'power', 'macro*.lib')}")
    cells = {}
    for path in paths:
        try:
            root = liberty_groups(open(path).read())
        except Failure as error:
            raise Failure(f"{path}: {error}")
        for library in root["children"]:
            for cell in library["children"]:
                if cell["kind"] != "cell":
                    continue
                pins = {}
                for pin in cell["children"]:
                    if pin["kind"] not in ("pin", "bus"):
                        continue
                    energies = []
                    for power in pin["children"]:
                        if power["kind"] != "internal_power" or "related_pin" in power["attributes"]:
                            continue
                        for edge in power["children"]:
                            if edge["kind"] in ("rise_power", "fall_power"):
                                values = [float(value) for value in
                                          re.findall(r"[-+0-9.eE]+", edge["attributes"].get("values", ""))]
                                if values:
                                    energies.append((edge["kind"], sum(values) / len(values)))
                    pins[pin["name"]] = {"direction": pin["attributes"].get("direction", ""),
                                         "clock": pin["attributes"].get("clock") == "true",
                                         "energy_pj": dict(energies)}
                cells[cell["name"]] = {"pins": pins, "file": os.path.basename(path),
                                       "leakage": cell["attributes"].get("cell_leakage_power")}
    return cells


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity lines")
    return activity


def read_netlist(folder):
    candidates = [os.path.join(folder, "layout", "final.v"), os.path.join(folder, "netlist", "final.v")]
    path = next((candidate for candidate in candidates if os.path.isfile(candidate)), None)
    if path is None:
        raise Failure(f"missing file {candidates[0]}")
    text = open(path).read()
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w$]+)\s*;", text, re.M))
    body = text[text.find(";") + 1:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        nets = {}
        for pin, value in connection.findall(pins):
            value = value.strip()
            if value.startswith("{"):
                nets[pin] = [net.strip() for net in value[1:-1].split(",") if net.strip()]
            elif value:
                nets[pin] = [value]
        instances[name] = (cell, nets)
    if not instances:
        raise Failure(f"{path}: no instances found")
    return path, instances, outputs


def read_limits(limits):
    path = need(limits)
    try:
        return path, tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: cannot read ({error})")


def read_clock_rate(limits):
    """Edges a second of a free-running clk in func, from the limits' period."""
    path, config = read_limits(limits)
    for clock in config.get("timing", {}).get("clock", []):
        if "clk" in clock.get("name", []) and "func" in clock.get("modes", []):
            return 2 / (float(clock["period_ns"]) * 1e-9)
    raise Failure(f"{path}: no [[timing.clock]] for clk in func")


def gate_of(net, instances, drivers):
    """The clock gate that drives a net through buffers and inverters, or None."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, nets = instances[driver]
        kind = base_cell(cell)
        if kind.startswith("ICG"):
            return driver
        if not re.match(r"(BUF|INV|CKINV|HB)", kind) or not nets.get("A"):
            return None
        net = nets["A"][0]
    return None


def read_stated(limits):
    path, config = read_limits(limits)
    stated = config.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict):
        raise Failure(f"{path}: no [power.macro_mw] table")
    return {cell: float(value) for cell, value in stated.items()}


# classes and units

def base_cell(cell):
    return re.sub(r"_ASAP7_\w+$", "", cell)


def is_physical(cell):
    return re.match(r"(FILLER|TAPCELL|DECAP)", base_cell(cell)) is not None


def is_flop(cell):
    return re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", base_cell(cell)) is not None


def output_pins(cell, liberty):
    if cell in liberty:
        return {pin for pin, data in liberty[cell]["pins"].items() if data["direction"] == "output"}
    return CELL_OUTPUTS


def clock_pins(cell, liberty):
    if cell in liberty:
        return {pin for pin, data in liberty[cell]["pins"].items() if data["clock"]}
    if is_flop(cell) or base_cell(cell).startswith("ICG"):
        return CELL_CLOCKS
    return set()


def connectivity(instances, liberty):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        outs = output_pins(cell, liberty)
        for pin, connected in nets.items():
            for net in connected:
                if pin in outs:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def clock_network(instances, liberty, drivers):
    """Buffers and inverters that drive clock pins, followed back through clock gates."""
    network = set()
    pending = []
    for name, (cell, nets) in instances.items():
        for pin in clock_pins(cell, liberty):
            pending.extend(nets.get(pin, []))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        cell, nets = instances[driver]
        kind = base_cell(cell)
        if re.match(r"(BUF|INV|CKINV|HB)", kind):
            network.add(driver)
            pending.extend(net for pin, connected in nets.items() if pin == "A" for net in connected)
        elif kind.startswith("ICG"):
            pending.extend(nets.get("CLK", []))
    return network


def classify(name, cell, network, liberty, partitions):
    if is_physical(cell):
        return "physical"
    if cell in partitions:
        return "partition"
    if cell in liberty:
        return "memory"
    if base_cell(cell).startswith("ICG"):
        return "gate"
    if is_flop(cell):
        return "flop"
    if name in network or name.startswith(("clkbuf", "rob_clock_buffer")):
        return "clock"
    for prefix, kind in PREFIXES:
        if name.startswith(prefix):
            return kind
    return "logic"


def is_flat(name):
    return "." not in name


def units_of_flat(instances, loads, outputs, fixed, liberty):
    """Share of each flat-named cell's power by unit, split evenly over its loads at each stage."""
    share = {}

    def load_share(load):
        if load in fixed:
            return {fixed[load]: 1.0}
        return share.get(load)

    visiting = set()
    for start in instances:
        if start in fixed or start in share:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            cell, nets = instances[name]
            outs = [net for pin in output_pins(cell, liberty) for net in nets.get(pin, [])]
            if not expanded:
                if name in share or name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                for net in outs:
                    for load, pin in loads.get(net, []):
                        if load not in fixed and load not in share and load not in visiting:
                            stack.append((load, False))
                continue
            visiting.discard(name)
            total = collections.Counter()
            count = 0
            for net in outs:
                if re.sub(r"\[\d+\]$", "", net) in outputs:
                    total[TOP_NETS] += 1.0
                    count += 1
                for load, pin in loads.get(net, []):
                    part = load_share(load)
                    if part is None:
                        # a loop of flat cells; the cell closing it counts with the top level
                        part = {TOP_NETS: 1.0}
                    for unit, value in part.items():
                        total[unit] += value
                    count += 1
            share[name] = {unit: value / count for unit, value in total.items()} if count else {TOP_NETS: 1.0}
    return share


# the table

def level_data(level, folder, limits, levels_done):
    report = read_report(folder)
    rows = read_instances(folder)
    liberty = read_liberty(folder)
    activity = read_activity(folder)
    netlist_path, instances, outputs = read_netlist(folder)
    stated = read_stated(limits)
    full_rate = read_clock_rate(limits)
    top = report["top"]

    for name, cell, *_ in rows:
        if is_physical(cell):
            continue
        if name not in instances:
            raise Failure(f"{netlist_path}: no instance {name} of instances.tsv")
        if instances[name][0] != cell:
            raise Failure(f"{netlist_path}: {name} is a {instances[name][0]}, instances.tsv says {cell}")
    listed = {row[0] for row in rows}
    for name in instances:
        if name not in listed:
            raise Failure(f"{folder}/power/instances.tsv: no row for {name} of the netlist (a row dropped?)")

    drivers, loads = connectivity(instances, liberty)
    network = clock_network(instances, liberty, drivers)
    partition_cells = set()
    for cell in sorted({row[1] for row in rows if row[1] in liberty}):
        if cell in levels_done and cell != top:
            partition_cells.add(cell)
        elif cell not in stated:
            raise Failure(f"{cell} has Liberty in {folder}/power but is neither a memory of power.macro_mw in "
                          f"{limits} nor a partition given by --level")

    classes = {}
    fixed = {}
    for name, cell, *_ in rows:
        kind = classify(name, cell, network, liberty, partition_cells)
        classes[name] = kind
        if kind == "physical":
            continue
        if not is_flat(name):
            fixed[name] = name.split(".")[0]
        elif kind == "partition":
            fixed[name] = name
        elif kind == "flop":
            fixed[name] = f"{top} registers"
    share = units_of_flat(instances, loads, outputs, fixed, liberty)

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: {"cells": 0, "named": 0.0, "flat": 0.0, "memory": 0.0,
                                               "stated": 0.0, "partition": 0.0})
    sums = collections.Counter()
    names_in_logic = collections.Counter()
    network_names = collections.Counter()
    memories = []
    for name, cell, internal, switching, leakage, total in rows:
        kind = classes[name]
        power = total * 1e3
        sums["internal"] += internal * 1e3
        sums["switching"] += switching * 1e3
        sums["leakage"] += leakage * 1e3
        sums["cells"] += power
        by_class[kind][0] += 1
        by_class[kind][1] += power
        if kind == "clock":
            network_names[re.match(r"[A-Za-z_]*?(?=_?\d|$)", name).group(0) or "_N_"] += 1
        if kind == "logic" and is_flat(name) and not re.fullmatch(r"_\d+_", name):
            names_in_logic[re.match(r"[A-Za-z_]*?(?=_?\d|$)", name).group(0)] += 1
        if kind == "physical":
            continue
        if kind == "memory":
            sums["memory"] += power
            by_class["stated"][0] += 1
            by_class["stated"][1] += stated[cell]
            memories.append((name, cell, power))
        if kind == "partition":
            partition_mw = levels_done[cell]["report"]["figures"]["power_mw"]
            by_class["partition"][1] += partition_mw
            unit = by_unit[name]
            unit["cells"] += 1
            unit["partition"] += partition_mw
            continue
        if name in fixed:
            unit = by_unit[fixed[name]]
            unit["cells"] += 1
            if kind == "memory":
                unit["memory"] += power
                unit["stated"] += stated[cell]
            else:
                unit["named"] += power
        else:
            parts = share[name]
            by_unit[max(parts, key=parts.get)]["cells"] += 1
            for unit, value in parts.items():
                by_unit[unit]["flat"] += power * value

    figures = report["figures"]
    stated_mw = by_class["stated"][1]
    partitions_mw = by_class["partition"][1]
    total = sums["cells"] + stated_mw + partitions_mw
    checks = [
        ("power_mw", figures["power_mw"], total,
         "all cells of instances.tsv, the stated macro power and the partitions"),
        ("internal_power_mw", figures["internal_power_mw"], sums["internal"], "internal_w of instances.tsv"),
        ("switching_power_mw", figures["switching_power_mw"], sums["switching"], "switching_w of instances.tsv"),
        ("leakage_power_mw", figures["leakage_power_mw"], sums["leakage"], "leakage_w of instances.tsv"),
        ("macro_power_mw", figures["macro_power_mw"], sums["memory"] + stated_mw + partitions_mw,
         "memories (Liberty and stated) and partitions"),
        ("clock_power_mw", figures["clock_power_mw"], by_class["clock"][1] + by_class["gate"][1],
         "clock tree buffers and clock gates"),
        ("sequential_power_mw", figures["sequential_power_mw"], by_class["flop"][1], "flops"),
        ("combinational_power_mw", figures["combinational_power_mw"],
         sum(by_class[kind][1] for kind in ("hold", "repair", "remap", "port", "scan", "eco", "logic")),
         "the other standard cells"),
    ]

    # memories
    memory_rows = []
    for name, cell, power in sorted(memories):
        clock_mw = 0.0
        gated_mw = 0.0
        pins = []
        for pin, enable in MEMORY_ENABLES.get(cell, {}).items():
            data = liberty[cell]["pins"].get(pin)
            if data is None or set(data["energy_pj"]) != {"rise_power", "fall_power"}:
                raise Failure(f"{liberty[cell]['file']}: no rise and fall energy on {cell} pin {pin}")
            key = f"{name}.{pin}"
            if key not in activity:
                raise Failure(f"{folder}/activity/activity.tcl: no activity for {key}")
            if f"{name}.{enable}" not in activity:
                raise Failure(f"{folder}/activity/activity.tcl: no activity for {name}.{enable}")
            rate = activity[key][0]
            energy = data["energy_pj"]
            pin_mw = rate / 2 * (energy["rise_power"] + energy["fall_power"]) * 1e-12 * 1e3
            duty = activity[f"{name}.{enable}"][1]
            gate = gate_of(instances[name][1].get(pin, [None])[0], instances, drivers)
            if gate is not None and rate > full_rate * duty * (1 + GATE_TOLERANCE):
                raise Failure(f"{name}.{pin}: gated by {gate}, toggles {rate:.4g} a second, more than its "
                              f"enable {enable} allows ({full_rate * duty:.4g} at duty {duty:.3f})")
            clock_mw += pin_mw
            gated_mw += pin_mw if gate is not None else pin_mw * duty
            pins.append((pin, enable, rate, energy, duty, gate is not None))
        if cell not in MEMORY_ENABLES:
            raise Failure(f"no enable known for the clock pins of {cell}")
        memory_rows.append({"name": name, "cell": cell, "liberty": power, "clock": clock_mw,
                            "rest": power - clock_mw, "gated": gated_mw, "pins": pins, "stated": stated[cell]})

    return {"level": level, "folder": folder, "report": report, "top": top, "classes": by_class,
            "units": by_unit, "checks": checks, "total": total,
            "memories": memory_rows, "logic_names": names_in_logic, "network": len(network),
            "network_names": network_names, "netlist": netlist_path, "stated": stated,
            "partition_counts": collections.Counter(row[1] for row in rows if row[1] in partition_cells)}


def simple_table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        cells = [cell.rjust(width) if column and re.fullmatch(r"[-+0-9.]+", cell) else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def write_level(data, out):
    figures = data["report"]["figures"]
    total = data["total"]
    out.append(heading(f"Level {data['level']} (top module {data['top']}, sign-off {data['report']['name']})", "-"))

    out.append(heading("Totals", "~"))
    rows = []
    for name, reported, computed, source in data["checks"]:
        error = (computed - reported) / reported if reported else 0.0
        rows.append([name, mw(reported), mw(computed), f"{error * 100:+.4f}", source])
    out.append(simple_table(["figure", "report (mW)", "table (mW)", "error (%)", "table's sum of"], rows))
    out.append("")
    out.append("Each figure must agree within 0.1%. The last three check that the classes below keep the "
               "power run's own groups of clock, sequential and combinational cells apart.\n")

    out.append(heading("By cell class", "~"))
    rows = []
    for kind, label in CLASSES:
        count, power = data["classes"].get(kind, [0, 0.0])
        if count == 0 and power == 0.0 and kind not in ("logic", "memory", "stated", "physical"):
            continue
        rows.append([label, str(count), mw(power), f"{power / total * 100:.1f}"])
    rows.append(["total", str(sum(value[0] for kind, value in data["classes"].items() if kind != "stated")),
                 mw(total), "100.0"])
    out.append(simple_table(["class", "cells", "power (mW)", "share (%)"], rows))
    out.append("")

    out.append(heading("By unit", "~"))
    rows = []
    units = sorted(data["units"].items(), key=lambda item: -sum(value for key, value in item[1].items()
                                                                 if key != "cells"))
    for unit, value in units:
        unit_total = value["named"] + value["flat"] + value["memory"] + value["stated"] + value["partition"]
        rows.append([unit, str(value["cells"]), mw(value["named"]), mw(value["flat"]), mw(value["memory"]),
                     mw(value["stated"]), mw(value["partition"]), mw(unit_total)])
    rows.append(["total", str(sum(value["cells"] for value in data["units"].values())),
                 mw(sum(value["named"] for value in data["units"].values())),
                 mw(sum(value["flat"] for value in data["units"].values())),
                 mw(sum(value["memory"] for value in data["units"].values())),
                 mw(sum(value["stated"] for value in data["units"].values())),
                 mw(sum(value["partition"] for value in data["units"].values())),
                 mw(sum(value["named"] + value["flat"] + value["memory"] + value["stated"] + value["partition"]
                        for value in data["units"].values()))])
    out.append(simple_table(["unit", "cells", "named (mW)", "flat (mW)", "memory Liberty (mW)",
                             "memory stated (mW)", "partitions (mW)", "total (mW)"], rows))
    out.append("")
    own = (f" The registers of {data['top']} itself carry flat names and form a unit of their own."
           if f"{data['top']} registers" in data["units"] else "")
    out.append(f"A cell whose name holds its hierarchy belongs to the first level of that name.{own} Every other "
               f"cell with a flat name (synthesized logic and the cells that the flow inserted) is followed "
               f"through the routed netlist ({os.path.basename(data['netlist'])}) from its output to the cells "
               f"that it drives, through further flat cells, until named cells or output ports are reached. "
               f"Its power is split evenly over its loads at each stage, and a load that is an output port, "
               f"or a cell with no load, counts as \"{TOP_NETS}\". Its count goes to the unit with the largest "
               f"share.\n")

    out.append(heading("Memories", "~"))
    rows = []
    for memory in data["memories"]:
        enables = ", ".join(f"{enable} {duty:.3f}" for pin, enable, rate, energy, duty, gated in memory["pins"])
        rows.append([memory["name"], memory["cell"], mw(memory["liberty"]), mw(memory["clock"]), mw(memory["rest"]),
                     enables, mw(memory["gated"]), mw(memory["stated"])])
    totals = [sum(memory[key] for memory in data["memories"]) for key in ("liberty", "clock", "rest", "gated",
                                                                          "stated")]
    rows.append(["total", "", mw(totals[0]), mw(totals[1]), mw(totals[2]), "", mw(totals[3]), mw(totals[4])])
    out.append(simple_table(["instance", "cell", "Liberty (mW)", "clock pins (mW)", "rest (mW)", "enable duty",
                             "clock pins gated, estimate (mW)", "stated (mW)"], rows))
    out.append("")
    seen = set()
    for memory in data["memories"]:
        for pin, enable, rate, energy, duty, gated in memory["pins"]:
            if (memory["cell"], pin) in seen:
                continue
            seen.add((memory["cell"], pin))
            state = "behind a clock gate" if gated else "free-running"
            out.append(f"* {memory['cell']} pin {pin}: {energy['rise_power']:g} pJ a rising and "
                       f"{energy['fall_power']:g} pJ a falling edge in Liberty, toggled at {rate:.4g} per second "
                       f"in the workload ({state}, the first instance), enabled by {enable}.")
    out.append("")
    out.append("The clock-pin power is the Liberty energy of each edge times the edges a second of the clock pin "
               "in the activity, and the rest of the Liberty power is the data pins' energy, switching and "
               "leakage. Liberty charges the clock energy on every edge, enabled or not. For a free-running pin "
               "the gated column is an estimate of what a clock gate driven by the pin's enable would leave: the "
               "same energy on the enabled cycles only, taken as the enable's duty. It is not a sign-off figure. "
               "A pin behind a clock gate is already gated, so that column repeats its clock-pin power, and its "
               f"edges a second must not exceed the free-running rate times its enable's duty by more than "
               f"{GATE_TOLERANCE * 100:g}%.\n")

    out.append(heading("Notes", "~"))
    outside = data["classes"]["clock"][0] - data["network"]
    out.append(f"* The clock network was traced back from every clock pin through buffers, inverters and clock "
               f"gates, and holds {data['network']} buffers and inverters, named "
               + ", ".join(f"{name}* ({count})" for name, count in sorted(data["network_names"].items()))
               + f". Clock tree buffers outside it by name alone: {outside}.")
    if data["logic_names"]:
        out.append("* Flat names counted as other logic, besides synthesized cells (``_N_``): "
                   + ", ".join(f"{name}* ({count})" for name, count in sorted(data["logic_names"].items())) + ".")
    stated = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(data["stated"].items()))
    out.append(f"* Stated macro power (power.macro_mw): {stated}, added to each instance on top of its Liberty "
               f"power, as the sign-off does.")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR",
                        help="a level's sign-off folder, partitions first")
    parser.add_argument("--limits", action="append", default=[], metavar="NAME=FILE",
                        help="limits file of a level (default signoff/NAME.limits.toml)")
    parser.add_argument("--command", default="", help="command line to record in the table")
    parser.add_argument("output", help="output .rst file")
    args = parser.parse_args()

    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    limits = {}
    for item in args.limits:
        name, _, path = item.partition("=")
        limits[name] = path
    levels = []
    for item in args.level:
        name, _, folder = item.partition("=")
        if not name or not folder:
            print(f"FAIL power-table: --level {item} is not NAME=DIR")
            return 1
        levels.append((name, folder))

    done = {}
    results = []
    try:
        for name, folder in levels:
            if not os.path.isdir(folder):
                raise Failure(f"missing folder {folder}")
            data = level_data(name, folder, limits.get(name, os.path.join(here, "signoff", f"{name}.limits.toml")),
                              done)
            done[data["top"]] = data
            results.append(data)
    except Failure as error:
        print(f"FAIL power-table: {error}")
        return 1

    out = [heading("Power by level, unit and cell class", "=")]
    out.append("Generated by tests/power_table.py" + (f" (``{args.command}``)" if args.command else "") +
               " from the sign-off folders "
               + ", ".join(f"{data['level']} ({data['folder']})" for data in results) + ". Power is in mW, on "
               "the sign-off's power run (workload test, mode func, corner TT).\n")
    for data in results:
        write_level(data, out)

    tops = [data for data in results if any(value["partition"] for value in data["units"].values())]
    for data in tops:
        out.append(heading("Subsystem", "-"))
        partitions = data["classes"]["partition"]
        rows = [[f"{data['top']} without its partitions", mw(data["total"] - partitions[1])]]
        for other in results:
            count = data["partition_counts"].get(other["top"], 0)
            if count:
                rows.append([f"{count} x {other['top']} at {mw(other['total'])}", mw(count * other["total"])])
        rows.append(["subsystem", mw(data["total"])])
        out.append(simple_table(["part", "power (mW)"], rows))
        out.append("")
        rows = []
        for kind, label in CLASSES:
            if kind == "partition":
                continue
            own = data["classes"].get(kind, [0, 0.0])[1]
            inside = sum(count * other["classes"].get(kind, [0, 0.0])[1] for other in results
                         for count in [data["partition_counts"].get(other["top"], 0)] if count)
            if own or inside or kind in ("logic", "memory", "stated"):
                rows.append([label, mw(own), mw(inside), mw(own + inside), f"{(own + inside) / data['total'] * 100:.1f}"])
        rows.append(["total", mw(data["total"] - partitions[1]), mw(partitions[1]), mw(data["total"]), "100.0"])
        out.append(simple_table(["class", "top (mW)", "partitions (mW)", "subsystem (mW)", "share (%)"], rows))
        out.append("")
        clock = [sum(memory[key] for memory in data["memories"]) + sum(
            count * sum(memory[key] for memory in other["memories"]) for other in results
            for count in [data["partition_counts"].get(other["top"], 0)] if count) for key in ("clock", "gated")]
        out.append(f"Over the subsystem the memories' clock pins draw {mw(clock[0])} mW. With every pin gated "
                   f"by its enable they would draw about {mw(clock[1])} mW (estimate).\n")

    failed = []
    for data in results:
        for name, reported, computed, source in data["checks"]:
            if abs(computed - reported) > TOLERANCE * abs(reported):
                failed.append(f"{data['level']} {name}: table {computed:.4f} mW, report {reported:.4f} mW "
                              f"({source})")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as table:
        table.write("\n".join(out).rstrip() + "\n")
    for data in results:
        print(f"power-table: {data['level']} {data['total']:.3f} mW, report "
              f"{data['report']['figures']['power_mw']:.3f} mW")
    if failed:
        for line in failed:
            print(f"FAIL power-table: {line}, more than 0.1% apart")
        return 1
    print(f"PASS power-table: every level adds up to its report within 0.1%, table in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
