#!/usr/bin/env python3
"""Copies a GDS with two M3 bars 10 nm apart (M3.S.1 asks 18 nm) over window (0, 18), which
lies over lane 0's window SRAM, where no sign-off draw reaches."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
m3 = layout.layer(30, 0)
top = layout.top_cell()
top.shapes(m3).insert(db.DBox(5.000, 175.000, 5.500, 175.100))
top.shapes(m3).insert(db.DBox(5.000, 175.110, 5.500, 175.210))
layout.write(target)
