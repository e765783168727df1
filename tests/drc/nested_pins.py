#!/usr/bin/env python3
# Whether every M4.W.3 marker of the top lies on an M4 supply bar of a register file nested in a partition

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MACRO = "fakeregfile_128x64"
LAYER = "M4"
RULE = "M4.W.3"

# Markers are written at 1 nm, so a marker on a bar's edge can miss it by up to
# half of that after rounding.
TOUCH_UM = 0.001


class InputError(Exception):
    pass


def supply_bars(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    macro = None
    pin = None
    found = False
    layer = None
    uses = {}
    rects = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "MACRO":
            macro = following
            found = found or macro == MACRO
            index += 2
        elif macro != MACRO:
            index += 1
        elif word == "END" and following in (pin, macro):
            pin = None if following == pin else pin
            macro = None if following == macro else macro
            index += 2
        elif word in ("ORIGIN", "FOREIGN"):
            values = tokens[index + 1:tokens.index(";", index)]
            offset = [value for value in values if re.fullmatch(r"-?[0-9.]+", value)]
            if any(float(value) != 0.0 for value in offset):
                raise InputError(f"{path}: {word} {' '.join(values)} is not handled, "
                                 "the GDS cell origin is taken as the LEF origin")
            index += 1
        elif word == "PIN":
            pin = following
            layer = None
            index += 2
        elif word == "OBS":
            pin = None
            index += 1
        elif word == "USE" and pin:
            uses[pin] = following
            index += 2
        elif word == "LAYER" and pin:
            layer = following
            index += 2
        elif word == "POLYGON" and pin and layer == LAYER:
            raise InputError(f"{path}: POLYGON in pin {pin} is not handled")
        elif word == "RECT" and pin:
            start = index + 3 if following == "MASK" else index + 1
            values = tokens[start:start + 5]
            if len(values) != 5 or values[4] != ";":
                raise InputError(f"{path}: RECT in pin {pin} is not understood")
            if layer == LAYER:
                rects.setdefault(pin, []).append([float(value) for value in values[:4]])
            index = start + 5
        else:
            index += 1
    if not found:
        raise InputError(f"{path}: no MACRO {MACRO}")

    supplies = {name: rects.get(name, []) for name, use in uses.items() if use in ("POWER", "GROUND")}
    if not any(supplies.values()):
        raise InputError(f"{path}: {MACRO} has no supply pin on {LAYER}")
    return supplies


def read_markers(path):
    markers = []
    number = r"(-?[0-9]+(?:\.[0-9]*)?)"
    pattern = re.compile(rf"(\S+) {number} {number} {number} {number}")
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = pattern.fullmatch(line.strip())
        if not match:
            raise InputError(f"{path} line {count} is not understood: {line[:80]!r}")
        x0, y0, x1, y1 = map(float, match.groups()[1:])
        if x0 > x1 or y0 > y1:
            raise InputError(f"{path} line {count} has its corners the wrong way round: {line[:80]!r}")
        markers.append((match.group(1), (x0, y0, x1, y1), line.strip()))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--expect", type=int, default=32, help="nested register files, eight in each counter")
    options = parser.parse_args()

    for path in (options.gds, options.lef, options.markers):
        if not Path(path).is_file():
            raise InputError(f"missing file {path}")
    try:
        import klayout.db as db
    except ImportError:
        raise InputError(f"no klayout module in {sys.executable}")

    # Supply bars of one register file
    supplies = supply_bars(options.lef)
    bars = [box for name in sorted(supplies) for box in supplies[name]]
    shares = ", ".join(f"{name} {len(supplies[name])}" for name in sorted(supplies))
    print(f"lef {MACRO}: {len(bars)} {LAYER} supply bars ({shares})")

    markers = read_markers(options.markers)
    judged = [marker for marker in markers if marker[0] == RULE]
    print(f"markers {options.markers}: {len(markers)}, of which {len(judged)} {RULE}")

    # Nested placements
    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{options.gds} has {len(tops)} top cells")
    top = tops[0]
    print(f"gds {options.gds}: top cell {top.name}")

    region = db.Region()
    parents = Counter()
    direct = 0
    if layout.has_cell(MACRO):
        search = top.begin_instances_rec()
        search.targets = MACRO
        for found in search.each():
            path = found.path()
            if not path:
                direct += 1
                continue
            parents[(path[-1].inst().cell.name, str(found.dtrans()))] += 1
            placement = found.dtrans() * found.inst_dtrans()
            for bar in bars:
                region.insert((placement * db.DBox(*bar)).to_itype(layout.dbu))

    nested = sum(parents.values())
    for name in sorted(set(cell for cell, _ in parents)):
        counts = [count for (cell, _), count in parents.items() if cell == name]
        print(f"nested {MACRO}: {sum(counts)} in {len(counts)} placements of {name} "
              f"({', '.join(str(count) for count in counts)})")
    if direct:
        print(f"{MACRO} placed in {top.name} itself: {direct}, not checked")
    if nested != options.expect:
        raise InputError(f"{nested} nested {MACRO} placements in {options.gds}, {options.expect} expected")

    if not judged:
        print(f"note: no {RULE} markers, nothing to judge")
        print("PASS nested-pins")
        return 0

    # Markers off every bar
    touch = round(TOUCH_UM / layout.dbu)
    astray = []
    for rule, box, line in judged:
        area = db.Region(db.DBox(*box).to_itype(layout.dbu).enlarged(touch, touch))
        if region.interacting(area).is_empty():
            astray.append(line)
    print(f"{RULE} on a nested supply bar: {len(judged) - len(astray)} of {len(judged)}")
    if not astray:
        print("PASS nested-pins")
        return 0

    shown = astray if len(astray) <= 20 else astray[:19]
    for line in shown:
        print(f"off {line}")
    if len(shown) < len(astray):
        print(f"off ... and {len(astray) - len(shown)} more")
    print(f"FAIL nested-pins: {len(astray)} of {len(judged)} {RULE} markers on no nested supply bar")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ERROR {error}")
        sys.exit(1)
