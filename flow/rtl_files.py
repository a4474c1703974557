#!/usr/bin/env python3
"""Prints the RTL file list: design.json's "files" when that file exists, else rtl/*.sv."""
import glob
import json
import os
import sys

design = sys.argv[1] if len(sys.argv) > 1 else "design.json"
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
print(" ".join(files))
