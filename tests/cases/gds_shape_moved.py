#!/usr/bin/env python3
# ===========================================================================
# gds_shape_moved.py
# Copy of a GDS with one shape moved
# ===========================================================================
"""Write a copy of a GDS with new library dates and with the first
coordinate of its first XY record moved by one database unit."""

import sys

data = bytearray(open(sys.argv[1], "rb").read())
offset = 0
moved = False
while offset < len(data):
    length = int.from_bytes(data[offset:offset + 2], "big")
    kind = data[offset + 2]
    if kind in (0x01, 0x05):
        data[offset + 4:offset + 28] = bytes(range(1, 25))
    if kind == 0x10 and not moved:
        x = int.from_bytes(data[offset + 4:offset + 8], "big", signed=True)
        data[offset + 4:offset + 8] = (x + 1).to_bytes(4, "big", signed=True)
        moved = True
    if kind == 0x04:
        break
    offset += length
open(sys.argv[2], "wb").write(data)
