#!/usr/bin/env python3
"""Stream of the bad views case"""

from pathlib import Path

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ess_lane")
# the outline
cell.shapes(layout.layer(0, 0)).insert(db.Box(0, 0, 40000, 20000))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(str(Path(__file__).parent / "views" / "ess_lane.gds"), options)
