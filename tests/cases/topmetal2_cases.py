# Writes small TopMetal2 layouts for the project's TM2.bR deck, one GDS file per case.
import sys
from pathlib import Path

import klayout.db as db

# CASES
# Lines as (x0, y0, x1, y1) in um, all on TopMetal2 drawing, and the markers
# that the deck must give.
CASES = {
    "pair_6p0_space_3p0": ([(0, 0, 200, 6.0), (0, 9.0, 200, 15.0)], 1),
    "wide_beside_narrow": ([(0, 0, 200, 6.0), (0, 9.0, 200, 11.0)], 1),
    "wide_across_gap": ([(0, 0, 6.0, 200), (9.0, 0, 11.0, 200)], 1),
    "pair_4p8_space_3p0": ([(0, 0, 200, 4.8), (0, 7.8, 200, 12.6)], 0),
    "pair_5p0_space_3p0": ([(0, 0, 200, 5.0), (0, 8.0, 200, 13.0)], 0),
    "run_of_40": ([(0, 0, 200, 6.0), (0, 9.0, 40, 15.0)], 0),
    "pair_6p0_space_5p0": ([(0, 0, 200, 6.0), (0, 11.0, 200, 17.0)], 0),
}

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name, (lines, markers) in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    layer = layout.layer(134, 0)
    for line in lines:
        cell.shapes(layer).insert(db.DBox(*line))
    layout.write(str(folder / f"{name}.gds"))
    (folder / f"{name}.expected").write_text(f"{markers}\n")
