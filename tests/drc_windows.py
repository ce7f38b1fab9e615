"""Windows that the sign-off's DRC judged, over several of its runs of one layout.

usage: $PYTHON_EXE tests/drc_windows.py RUN_FOLDER...

Each RUN_FOLDER is the --out of a run with drc in it. A window is named by the
centre of its clipped cells, rounded to 0.1 um, which is the same in every run
of the same layout.
"""

import glob
import json
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL drc windows: {message}")
    sys.exit(1)


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {layout.get_info(index).layer: top.dbbox_per_layer(index) for index in layout.layer_indexes()
             if not top.dbbox_per_layer(index).empty()}
    # the clipped cells' outlines (layer 100) mark the window; wires and straps run past it
    # and the die's outline (layer 235) is whole, so without cells the window is where the rest meet
    if 100 in boxes:
        box = boxes[100]
    else:
        rest = [box for layer, box in boxes.items() if layer != 235]
        if not rest:
            fail(f"{path} holds no shapes")
        box = rest[0]
        for other in rest[1:]:
            box = box & other
        if box.empty():
            fail(f"{path} has no cell outline and layers that do not overlap")
    return (round(box.center().x, 1), round(box.center().y, 1))


def main():
    if len(sys.argv) < 2:
        fail("no run folder given")
    union = set()
    totals = set()
    rows = []
    for folder in sys.argv[1:]:
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            fail(f"no {report}")
        with open(report) as handle:
            check = json.load(handle)["checks"].get("drc")
        if not check:
            fail(f"{report} has no drc check")
        total = None
        for note in check.get("notes", []):
            match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
            if match:
                total = int(match.group(2))
        if total is None:
            fail(f"{report} does not say how many windows the die has")
        totals.add(total)
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            fail(f"no window in {folder}/drc")
        windows = {window_centre(path) for path in paths}
        union |= windows
        markers = check["figures"]["drc_violations"]["value"]
        rows.append((folder, len(paths), len(windows), check["status"], markers))
    if len(totals) != 1:
        fail(f"the runs give different window counts {sorted(totals)}")
    total = totals.pop()
    print(f"{'run':60}  {'windows':>7}  {'distinct':>8}  {'status':>6}  {'markers':>7}")
    for folder, count, distinct, status, markers in rows:
        print(f"{folder:60}  {count:7d}  {distinct:8d}  {status:>6}  {markers:7d}")
    print(f"together {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    if any(status != "pass" or markers for _, _, _, status, markers in rows):
        print("FAIL drc windows: a run failed or left markers")
        sys.exit(1)


main()
