#!/usr/bin/env python3
"""usage: cell_table.py OUT --lef LEF [LEF ...] --level NAME SYNTH ROUTED [DEF] [--level ...]
                     [--estimate NAME=CELLS ...] [--name-as PREFIX=SHOWN ...]

Writes OUT, a reStructuredText table of the standard cells of each level by unit, from
the synthesized netlist SYNTH and the routed netlist ROUTED of the level, both flat.
Cells fall in four kinds, flops, other logic, buffers and inverters, and clock cells,
and taps and fill are counted apart, from ROUTED or, where it lists none, from DEF.
Macros and hardened partitions are not cells of their level and are named in a note.

A unit is the first level of an instance name (u_unit0, u_return, u_hub, u_host), with
the copies of a generate block counted together (g_shared[0] to g_shared[5] as
g_shared[*]) and the level's own registers as "own registers". Synthesis and repair give
most cells no such name, so each unnamed cell is given the unit of the named cells that
its output reaches through other unnamed cells (its loads), or, where those are of no
unit or of several, the unit of the named cells that reach its inputs (its drivers), or
else counts as "between units". Ports and hardened partitions belong to no unit. Clock
cells are the clock gates and the buffers and inverters whose output reaches a clock pin
(USE CLOCK in the LEF, or the pins clk, wclk and rclk of
a macro or partition) through clock cells alone.

Pin directions come from the LEF files. The script fails on a netlist that is missing,
empty or holds no instance of its level, on a cell that no LEF describes, and where the
DEF's logic cells do not match the routed netlist's.
"""

import argparse
import collections
import hashlib
import os
import re
import sys

KINDS = ("flops", "other logic", "buffers and inverters", "clock cells")
BETWEEN = "between units"
OWN = "own registers"


def fail(message):
    sys.exit(f"FAIL cell table: {message}")


# LEF: pin directions and clock pins of every macro, and its class

