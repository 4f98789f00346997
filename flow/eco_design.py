#!/usr/bin/env python3
"""Design description of the ECO's RTL copy"""
import json
import sys

# Point the design's RTL files at the patched copy
design = json.load(open(sys.argv[1]))
folder = sys.argv[2].rstrip("/")
design["files"] = [f"{folder}/{name.split('/')[-1]}" if name.startswith("rtl/") else name
                   for name in design["files"]]
json.dump(design, sys.stdout, indent=2)
print()
