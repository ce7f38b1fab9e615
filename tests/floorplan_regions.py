#!/usr/bin/env python3
"""usage: floorplan_regions.py TOP_DEF BANK_LEF

Prints the regions of the routed top as built, in um from the die's lower-left corner:
the die and its notch, the four partitions from their placements and the partition's
LEF size, the channels and the spine between them, and where the cells of each unit of
the top stand (the box of the middle 90% of its cells in x and in y, and of its macros),
and the same for each group of registers of the hub, the APB block, the weight copy and
the reset block (the hub's lane data by port).
Reads the DEF's DIEAREA and COMPONENTS only; writes nothing.
"""

import collections
import os
import re
import sys


def fail(message):
    sys.exit(f"FAIL regions: {message}")


def lef_size(path, macro):
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                found = True
            elif found and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    fail(f"{path} gives no SIZE of {macro}")


def group_of(name):
    unit, _, rest = name.partition(".")
    if unit not in ("u_hub", "u_apb", "u_weights", "u_reset"):
        return None
    lane = re.match(r"lane_data\[(\d+)\]", rest)
    if unit == "u_hub" and lane:
        return f"u_hub.lane_data, port {int(lane.group(1)) // 128}"
    take = re.match(r"(g_return\[\d+\])\.(\w+)", rest)
    if unit == "u_hub" and take:
        return f"u_hub.{take.group(1)}.{take.group(2)}"
    return unit + "." + re.sub(r"\[\d+\]", "", re.split(r"[.$]", rest)[0])


def middle(values):
    values = sorted(values)
    return values[int(0.05 * (len(values) - 1))], values[int(0.95 * (len(values) - 1))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    def_path, lef_path = sys.argv[1:]
    for path in (def_path, lef_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    width, height = lef_size(lef_path, "xbar_bank")
    dbu = None
    die = None
    banks = {}
    macros = collections.defaultdict(list)
    points = collections.defaultdict(lambda: ([], []))
    groups = collections.defaultdict(lambda: ([], []))
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            name, cell, x, y, orient = match.groups()
            x, y = float(x) / dbu, float(y) / dbu
            name = name.replace("\\", "")
            if cell == "xbar_bank":
                banks[name] = (x, y, orient)
            elif cell.startswith("fake"):
                macros[name.split(".")[0]].append((x, y))
            elif "." in name and not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                xs, ys = points[name.split(".")[0]]
                xs.append(x)
                ys.append(y)
                group = group_of(name)
                if group:
                    groups[group][0].append(x)
                    groups[group][1].append(y)
    if dbu is None or die is None or len(banks) != 4:
        fail(f"{def_path} lacks units, the die area or the four partitions")
    die = [(x / dbu, y / dbu) for x, y in die]
    die_w = max(x for x, _ in die)
    die_h = max(y for _, y in die)
    # the notch: the die's corner that its outline cuts off (lower right)
    inner = [(x, y) for x, y in die if 0 < x < die_w and 0 < y < die_h]
    notch_x, notch_y = inner[0] if inner else (die_w, 0.0)

    print(f"die {die_w:.3f} x {die_h:.3f} um, outline {' '.join(f'({x:g}, {y:g})' for x, y in die)}")
    print(f"notch x {notch_x:.3f} to {die_w:.3f}, y 0 to {notch_y:.3f} "
          f"({die_w - notch_x:.3f} x {notch_y:.3f} um, {(die_w - notch_x) / die_w:.1%} of the width, "
          f"{notch_y / die_h:.1%} of the height)")
    print(f"die area {die_w * die_h - (die_w - notch_x) * notch_y:.0f} um2 less the notch")
    boxes = {}
    for name in sorted(banks):
        x, y, orient = banks[name]
        boxes[name] = (x, y, x + width, y + height)
        print(f"{name} {orient:4s} x {x:.3f} to {x + width:.3f}, y {y:.3f} to {y + height:.3f}")
    b0, b1, b2, b3 = (boxes[f"u_bank{k}"] for k in range(4))
    print(f"spine x {b0[2]:.3f} to {b1[0]:.3f} ({b1[0] - b0[2]:.3f} um), y {b2[1]:.3f} to {die_h:.3f}")
    print(f"column gap left y {b2[3]:.3f} to {b0[1]:.3f} ({b0[1] - b2[3]:.3f} um), "
          f"right y {b3[3]:.3f} to {b1[1]:.3f} ({b1[1] - b3[3]:.3f} um)")
    print(f"DRAM channel x {b3[0]:.3f} to {die_w:.3f}, y {notch_y:.3f} to {b3[1]:.3f} ({b3[1] - notch_y:.3f} um)")
    print(f"band x 0 to {notch_x:.3f}, y 0 to {b2[1]:.3f}")
    print(f"margins: left {b0[0]:.3f}, right {die_w - b1[2]:.3f}, top {die_h - b0[3]:.3f} um")
    print()
    print(f"{'unit':10s} {'cells':>6s}  {'x, middle 90%':>18s}  {'y, middle 90%':>18s}  macros (lower-left corners)")
    for unit in sorted(points):
        xs, ys = (sorted(v) for v in points[unit])
        n = len(xs)
        lo, hi = int(0.05 * (n - 1)), int(0.95 * (n - 1))
        where = " ".join(f"({x:.1f}, {y:.1f})" for x, y in sorted(macros.get(unit, [])))
        print(f"{unit:10s} {n:6d}  {xs[lo]:7.1f} to {xs[hi]:7.1f}  {ys[lo]:7.1f} to {ys[hi]:7.1f}  {where}")
    print()
    print(f"{'group of registers':36s} {'cells':>6s}  {'x, middle 90%':>18s}  {'y, middle 90%':>18s}")
    for group in sorted(groups):
        xs, ys = groups[group]
        (x0, x1), (y0, y1) = middle(xs), middle(ys)
        print(f"{group:36s} {len(xs):6d}  {x0:7.1f} to {x1:7.1f}  {y0:7.1f} to {y1:7.1f}")


if __name__ == "__main__":
    main()
