#!/usr/bin/env python3
"""usage: flat_tight_take.py PARTITION.sdc OUT.sdc

The partition's constraints with the ret_take budget cut from 0.60 to 0.30 ns
in func. The flat path from the return lane register through the hub comes
back later than that, so flat timing must fail on ret_take.
"""

import sys

if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[0])
with open(sys.argv[1]) as handle:
    text = handle.read()
before = "func  {request 630 return 700 take 600 scan 550}"
if text.count(before) != 1:
    sys.exit(f"flat_tight_take: {sys.argv[1]} has no func budget line '{before}'")
with open(sys.argv[2], "w") as handle:
    handle.write(text.replace(before, before.replace("take 600", "take 300")))
