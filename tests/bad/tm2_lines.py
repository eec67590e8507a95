#!/usr/bin/env python3
"""Writes a small layout whose TopMetal2 breaks the wide-line spacing rule."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_lines")
macro = layout.create_cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
metal = layout.layer(134, 0)

# A macro's own TopMetal2, which the check leaves out
macro.shapes(metal).insert(db.DBox(0, 0, 100, 6))
macro.shapes(metal).insert(db.DBox(0, 8, 100, 14))
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(0, 300))))

# Two 6 um lines 3 um apart over 100 um, which break the rule
top.shapes(metal).insert(db.DBox(0, 0, 100, 6))
top.shapes(metal).insert(db.DBox(0, 9, 100, 15))

# Two 2 um lines 3 um apart, which the rule allows
top.shapes(metal).insert(db.DBox(0, 100, 100, 102))
top.shapes(metal).insert(db.DBox(0, 105, 100, 107))

layout.write(sys.argv[1])
