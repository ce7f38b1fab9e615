#!/usr/bin/env python3
"""usage: scan_trace.py --top MODULE --chains N --plusargs OUT.f NETLIST.v...

A chain may pass buffers and inverters between its flops, and runs through a
hardened block from the block's scan_in to its scan_out.
"""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = {}
        self.users = {}
        self.assigns = []

    def connect(self, instance, pin, net):
        self.users.setdefault(net, []).append((instance, pin))


def read_identifier(text, position):
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position:end], end
    match = re.compile(r"[\w$']+").match(text, position)
    if not match:
        raise TraceError(f"unreadable text at '{text[position:position + 40]}'")
    return match.group(0), match.end()


# text up to the parenthesis that closes a connection, with escaped names kept whole
def read_expression(text, position):
    depth = 0
    start = position
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            if depth == 0:
                return text[start:position], position
            depth -= 1
        position += 1
    raise TraceError("unterminated connection")


def net_name(expression):
    expression = expression.strip()
    if not expression or expression.startswith("{") or "'" in expression:
        return None
    if expression.startswith("\\"):
        name, end = read_identifier(expression, 0)
        rest = expression[end:].strip()
        return name + rest
    return re.sub(r"\s+", "", expression)


def parse_instance(module, statement):
    position = 0
    cell, position = read_identifier(statement, position)
    while statement[position].isspace():
        position += 1
    name, position = read_identifier(statement, position)
    position = statement.index("(", position) + 1
    pins = {}
    while True:
        dot = statement.find(".", position)
        if dot < 0:
            break
        pin, position = read_identifier(statement, dot + 1)
        position = statement.index("(", position) + 1
        expression, position = read_expression(statement, position)
        position += 1
        net = net_name(expression)
        if net is not None:
            pins[pin] = net
            module.connect(name, pin, net)
    module.instances[name] = (cell, pins)


def split_statements(body):
    statements = []
    start = 0
    position = 0
    while position < len(body):
        character = body[position]
        if character == "\\":
            while position < len(body) and not body[position].isspace():
                position += 1
            continue
        if character == ";":
            statements.append(body[start:position].strip())
            start = position + 1
        position += 1
    return statements


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for statement in split_statements(match.group(3)):
                keyword = statement.split(None, 1)[0] if statement else ""
                if keyword in ("input", "output", "inout"):
                    declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                    for port in declaration.group(5).split(","):
                        port = port.strip()
                        if declaration.group(2):
                            high, low = int(declaration.group(3)), int(declaration.group(4))
                            step = 1 if high >= low else -1
                            bits = [f"{port}[{bit}]" for bit in range(low, high + step, step)]
                        else:
                            bits = [port]
                        module.ports.extend((declaration.group(1), bit) for bit in bits)
                elif keyword == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module.assigns.append((net_name(left), net_name(right)))
                elif keyword in ("wire", "reg", "supply0", "supply1", ""):
                    continue
                else:
                    parse_instance(module, statement)
            for left, right in module.assigns:
                if left and right:
                    module.connect(("assign", left), "A", right)
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.block_chains = {}

    # chain inputs that a net reaches through buffers and inverters, with the inverters passed
    def targets(self, module, net, end):
        found = []
        queue = [(net, 0, frozenset())]
        while queue:
            net, inverters, seen = queue.pop()
            if net == end:
                found.append(("end", None, inverters))
            for instance, pin in module.users.get(net, []):
                if isinstance(instance, tuple):
                    queue.append((instance[1], inverters, seen))
                    continue
                cell, pins = module.instances[instance]
                if instance in seen:
                    continue
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    queue.append((pins["Y"], inverters + bool(INVERTER.match(cell)), seen | {instance}))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("block", instance, inverters))
        return found

    def chain(self, module, start, end, visited):
        flops = 0
        inversions = 0
        net = start
        while True:
            found = self.targets(module, net, end)
            if not found:
                raise TraceError(f"ends at net {net} after {flops} flops, short of {end}")
            if len(found) > 1:
                names = ", ".join(str(target[1] or end) for target in found[:3])
                raise TraceError(f"forks at net {net} after {flops} flops, into {names}")
            kind, instance, inverters = found[0]
            inversions += inverters
            if kind == "end":
                return flops, inversions
            if instance in visited:
                raise TraceError(f"comes back to {instance} after {flops} flops")
            visited.add(instance)
            cell, pins = module.instances[instance]
            if kind == "flop":
                flops += 1
                output = "QN" if "QN" in pins else "Q"
                inversions += output == "QN"
            else:
                block_flops, block_inversions = self.block(cell)
                flops += block_flops
                inversions += block_inversions
                output = "scan_out"
            if output not in pins:
                raise TraceError(f"{instance} has nothing on {output}, after {flops} flops")
            net = pins[output]

    def block(self, name):
        if name not in self.block_chains:
            module = self.modules[name]
            visited = set()
            try:
                self.block_chains[name] = self.chain(module, "scan_in", "scan_out", visited)
            except TraceError as error:
                raise TraceError(f"in {name}: {error}")
            self.complete(module, visited)
        return self.block_chains[name]

    def complete(self, module, visited):
        left = sorted(name for name, (cell, pins) in module.instances.items()
                      if (SCAN_FLOP.match(cell) or cell in self.modules) and name not in visited)
        if left:
            raise TraceError(f"{len(left)} scan flops or blocks of {module.name} on no chain, such as {left[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
    except (OSError, TraceError) as error:
        print(f"FAIL {arguments.top}: netlist not read: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL {arguments.top}: no such module in {' '.join(arguments.netlists)}")
        return 1
    top = modules[arguments.top]
    tracer = Tracer(modules)

    inputs = [port for direction, port in top.ports if direction == "input" and re.match(r"scan_in(\[\d+\])?$", port)]
    status = 0
    if len(inputs) != arguments.chains:
        print(f"FAIL {arguments.top}: {len(inputs)} scan inputs, {arguments.chains} chains expected")
        status = 1

    # flops that stay out of scan, for the record
    unscanned = sorted(name for name, (cell, pins) in top.instances.items() if FLOP.match(cell) and not SCAN_FLOP.match(cell))
    for name in unscanned:
        print(f"note: {name} is no scan flop")

    plusargs = [f"+scan_chains={len(inputs)}"]
    visited = set()
    for index, start in enumerate(inputs):
        end = start.replace("scan_in", "scan_out")
        label = f"{arguments.top} chain {index}" if "[" in start else f"{arguments.top} chain"
        try:
            flops, inversions = tracer.chain(top, start, end, visited)
        except TraceError as error:
            print(f"FAIL {label}: cannot be traced, {error}")
            status = 1
            continue
        print(f"traced {label}: {start} to {end}, {flops} flops, {inversions} inversions")
        plusargs += [f"+scan_length_{index}={flops}", f"+scan_inversions_{index}={inversions}"]
    try:
        tracer.complete(top, visited)
    except TraceError as error:
        print(f"FAIL {arguments.top}: {error}")
        status = 1

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
