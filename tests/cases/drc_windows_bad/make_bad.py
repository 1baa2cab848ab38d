#!/usr/bin/env python3
# ============================================================================
# make_bad.py : DRC window file that straddles two windows
# ============================================================================

import json
import os
import sys

import klayout.db as db

run = sys.argv[1]
os.makedirs(os.path.join(run, "drc"), exist_ok=True)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hameln_rlt")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 269.136, 168.21))

# One via layer centred on the line between windows 7 and 8 of row 10
top.shapes(layout.layer(25, 0)).insert(db.DBox(74.76, 99.5, 84.72, 108.3))
layout.write(os.path.join(run, "drc", "window0.gds"))

report = {"checks": {"drc": {"status": "pass", "items": [],
                             "figures": {"drc_violations": {"value": 0}}}}}
with open(os.path.join(run, "report.json"), "w") as file:
    json.dump(report, file)
