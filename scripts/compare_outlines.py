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
        ports = []
        for port in re.split(r"\+\s*PORT\b", record)[1:] or [record]:
            shapes = sorted(
                (layer, tuple(um(value) for value in re.findall(r"-?\d+", points)))
                for layer, points in re.findall(r"\+\s*(?:LAYER|POLYGON)\s+(\S+)((?:\s*(?:MASK\s+\d+\s*|SPACING\s+\d+\s*|DESIGNRULEWIDTH\s+\d+\s*)?\(\s*-?\d+\s+-?\d+\s*\))+)", port))
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not shapes or not placed:
                raise Miss(f"{path}: pin {name.group(1)} has no shape or placement")
            ports.append((tuple(shapes), (um(placed.group(2)), um(placed.group(3))), placed.group(4)))
        pins[name.group(1)] = sorted(ports)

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
    return outline, pins, macros


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def differences(base_path, other_path):
    base_outline, base_pins, base_macros = read_def(base_path)
    outline, pins, macros = read_def(other_path)
    found = []
    for key in ("die", "core"):
        if base_outline[key] != outline[key]:
            found.append(f"{key} area {base_outline[key]} became {outline[key]}")
    for name in sorted(set(base_pins) - set(pins)):
        found.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(base_pins)):
        found.append(f"pin {name} is new")
    for name in sorted(set(base_pins) & set(pins)):
        if base_pins[name] != pins[name]:
            was, now = base_pins[name][0], pins[name][0]
            found.append(f"pin {name} changed: {was[1]} {was[2]} {was[0][:2]} became {now[1]} {now[2]} {now[0][:2]}")
    for name in sorted(set(base_macros) ^ set(macros)):
        found.append(f"macro {name} is only in {'the first' if name in base_macros else 'the second'} DEF")
    for name in sorted(set(base_macros) & set(macros)):
        if base_macros[name] != macros[name]:
            found.append(f"macro {name} {base_macros[name]} became {macros[name]}")
    return found, (len(base_pins), len(base_macros), base_outline)


def compare(base_path, other_path):
    found, (pin_count, macro_count, outline) = differences(base_path, other_path)
    for line in found[:50]:
        print(f"      {line}")
    if found:
        print(f"FAIL  {other_path} differs from {base_path} in {len(found)} items")
        return False
    print(f"PASS  {other_path} matches {base_path}: die {outline['die']}, core {outline['core']}, "
          f"{pin_count} pins, {macro_count} macros")
    return True


# One signal pin moved by one M3 track must be caught
def self_test(base_path, out_dir):
    text = Path(base_path).read_text()
    match = re.search(r"^(\s*-\s+(\S+)\s+\+\s+NET\s[^;]*?USE\s+SIGNAL[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)",
                      text, re.M)
    if not match:
        raise Miss(f"{base_path}: no placed signal pin to move")
    moved = text[:match.start(3)] + str(int(match.group(3)) + 144) + text[match.end(3):]
    out_dir.mkdir(parents=True, exist_ok=True)
    bad = out_dir / f"moved_{Path(base_path).parent.name}_{Path(base_path).name}"
    bad.write_text(moved)
    print(f"      moved pin {match.group(2)} by 0.144 um in {bad}")
    if compare(base_path, bad):
        print("FAIL  self-test: a DEF with a moved pin passed")
        return 1
    print("PASS  self-test: a DEF with a moved pin was rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare outlines, pins and macros of two DEF files")
    parser.add_argument("base", type=Path, help="DEF of the base revision")
    parser.add_argument("other", type=Path, nargs="?", help="DEF of the final revision")
    parser.add_argument("--self-test", action="store_true",
                        help="move one pin of the base DEF and expect the comparison to fail")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.base, ROOT / "build/checks/outlines")
        if args.other is None:
            raise Miss("a second DEF is needed")
        return 0 if compare(args.base, args.other) else 1
    except Miss as miss:
        print(f"FAIL  {miss}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
