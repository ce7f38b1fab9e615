#!/usr/bin/env python3
"""Table of the testbench's throughput workload runs, one log a run.

Exits 1 when a run is below --min-gbps, or when a log lacks BENCH PASS, its
figures or a zero exit status, so that a run that could not complete fails."""

import argparse
import re
import subprocess
import sys

PORTS = ["host", "cpu", "nand0", "nand1", "ldpc", "dram"]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests", "models"],
                                 capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    folders = sorted({line[3:].split("/")[0] + "/" for line in changed.splitlines() if line.strip()})
    if folders:
        return f"commit {head} with uncommitted changes in {', '.join(folders)}"
    return f"commit {head}"


def read_run(path):
    run = {"log": path, "seed": None, "phase": None, "cycles": None, "port": None, "phase_name": None,
           "gbps": None, "passed": False, "status": None}
    try:
        text = open(path).read()
    except OSError as error:
        run["problem"] = f"no log ({error.strerror})"
        return run
    patterns = {
        "seed": r"^test workload, clk period [0-9.]+ ns, seed (\d+)$",
        "phase": r"^workload: phases of (\d+) cycles",
        "cycles": r"^FIGURE cycles (\d+)$",
        "gbps": r"^FIGURE port_gbps_min ([0-9.]+)$",
        "status": r"^exit status (\d+)$",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if match:
            run[key] = float(match.group(1)) if key == "gbps" else int(match.group(1))
    match = re.search(r"^workload: slowest port (\d+) in phase (\w+)$", text, re.M)
    if match:
        run["port"] = int(match.group(1))
        run["phase_name"] = match.group(2)
    run["passed"] = re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text
    missing = [key for key in ("seed", "phase", "cycles", "gbps", "port", "status") if run[key] is None]
    if missing:
        run["problem"] = "no " + ", no ".join(missing)
    elif run["status"] != 0 or not run["passed"]:
        run["problem"] = f"bench did not pass (exit status {run['status']})"
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min-gbps", type=float, required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    runs = [read_run(path) for path in args.logs]
    phases = sorted({run["phase"] for run in runs if run["phase"]})
    print(f"Throughput workload of the testbench (+test=workload: five phases of 8-beat writes, reads and mix, "
          f"one-beat and 1-to-8-beat transfers, each port's rate measured from cycle 300 of each phase) on "
          f"{len(runs)} runs with phases of {' and '.join(f'{phase:,}' for phase in phases)} cycles, on {commit()}, "
          f"in the simulator of tools/tools.mk (four states); command: {args.command}")
    print()
    rows = [("seed", "phase cycles", "run cycles", "slowest port (phase)", "GB/s", f"verdict against {args.min_gbps}")]
    failed = 0
    for run in runs:
        if "problem" in run:
            failed += 1
            verdict = "FAIL: " + run["problem"]
        elif run["gbps"] < args.min_gbps:
            failed += 1
            verdict = "misses"
        else:
            verdict = "meets"
        port = "-" if run["port"] is None else f"{run['port']} {PORTS[run['port']]} ({run['phase_name']})"
        rows.append((str(run["seed"] or "-"), f"{run['phase']:,}" if run["phase"] else "-",
                     f"{run['cycles']:,}" if run["cycles"] else "-", port,
                     "-" if run["gbps"] is None else f"{run['gbps']:.3f}", verdict))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()
    measured = [run["gbps"] for run in runs if run["gbps"] is not None]
    if measured:
        print(f"slowest run {min(measured):.3f} GB/s, fastest {max(measured):.3f} GB/s")
    print(f"{len(runs) - failed} of {len(runs)} runs meet {args.min_gbps} GB/s: {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
