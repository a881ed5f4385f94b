#!/usr/bin/env python3
# ==============================================================================
# lane_figures.py
# Insertion, IR drop, boundary slack and power of each lane
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

from flat_timing import LANES, Miss, call

ROOT = Path(__file__).resolve().parent.parent
NAMES = [f"u_lane{lane}" for lane in range(LANES)]

# Top with each lane as its timing view, one corner a session. The constraints
# are sign-off's resolved ones, because the project's SDC hangs the port delays
# on the register nearest the mean clock arrival, and sessions that differed
# from sign-off only in detail picked other registers and moved them by 7 to
# 10 ps.
SESSION = r"""
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     $::env(LANE_TAG)
set side    $::env(LANE_SIDE)

foreach flavour {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(LANE_LIB)

read_verilog $::env(LANE_TOP_NETLIST)
link_design sentosa_dfe

# Sign-off writes its constraints in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $::env(LANE_SDC)
read_spef $::env(LANE_TOP_SPEF)

# Paths into a lane end at its inputs, paths out of it pass its outputs
foreach cell [get_cells -filter "ref_name == dfe_lane" *] {
    set lane    [get_full_name $cell]
    set inputs  [get_pins -of_objects $cell -filter "direction == input && name != core_clk"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach {way filter} [list into [list -to $inputs] out [list -through $outputs]] {
        foreach path [find_timing_paths {*}$filter -path_delay $side -group_path_count 1 -sort_by_slack] {
            puts "LANE path $lane $way [format %.1f [expr {[$path slack] * 1e12}]]\
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
        }
    }
}
puts "LANE done"
"""


# ------------------------------------------------------------------------------
# Lane boxes
# ------------------------------------------------------------------------------

