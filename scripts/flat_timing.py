#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat setup and hold of the top with its lanes in OpenSTA
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/flat_timing.tcl"
NETLIST_TCL = ROOT / "scripts/write_netlist.tcl"
LANES = 8
CORNER_TAGS = {"ss": "SS", "ff": "FF"}
TIMEOUT_S = 3600


class Miss(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def add_inputs(parser):
    parser.add_argument("--revision", default="base")
    parser.add_argument("--top-netlist", type=Path, help="default: sign-off's final.v of the top")
    parser.add_argument("--lane-netlist", type=Path, help="default: sign-off's final.v of the lane")
    parser.add_argument("--top-spef", help="path with {corner} (SS or FF); default: sign-off's parasitics")
    parser.add_argument("--lane-spef", help="path with {corner} (SS or FF); default: sign-off's parasitics")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics (placed netlists)")
    parser.add_argument("--top-db", type=Path, help="write the top netlist from this database instead")
    parser.add_argument("--lane-db", type=Path, help="write the lane netlist from this database instead")
    parser.add_argument("--ideal-clocks", action="store_true", help="leave clocks ideal (netlists before the tree)")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flat")


def netlist_from_db(database, out):
    if not database.is_file():
        raise Miss(f"cannot read {database}")
    env = dict(os.environ, NETLIST_DB=str(database), NETLIST_OUT=str(out))
    result = call(["openroad", "-no_init", "-no_splash", "-exit", str(NETLIST_TCL)], env)
    out.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out.is_file():
        raise Miss(f"openroad could not write {out}")
    return out


def resolve_inputs(args):
    args.out.mkdir(parents=True, exist_ok=True)
    signoff = ROOT / "build/signoff"
    netlists = {}
    for level in ("top", "lane"):
        database = getattr(args, f"{level}_db")
        given = getattr(args, f"{level}_netlist")
        if database:
            netlists[level] = netlist_from_db(database, args.out / f"{level}.v")
        else:
            netlists[level] = given or signoff / f"{level}-{args.revision}/layout/final.v"
    spefs = {}
    for level in ("top", "lane"):
        template = getattr(args, f"{level}_spef") or str(signoff / f"{level}-{args.revision}/parasitics/{{corner}}.spef")
        spefs[level] = None if args.no_spef else template
    sdc = ROOT / f"constraints/top_{args.mode}.sdc"
    for path in [*netlists.values(), sdc, SESSION]:
        if not Path(path).is_file():
            raise Miss(f"cannot read {path}")
    return netlists, spefs, sdc


# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

def call(command, env):
    try:
        return subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise Miss(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Miss(f"{command[0]} timed out after {TIMEOUT_S} s")


# One corner a session, so that no latency mixes two corners
def run_session(netlists, spefs, sdc, corner, report, log, extra_sdc=None, ideal=False):
    if "FLOW_HOME" not in os.environ:
        raise Miss("FLOW_HOME is not set")
    tag = CORNER_TAGS[corner]
    spef_paths = {level: (template.format(corner=tag) if template else "") for level, template in spefs.items()}
    for path in spef_paths.values():
        if path and not Path(path).is_file():
            raise Miss(f"cannot read {path}")
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=sdc.stem, FLAT_REPORT=report,
               FLAT_TOP_NETLIST=str(netlists["top"]), FLAT_LANE_NETLIST=str(netlists["lane"]),
               FLAT_TOP_SPEF=spef_paths["top"], FLAT_LANE_SPEF=spef_paths["lane"],
               FLAT_SDC=str(sdc), FLAT_EXTRA_SDC=str(extra_sdc or ""), FLAT_IDEAL="1" if ideal else "0")
    result = call(["sta", "-no_splash", "-exit", str(SESSION)], env)
    log.write_text(result.stdout + result.stderr)

    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if errors or result.returncode != 0:
        raise Miss(f"sta failed at {corner} (log {log}): {errors[0] if errors else result.returncode}")
    values = [line.split()[1:] for line in lines if line.startswith("FLAT ")]
    if ["done"] not in values:
        raise Miss(f"sta did not finish at {corner} (log {log})")
    if ["lanes", str(LANES)] not in values:
        raise Miss(f"the top at {corner} does not hold {LANES} linked lanes (log {log})")
    unannotated = [line for line in lines if re.match(r"Found \d+ unannotated drivers", line)]
    return values, unannotated


def number(values, key, corner):
    found = [entry[1] for entry in values if entry[0] == key]
    if len(found) != 1:
        raise Miss(f"no {key} at {corner}")
    try:
        return float(found[0])
    except ValueError:
        raise Miss(f"unparsed {key} at {corner}: {found[0]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check(args, corners, extra_sdc=None):
    netlists, spefs, sdc = resolve_inputs(args)
    clocks = "ideal" if args.ideal_clocks else "propagated"
    print(f"      {'corner':<7} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}"
          f"   (ps, mode {args.mode}, {clocks} clocks)")
    passed = True
    for corner in corners:
        log = args.out / f"{args.mode}_{corner}.log"
        values, unannotated = run_session(netlists, spefs, sdc, corner, "slack", log, extra_sdc, args.ideal_clocks)
        setup, setup_total = number(values, "setup_wns_ps", corner), number(values, "setup_tns_ps", corner)
        hold, hold_total = number(values, "hold_wns_ps", corner), number(values, "hold_tns_ps", corner)

        # Setup is judged at the slow corner, hold at both
        missed = hold < 0 or (corner == "ss" and setup < 0)
        status = "FAIL" if missed else "PASS"
        print(f"{status}  {corner:<7} {setup:10.1f} {setup_total:12.1f} {hold:10.1f} {hold_total:12.1f}")
        for line in unannotated:
            print(f"      {corner}: {line}")
        passed &= not missed
    return passed


def self_test(args):
    extra = args.out / "self_test.sdc"
    args.out.mkdir(parents=True, exist_ok=True)
    extra.write_text("set_clock_uncertainty -setup 2000 [all_clocks]\nset_clock_uncertainty -hold 2000 [all_clocks]\n")
    if check(args, ["ss"], extra):
        print("FAIL  self-test: 2 ns of uncertainty passed")
        return 1
    print("PASS  self-test: 2 ns of setup and hold uncertainty was rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold over the top and its lanes")
    add_inputs(parser)
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNER_TAGS), default=["ss", "ff"])
    parser.add_argument("--self-test", action="store_true",
                        help="add 2 ns of uncertainty and expect the check to fail")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        return 0 if check(args, args.corners) else 1
    except Miss as miss:
        print(f"FAIL  {miss}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
