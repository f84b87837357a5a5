#!/usr/bin/env python3
"""Prints the absolute paths of the top's RTL and testbench files in a source tree.

    sources.py TREE [DESIGN]

DESIGN is the design description in the tree, designs/esterhazy_cmp.json unless given.
"""

import json
import os
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: sources.py TREE [DESIGN]")
tree = os.path.abspath(sys.argv[1])
description = os.path.join(tree, sys.argv[2] if len(sys.argv) == 3 else os.path.join("designs", "esterhazy_cmp.json"))
try:
    design = json.load(open(description))
    files = design["files"] + design["bench"]["files"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"port trace: cannot read the file lists of {description}: {error}")
paths = [os.path.join(tree, name) for name in files]
missing = [path for path in paths if not os.path.isfile(path)]
if missing:
    sys.exit(f"port trace: missing {', '.join(missing)}")
print(" ".join(paths))
