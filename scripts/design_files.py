#!/usr/bin/env python3
"""Print the RTL files that a design description lists, for the Makefile's input stamps."""
import json
import sys

with open(sys.argv[1]) as design:
    print(" ".join(json.load(design)["files"]))
