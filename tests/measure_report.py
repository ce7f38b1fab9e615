#!/usr/bin/env python3
"""usage: measure_report.py flat INPUTS SESSION...
       measure_report.py targets INPUTS [--bank LOG] [--top LOG] [--cells] [--clocks FOLDER...]
       measure_report.py latency INPUTS SIMULATION_LOG

Prints the table of one measurement from the files that its runs wrote, and
exits 1 when a target is missed or a result is missing or unread. The targets
are those named by the options, all of them in make measure-targets and one
at a time for the cases.
"""

import glob
import os
import re
import sys

# the specification's targets
BANK_UTILIZATION = 48.0
CHANNEL_MAX_UM = 12.0
SLVT_SHARE_MAX = 28.0
LATENCY_MAX = 11
# registers on a port's path within 5% of the period or 30 ps of their
# level's mean arrival, the rule for ASAP7 read as the looser of the two
PORT_CLOCK_SHARE = 0.05
PORT_CLOCK_FLOOR_PS = 30.0
# memory clock pins within the partition flow's bound of their level's mean register arrival
MACRO_CLOCK_OFFSET_PS = 25.0
# memories of the flat design
BANK_SRAM_PINS = 16
REORDER_MACROS = 12

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok):
        if ok:
            self.passed += 1
            return "PASS"
        self.failed += 1
        return "FAIL"

    def finish(self, name):
        print(f"{name}: {self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed or not self.passed else 0)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def sources(folder):
    lines = []
    for path in sorted(glob.glob(os.path.join(folder, "*.sources"))):
        with open(path) as handle:
            for line in handle:
                level, name, source, _ = line.rstrip("\n").split("\t")
                lines.append(f"  {level} {name}: {source}")
    if not lines:
        sys.exit(f"FAIL inputs: no record of the inputs in {folder}")
    print("inputs:")
    print("\n".join(lines))
    if any(" odb: " in line for line in lines):
        print("  (placed databases: netlists written from them, parasitics estimated from the placement)")
    print()


def read_rows(path, verdicts, name):
    if not os.path.isfile(path):
        print(f"FAIL {name}: no {path}")
        verdicts.judge(False)
        return None
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[-1] != ["complete"]:
        print(f"FAIL {name}: {path} is incomplete")
        verdicts.judge(False)
        return None
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"FAIL {where}: cannot read '{text}' as a number")


