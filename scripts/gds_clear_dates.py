#!/usr/bin/env python3
# =============================================================================
# gds_clear_dates.py: GDS rewritten in place without dates
# =============================================================================
import argparse
import os
import struct
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="stream file, rewritten in place")
arguments = parser.parse_args()

# Library header dates
with open(arguments.gds, "rb") as stream:
    head = stream.read(34)
if len(head) < 34 or struct.unpack(">HH", head[6:10]) != (28, 0x0102):
    sys.exit(f"gds_clear_dates: {arguments.gds} does not start with a GDS library header")

# A rewrite may order the cells differently from the file that it reads, so
# a file that already carries zero dates is left as it is, and a second run
# keeps its bytes.
if not any(head[10:34]):
    print(f"gds_clear_dates: {arguments.gds} already without dates")
    sys.exit(0)

layout = db.Layout()
layout.read(arguments.gds)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False

undated = arguments.gds + ".undated"
layout.write(undated, options)
os.replace(undated, arguments.gds)
print(f"gds_clear_dates: {arguments.gds}, {layout.cells()} cells, dates cleared")
