#!/usr/bin/env python3
"""usage: targets_cases.py INPUTS CASES

Makes one folder of inputs under CASES for each target that measure-targets
judges, each the measured inputs with one file spoilt:
  utilization  the partition's layout with two more bank macros in its core
  channel      the top's layout with u_bank2 7 um lower, so the left column gap is about 13 um
  slvt         the partition's netlist with two cells in five swapped to SLVT
  clock        the partition's netlist with eight buffers ahead of the clock of ret_valid[3]'s register
  rob_clock    the top's netlist with eight buffers ahead of u_cpu.u_rob_ram0's write clock and
               u_host.u_rob_ram1's read clock left open
"""

import os
import re
import shutil
import sys

FILES = ["xbar.v", "xbar_bank.v", "xbar.def", "xbar_bank.def", "xbar_bank.lef",
         "xbar_slow.spef", "xbar_fast.spef", "xbar_bank_slow.spef", "xbar_bank_fast.spef"]


def case_folder(inputs, cases, name, spoilt):
    folder = os.path.join(cases, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for file in FILES:
        if file != spoilt:
            os.symlink(os.path.abspath(os.path.join(inputs, file)), os.path.join(folder, file))
    with open(os.path.join(folder, "case.sources"), "w") as handle:
        handle.write(f"case\t{name}\t{spoilt} spoilt by tests/cases/targets_cases.py\t0\n")
    return os.path.join(folder, spoilt)


def read(path):
    with open(path) as handle:
        return handle.read()


def extra_macros(inputs, out):
    text = read(os.path.join(inputs, "xbar_bank.def"))
    components = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    macro = re.search(r"^ *- \S+ fakeram_256x128 \+ \w+ \( (\d+) (\d+) \) (\w+) ;$", text, re.M)
    if not components or not macro:
        sys.exit("targets_cases: the partition's DEF has no COMPONENTS or no bank macro")
    added = "".join(f"    - case_extra_ram{index} fakeram_256x128 + PLACED ( {macro.group(1)} {macro.group(2)} ) N ;\n"
                    for index in range(2))
    text = text[:components.start()] + f"COMPONENTS {int(components.group(1)) + 2} ;\n" + added + \
        text[components.end() + 1:]
    with open(out, "w") as handle:
        handle.write(text)


def lower_bank(inputs, out):
    text = read(os.path.join(inputs, "xbar.def"))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    pattern = re.compile(r"^( *- u_bank2 xbar_bank \+ \w+ \( \d+ )(\d+)( \) \w+ ;)$", re.M)
    if not units or len(pattern.findall(text)) != 1:
        sys.exit("targets_cases: the top's DEF has no units or no single u_bank2")
    step = 7 * int(units.group(1))
    with open(out, "w") as handle:
        handle.write(pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) - step}{match.group(3)}", text))


def slvt_swap(inputs, out):
    text = read(os.path.join(inputs, "xbar_bank.v"))
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % 5 in (0, 1):
            return f"{match.group(1)}_ASAP7_75t_SL "
        return match.group(0)

    text = re.sub(r"^( *(?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_(?:R|L) ", swap, text, flags=re.M)
    with open(out, "w") as handle:
        handle.write(text)


def clock_delay(inputs, out):
    text = read(os.path.join(inputs, "xbar_bank.v"))
    register = re.compile(r"^( *SDF\w+ \\u_return\.ret_valid\[3\]\S* +\(\.CLK\()([^)]+)(\),)", re.M)
    found = register.findall(text)
    if len(found) != 1:
        sys.exit(f"targets_cases: {len(found)} registers of ret_valid[3] found in the partition's netlist")
    source = found[0][1]
    text = register.sub(lambda match: f"{match.group(1)}case_clock_8{match.group(3)}", text)
    with open(out, "w") as handle:
        handle.write(buffer_chain(text, source))


# eight buffers from SOURCE to case_clock_8, added at the end of the first module
def buffer_chain(text, source):
    chain = "".join(f" wire case_clock_{index};\n" for index in range(1, 9))
    previous = source
    for index in range(1, 9):
        chain += f" BUFx2_ASAP7_75t_R case_clock_buffer_{index} (.A({previous}),\n    .Y(case_clock_{index}));\n"
        previous = f"case_clock_{index}"
    end = text.index("\nendmodule")
    return text[:end] + "\n" + chain + text[end + 1:]


def reorder_pin(text, macro, pin):
    start = text.find(f" fakeregfile_128x64 \\{macro}.u_macro ")
    match = None
    if start >= 0:
        match = re.compile(rf"\.{pin}\(([^)]*)\)").search(text, start, text.find(";", start))
    if not match:
        sys.exit(f"targets_cases: no {pin} of {macro} found in the top's netlist")
    return match


def rob_clocks(inputs, out):
    text = read(os.path.join(inputs, "xbar.v"))
    write = reorder_pin(text, "u_cpu.u_rob_ram0", "wclk")
    source = write.group(1)
    text = text[:write.start(1)] + "case_clock_8" + text[write.end(1):]
    read_clock = reorder_pin(text, "u_host.u_rob_ram1", "rclk")
    text = text[:read_clock.start(1)] + text[read_clock.end(1):]
    with open(out, "w") as handle:
        handle.write(buffer_chain(text, source))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    inputs, cases = sys.argv[1:]
    extra_macros(inputs, case_folder(inputs, cases, "utilization", "xbar_bank.def"))
    lower_bank(inputs, case_folder(inputs, cases, "channel", "xbar.def"))
    slvt_swap(inputs, case_folder(inputs, cases, "slvt", "xbar_bank.v"))
    clock_delay(inputs, case_folder(inputs, cases, "clock", "xbar_bank.v"))
    rob_clocks(inputs, case_folder(inputs, cases, "rob_clock", "xbar.v"))


if __name__ == "__main__":
    main()