def flat(inputs, sessions):
    verdicts = Verdicts()
    sources(inputs)
    if len(sessions) != len(SESSIONS):
        sys.exit(f"FAIL flat timing: {len(sessions)} sessions given, {len(SESSIONS)} due")

    slack_rows = []
    worst_rows = []
    reference_rows = []
    budgets = {}
    untimed = []
    unannotated = []
    for folder, (mode, corner) in zip(sessions, SESSIONS):
        rows = read_rows(os.path.join(folder, "results.tsv"), verdicts, f"{mode} {corner}")
        if rows is None:
            slack_rows.append([mode, corner, "-", "-", "-", "-", "-", "-", "FAIL"])
            continue
        if rows[0][1:3] != [mode, corner]:
            sys.exit(f"FAIL flat timing: {folder} holds {rows[0][1:3]}, {mode} {corner} due")
        slack = {row[1]: row[2:] for row in rows if row[0] == "slack"}
        if set(slack) != {"setup", "hold"}:
            sys.exit(f"FAIL flat timing: {folder} lacks setup or hold slack")
        setup = [number(value, folder) for value in slack["setup"]]
        hold = [number(value, folder) for value in slack["hold"]]
        verdict = verdicts.judge(setup[0] >= 0 and hold[0] >= 0)
        slack_rows.append([mode, corner, f"{setup[0]:.1f}", f"{setup[1]:.1f}", int(setup[2]),
                           f"{hold[0]:.1f}", f"{hold[1]:.1f}", int(hold[2]), verdict])

        for row in rows:
            if row[0] == "worst":
                worst_rows.append([mode, corner, row[1], row[2], row[3], row[4]])

        # the top's port budgets count from its own registers, as in its sign-off
        top_mean = [number(row[2], folder) for row in rows if row[0] == "clock_mean" and row[1] == "top"]
        references = [row for row in rows if row[0] == "reference"]
        if not top_mean or not references:
            sys.exit(f"FAIL flat timing: {folder} gives no reference register for the top's port budgets")
        for _, clock, pin, latency, mean, count in references:
            latency, mean = number(latency, folder), number(mean, folder)
            inside = re.match(r"^u_bank\d/", pin) is not None
            off = abs(mean - top_mean[0]) if clock == "clk" else 0.0
            reference_rows.append([mode, corner, clock, pin, f"{latency:.1f}", f"{mean:.1f}", count,
                                   verdicts.judge(not inside and off <= 1.0)])

        found = 0
        for row in rows:
            if row[0] == "budget":
                _, partition, group, direction, side, budget, used, pin = row
                budget, used = number(budget, folder), number(used, folder)
                excess = budget - used if side == "min" else used - budget
                key = (group, direction, side)
                if key not in budgets or excess > budgets[key][0]:
                    budgets[key] = (excess, budget, used, pin, mode, corner)
                found += 1
            elif row[0] == "untimed":
                untimed.append(f"{mode} {corner} {' '.join(row[1:4])}: {row[4]} pins")
            elif row[0] == "unannotated":
                count = int(number(row[1], folder))
                if count:
                    unannotated.append(f"{mode} {corner}: {count} loaded nets without parasitics")
        if found == 0:
            sys.exit(f"FAIL flat timing: {folder} compares no partition pin with a budget")

    print("flat timing, WNS and TNS in ps, failing endpoints counted")
    table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing", "verdict"],
          slack_rows)

    print("worst path of each side, slack in ps; the paths themselves are in worst_setup.txt and worst_hold.txt")
    table(["mode", "corner", "side", "slack", "startpoint", "endpoint"], worst_rows)

    print("reference register of the top's port budgets, nearest the mean clock arrival over the top's own")
    print("registers (in ps); for clk that mean must equal the top's mean measured apart, within 1 ps")
    table(["mode", "corner", "clock", "reference register", "latency", "mean", "registers", "verdict"],
          reference_rows)

    print("partition pins against the partition's budgets, worst pin of each group over u_bank0 to u_bank3,")
    print("in ps from the partition's mean clock arrival (an input's arrival, an output's outside delay)")
    budget_rows = []
    for (group, direction, side), (excess, budget, used, pin, mode, corner) in sorted(budgets.items()):
        bound = "at least" if side == "min" else "at most"
        budget_rows.append([group, direction, side, f"{bound} {budget:.0f}", f"{used:.1f}", pin, f"{mode} {corner}",
                            verdicts.judge(excess <= 0)])
    table(["group", "direction", "side", "budget", "flat", "worst pin", "session", "verdict"], budget_rows)

    for line in untimed + unannotated:
        print(f"FAIL {line}")
        verdicts.judge(False)
    verdicts.finish("flat timing")


def floorplan_lines(path, names, verdicts):
    found = {}
    if not os.path.isfile(path):
        print(f"FAIL floorplan: no {path}")
        verdicts.judge(False)
        return found
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(PASS|FAIL) (\w+): (.*)$", line.rstrip())
            if match and match.group(2) in names:
                found[match.group(2)] = (match.group(1), match.group(3))
            elif match and match.group(2) == "setup":
                print(f"FAIL floorplan: {path}: {match.group(3)}")
                verdicts.judge(False)
    for name in names:
        if name not in found:
            print(f"FAIL floorplan: {path} has no result for {name}")
            verdicts.judge(False)
    return found


def cell_counts(path):
    flavours = {"R": 0, "L": 0, "SL": 0}
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if not match:
                continue
            cell = match.group(1)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            kind = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            if kind and not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                flavours[kind.group(1)] += 1
    return flavours


