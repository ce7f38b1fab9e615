#!/usr/bin/env python3
"""Checks a block's abstract (LEF) against the outline of its routed DEF.

usage: check_abstract.py LEF DEF [--case NAME OUT.lef]

Every layer with an obstruction must cover the whole outline (the DEF's DIEAREA polygon) and nothing
outside it, and no pin shape may lie outside it, so that for an L-shaped block the notch stays open to
the parent on every layer. SIZE must be the outline's bounding box. Exit 0 on a pass, 1 on a failure.

With --case, writes a spoilt copy of LEF instead (for the check's failing cases): 'uncut' puts the
bounding box back as the obstruction of every layer, 'one_layer' on M9 alone, 'open_l' drops the
obstruction over the upper arm of the L on M4.
"""
import re
import sys

DBU = 1000


def die_polygon(def_path):
    """The DIEAREA points in DEF units, a rectangle given by two corners expanded to four."""
    with open(def_path) as source:
        text = ""
        for line in source:
            if line.startswith("DIEAREA") or text:
                text += line
                if ";" in line:
                    break
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        sys.exit(f"FAIL {def_path}: no DIEAREA")
    return points


def inside(polygon, x, y):
    """Even-odd test of a point that lies on no edge of the rectilinear polygon."""
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def parse_lef(path):
    """SIZE, pin shapes {pin: [(layer, rect)]} and obstructions {layer: [rect]}, rects in DEF units."""
    size = None
    pins, obstructions = {}, {}
    section, pin, layer = None, None, None
    to_dbu = lambda value: round(float(value) * DBU)
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (to_dbu(words[1]), to_dbu(words[3]))
            elif words[0] == "PIN":
                section, pin, layer = "pin", words[1], None
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                numbers = [w for w in words[1:] if w not in (";", "MASK")]
                x0, y0, x1, y1 = (to_dbu(n) for n in numbers[:4])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if section == "pin":
                    pins.setdefault(pin, []).append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif words[0] == "POLYGON" and section:
                sys.exit(f"FAIL {path}: POLYGON shapes are not read by this check")
    return size, pins, obstructions


def cells(polygon, rects):
    """The grid cells cut by the polygon's and the rects' coordinates, each with its inside flag."""
    xs = sorted({x for x, _ in polygon} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({y for _, y in polygon} | {r[1] for r in rects} | {r[3] for r in rects})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield (x0, y0, x1, y1), inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2)


def contains(rect, cell):
    return rect[0] <= cell[0] and rect[1] <= cell[1] and rect[2] >= cell[2] and rect[3] >= cell[3]


def um(value):
    return f"{value / DBU:.3f}"


def box(rect):
    return f"({um(rect[0])} {um(rect[1])}) to ({um(rect[2])} {um(rect[3])})"


def check(lef_path, def_path):
    polygon = die_polygon(def_path)
    size, pins, obstructions = parse_lef(lef_path)
    xs, ys = [x for x, _ in polygon], [y for _, y in polygon]
    outline = (min(xs), min(ys), max(xs), max(ys))
    failures = []
    if outline[:2] != (0, 0):
        failures.append(f"the outline starts at ({um(outline[0])} {um(outline[1])}), not at the origin")
    if size != outline[2:]:
        failures.append(f"SIZE {size and um(size[0])} BY {size and um(size[1])} is not the outline's "
                        f"bounding box {um(outline[2])} BY {um(outline[3])}")
    if not obstructions:
        failures.append("no obstruction")
    outside_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c, flag in cells(polygon, []) if not flag)
    for layer, rects in sorted(obstructions.items()):
        uncovered, spilled = 0, 0
        for cell, flag in cells(polygon, rects):
            covered = any(contains(rect, cell) for rect in rects)
            area = (cell[2] - cell[0]) * (cell[3] - cell[1])
            if flag and not covered:
                uncovered += area
            if covered and not flag:
                spilled += area
        if spilled:
            failures.append(f"layer {layer}: the obstruction covers {spilled / DBU**2:.1f} um2 outside the outline")
        if uncovered:
            failures.append(f"layer {layer}: {uncovered / DBU**2:.1f} um2 of the outline has no obstruction")
    pin_shapes = 0
    for pin, shapes in sorted(pins.items()):
        for layer, rect in shapes:
            pin_shapes += 1
            for cell, flag in cells(polygon, [rect]):
                if not flag and contains(rect, cell):
                    failures.append(f"pin {pin} on {layer}: {box(rect)} lies partly outside the outline")
                    break
    print(f"abstract {lef_path}: outline of {len(polygon)} corners, bounding box {um(outline[2])} x {um(outline[3])} um, "
          f"{outside_area / DBU**2:.1f} um2 of it outside the outline; {len(obstructions)} obstructed layers, "
          f"{len(pins)} pins with {pin_shapes} shapes")
    for failure in failures:
        print(f"FAIL {lef_path}: {failure}")
    if not failures:
        print(f"PASS {lef_path}: every obstructed layer covers the outline and nothing outside it; no pin outside it")
    return not failures


def spoil(lef_path, def_path, case, out_path):
    polygon = die_polygon(def_path)
    xs, ys = [x for x, _ in polygon], [y for _, y in polygon]
    full = f"     RECT 0 0 {um(max(xs))} {um(max(ys))} ;\n"
    out, section, layer, replaced = [], None, None, False
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["OBS"]:
                section = "obs"
            elif words[:1] == ["END"] and section == "obs":
                section = None
            elif words[:1] == ["LAYER"] and section == "obs":
                layer, replaced = words[1], False
            elif words[:1] == ["RECT"] and section == "obs":
                if case == "uncut" or (case == "one_layer" and layer == "M9"):
                    if not replaced:
                        out.append(full)
                        replaced = True
                    continue
                if case == "open_l" and layer == "M4":
                    rect = [round(float(w) * DBU) for w in words[1:5]]
                    if rect[1] > 0:
                        continue
            out.append(line)
    with open(out_path, "w") as sink:
        sink.writelines(out)


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[3] == "--case":
        sys.exit("usage: check_abstract.py LEF DEF [--case NAME OUT.lef]")
    if len(sys.argv) == 6 and sys.argv[3] == "--case":
        spoil(sys.argv[1], sys.argv[2], sys.argv[4], sys.argv[5])
        sys.exit(0)
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract.py LEF DEF [--case NAME OUT.lef]")
    sys.exit(0 if check(sys.argv[1], sys.argv[2]) else 1)
