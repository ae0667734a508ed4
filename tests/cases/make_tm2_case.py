#!/usr/bin/env python3

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
topmetal2 = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(topmetal2).insert(kdb.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


# Wide lines 3 um apart over a 100 um run: one violation
line(0, 0, 10, 100)
line(13, 0, 23, 100)
# Wide lines 6 um apart: clean
line(100, 0, 110, 100)
line(116, 0, 126, 100)
# Narrow lines 3 um apart: clean, neither is wider than 5 um
line(200, 0, 204, 100)
line(207, 0, 211, 100)
# Wide lines 3 um apart over a 40 um run: clean, the run is too short
line(300, 0, 310, 40)
line(313, 0, 323, 40)

layout.write(sys.argv[1])
