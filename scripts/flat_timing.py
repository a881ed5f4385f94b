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
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/flat_timing.tcl"
NETLIST_TCL = ROOT / "scripts/write_netlist.tcl"
LANES = 8
CORNER_TAGS = {"ss": "SS", "ff": "FF"}
TIMEOUT_S = 3600
UNTIMED_PS = 1e30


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
    parser.add_argument("--threads", type=int, default=3)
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
def run_session(args, netlists, spefs, sdc, corner, report, log, extra_sdc=None, ideal=False):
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
               FLAT_ANNOTATION=str(log.with_suffix(".annotation.rpt")),
               FLAT_SDC=str(sdc), FLAT_EXTRA_SDC=str(extra_sdc or ""), FLAT_IDEAL="1" if ideal else "0")
    result = call(["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)], env)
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
    return values, annotation(values, corner, log)


# ------------------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------------------

class Annotation:
    def __init__(self, unannotated, partial, loadless, missing):
        self.unannotated = unannotated
        self.partial = partial
        self.loadless = loadless
        self.missing = missing

    @property
    def passed(self):
        return not self.missing and self.partial == 0

    def lines(self):
        kinds = Counter(re.sub(r"\d+", "N", re.sub(r"^u_lane\d+/", "", name)) for name, _ in self.loadless)
        spread = ", ".join(f"{count:,} {kind}" for kind, count in kinds.most_common())
        yield (f"{self.unannotated:,} drivers without parasitics, {len(self.loadless):,} of them "
               f"without a load ({spread or 'none'}), {self.partial:,} partly annotated")
        for name, kind in self.missing[:10]:
            yield f"no parasitics at {name} ({kind})"
        if len(self.missing) > 10:
            yield f"and {len(self.missing) - 10:,} more drivers without parasitics"


def annotation(values, corner, log):
    if ["parasitics", "none"] in values:
        return None
    unannotated = int(number(values, "unannotated_drivers", corner))
    partial = int(number(values, "partial_drivers", corner))
    loadless = [(entry[1], entry[2]) for entry in values if entry[0] == "loadless"]
    missing = [(entry[1], entry[2]) for entry in values if entry[0] == "unannotated"]
    if len(loadless) + len(missing) != unannotated:
        raise Miss(f"{unannotated} unannotated drivers at {corner}, "
                   f"{len(loadless) + len(missing)} of them parsed (log {log})")
    return Annotation(unannotated, partial, loadless, missing)


def report_annotation(found, corner):
    if found is None:
        print(f"      {corner}: no parasitics read")
        return True
    status = "PASS" if found.passed else "FAIL"
    for index, line in enumerate(found.lines()):
        print(f"{status if index == 0 else '':4}  {corner}: {line}")
    return found.passed


# ------------------------------------------------------------------------------
# Register clocks
# ------------------------------------------------------------------------------

def unclocked_pins(values, corner, log):
    registers = int(number(values, "register_clock_pins", corner))
    count = int(number(values, "unclocked_pins", corner))
    if registers == 0:
        raise Miss(f"no register clock pins found at {corner} (log {log})")
    pins = []
    for entry in values:
        if entry[0] != "unclocked":
            continue
        if len(entry) != 2:
            raise Miss(f"unparsed unclocked pin at {corner}: {' '.join(entry)}")
        pins.append(entry[1])
    if len(pins) != count:
        raise Miss(f"{count} unclocked register clock pins at {corner}, {len(pins)} of them parsed (log {log})")
    return registers, pins


def report_unclocked(registers, pins, corner):
    if not pins:
        print(f"PASS  {corner}: every one of {registers:,} register clock pins has a clock")
        return
    print(f"FAIL  {corner}: {len(pins):,} of {registers:,} register clock pins have no clock")
    for pin in pins[:5]:
        print(f"      {corner}: no clock at {pin}")
    if len(pins) > 5:
        print(f"      {corner}: and {len(pins) - 5:,} more")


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
    slack_passed, annotated = True, True
    unclocked = []
    for corner in corners:
        log = args.out / f"{args.mode}_{corner}.log"
        values, found = run_session(args, netlists, spefs, sdc, corner, "slack", log, extra_sdc, args.ideal_clocks)
        setup, setup_total = number(values, "setup_wns_ps", corner), number(values, "setup_tns_ps", corner)
        hold, hold_total = number(values, "hold_wns_ps", corner), number(values, "hold_tns_ps", corner)

        # Setup is judged at the slow corner, hold at both. OpenSTA gives a
        # slack of 1e30 s where no path is timed.
        untimed = [side for side, slack in (("setup", setup), ("hold", hold)) if slack >= UNTIMED_PS]
        missed = hold < 0 or (corner == "ss" and setup < 0) or bool(untimed)
        status = "FAIL" if missed else "PASS"
        print(f"{status}  {corner:<7} {setup:10.1f} {setup_total:12.1f} {hold:10.1f} {hold_total:12.1f}")
        for side in untimed:
            print(f"      {corner}: no {side} path timed")
        registers, pins = unclocked_pins(values, corner, log)
        report_unclocked(registers, pins, corner)
        annotated &= report_annotation(found, corner)
        slack_passed &= not missed
        unclocked += pins
    return slack_passed, unclocked, annotated


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# The first lane net with one cell driver, cell loads and no port, cut out
# of a copy of the lane parasitics
def drop_lane_net(source, target):
    text = Path(source).read_text()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    for block in re.finditer(r"^\*D_NET \*(\d+) .*?^\*END$\n?", text, re.M | re.S):
        connections = re.findall(r"^\*([IP]) (\S+) ([IOB])", block.group(0), re.M)
        drivers = [name for kind, name, way in connections if kind == "I" and way == "O"]
        loads = [name for kind, name, way in connections if kind == "I" and way == "I"]
        if any(kind == "P" for kind, _, _ in connections) or len(drivers) != 1 or not loads:
            continue
        instance, pin = drivers[0].split(":")
        instance = names.get(instance.lstrip("*"), instance)
        if not re.fullmatch(r"\w+", instance):
            continue
        Path(target).write_text(text[:block.start()] + text[block.end():])
        return names.get(block.group(1), block.group(1)), f"{instance}/{pin}"
    raise Miss(f"no plain lane net found in {source}")


def self_test(args):
    args.out.mkdir(parents=True, exist_ok=True)
    netlists, spefs, _ = resolve_inputs(args)
    if not spefs["lane"]:
        raise Miss("the self-test needs the lane parasitics")
    passed = True

    print("      self-test: 2 ns of setup and hold uncertainty at SS")
    extra = args.out / "self_test.sdc"
    extra.write_text("set_clock_uncertainty -setup 2000 [all_clocks]\nset_clock_uncertainty -hold 2000 [all_clocks]\n")
    slack_passed, _, _ = check(args, ["ss"], extra)
    passed &= not slack_passed
    print(f"{'FAIL' if slack_passed else 'PASS'}  self-test: 2 ns of uncertainty {'passed' if slack_passed else 'was rejected'}")

    # Every lane register and every AXI register is behind a gate that scan_en opens
    print("      self-test: scan_en held at 1 by case analysis, shift mode at SS")
    held = args.out / "self_test_scan_en.sdc"
    held.write_text("set_case_analysis 1 [get_ports scan_en]\n")
    shift = argparse.Namespace(**dict(vars(args), mode="shift"))
    _, unclocked, _ = check(shift, ["ss"], held)
    groups = {pin.split("/")[0] if re.match(r"u_lane\d+/", pin) else "top" for pin in unclocked}
    caught = len(groups) == LANES + 1
    passed &= caught
    print(f"{'PASS' if caught else 'FAIL'}  self-test: {len(unclocked):,} register clock pins without a clock, "
          f"in {len(groups)} of {LANES + 1} groups (top and lanes)")

    lane_spef = spefs["lane"].format(corner=CORNER_TAGS["ss"])
    cut = args.out / "self_test_lane.spef"
    net, driver = drop_lane_net(lane_spef, cut)
    print(f"      self-test: lane net {net} (driver {driver}) removed from {lane_spef}")
    log = args.out / "self_test_annotation.log"
    sdc = ROOT / f"constraints/top_{args.mode}.sdc"
    _, found = run_session(args, netlists, dict(spefs, lane=str(cut)), sdc, "ss", "slack", log)
    report_annotation(found, "ss")
    expected = {f"u_lane{lane}/{driver}" for lane in range(LANES)}
    named = {name for name, _ in found.missing} if found else set()
    caught = found is not None and not found.passed and named == expected
    passed &= caught
    print(f"{'PASS' if caught else 'FAIL'}  self-test: the removed net {'was' if caught else 'was not'} "
          f"reported at exactly its {LANES} drivers")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold over the top and its lanes")
    add_inputs(parser)
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNER_TAGS), default=["ss", "ff"])
    parser.add_argument("--self-test", action="store_true",
                        help="expect failures on 2 ns of uncertainty, on scan_en held at 1 in shift mode "
                             "and on a lane net without parasitics")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        slack_passed, unclocked, annotated = check(args, args.corners)
        return 0 if slack_passed and not unclocked and annotated else 1
    except Miss as miss:
        print(f"FAIL  {miss}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
