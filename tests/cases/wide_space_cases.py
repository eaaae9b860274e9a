"""Runs the project's deck for the space beside wide lines on small layouts.

For each rule of the deck (M1.e, M1.f, M2.e to M5.e, M2.f to M5.f, TM2.bR)
it draws seven cases into one GDS file, each case PITCH um above the one
before, runs the deck on it once with KLayout, and compares the markers that
fall in each case's band with the case's expectation: the number of markers,
all of them of that rule. Cases that must be marked: two wide lines closer
than the space, across and along, and a wide line beside a narrow one. Cases
that must pass: two wide lines at the space, two lines exactly as wide as the
rule's width, a parallel run not over the rule's length, and a narrow wire
joined to a wide shape with another wire beside its narrow part at the plain
space.

Usage: wide_space_cases.py WORK_FOLDER [DECK]
Exits 1 when any case misses, when a marker falls outside every case, when
the report is missing or cannot be read, or when no case ran.
"""
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# RULES
# name, GDS layer, wider than (um), parallel run over (um), space (um),
# the layer's minimum width and its plain space (um), the width of the wide
# lines of the cases (um), the space the cases that must be marked use (um)
# and the cases' run (um).
RULES = [
    ("M1.e", 8, 0.30, 1.0, 0.22, 0.16, 0.18, 1.0, 0.20, 20.0),
    ("M1.f", 8, 10.0, 10.0, 0.60, 0.16, 0.18, 12.0, 0.40, 30.0),
    ("TM2.bR", 134, 5.0, 50.0, 5.0, 2.0, 2.0, 6.0, 3.0, 200.0),
]
for number, layer in ((2, 10), (3, 30), (4, 50), (5, 67)):
    RULES.append((f"M{number}.e", layer, 0.39, 1.0, 0.24, 0.20, 0.21, 1.0, 0.22, 20.0))
    RULES.append((f"M{number}.f", layer, 10.0, 10.0, 0.60, 0.20, 0.21, 12.0, 0.40, 30.0))

# Each case lies in a band of its own this high (um); the largest case is 400 um
# long and 200 um tall.
PITCH = 1000.0


def cases(width, run, space, narrow, plain, wide, close, length):
    """Boxes (x0, y0, x1, y1) in um for each case, and how many markers it must give."""
    return {
        "pair_close": ([(0, 0, length, wide), (0, wide + close, length, 2 * wide + close)], 1),
        "pair_close_across": ([(0, 0, wide, length), (wide + close, 0, 2 * wide + close, length)], 1),
        "wide_beside_narrow": ([(0, 0, length, wide), (0, wide + close, length, wide + close + narrow)], 1),
        "pair_at_space": ([(0, 0, length, wide), (0, wide + space, length, 2 * wide + space)], 0),
        "pair_at_width": ([(0, 0, length, width), (0, width + close, length, 2 * width + close)], 0),
        "run_at_length": ([(0, 0, length, wide),
                           (length - run, wide + close, 2 * length - run, 2 * wide + close)], 0),
        "narrow_wire_joined": ([(0, 0, length, wide),
                                (length, wide / 2 - narrow / 2, 2 * length, wide / 2 + narrow / 2),
                                (length + plain, wide / 2 + narrow / 2 + plain,
                                 2 * length, wide / 2 + 3 * narrow / 2 + plain)], 0),
    }


def markers(report):
    """(category, lowest y in um) of each of the report's markers, or None if it cannot be read."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError):
        return None
    items = root.find("items")
    if items is None:
        return None
    found = []
    for item in items.findall("item"):
        value = item.findtext("values/value", "")
        numbers = re.findall(r"-?[0-9.]+", value.split(":", 1)[-1])
        if not value.startswith("edge-pair:") or len(numbers) != 8:
            return None
        found.append((item.findtext("category", "").strip("'"), min(float(y) for y in numbers[1::2])))
    return found


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 1
    work = Path(sys.argv[1]).resolve()
    deck = Path(sys.argv[2] if len(sys.argv) == 3 else "signoff/rules/wide_space.drc").resolve()
    if not deck.is_file():
        print(f"MISS no deck at {deck}")
        return 1
    work.mkdir(parents=True, exist_ok=True)

    # One layout holds every case, each PITCH um above the one before.
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    names = []
    for rule, layer_number, *sizes in RULES:
        layer = layout.layer(layer_number, 0)
        for case, (boxes, want) in cases(*sizes).items():
            y = len(names) * PITCH
            names.append((f"{rule}_{case}", rule, want))
            for x0, y0, x1, y1 in boxes:
                cell.shapes(layer).insert(db.DBox(x0, y0 + y, x1, y1 + y))
    gds = work / "cases.gds"
    report = work / "cases.lyrdb"
    layout.write(str(gds))
    report.unlink(missing_ok=True)
    with open(work / "cases.log", "w") as log:
        run = subprocess.run(
            ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
             "-rd", "top_cell=case", "-rd", f"report={report}"],
            stdout=log, stderr=subprocess.STDOUT, timeout=600)
    found = markers(report) if run.returncode == 0 else None
    if found is None:
        print(f"MISS no readable report (klayout exit {run.returncode}, log {work / 'cases.log'})")
        return 1

    passed = wrong = 0
    for index, (name, rule, want) in enumerate(names):
        mine = [category for category, y in found if index * PITCH <= y < (index + 1) * PITCH]
        if len(mine) == want and all(category == rule for category in mine):
            print(f"ok   {name}: {len(mine)} markers")
            passed += 1
        else:
            print(f"MISS {name}: {len(mine)} markers {sorted(set(mine))}, expected {want} of {rule}")
            wrong += 1
    outside = [y for _, y in found if not 0 <= y < len(names) * PITCH]
    if outside:
        print(f"MISS {len(outside)} markers outside every case")
        wrong += 1
    print(f"{passed} passed, {wrong} failed")
    return 0 if passed > 0 and wrong == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
