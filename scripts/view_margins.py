#!/usr/bin/env python3
"""Add the lane's hidden on-chip-variation margins to its timing view.

OpenSTA's write_timing_model builds a view's arcs without the SDC's timing
derates, so a top that times its paths into the lane through the view misses
the 5% derate on the lane's own cells, wires and clock tree. flow/views.tcl
measures, for each input port, how much the derates take off the worst setup
and hold slack from that port (with an ideal launch at the port, so that only
the lane's inside counts) and writes them to a margins file. This script adds
each port's setup margin to every value of its setup and recovery
constraints, and its hold margin to every value of its hold and removal
constraints, in the view written in the same session.

Margins file: one line a port, '<port> <setup_ps> <hold_ps>'; lines that
start with '#' are comments. The view's time unit must be 1ps.

Fails on: a view in another time unit, a port in the margins file that has
no pin in the view, a port with a margin but no constraint arc of its kind,
a falling-edge constraint (the lane has none, and a margin rule for one is
not written), or a values() line that does not parse.
"""
import argparse
import re
import sys

SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
UNHANDLED_TYPES = {"setup_falling", "hold_falling", "recovery_falling", "removal_falling",
                   "non_seq_setup_rising", "non_seq_hold_rising"}


def fail(message):
    sys.exit(f"view_margins: {message}")


def read_margins(path):
    margins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected '<port> <setup_ps> <hold_ps>', got {line!r}")
            try:
                setup, hold = float(fields[1]), float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: margins are not numbers: {line!r}")
            if setup < 0 or hold < 0:
                fail(f"{path}:{number}: negative margin: {line!r}")
            margins[fields[0]] = (setup, hold)
    if not margins:
        fail(f"{path}: no margins")
    return margins


def shift_values(line, amount):
    match = re.fullmatch(r'(\s*values\s*\(\s*)"([^"]*)"(\s*\)\s*;\s*)', line.rstrip("\n"))
    if not match:
        fail(f"values line does not parse: {line.strip()!r}")
    try:
        numbers = [float(value) for value in match.group(2).split(",")]
    except ValueError:
        fail(f"values line does not parse: {line.strip()!r}")
    text = ",".join(f"{value + amount:.5f}" for value in numbers)
    return f'{match.group(1)}"{text}"{match.group(3)}\n'


def patch(lines, margins):
    unit = [line for line in lines if re.match(r"\s*time_unit\s*:", line)]
    if len(unit) != 1 or '"1ps"' not in unit[0]:
        fail(f"the view's time unit is not 1ps: {unit}")
    out = []
    pin = None
    timing_type = None
    constraint = False
    seen = {}  # port -> set of kinds patched
    for line in lines:
        stripped = line.strip()
        pin_match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if pin_match:
            pin = pin_match.group(1)
            seen.setdefault(pin, set())
        elif stripped.startswith("timing()") or stripped.startswith("timing ()"):
            timing_type = None
        else:
            type_match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if type_match:
                timing_type = type_match.group(1)
                if timing_type in UNHANDLED_TYPES and pin in margins:
                    fail(f"pin {pin}: {timing_type} has no margin rule")
            if re.match(r"(rise|fall)_constraint\s*\(", stripped):
                constraint = True
            elif stripped.startswith("values") and constraint:
                constraint = False
                if pin in margins and timing_type in SETUP_TYPES | HOLD_TYPES:
                    kind = "setup" if timing_type in SETUP_TYPES else "hold"
                    amount = margins[pin][0] if kind == "setup" else margins[pin][1]
                    line = shift_values(line, amount)
                    seen[pin].add(kind)
            elif re.match(r"(cell|rise|fall)_\w+\s*\(", stripped):
                constraint = False
        out.append(line)
    for port, (setup, hold) in margins.items():
        if port not in seen:
            fail(f"port {port} has no pin in the view")
        if setup > 0 and "setup" not in seen[port]:
            fail(f"port {port}: setup margin {setup} ps but no setup or recovery arc")
        if hold > 0 and "hold" not in seen[port]:
            fail(f"port {port}: hold margin {hold} ps but no hold or removal arc")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="Liberty view written by write_timing_model, patched in place")
    parser.add_argument("margins", help="margins file written by flow/views.tcl")
    args = parser.parse_args()
    margins = read_margins(args.margins)
    with open(args.view) as stream:
        lines = stream.readlines()
    patched = patch(lines, margins)
    with open(args.view, "w") as stream:
        stream.writelines(patched)
    ports = len(margins)
    worst_setup = max(setup for setup, _ in margins.values())
    worst_hold = max(hold for _, hold in margins.values())
    print(f"view_margins: {args.view}: {ports} ports, setup margin up to {worst_setup:.1f} ps, "
          f"hold margin up to {worst_hold:.1f} ps")


if __name__ == "__main__":
    main()
