"""Writes a small TopMetal2 layout for check_tm2_spacing.py: two pairs that break TM2.bR, and three that only come close."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output")
parser.add_argument("--clean", action="store_true", help="leave out the two pairs that break the rule")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(134, 0)


def rectangle(left, bottom, right, top_edge):
    top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))


# A 10 um strap with a 2 um line 5 um above it over 100 um, the exact limit
rectangle(0, 100, 200, 110)
rectangle(50, 115, 150, 117)

# A 10 um strap with a 2 um line 4 um above it over only 40 um
rectangle(0, 200, 200, 210)
rectangle(80, 214, 120, 216)

# Two lines exactly 5 um wide, 4 um apart over 200 um: neither is wider than 5 um
rectangle(0, 300, 200, 305)
rectangle(0, 309, 200, 314)

if not arguments.clean:
    # A 10 um strap with a 2 um line 4 um above it over 100 um
    rectangle(0, 0, 200, 10)
    rectangle(50, 14, 150, 16)

    # Two upright 8 um lines 3 um apart over 60 um, as a ring beside a strap
    rectangle(300, 0, 308, 60)
    rectangle(311, -20, 319, 80)

layout.write(arguments.output)
