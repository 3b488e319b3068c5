# ===========================================================================
# antenna_long_wire.py
# Three gates on long Metal1 antennas
# ===========================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_long_wire")

ACTIV   = layout.layer(1, 0)
GATPOLY = layout.layer(5, 0)
CONT    = layout.layer(6, 0)
METAL1  = layout.layer(8, 0)
VIA1    = layout.layer(19, 0)
METAL2  = layout.layer(10, 0)

GATE_AREA = 0.13 * 0.5
WIRE      = 0.2


def add(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


# One n-channel gate of 0.13 x 0.5 um, its poly contact and a Metal1 wire
# whose area gives the ratio. The gate's own diffusion stays off the net.
def gate_with_wire(y, ratio):
    add(ACTIV, 0.0, y, 1.0, y + 0.5)
    add(GATPOLY, 0.435, y - 0.2, 0.565, y + 0.7)
    add(GATPOLY, 0.40, y + 0.7, 0.60, y + 1.0)
    add(CONT, 0.42, y + 0.77, 0.58, y + 0.93)
    length = ratio * GATE_AREA / WIRE
    add(METAL1, 0.40, y + 0.75, 0.40 + length, y + 0.75 + WIRE)
    return 0.40 + length


# Over the limit with no diffusion on the net: a failure in both decks
gate_with_wire(0.0, 400.0)

# Between the limit and the margin: a note
gate_with_wire(10.0, 210.0)

# Over the limit, with a driver's diffusion that only Metal2 joins: the
# kit's deck counts it as a diode, the stricter one fails the Metal1 area
end = gate_with_wire(20.0, 300.0)
add(VIA1, end - 0.3, 20.77, end - 0.11, 20.96)
add(METAL2, end - 0.35, 20.70, end + 5.0, 21.0)
add(VIA1, end + 4.7, 20.77, end + 4.89, 20.96)
add(METAL1, end + 4.6, 20.0, end + 5.2, 21.0)
add(CONT, end + 4.8, 20.2, end + 4.96, 20.36)
add(ACTIV, end + 4.5, 19.9, end + 5.5, 20.6)

layout.write(sys.argv[1])