def read_lefs(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"outputs": set(), "clocks": set(), "class": ""}
                    cells[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and len(words) > 1 and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "USE" and pin and len(words) > 1 and words[1] == "CLOCK":
                    macro["clocks"].add(pin)
                elif words[0] == "DIRECTION" and pin in ("clk", "wclk", "rclk") and macro["class"].startswith("BLOCK"):
                    macro["clocks"].add(pin)  # macros and partitions mark their clock pin as a signal
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


# flat Verilog: ports, and instances with their pins' nets

NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def net_names(text):
    names = []
    for token in NET.findall(text):
        if token.startswith("\\"):
            names.append(token[1:])
        elif "'" not in token:
            names.append(re.sub(r"\s+", "", token))
    return names


def read_netlist(path, top):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    if os.path.getsize(path) == 0:
        fail(f"the netlist {path} is empty")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"the netlist {path} holds no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    inputs, outputs, instances = set(), set(), []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.lstrip("\\").strip()
                bits = [name] if high is None else \
                    [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (inputs if head == "input" else outputs).update(bits)
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            fail(f"{path}: assign statements are not read ({statement[:60]})")
        else:
            match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, pins = match.groups()
            connections = {pin: net_names(nets) for pin, nets in PIN.findall(pins)}
            instances.append((name.lstrip("\\"), cell, connections))
    if not instances:
        fail(f"the netlist {path} holds no instance in {top}")
    return inputs, outputs, instances


# DEF: counts of physical cells and of the others

def read_def(path, is_physical):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    physical = logic = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                if is_physical(words[2]):
                    physical += 1
                else:
                    logic += 1
    if physical + logic == 0:
        fail(f"the DEF {path} has no components")
    return physical, logic


# kinds and units

def is_physical(cell):
    return re.match(r"(TAPCELL|FILLER|DECAP)", cell) is not None


def kind_of(cell):
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock cells"
    if re.match(r"(BUF|INV|HB\d)", cell):
        return "buffers and inverters"
    return "other logic"


def unit_of_name(name):
    """The unit of a named instance, or None for a name given by a tool."""
    first = re.split(r"[./]", name, maxsplit=1)[0]
    if "." in name or "/" in name:
        return re.sub(r"\[\d+\]$", "[*]", first)
    if "$_" in name:
        return OWN
    return None


def classify(inputs, outputs, instances, lefs, outer):
    """Kinds and units of the level's cells; outer are cells that are no unit's (partitions)."""
    drivers, loads = {}, collections.defaultdict(list)
    for index, (name, cell, pins) in enumerate(instances):
        lef = lefs.get(cell)
        if lef is None:
            fail(f"no LEF describes the cell {cell} of {name}")
        for pin, nets in pins.items():
            for net in nets:
                if pin in lef["outputs"]:
                    drivers[net] = (index, pin)
                else:
                    loads[net].append((index, pin))

    count = len(instances)
    cells = [i for i in range(count)
             if instances[i][1] not in outer and not is_physical(instances[i][1])
             and not lefs[instances[i][1]]["class"].startswith("BLOCK")]
    named = {}
    for i in range(count):
        cell = instances[i][1]
        if cell in outer:
            named[i] = None
        elif lefs[cell]["class"].startswith("BLOCK"):
            named[i] = unit_of_name(instances[i][0]) or BETWEEN
        else:
            unit = unit_of_name(instances[i][0])
            if unit is not None:
                named[i] = unit

    # clock cells: clock gates, and buffers and inverters that reach clock pins through clock cells alone
    clock = set(i for i in cells if instances[i][1].startswith("ICG"))
    feeds_clock = {}

    def reaches_clock(i):
        if i in feeds_clock:
            return feeds_clock[i]
        feeds_clock[i] = False
        result = None
        for pin, nets in instances[i][2].items():
            if pin not in lefs[instances[i][1]]["outputs"]:
                continue
            for net in nets:
                for j, load_pin in loads.get(net, ()):
                    lef = lefs[instances[j][1]]
                    if load_pin in lef["clocks"] or (j in clock and load_pin == "CLK"):
                        ok = True
                    elif kind_of(instances[j][1]) == "buffers and inverters":
                        ok = reaches_clock(j)
                    else:
                        ok = False
                    result = ok if result is None else (result and ok)
        feeds_clock[i] = bool(result)
        return feeds_clock[i]

    sys.setrecursionlimit(max(10000, 4 * count))
    for i in cells:
        if kind_of(instances[i][1]) == "buffers and inverters" and reaches_clock(i):
            clock.add(i)

    # units of unnamed cells: by their loads, else by their drivers
    def neighbours(i, forward):
        lef = lefs[instances[i][1]]
        for pin, nets in instances[i][2].items():
            if (pin in lef["outputs"]) != forward:
                continue
            for net in nets:
                if forward:
                    for j, _ in loads.get(net, ()):
                        yield j
                elif net in drivers:
                    yield drivers[net][0]

    def cone(forward):
        memo = {}
        for start in cells:
            if start in named or start in memo:
                continue
            # iterative depth-first walk over unnamed cells, collecting named units at its edge
            stack = [(start, iter(list(neighbours(start, forward))))]
            memo[start] = None
            sets = {start: set()}
            while stack:
                node, it = stack[-1]
                advanced = False
                for j in it:
                    if j in named:
                        if named[j] is not None:
                            sets[node].add(named[j])
                    elif j in memo and memo[j] is not None:
                        sets[node] |= memo[j]
                    elif j not in memo:
                        memo[j] = None
                        sets[j] = set()
                        stack.append((j, iter(list(neighbours(j, forward)))))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    memo[node] = frozenset(sets.pop(node))
                    if stack:
                        sets[stack[-1][0]] |= memo[node]
        return memo

    by_loads = cone(True)
    by_drivers = cone(False)
    units = {}
    for i in cells:
        if i in named:
            units[i] = named[i]
        elif len(by_loads.get(i) or ()) == 1:
            units[i] = next(iter(by_loads[i]))
        elif len(by_drivers.get(i) or ()) == 1:
            units[i] = next(iter(by_drivers[i]))
        else:
            units[i] = BETWEEN

    table = collections.defaultdict(collections.Counter)
    for i in cells:
        kind = "clock cells" if i in clock else kind_of(instances[i][1])
        table[units[i]][kind] += 1
    physical = sum(1 for _, cell, _ in instances if is_physical(cell))
    macros = collections.Counter(cell for _, cell, _ in instances
                                 if cell in outer or lefs[cell]["class"].startswith("BLOCK"))
    return table, physical, macros, {instances[i][0]: units[i] for i in cells}


# output

def unit_order(unit):
    if unit == OWN:
        return (2, unit)
    if unit == BETWEEN:
        return (3, unit)
    return (1 if unit.startswith("g_") else 0, re.sub(r"\d+", lambda m: m.group().zfill(4), unit))


def fmt(number):
    return f"{number:,}"


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME SYNTH ROUTED [DEF]")
    parser.add_argument("--estimate", nargs="*", default=[], metavar="NAME=CELLS")
    parser.add_argument("--name-as", nargs="*", default=[], metavar="PREFIX=SHOWN")
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    levels = []
    for spec in args.level:
        if len(spec) not in (3, 4):
            fail(f"--level takes NAME SYNTH ROUTED [DEF], not {' '.join(spec)}")
        levels.append(spec + [None] * (4 - len(spec)))
    names = [level[0] for level in levels]
    estimates = dict(item.split("=", 1) for item in args.estimate)
    renames = [item.split("=", 1) for item in args.name_as]

    def shown(path):
        for prefix, name in renames:
            if path.startswith(prefix):
                return name + path[len(prefix):]
        return path

    sections, sources = [], []
    for name, synth, routed, def_path in levels:
        results = {}
        for stage, path in (("synthesized", synth), ("routed", routed)):
            inputs, outputs, instances = read_netlist(path, name)
            table, physical, macros, _ = classify(inputs, outputs, instances, lefs, set(names) - {name})
            results[stage] = (table, physical, macros)
            sources.append(f"{shown(path)} (md5 {md5(path)})")
        table, physical, macros = results["routed"]
        routed_logic = sum(sum(c.values()) for c in table.values())
        if def_path:
            def_physical, def_logic = read_def(def_path, is_physical)
            if def_logic != routed_logic + sum(macros.values()):
                fail(f"the DEF {def_path} has {def_logic} cells besides taps and fill, "
                     f"the routed netlist {routed} {routed_logic + sum(macros.values())}")
            if physical and physical != def_physical:
                fail(f"the DEF {def_path} has {def_physical} taps and fill, the routed netlist {physical}")
            physical = def_physical
            sources.append(f"{shown(def_path)} for taps and fill (md5 {md5(def_path)})")
        results["routed"] = (table, physical, macros)
        sections.append((name, results))

    lines = [f".. generated by tests/cell_table.py (make cell-table) from {', '.join(sources)};",
             "   do not edit, run make cell-table again", ""]
    for name, results in sections:
        synth_table, _, _ = results["synthesized"]
        routed_table, physical, routed_macros = results["routed"]
        units = sorted(set(synth_table) | set(routed_table), key=unit_order)
        header = ["unit"] + list(KINDS) + ["total"]
        rows = []
        totals = {"synthesized": collections.Counter(), "routed": collections.Counter()}
        for unit in units:
            row = [f"``{unit}``" if unit not in (OWN, BETWEEN) else unit]
            for kind in KINDS + ("total",):
                pair = []
                for stage, table in (("synthesized", synth_table), ("routed", routed_table)):
                    counts = table.get(unit, collections.Counter())
                    value = sum(counts[k] for k in KINDS) if kind == "total" else counts[kind]
                    totals[stage][kind] += value
                    pair.append(fmt(value))
                row.append(" / ".join(pair))
            rows.append(row)
        rows.append(["taps and fill"] + [""] * len(KINDS) + [f"0 / {fmt(physical)}"])
        rows.append(["**total**"] + [f"**{fmt(totals['synthesized'][kind])} / {fmt(totals['routed'][kind])}**"
                                     for kind in KINDS + ("total",)])
        estimate = estimates.get(name)
        title = f"Cells of ``{name}`` by unit, synthesized / routed"
        if estimate:
            title += f" (the specification's estimate: {fmt(int(estimate))})"
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
        lines.append("")
        macro_text = "; ".join(f"{n} x ``{cell}``" for cell, n in sorted(routed_macros.items()))
        lines += [f"Not counted as cells of ``{name}``: {macro_text}. The routed total without taps and fill is "
                  f"{fmt(totals['routed']['total'])}, with them {fmt(totals['routed']['total'] + physical)}.", ""]
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(args.out + ".tmp", args.out)
    for name, results in sections:
        for stage in ("synthesized", "routed"):
            table = results[stage][0]
            print(f"{name} {stage}: {sum(sum(c.values()) for c in table.values())} cells, "
                  f"{sum(c['flops'] for c in table.values())} flops")


if __name__ == "__main__":
    main()
