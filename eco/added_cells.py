#!/usr/bin/env python3
# cells of the final DEF that the start DEF lacks, fill left out, one a line
import re
import sys


def components(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s+- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
    if not masters:
        sys.exit(f"added_cells.py: {path} has no components")
    return masters


start = components(sys.argv[1])
final = components(sys.argv[2])
for name, master in final.items():
    if name not in start and not master.startswith("FILLER"):
        print(name)
