#!/usr/bin/env python3
"""Prints the absolute paths of the top's RTL and testbench files in a source tree.

    sources.py TREE
"""

import json
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: sources.py TREE")
tree = os.path.abspath(sys.argv[1])
description = os.path.join(tree, "designs", "esterhazy_cmp.json")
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
