#!/usr/bin/env python3
"""Print the RTL file list: design.json's, else rtl/*.sv with packages first."""
import glob
import json
import os

if os.path.exists("design.json"):
    files = json.load(open("design.json"))["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda name: (not name.endswith("_pkg.sv"), name))
print(" ".join(os.path.abspath(name) for name in files))
