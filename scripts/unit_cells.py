#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py
# Lane cells and area by unit from synthesis
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/unit_cells.tcl"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TIMEOUT_S = 3600

NAMES = {
    "dfe_lane":                               "Boundary registers",
    "dfe_lane.u_equalizer":                   "Error slicer z delay",
    "dfe_lane.u_equalizer.u_ffe":             "FFE",
    "dfe_lane.u_equalizer.u_prelim_slicer":   "Preliminary slicer",
    "dfe_lane.u_equalizer.u_tail_cancel":     "Tail cancellation",
    "dfe_lane.u_equalizer.u_tap1_bank":       "Tap-1 bank",
    "dfe_lane.u_equalizer.u_prefix_resolve":  "Prefix resolution",
    "dfe_lane.u_equalizer.u_final_select":    "Final select",
    "dfe_lane.u_equalizer.u_error_slicer":    "Error slicer",
    "dfe_lane.u_phase_detector":              "Phase detector",
    "dfe_lane.u_cdr_filter":                  "CDR loop filter",
    "dfe_lane.u_capture":                     "Capture control",
    "dfe_lane.u_sram":                        "Capture SRAM wrapper",
    "dfe_lane.u_status":                      "Status",
}


class Miss(Exception):
    pass


def synthesize(revision, out):
    out.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        raise Miss("FLOW_HOME is not set")
    env = dict(os.environ, LEVEL="lane", REVISION=revision, BUILD_DIR=str(out))
    log = out / "unit_cells.log"
    try:
        result = subprocess.run(["yosys", "-c", str(SCRIPT)], cwd=ROOT, env=env, capture_output=True,
                                text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise Miss("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise Miss(f"yosys timed out after {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Miss(f"yosys failed (log {log})")
    return out / "unit_cells.json"


def read_stat(path):
    if not path.is_file():
        raise Miss(f"cannot read {path}")
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        raise Miss(f"{path} holds no statistics")
    modules = json.loads(text[start:])["modules"]
    units = {}
    for name, entry in modules.items():
        path_name = name.lstrip("\\").split("$")[-1]
        types = entry.get("num_cells_by_type", {})
        units[path_name] = {
            "cells": sum(count for cell, count in types.items() if STANDARD_CELL.search(cell)),
            "macros": {cell: count for cell, count in types.items()
                       if not STANDARD_CELL.search(cell) and not cell.startswith(("$", "\\"))
                       and not any(cell in other for other in modules)},
            "area": float(entry["area"]),
        }
    return units


def local_area(units, macro_area):
    rows = []
    for path_name, unit in units.items():
        children = [other for other in units if other.rsplit(".", 1)[0] == path_name and other != path_name]
        area = unit["area"] - sum(units[child]["area"] for child in children)
        area -= sum(count * macro_area[cell] for cell, count in unit["macros"].items())
        rows.append((path_name, unit["cells"], area))
    return rows


def macro_areas(units):
    areas = {}
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    for cell in {cell for unit in units.values() for cell in unit["macros"]}:
        lib = lib_dir / f"{cell}.lib"
        match = re.search(r"^\s*area\s*:\s*([\d.]+)", lib.read_text(), re.M) if lib.is_file() else None
        if not match:
            raise Miss(f"no area for {cell} in {lib}")
        areas[cell] = float(match.group(1))
    return areas


def table(rows):
    unknown = [path_name for path_name, *_ in rows if path_name not in NAMES]
    if unknown:
        raise Miss(f"units without a name here: {', '.join(unknown)}")
    order = list(NAMES)
    rows = sorted(rows, key=lambda row: order.index(row[0]))
    total_cells = sum(row[1] for row in rows)
    total_area = sum(row[2] for row in rows)
    widths = (24, 36, 8, 10, 6)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in
                             zip(("Unit", "Instance", "Cells", "Area um2", "Share"), widths)), rule]
    for path_name, cells, area in rows:
        instance = path_name.split(".", 1)[1] if "." in path_name else "(dfe_lane)"
        lines.append(f"{NAMES[path_name]:<24}  {instance:<36}  {cells:>8,}  {area:>10,.1f}  "
                     f"{100 * area / total_area:>5.1f}%")
    lines.append(f"{'Sum of units':<24}  {'':<36}  {total_cells:>8,}  {total_area:>10,.1f}  {100.0:>5.1f}%")
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Lane standard cells by unit from a synthesis that keeps the hierarchy")
    parser.add_argument("--revision", default="base")
    parser.add_argument("--stat", type=Path, help="read this unit_cells.json instead of running yosys")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/unit_cells")
    args = parser.parse_args()
    try:
        units = read_stat(args.stat or synthesize(args.revision, args.out / args.revision))
        print(table(local_area(units, macro_areas(units))))
    except (Miss, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