def macro_clocks(records, corner, folder, verdicts):
    pins = [row for row in records if row[0] == "macro"]
    found = {"clk": 0, "rclk": 0, "wclk": 0}
    arrivals = {}
    rows = []
    for _, level, pin, clock, arrival, mean in pins:
        name = pin.rsplit("/", 1)[1]
        if name not in found or (level == "top") == (name == "clk"):
            sys.exit(f"FAIL clocks: {folder} measures an unexpected macro pin {pin} in {level}")
        found[name] += 1
        if "-" in (clock, arrival, mean):
            missing = "no arrival" if arrival == "-" else "no level mean"
            rows.append([corner, level, pin, arrival, mean, missing, "-", verdicts.judge(False)])
            continue
        arrivals[pin] = number(arrival, folder)
        offset = arrivals[pin] - number(mean, folder)
        rows.append([corner, level, pin, arrival, mean, f"{offset:.1f}", "-",
                     verdicts.judge(abs(offset) <= MACRO_CLOCK_OFFSET_PS)])
    for row in rows:
        macro, name = row[2].rsplit("/", 1)
        if name == "wclk" and row[2] in arrivals and f"{macro}/rclk" in arrivals:
            row[6] = f"{arrivals[row[2]] - arrivals[macro + '/rclk']:.1f}"
    for name, kind, due in (("clk", "bank SRAM", BANK_SRAM_PINS), ("rclk", "reorder macro", REORDER_MACROS),
                            ("wclk", "reorder macro", REORDER_MACROS)):
        if found[name] != due:
            print(f"FAIL clocks {corner}: {found[name]} {kind} {name} pins measured, {due} due")
            verdicts.judge(False)
    return rows


def targets(inputs, arguments):
    parts = {"--bank": [], "--top": [], "--cells": [], "--clocks": []}
    current = None
    for argument in arguments:
        if argument in parts:
            current = argument
            parts[current].append(None)
        elif current in ("--bank", "--top", "--clocks"):
            parts[current].append(argument)
        else:
            sys.exit(__doc__.strip())
    for option in ("--bank", "--top"):
        if parts[option] and len(parts[option]) != 2:
            sys.exit(f"FAIL targets: {option} takes one log")
    if not any(parts.values()):
        sys.exit("FAIL targets: nothing to measure")
    bank_log = parts["--bank"][1] if parts["--bank"] else None
    top_log = parts["--top"][1] if parts["--top"] else None
    clock_folders = parts["--clocks"][1:]
    if parts["--clocks"] and not clock_folders:
        sys.exit("FAIL targets: --clocks names no folder")

    verdicts = Verdicts()
    sources(inputs)
    rows = []

    bank = floorplan_lines(bank_log, ["utilization"], verdicts) if bank_log else {}
    if "utilization" in bank:
        status, message = bank["utilization"]
        match = re.match(r"([\d.]+)% of the core.*, (\d+% \+- \d+ points) due$", message)
        if not match or not match.group(2).startswith(f"{BANK_UTILIZATION:.0f}%"):
            sys.exit(f"FAIL floorplan: cannot read '{message}' as a utilization against {BANK_UTILIZATION:.0f}%")
        rows.append(["utilization", "xbar_bank", f"{match.group(1)}%", match.group(2).replace("+-", "+/-"),
                     verdicts.judge(status == "PASS")])

    names = ["column_gap_left", "column_gap_right", "dram_channel", "channels_clear"]
    top = floorplan_lines(top_log, names, verdicts) if top_log else {}
    for name in names[:3]:
        if name in top:
            status, message = top[name]
            match = re.match(r"([\d.]+) um", message)
            if not match:
                sys.exit(f"FAIL floorplan: cannot read '{message}'")
            width = float(match.group(1))
            rows.append([name.replace("_", " "), "xbar", f"{width:.3f} um", f"at most {CHANNEL_MAX_UM:.0f} um",
                         verdicts.judge(status == "PASS" and width <= CHANNEL_MAX_UM)])
    if "channels_clear" in top:
        status, message = top["channels_clear"]
        rows.append(["channels free of cells", "xbar", message.split(",")[0], "none", verdicts.judge(status == "PASS")])

    for level in ("xbar_bank", "xbar") if parts["--cells"] else ():
        path = os.path.join(inputs, f"{level}.v")
        if not os.path.isfile(path):
            sys.exit(f"FAIL SLVT share: no {path}")
        counts = cell_counts(path)
        total = sum(counts.values())
        if total == 0:
            sys.exit(f"FAIL SLVT share: no standard cell found in {path}")
        share = 100.0 * counts["SL"] / total
        rows.append(["SLVT share", level, f"{share:.1f}% ({counts['SL']} of {total} cells)", f"at most {SLVT_SHARE_MAX:.0f}%",
                     verdicts.judge(share <= SLVT_SHARE_MAX)])

    if rows:
        print("floorplan and cells")
        table(["target", "level", "measured", "limit", "verdict"], rows)

    clock_rows = []
    macro_rows = []
    for folder in clock_folders:
        records = read_rows(os.path.join(folder, "clocks.tsv"), verdicts, f"clocks {folder}")
        if records is None:
            continue
        corner = records[0][2]
        periods = {row[1]: number(row[2], folder) for row in records if row[0] == "period"}
        measured = [row for row in records if row[0] == "clock"]
        if not measured:
            sys.exit(f"FAIL clocks: {folder} measures no port register")
        for _, level, clock, count, low, mean, high, level_mean, _, offset, register in measured:
            window = max(PORT_CLOCK_SHARE * periods[clock], PORT_CLOCK_FLOOR_PS)
            spread = number(high, folder) - number(low, folder)
            clock_rows.append([corner, level, clock, count, f"{low} to {high}", f"{spread:.1f}", level_mean,
                               offset, register, f"{window:.1f}", verdicts.judge(number(offset, folder) <= window)])
        macro_rows += macro_clocks(records, corner, folder, verdicts)
    if clock_folders:
        print("port registers: insertion delay, skew, and the farthest from the level's mean arrival, in ps (func)")
        table(["corner", "level", "clock", "registers", "insertion", "skew", "level mean", "farthest", "farthest register",
               "window", "verdict"],
              clock_rows)
        print(f"memory clock pins against the mean arrival of their level's registers, in ps (func), "
              f"at most {MACRO_CLOCK_OFFSET_PS:.0f} ps off")
        table(["corner", "level", "clock pin", "arrival", "level mean", "offset", "wclk - rclk", "verdict"], macro_rows)
    verdicts.finish("targets")


