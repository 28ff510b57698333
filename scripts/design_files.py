#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line."""

import json
import sys

with open(sys.argv[1]) as source:
    design = json.load(source)
if not design.get("files"):
    sys.exit(f"{sys.argv[1]} lists no files")
for name in design["files"]:
    print(name)