def lane_boxes(top_def, lane_lef):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lane_lef.read_text(), re.M)
    if not size:
        raise Miss(f"no SIZE in {lane_lef}")
    width, height = float(size.group(1)), float(size.group(2))
    text = top_def.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Miss(f"no UNITS in {top_def}")
    boxes = {}
    for name, x, y, orient in re.findall(r"^\s*- (u_lane\d+) dfe_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                                         text, re.M):
        if orient != "N":
            raise Miss(f"{name} is placed in orientation {orient}, only N is handled")
        left, bottom = int(x) / int(units.group(1)), int(y) / int(units.group(1))
        boxes[name] = (left, bottom, left + width, bottom + height)
    if sorted(boxes) != sorted(NAMES):
        raise Miss(f"{top_def} places {sorted(boxes)}, not {NAMES}")
    return boxes


# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

def insertion(path):
    arrivals = {name: [] for name in NAMES}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["group", "pin", "arrival_ps"]:
            raise Miss(f"{path} does not start with group,pin,arrival_ps")
        for number, row in enumerate(rows, 2):
            try:
                group, _, arrival = row
                arrival = float(arrival)
            except ValueError:
                raise Miss(f"unparsed line {number} of {path}: {','.join(row)}")
            if group in arrivals:
                arrivals[group].append(arrival)
    return {name: (len(found), min(found), max(found)) for name, found in arrivals.items() if found}


# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------

def log_value(log, label):
    found = re.search(rf"^{label}\s*:\s*(\S+) V$", log.read_text(), re.M)
    if not found:
        raise Miss(f"no {label} in {log}")
    return float(found.group(1))


# Worst drop among the solved points inside each box, and the whole net's worst
def ir_drop(folder, net, boxes):
    supply = log_value(folder / f"{net}.log", "Supply voltage")
    reported = log_value(folder / f"{net}.log", "Worstcase IR drop")
    path = folder / f"{net}.voltage.csv"
    worst, overall = {}, 0.0
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Miss(f"unexpected header in {path}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, drop = float(row[3]), float(row[4]), abs(float(row[5]) - supply)
            except (ValueError, IndexError):
                raise Miss(f"unparsed line {number} of {path}: {','.join(row)}")
            overall = max(overall, drop)
            for name, (left, bottom, right, top) in boxes.items():
                if left <= x <= right and bottom <= y <= top:
                    worst[name] = max(worst.get(name, (0.0, "")), (drop, row[0]))

    # The log rounds to three digits
    if abs(overall - reported) > 1e-5:
        raise Miss(f"{path} reads a worst drop of {overall * 1e3:.2f} mV, its log {reported * 1e3:.2f} mV")
    return worst


# ------------------------------------------------------------------------------
# Boundary slack
# ------------------------------------------------------------------------------

def boundary_slack(args, corner, side):
    tag = corner.upper()
    lane_lib = args.lane_views / f"dfe_lane_{corner}.lib"
    spef = args.top_spef.format(corner=tag)
    sdc = args.top_sdc.format(corner=tag)
    for path in (lane_lib, sdc, args.top_netlist, spef):
        if not Path(path).is_file():
            raise Miss(f"cannot read {path}")
    if "FLOW_HOME" not in os.environ:
        raise Miss("FLOW_HOME is not set")
    args.out.mkdir(parents=True, exist_ok=True)
    script = args.out / "lane_boundary.tcl"
    script.write_text(SESSION)
    env = dict(os.environ, LANE_TAG=tag, LANE_SIDE=side, LANE_LIB=str(lane_lib), LANE_SDC=sdc,
               LANE_TOP_NETLIST=str(args.top_netlist), LANE_TOP_SPEF=spef)
    result = call(["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(script)], env)
    log = args.out / f"lane_boundary_{corner}.log"
    log.write_text(result.stdout + result.stderr)

    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if errors or result.returncode != 0 or "LANE done" not in lines:
        raise Miss(f"sta failed at {tag} (log {log}): {errors[0] if errors else result.returncode}")
    worst = {}
    for line in lines:
        if not line.startswith("LANE path "):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[2] not in NAMES:
            raise Miss(f"unparsed line in {log}: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise Miss(f"unparsed slack in {log}: {line}")
        worst[fields[2]] = min(worst.get(fields[2], (float("inf"),)), (slack, fields[3], fields[5], fields[6]))
    return worst


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Per-copy power at the top if its workload gave one, else the lane's own run
def power(top_folder, lane_folder):
    path = top_folder / "power/instances.tsv"
    copies = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Miss(f"unexpected header in {path}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in NAMES:
                try:
                    copies[fields[0]] = float(fields[5]) * 1e3
                except (ValueError, IndexError):
                    raise Miss(f"unparsed line in {path}: {line.strip()}")
    if sorted(copies) != sorted(NAMES):
        raise Miss(f"{path} lists {sorted(copies)}, not every lane")
    if all(value > 0 for value in copies.values()):
        return copies, f"{path} (each copy in the top's workload)"
    if any(value > 0 for value in copies.values()):
        raise Miss(f"{path} gives power for some lanes only")
    report = lane_folder / "report.json"
    figure = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    if figure is None:
        raise Miss(f"no power_mw in {report}")
    return {name: figure for name in NAMES}, \
        f"{report}, the lane's own workload, which sign-off charges to each copy ({path} reads 0 for every lane)"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def every_lane(found, figure):
    missing = [name for name in NAMES if name not in found]
    if missing:
        raise Miss(f"no {figure} for {', '.join(missing)}")
    return found


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(["   " + line for line in [rule, lines[0], rule, *lines[1:], rule]])


def main():
    parser = argparse.ArgumentParser(description="Per-lane figures of the top as a reStructuredText table")
    parser.add_argument("--top-def", type=Path, required=True, help="routed top DEF, for the lane boxes")
    parser.add_argument("--lane-lef", type=Path, required=True, help="the lane's LEF view, for its size")
    parser.add_argument("--arrivals", type=Path, required=True, help="CSV of scripts/clock_insertion.py --csv")
    parser.add_argument("--top-signoff", type=Path, required=True, help="sign-off output folder of the top")
    parser.add_argument("--lane-signoff", type=Path, required=True, help="sign-off output folder of the lane")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-sdc", required=True, help="sign-off's effective SDC, with {corner} (SS or FF)")
    parser.add_argument("--top-spef", required=True, help="path, with {corner} (SS or FF) if it differs by corner")
    parser.add_argument("--lane-views", type=Path, required=True, help="folder of dfe_lane_{ss,ff}.lib")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/lane_figures")
    args = parser.parse_args()
    try:
        boxes = lane_boxes(args.top_def, args.lane_lef)
        flops = every_lane(insertion(args.arrivals), "insertion")
        drops = {net: every_lane(ir_drop(args.top_signoff / "ir", net, boxes), f"{net} drop") for net in ("VDD", "VSS")}
        watts, power_source = power(args.top_signoff, args.lane_signoff)
        setup = every_lane(boundary_slack(args, "ss", "max"), "setup slack")
        hold = every_lane(boundary_slack(args, "ff", "min"), "hold slack")

        rows = [["Lane", "Flops", "Insertion (ps)", "VDD drop (mV)", "VSS rise (mV)", "Setup SS (ps)",
                 "Hold FF (ps)", "Power (mW)"]]
        for name in NAMES:
            count, earliest, latest = flops[name]
            rows.append([name, f"{count:,}", f"{earliest:.1f} to {latest:.1f}", f"{drops['VDD'][name][0] * 1e3:.2f}",
                         f"{drops['VSS'][name][0] * 1e3:.2f}", f"{setup[name][0]:+.1f}", f"{hold[name][0]:+.1f}",
                         f"{watts[name]:.2f}"])
    except (Miss, OSError) as miss:
        print(f"FAIL  {miss}", file=sys.stderr)
        return 1

    print(f".. Generated by scripts/lane_figures.py from {args.top_def}, {args.arrivals}, {args.top_signoff} "
          f"and {args.lane_signoff}. Do not edit.")
    print()
    print(".. table:: Per-lane figures: insertion from scripts/clock_insertion.py, IR drop of the top's grid "
          "alone (without the lane's own grid) from the top's sign-off ir group, boundary slack from OpenSTA "
          "sessions of the top with the lane's timing views, power of the lane's workload from sign-off")
    print()
    print(table(rows))
    print()
    print(f"Insertion is the earliest and latest clock arrival at the lane's registers, at SS with the late "
          f"derate, in the flat session of {args.arrivals}. The IR figures are the top's own drop, at the worst "
          f"point that {args.top_signoff / 'ir'} solved inside the lane's outline, which is the node where the "
          f"top's analysis draws the lane's current from the middle of its M6 pins. The lane's own grid drop "
          f"comes from the lane's sign-off and adds to it. Slack is the worst path that ends at a lane input or "
          f"passes a lane output, setup at SS and hold at FF, on {args.top_netlist} with the lane's Liberty "
          f"{args.lane_views / 'dfe_lane_{corner}.lib'}, the parasitics {args.top_spef} and sign-off's constraints "
          f"{args.top_sdc}. Power is from {power_source}.")
    for name in NAMES:
        print(f"      {name}: drop at {drops['VDD'][name][1]} and {drops['VSS'][name][1]}, setup {setup[name][2]} "
              f"to {setup[name][3]}, hold {hold[name][2]} to {hold[name][3]}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
