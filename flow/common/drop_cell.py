#!/usr/bin/env python3
"""drop_cell.py LAYOUT CELL: deletes CELL and its instances from LAYOUT in place."""

import sys

import klayout.db as kdb

path, name = sys.argv[1:3]
layout = kdb.Layout()
layout.read(path)
for cell in list(layout.each_cell()):
    if cell.name == name:
        layout.delete_cell(cell.cell_index())
layout.write(path)
