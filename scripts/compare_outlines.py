#!/usr/bin/env python3
# ==============================================================================
# compare_outlines.py
# Outline, pin and macro identity between two DEF files
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PIN_STEP_UM = 0.144
MACRO_STEP_UM = 1.08

# Shape offsets (x, y) seen from a pin placed in each orientation
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (-y, x),  "W":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),   "FW": lambda x, y: (-y, -x),
}


class Miss(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Miss(f"{path}: no {name} section")
    records = [record.strip() for record in re.split(r";\s*(?=-|\Z)", match.group(2).strip())]
    records = [record for record in records if record]
    if len(records) != int(match.group(1)):
        raise Miss(f"{path}: {name} declares {match.group(1)} entries and holds {len(records)}")
    return records


def pin_shapes(name, record, um, path):
    shapes = []
    for port in re.split(r"\+\s*PORT\b", record)[1:] or [record]:
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if "POLYGON" in port:
            raise Miss(f"{path}: pin {name} has a polygon, which this script does not compare")
        if not layers or not placed or placed.group(4) not in ORIENTATIONS:
            raise Miss(f"{path}: pin {name} has no shape or placement")
        turn = ORIENTATIONS[placed.group(4)]
        origin = int(placed.group(2)), int(placed.group(3))
        for layer, *corners in layers:
            x0, y0, x1, y1 = map(int, corners)
            points = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(origin[0] + x for x, _ in points)
            ys = sorted(origin[1] + y for _, y in points)
            shapes.append((layer, (um(xs[0]), um(ys[0]), um(xs[1]), um(ys[1]))))
    return tuple(sorted(shapes))


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise Miss(f"cannot read {path}")
    text = path.read_text()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise Miss(f"{path}: no UNITS or DIEAREA")
    scale = 1000.0 / int(units.group(1))
    um = lambda value: round(int(value) * scale) / 1000.0
    outline = {"die": tuple(um(value) for value in re.findall(r"-?\d+", die.group(1)))}

    # The core is the extent of the rows, one row pitch tall at the top
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
    if not rows:
        raise Miss(f"{path}: no ROW statements")
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    outline["core"] = (um(min(row[0] for row in rows)), um(min(row[1] for row in rows)),
                       um(max(row[2] for row in rows)), um(max(row[3] for row in rows) + pitch))

    pins = {}
    for record in section(text, "PINS", path):
        name = re.match(r"-\s+(\S+)", record)
        if not name:
            raise Miss(f"{path}: unparsed pin: {record[:80]}")
        pins[name.group(1)] = pin_shapes(name.group(1), record, um, path)

    # Macros are the SRAMs in a lane and the lanes at the top
    macros = {}
    for record in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            raise Miss(f"{path}: unparsed component: {record[:80]}")
        if STANDARD_CELL.search(match.group(2)):
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
        if not placed:
            raise Miss(f"{path}: macro {match.group(1)} is not placed")
        macros[match.group(1)] = (match.group(2), um(placed.group(2)), um(placed.group(3)), placed.group(4))
    if not pins or not macros:
        raise Miss(f"{path}: {len(pins)} pins and {len(macros)} macros, nothing to compare")
    return outline, pins, macros


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def shapes_text(shapes):
    return " ".join(f"{layer} {box}" for layer, box in shapes[:2]) + (" ..." if len(shapes) > 2 else "")


def differences(first, second):
    first_outline, first_pins, first_macros = first
    outline, pins, macros = second
    found = []
    for key in ("die", "core"):
        if first_outline[key] != outline[key]:
            found.append(("outline", key, f"{key} area {first_outline[key]} became {outline[key]}"))
    for name in sorted(set(first_pins) - set(pins)):
        found.append(("pin", name, f"pin {name} is missing"))
    for name in sorted(set(pins) - set(first_pins)):
        found.append(("pin", name, f"pin {name} is new"))
    for name in sorted(set(first_pins) & set(pins)):
        if first_pins[name] != pins[name]:
            found.append(("pin", name, f"pin {name} {shapes_text(first_pins[name])} became {shapes_text(pins[name])}"))
    for name in sorted(set(first_macros) ^ set(macros)):
        found.append(("macro", name, f"macro {name} is only in {'the first' if name in first_macros else 'the second'} DEF"))
    for name in sorted(set(first_macros) & set(macros)):
        if first_macros[name] != macros[name]:
            found.append(("macro", name, f"macro {name} {first_macros[name]} became {macros[name]}"))
    return found


def compare(first_path, second_path, first=None):
    first = first or read_def(first_path)
    found = differences(first, read_def(second_path))
    for _, _, line in found[:50]:
        print(f"      {line}")
    if len(found) > 50:
        print(f"      and {len(found) - 50} more")
    if found:
        print(f"FAIL  {second_path} differs from {first_path} in {len(found)} items")
        return found
    outline, pins, macros = first
    print(f"PASS  {second_path} matches {first_path}: die {outline['die']}, core {outline['core']}, "
          f"{len(pins)} pins, {len(macros)} macros")
    return found


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def move(text, pattern, step, what, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Miss(f"{path}: no placed {what} to move")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    moved = text[:match.start(3)] + str(int(match.group(3)) + round(step * units)) + text[match.end(3):]
    return match.group(2), moved


# The DEF must match itself, and a copy with one pin moved by one M3 track or
# one macro moved by four rows must be reported for that item alone.
def self_test(path, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    text = Path(path).read_text()
    first = read_def(path)
    passed = not compare(path, path, first)
    print(f"{'PASS' if passed else 'FAIL'}  self-test: the DEF {'matches' if passed else 'does not match'} itself")

    pin, moved_pin = move(text, r"^(\s*-\s+(\S+)\s+\+\s+NET\s[^;]*?USE\s+SIGNAL[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)",
                          PIN_STEP_UM, "signal pin", path)
    macro, moved_macro = move(text, r"^(\s*-\s+(\S+)\s+(?!\S+_ASAP7_75t_)\S+\s+\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)",
                              MACRO_STEP_UM, "macro", path)
    for kind, name, step, moved in (("pin", pin, PIN_STEP_UM, moved_pin), ("macro", macro, MACRO_STEP_UM, moved_macro)):
        bad = out_dir / f"moved_{kind}_{Path(path).parent.name}.def"
        bad.write_text(moved)
        print(f"      self-test: {kind} {name} moved by {step} um in {bad}")
        found = compare(path, bad, first)
        caught = [(entry[0], entry[1]) for entry in found] == [(kind, name)]
        passed &= caught
        print(f"{'PASS' if caught else 'FAIL'}  self-test: the moved {kind} {'was' if caught else 'was not'} "
              f"reported alone")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Compare outlines, pins and macros of two DEF files")
    parser.add_argument("first", type=Path, help="DEF of the base revision")
    parser.add_argument("second", type=Path, nargs="?", help="DEF of the final revision")
    parser.add_argument("--self-test", action="store_true",
                        help="move one pin and one macro of the first DEF and expect each to be reported")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/outlines")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.first, args.out)
        if args.second is None:
            raise Miss("a second DEF is needed")
        return 1 if compare(args.first, args.second) else 0
    except Miss as miss:
        print(f"FAIL  {miss}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
