"""DRC windows that an ECO touched, and which of them the sign-off's DRC runs judged.

usage: $PYTHON_EXE tests/eco_windows.py START.def FINAL.def RUN_FOLDER...

A window is touched where a cell was added or removed, or where a wire of a net
that was added or rerouted runs. The die is cut into the sign-off's grid of
windows, and a judged window is found from the centre of its clipped cells, as
in tests/drc_windows.py. Exits 1 when a touched window was never judged.
"""

import glob
import json
import math
import os
import re
import sys

import klayout.db as db

GRID = 50


def fail(message):
    print(f"FAIL eco windows: {message}")
    sys.exit(2)


def read_def(path):
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if current is not None:
                    nets[current] = lines
                section = None
                current = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    if current is not None:
                        nets[current] = lines
                    current = words[1]
                    lines = []
                lines.append(line.strip())
    if units is None or die is None or not components or not nets:
        fail(f"{path} has no units, die, components or nets")
    return units, die, components, nets


def segments(lines):
    # each wire segment of a net's routing as a box of its points
    boxes = []
    for line in lines:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
        previous = None
        for x, y in points:
            if previous is None:
                x, y = int(x), int(y)
            else:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
            if previous is not None:
                boxes.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            else:
                boxes.append((x, y, x, y))
            previous = (x, y)
    return boxes


def main():
    if len(sys.argv) < 4:
        fail("give the start DEF, the final DEF and at least one run folder")
    units, die, start_cells, start_nets = read_def(sys.argv[1])
    _, final_die, final_cells, final_nets = read_def(sys.argv[2])
    if final_die != die:
        fail("the two DEFs have different dies")
    width = (die[2] - die[0]) / GRID
    height = (die[3] - die[1]) / GRID

    def windows_of(box, margin):
        x0 = max(0, math.floor((box[0] - margin - die[0]) / width))
        y0 = max(0, math.floor((box[1] - margin - die[1]) / height))
        x1 = min(GRID - 1, math.floor((box[2] + margin - die[0]) / width))
        y1 = min(GRID - 1, math.floor((box[3] + margin - die[1]) / height))
        return {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}

    # a cell's box is taken as 2 um round its origin, wider than any cell the ECO adds
    touched = {}
    cell_margin = 2 * units
    added = [name for name in final_cells if name not in start_cells and not final_cells[name][0].startswith("FILLER")]
    removed = [name for name in start_cells if name not in final_cells]
    moved = [name for name in start_cells if name in final_cells and start_cells[name][1:] != final_cells[name][1:]]
    for name in added:
        _, x, y = final_cells[name]
        for window in windows_of((x, y, x, y), cell_margin):
            touched.setdefault(window, set()).add("cell added")
    for name in removed + moved:
        _, x, y = start_cells[name]
        for window in windows_of((x, y, x, y), cell_margin):
            touched.setdefault(window, set()).add("cell removed or moved")
    rerouted = [name for name in final_nets if start_nets.get(name) != final_nets[name]]
    for name in rerouted:
        for box in segments(final_nets[name]):
            for window in windows_of(box, 0):
                touched.setdefault(window, set()).add("wire")
        if name in start_nets:
            for box in segments(start_nets[name]):
                for window in windows_of(box, 0):
                    touched.setdefault(window, set()).add("wire")

    # windows that the runs judged, and their verdicts
    judged = set()
    for folder in sys.argv[3:]:
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            fail(f"no {report}")
        with open(report) as handle:
            check = json.load(handle)["checks"].get("drc")
        if not check:
            fail(f"{report} has no drc check")
        if check["status"] != "pass" or check["figures"]["drc_violations"]["value"]:
            fail(f"the drc check of {folder} did not pass")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            fail(f"no window in {folder}/drc")
        for path in paths:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            cells = [top.dbbox_per_layer(index) for index in layout.layer_indexes()
                     if layout.get_info(index).layer == 100 and not top.dbbox_per_layer(index).empty()]
            if not cells:
                continue
            centre = cells[0].center()
            judged.add((math.floor((centre.x * units - die[0]) / width), math.floor((centre.y * units - die[1]) / height)))

    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}; nets added or rerouted {len(rerouted)}")
    unjudged = sorted(window for window in touched if window not in judged)
    print(f"windows touched: {len(touched)} of {GRID * GRID}; judged: {len(touched) - len(unjudged)}; never judged: {len(unjudged)}")
    for window in sorted(touched):
        x0 = (die[0] + window[0] * width) / units
        y0 = (die[1] + window[1] * height) / units
        state = "judged" if window in judged else "never judged"
        print(f"  window {window[0]},{window[1]} at x {x0:.1f} to {x0 + width / units:.1f}, y {y0:.1f} to "
              f"{y0 + height / units:.1f} um: {', '.join(sorted(touched[window]))}; {state}")
    if unjudged:
        print(f"FAIL eco windows: {len(unjudged)} touched windows never judged")
        sys.exit(1)


main()
