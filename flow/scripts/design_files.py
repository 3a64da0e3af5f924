#!/usr/bin/env python3
"""Design file list"""
import json
import os
import sys

design = sys.argv[1]
root = os.path.dirname(os.path.dirname(os.path.abspath(design)))
with open(design) as handle:
    files = json.load(handle)["files"]
print(" ".join(os.path.join(root, os.path.expandvars(name)) for name in files))
