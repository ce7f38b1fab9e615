#!/usr/bin/env python3
"""usage: measure_inputs.py FOLDER LEVEL 'NAME=PATH ...' ['NAME=PATH ...' ...]

Copies one level's inputs into FOLDER as LEVEL.v, LEVEL_slow.spef and so on.
Each quoted argument is a set of sources, the sign-off run's first and then
the flow's own. The first set whose netlist (or database) exists is taken
whole, and a file missing from it fails. A copy is renewed only when its source has changed,
since the flows may rewrite their outputs while the measurements read them.
"""

import filecmp
import os
import shutil
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[0])
    folder, level, sets = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(folder, exist_ok=True)

    sources = [dict(item.split("=", 1) for item in entry.split()) for entry in sets]
    # a placed level comes as its database, from which the netlist is written
    primary = [entry.get("netlist", entry.get("odb", "")) for entry in sources]
    chosen = next((entry for entry, path in zip(sources, primary) if os.path.isfile(path)), None)
    if chosen is None:
        sys.exit(f"FAIL inputs: no netlist or database of {level} (looked for {', '.join(primary)})")

    missing = [f"{name} ({path})" for name, path in chosen.items() if not os.path.isfile(path)]
    if missing:
        sys.exit(f"FAIL inputs: {level} from {primary[sources.index(chosen)]} lacks {', '.join(missing)}")

    record = []
    for name, path in sorted(chosen.items()):
        suffix = {"netlist": ".v", "def": ".def", "lef": ".lef", "odb": ".odb"}.get(name)
        if suffix is None:
            suffix = "_" + name.split("_", 1)[1] + ".spef" if name.startswith("spef_") else None
        if suffix is None:
            sys.exit(f"FAIL inputs: unknown kind of input '{name}'")
        target = os.path.join(folder, level + suffix)
        if not (os.path.isfile(target) and filecmp.cmp(path, target, shallow=False)):
            shutil.copyfile(path, target + ".tmp")
            os.replace(target + ".tmp", target)
            print(f"{level}: {os.path.basename(target)} from {path}")
        record.append(f"{level}\t{name}\t{path}\t{os.path.getmtime(path):.0f}\n")

    with open(os.path.join(folder, f"{level}.sources"), "w") as handle:
        handle.writelines(record)


if __name__ == "__main__":
    main()