def latency(inputs, log):
    verdicts = Verdicts()
    sources(inputs)
    if not os.path.isfile(log):
        sys.exit(f"FAIL latency: no {log}")
    with open(log) as handle:
        text = handle.read()
    figures = dict(re.findall(r"^FIGURE (read_latency_(?:min|max)) (\d+)$", text, re.M))
    bench = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    rows = []
    if "read_latency_max" not in figures:
        print("FAIL latency: the run printed no read_latency_max")
        verdicts.judge(False)
    else:
        low, high = int(figures.get("read_latency_min", -1)), int(figures["read_latency_max"])
        rows.append(["uncontended read latency", f"{low} to {high} cycles", f"at most {LATENCY_MAX}",
                     verdicts.judge(high <= LATENCY_MAX)])
    rows.append(["testbench, +test=latency", bench.group(0) if bench else "no verdict printed", "BENCH PASS",
                 verdicts.judge(bool(bench) and bench.group(1) == "PASS")])
    print("latency on the netlists")
    table(["check", "measured", "due", "verdict"], rows)
    for line in re.findall(r"^.*(?:Error|error|FAIL).*$", text, re.M)[:5]:
        print(f"  {line}")
    verdicts.finish("latency")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    command, inputs, arguments = sys.argv[1], sys.argv[2], sys.argv[3:]
    if command == "flat":
        flat(inputs, arguments)
    elif command == "targets":
        targets(inputs, arguments)
    elif command == "latency" and len(arguments) == 1:
        latency(inputs, arguments[0])
    else:
        sys.exit(__doc__.strip())


if __name__ == "__main__":
    main()
