#!/usr/bin/env python3
# Gate and net names differ between two syntheses, so each input of a copied
# cone is named by the register that drives it, which the routed database keeps.

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER_MASTERS = ("DFF", "SDF")


def read_outputs(lefs):
    outputs = {}
    for lef in lefs:
        macro = pin = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    inputs = set()
    outputs = set()
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w\\$.\[\]]+)\s*;", text, re.M):
        direction, width, name = match.groups()
        names = [name]
        if width:
            high, low = (int(value) for value in width.strip()[1:-1].split(":"))
            names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        (inputs if direction == "input" else outputs).update(names)
    current = None
    pins = {}
    for line in text.splitlines():
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), unescape(match.group(2)))
                pins = {}
            continue
        for pin, net in PIN.findall(line):
            pins[pin] = unescape(net.strip())
        if line.strip().startswith(");"):
            cells[current[1]] = (current[0], pins)
            current = None
    return cells, inputs, outputs


def is_register(master):
    return master.startswith(REGISTER_MASTERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--changed", default="")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    output_pins = read_outputs(args.lef)
    old_cells, _, _ = read_netlist(args.old)
    new_cells, inputs, outputs = read_netlist(args.new)
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    changed_patterns = args.changed.split()

    # drivers and loads of the new netlist
    driver = {}
    for name, (master, pins) in new_cells.items():
        if master not in output_pins:
            sys.exit(f"cone.py: no LEF for {master}")
        for pin, net in pins.items():
            if pin in output_pins[master]:
                driver[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in new_cells.items()
                           if is_register(master) and name not in old_registers)
    changed_registers = sorted(name for name, (master, _) in new_cells.items()
                               if is_register(master) and name in old_registers
                               and any(fnmatch.fnmatchcase(name, pattern) for pattern in changed_patterns))
    missing = [pattern for pattern in changed_patterns
               if not any(fnmatch.fnmatchcase(name, pattern) for name in changed_registers)]
    if missing:
        sys.exit(f"cone.py: --changed matches no register of both netlists: {' '.join(missing)}")
    if not new_registers:
        sys.exit("cone.py: the new netlist adds no register")

    # fan-in cones up to registers, input ports and constants
    cone = set()
    boundary = {}

    def walk(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in boundary or re.fullmatch(r"1'[bh][01]", net):
                continue
            if net in inputs:
                boundary[net] = ("port", net)
                continue
            if net not in driver:
                sys.exit(f"cone.py: net {net} has no driver")
            cell, pin = driver[net]
            master, pins = new_cells[cell]
            if is_register(master):
                if cell in old_registers:
                    boundary[net] = ("register", cell, pin)
                continue
            if cell in cone:
                continue
            if master.startswith(("fakeram", "fakeregfile", "xbar_bank", "ICG")):
                sys.exit(f"cone.py: cone of {net} reaches {master} {cell}")
            cone.add(cell)
            for other_pin, other_net in pins.items():
                if other_pin not in output_pins[master]:
                    stack.append(other_net)

    def data_pins(master, pins):
        return {pin: net for pin, net in pins.items() if pin not in output_pins[master] and pin != "CLK"}

    for name in new_registers + changed_registers:
        master, pins = new_cells[name]
        for net in data_pins(master, pins).values():
            walk(net)

    # output ports that a new register now drives
    changed_ports = []
    for port in sorted(outputs):
        if port not in driver:
            continue
        seen = set()
        stack = [port]
        reaches_new = False
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            cell, pin = driver[net]
            master, pins = new_cells[cell]
            if is_register(master):
                reaches_new |= cell in new_registers
                continue
            stack.extend(data_pins(master, pins).values())
        if reaches_new:
            changed_ports.append(port)
            walk(port)

    # edit list
    def target(net):
        if re.fullmatch(r"1'[bh]0", net):
            return ["constant", "0"]
        if re.fullmatch(r"1'[bh]1", net):
            return ["constant", "1"]
        if net in boundary:
            return list(boundary[net])
        if net in ("clk", "apb_pclk"):
            return ["clock", net]
        if net in outputs:
            return ["new", f"eco_{net}"]
        return ["new", f"eco_{net}"]

    def tcl(words):
        return "{" + " ".join("{" + word + "}" for word in words) + "}"

    lines = [f"# generated by eco/cone.py from {args.new} and {args.old}; do not edit"]
    lines.append("set eco_registers {")
    for name in new_registers:
        master, pins = new_cells[name]
        lines.append("  " + tcl([name, master]))
    lines.append("}")
    lines.append("set eco_gates {")
    for name in sorted(cone):
        lines.append("  " + tcl([name, new_cells[name][0]]))
    lines.append("}")
    lines.append("set eco_pins {")
    for name in new_registers + sorted(cone):
        master, pins = new_cells[name]
        for pin, net in sorted(pins.items()):
            lines.append("  " + tcl([name, pin] + target(net)))
    lines.append("}")
    lines.append("set eco_changed {")
    for name in changed_registers:
        master, pins = new_cells[name]
        for pin, net in sorted(data_pins(master, pins).items()):
            lines.append("  " + tcl([name, pin] + target(net)))
    lines.append("}")
    lines.append("set eco_ports {")
    for port in changed_ports:
        lines.append("  " + tcl([port] + target(port)))
    lines.append("}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    masters = {}
    for name in new_registers + sorted(cone):
        masters[new_cells[name][0]] = masters.get(new_cells[name][0], 0) + 1
    with open(args.report, "w") as stream:
        stream.write(f"new registers: {len(new_registers)}\n")
        stream.write(f"changed registers: {len(changed_registers)} ({' '.join(changed_registers)})\n")
        stream.write(f"cone gates: {len(cone)}\n")
        stream.write(f"changed output ports: {' '.join(changed_ports)}\n")
        stream.write(f"cone inputs: {len(boundary)}\n")
        for net, source in sorted(boundary.items()):
            stream.write(f"  {' '.join(source)}\n")
        stream.write("cells by master:\n")
        for master, count in sorted(masters.items()):
            stream.write(f"  {master} {count}\n")


if __name__ == "__main__":
    main()
