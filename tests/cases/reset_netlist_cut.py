#!/usr/bin/env python3
"""A copy of a routed netlist with one flop's reset connection cut.

usage: reset_netlist_cut.py GOOD.v BAD.v --cells CELLS.v --flop REGEX --reset REGEX

The reset tree starts at the flops whose instance names match --reset (the
register that holds a unit's reset) and runs through buffers and inverters.
Walking back from the D pin of the one flop that matches --flop, the first cell
with an input on that tree gets, on each such input, the level that the tree has
out of reset. The flop then never sees its reset, and the reset check must fail
wherever its unknown value reaches a checked output.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def cell_ports(path):
    """module name to (outputs, sequential) from the cell models"""
    ports = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        body = match.group(3)
        outputs = set(re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(\w+)\s*;", body, re.M))
        ports[match.group(1)] = (outputs, "posedge" in body)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--reset", required=True)
    parser.add_argument("--depth", type=int, default=6)
    arguments = parser.parse_args()

    cells = cell_ports(arguments.cells)
    with open(arguments.good) as handle:
        text = handle.read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        kind, name = match.group(1), match.group(2).lstrip("\\")
        if kind not in cells:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (kind, pins, match)
        for pin, net in pins.items():
            if pin in cells[kind][0] and net:
                drivers[net] = name
    if not instances:
        sys.exit(f"reset_netlist_cut: no cell of {arguments.cells} in {arguments.good}")

    # reset tree: net to the value that it carries out of reset
    sources = [name for name, (kind, _, _) in instances.items()
               if cells[kind][1] and re.search(arguments.reset, name)]
    if not sources:
        sys.exit(f"reset_netlist_cut: no flop matches {arguments.reset}")
    loads = {}
    for name, (kind, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin not in cells[kind][0]:
                loads.setdefault(net, []).append(name)
    tree = {}
    for name in sources:
        kind, pins, _ = instances[name]
        for pin, net in pins.items():
            if pin == "Q":
                tree[net] = "1'b1"
            elif pin == "QN":
                tree[net] = "1'b0"
    frontier = list(tree)
    while frontier:
        net = frontier.pop()
        for load in loads.get(net, []):
            kind, pins, _ = instances[load]
            inverting = kind.startswith("INV")
            if not (inverting or kind.startswith("BUF") or kind.startswith("HB")):
                continue
            for pin, out in pins.items():
                if pin in cells[kind][0] and out not in tree:
                    tree[out] = ("1'b0" if tree[net] == "1'b1" else "1'b1") if inverting else tree[net]
                    frontier.append(out)

    targets = [name for name, (kind, pins, _) in instances.items()
               if cells[kind][1] and "D" in pins and re.search(arguments.flop, name)]
    if len(targets) != 1:
        sys.exit(f"reset_netlist_cut: {len(targets)} flops match {arguments.flop} in {arguments.good}, not one")
    flop = targets[0]
    kind, pins, _ = instances[flop]

    # breadth first back from D through logic, to the first pin on the reset tree
    seen = set()
    level = [pins["D"]]
    cut = None
    for depth in range(arguments.depth):
        following = []
        for net in level:
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            kind, driver_pins, _ = instances[driver]
            if cells[kind][1]:
                continue
            inputs = {pin: source for pin, source in driver_pins.items() if pin not in cells[kind][0]}
            on_tree = sorted(pin for pin, source in inputs.items() if source in tree)
            if on_tree:
                cut = (driver, on_tree, depth + 1)
                break
            following.extend(inputs.values())
        if cut:
            break
        level = following
    if cut is None:
        sys.exit(f"reset_netlist_cut: no reset net within {arguments.depth} cells of the D pin of {flop}")

    driver, on_tree, depth = cut
    kind, driver_pins, match = instances[driver]
    body = match.group(3)
    ties = []
    for pin in on_tree:
        source = driver_pins[pin]
        body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(source) + r"\s*\)", f".{pin}({tree[source]})", body)
        if count != 1:
            sys.exit(f"reset_netlist_cut: pin {pin} of {driver} not found once")
        ties.append(f"{pin} to {tree[source]} instead of reset net {source}")
    text = text[:match.start(3)] + body + text[match.end(3):]
    with open(arguments.bad, "w") as handle:
        handle.write(f"// generated by tests/cases/reset_netlist_cut.py from {arguments.good}\n")
        handle.write(text)
    print(f"reset_netlist_cut: {driver} ({kind}), {depth} cell(s) before D of {flop}: "
          f"{', '.join(ties)}")


if __name__ == "__main__":
    main()
