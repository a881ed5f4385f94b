#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan, pin, macro and scan checks on a DEF
# ==============================================================================

import argparse
import math
import os
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Lane utilization by revision, derived in the specification's section 6.1
TARGETS = {
    "lane": {"utilization": {"base": 52.0, "final": 57.0}, "tolerance": 2.0, "chains": 8,
             "signal_layer": "M6", "supply_layer": "M6"},
    "top":  {"utilization": None, "tolerance": None, "chains": 16,
             "signal_layer": "M7", "supply_layer": "M9"},
}
SRAM = "fakeram7_64x256"
LANE = "dfe_lane"
HALO_UM = 2.0
HOLD_BUFFERS_PER_PIN = 5
BUFFER_AREA_UM2 = 0.0729
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Miss(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def platform_lefs(level, def_path):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    lefs.append(platform / f"{SRAM}.lef")
    if level == "top":
        lefs.append(Path(def_path).parent.parent / "lane/views/dfe_lane.lef")
    for lef in lefs:
        if not lef.exists():
            raise Miss(f"cannot read {lef}")
    return lefs


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Miss(f"{path}: no UNITS or DIEAREA, not a DEF this script can read")
        self.dbu = int(units.group(1))
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(nx), int(sx) / self.dbu)
                     for x, y, nx, sx in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
        self.components = {}
        for block in self.section(text, "COMPONENTS").split(";"):
            head = re.search(r"- (\S+) (\S+)", block)
            if not head:
                continue
            name, master = head.group(1).replace("\\", ""), head.group(2)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+)", block)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
            use = re.search(r"\+ USE (\S+)", block)
            if not name:
                continue
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
            if layer and place:
                x, y = int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu
                box = [int(v) / self.dbu for v in layer.groups()[1:]]
                pin["layer"] = layer.group(1)
                pin["box"] = (x + box[0], y + box[1], x + box[2], y + box[3])
            self.pins[name.group(1).replace("\\", "")] = pin
        self.nets = {}
        self.wire_layers = set()
        for block in self.section(text, "NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", block)
            if not name:
                continue
            self.nets[name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), term.replace("\\", ""))
                for inst, term in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])]
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", block))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", self.section(text, "SPECIALNETS")))
        if not self.components:
            raise Miss(f"{path}: no components")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def macros(design, master):
    return {name: entry for name, entry in design.components.items() if entry[0] == master}


def box_of(entry, sizes):
    master, _, x, y, orient = entry
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    x0 = min(row[0] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    x1 = max(row[0] + row[2] * row[3] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + 0.27
    return (x0, y0, x1, y1)


def check_utilization(design, sizes, classes, target, tolerance, misses, notes):
    cells = 0.0
    for master, *_ in design.components.values():
        if master not in sizes:
            misses.append(f"no LEF size for {master}")
            continue
        if classes.get(master, "").startswith(("BLOCK", "CORE WELLTAP")):
            continue
        width, height = sizes[master]
        cells += width * height
    tied = set()
    for terms in design.nets.values():
        if any(design.components.get(inst, ("",))[0].startswith("TIELO") for inst, _ in terms):
            tied.update(terms)
    hold_pins = 0
    for net, terms in design.nets.items():
        for inst, term in terms:
            if design.components.get(inst, ("",))[0] == SRAM and term != "clk" \
                    and not term.startswith("rd_out") and (inst, term) not in tied:
                hold_pins += 1
    rows = sum(row[2] * row[3] * 0.27 for row in design.rows)
    utilization = 100 * (cells + hold_pins * HOLD_BUFFERS_PER_PIN * BUFFER_AREA_UM2) / rows
    band = "no band" if target is None else f"band {target - tolerance:.1f} to {target + tolerance:.1f}%"
    notes.append(f"utilization {utilization:.2f}% ({cells:.1f} um2 of cells, "
                 f"{hold_pins * HOLD_BUFFERS_PER_PIN} hold buffers, {rows:.1f} um2 of rows, {band})")
    if target is not None and abs(utilization - target) > tolerance:
        misses.append(f"utilization {utilization:.2f}% is outside {target} +- {tolerance}")
    return utilization, rows


def check_srams(design, sizes, misses):
    srams = macros(design, SRAM)
    if len(srams) != 2:
        misses.append(f"expected 2 {SRAM}, found {len(srams)}")
        return
    core = core_box(design)
    boxes = {}
    for name, entry in srams.items():
        box = boxes[name] = box_of(entry, sizes)
        if entry[4] != "N":
            misses.append(f"{name} is oriented {entry[4]}, not R0")
        if entry[1] not in ("FIXED", "FIRM"):
            misses.append(f"{name} is {entry[1]}, not fixed")
        if abs(box[2] - core[2]) > 1e-3:
            misses.append(f"{name} east edge {box[2]:.3f} is not flush with the core edge {core[2]:.3f}")
        if box[0] < core[0] or box[1] < core[1] or box[3] > core[3]:
            misses.append(f"{name} lies outside the core")
    for name, entry in design.components.items():
        if entry[0] == SRAM or entry[0] not in sizes:
            continue
        x0, y0, x1, y1 = box_of(entry, sizes)
        for sram, box in boxes.items():
            if x1 > box[0] - HALO_UM + 1e-3 and x0 < box[2] + HALO_UM - 1e-3 \
                    and y1 > box[1] - HALO_UM + 1e-3 and y0 < box[3] + HALO_UM - 1e-3:
                misses.append(f"{name} ({entry[0]}) lies inside the {HALO_UM} um halo of {sram}")
                break


def side(design, pin):
    x0, y0, x1, y1 = pin["box"]
    dx0, dy0, dx1, dy1 = design.die
    if abs(y0 - dy0) < 1e-3:
        return "south"
    if abs(y1 - dy1) < 1e-3:
        return "north"
    if abs(x0 - dx0) < 1e-3:
        return "west"
    if abs(x1 - dx1) < 1e-3:
        return "east"
    return "inside"


def expected_side(level, name):
    if level == "lane":
        return "south" if name.startswith("adc_") else "north"
    if name.startswith(("adc_", "cdr_code")):
        return "south"
    if name.startswith(("dec_", "core_clk")):
        return "north"
    return "west"


def check_pins(design, level, sizes, misses):
    lanes = {}
    if level == "top":
        for name, entry in macros(design, LANE).items():
            index = re.search(r"(\d+)\D*$", name)
            if index:
                lanes[int(index.group(1))] = box_of(entry, sizes)
    width = design.die[2] - design.die[0]
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        want = expected_side(level, name)
        got = side(design, pin)
        if got != want:
            misses.append(f"pin {name} is on the {got} edge, not {want}")
        centre = (pin["box"][0] + pin["box"][2]) / 2
        if name in ("core_clk", "rst_n") and abs(centre - width / 2) > 0.1 * width:
            misses.append(f"pin {name} at x {centre:.2f} is not at the north centre")
        bit = re.match(r"(adc_data|adc_valid|cdr_code|dec_data|dec_valid)\[(\d+)\]$", name)
        if level == "top" and bit and lanes:
            per_lane = {"adc_data": 144, "adc_valid": 1, "cdr_code": 7, "dec_data": 48, "dec_valid": 1}
            lane = int(bit.group(2)) // per_lane[bit.group(1)]
            box = lanes.get(lane)
            if box and not box[0] - 1e-3 <= centre <= box[2] + 1e-3:
                misses.append(f"pin {name} at x {centre:.2f} is not beside lane {lane}")


def check_layers(design, level, misses):
    target = TARGETS[level]
    limit = LAYERS.index(target["signal_layer"])
    for name, pin in design.pins.items():
        if pin["layer"] and pin["use"] not in ("POWER", "GROUND") and LAYERS.index(pin["layer"]) > limit:
            misses.append(f"pin {name} is on {pin['layer']}, above {target['signal_layer']}")
    for layer in design.wire_layers:
        if LAYERS.index(layer) > limit:
            misses.append(f"signal wiring on {layer}, above {target['signal_layer']}")
    for layer in design.supply_layers:
        if LAYERS.index(layer) > LAYERS.index(target["supply_layer"]):
            misses.append(f"supply wiring on {layer}, above {target['supply_layer']}")
    config = (ROOT / "flow/config.tcl").read_text()
    setting = re.search(r"set routing_layers\s+\[dict get \{([^}]*)\}", config)
    if not setting:
        misses.append("flow/config.tcl sets no routing_layers")
    else:
        layers = dict(zip(*[iter(setting.group(1).split())] * 2))
        top = layers.get(level, "").split("-")[-1]
        if top not in LAYERS or LAYERS.index(top) > limit:
            misses.append(f"flow routes {level} up to {top or 'nothing'}, above {target['signal_layer']}")


def check_chains(design, level, misses, notes):
    want = TARGETS[level]["chains"]
    net_of = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_of[term] = net
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        loads[net] = terms
    def next_step(start):
        # The next chain element behind a net, looking through repair buffers
        queue, visited = [start], {start}
        while queue:
            net = queue.pop(0)
            for inst, term in loads[net]:
                master = design.components.get(inst, ("",))[0]
                if inst == "PIN" and term.startswith("scan_out["):
                    return ("end", term)
                if term == "SI" and master.startswith("SDFH"):
                    return (inst, "QN")
                if master == LANE and term.startswith("scan_in["):
                    return (inst, term.replace("scan_in", "scan_out"))
            for inst, term in loads[net]:
                master = design.components.get(inst, ("",))[0]
                after = net_of.get((inst, "Y"))
                if term == "A" and master.startswith(("BUF", "INV")) and after and after not in visited:
                    visited.add(after)
                    queue.append(after)
        return None

    lengths = []
    for chain in range(want):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, seen = 0, set()
        while net is not None and net not in seen:
            seen.add(net)
            step = next_step(net)
            if step is None:
                notes.append(f"scan chain {chain} stops at net {net} after {flops} flops")
                break
            if step[0] == "end":
                lengths.append((chain, flops, step[1]))
                break
            flops += design.components[step[0]][0].startswith("SDFH")
            net = net_of.get(step)
    complete = len(lengths)
    notes.append(f"scan: {complete} complete chains, top flops per chain "
                 f"{sorted({length for _, length, _ in lengths})}")
    if complete != want:
        misses.append(f"{complete} scan chains run from scan_in to scan_out, expected {want}")


def band_centre(level, revision):
    targets = TARGETS[level]["utilization"]
    if targets is None:
        return None
    if revision not in targets:
        raise Miss(f"no utilization band for revision {revision}")
    return targets[revision]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check(level, revision, placed_path, floorplan_path):
    misses, notes = [], []
    try:
        placed = Design(placed_path)
        sizes, classes = read_lef_sizes(platform_lefs(level, placed_path))
        floorplan_path = floorplan_path or str(Path(placed_path).with_name("2_floorplan.def"))
        floorplan = Design(floorplan_path)
        target = TARGETS[level]
        check_utilization(floorplan, sizes, classes, band_centre(level, revision),
                          target["tolerance"], misses, notes)
        if level == "lane":
            check_srams(placed, sizes, misses)
        check_pins(placed, level, sizes, misses)
        check_layers(placed, level, misses)
        check_chains(placed, level, misses, notes)
    except (Miss, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2, []

    for note in notes:
        print(f"check_floorplan: {note}")
    for miss in misses:
        print(f"check_floorplan: MISS {miss}", file=sys.stderr)
    print(f"check_floorplan: {level} {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return (1 if misses else 0), misses


# A copy of the floorplan DEF with cells added or removed, so that the
# utilization lands one point outside the band
def resized_floorplan(level, revision, floorplan_path, above, folder):
    text = Path(floorplan_path).read_text()
    sizes, classes = read_lef_sizes(platform_lefs(level, floorplan_path))
    utilization, rows = check_utilization(Design(floorplan_path), sizes, classes, None, None, [], [])
    centre, tolerance = band_centre(level, revision), TARGETS[level]["tolerance"]
    goal = centre + tolerance + 1 if above else centre - tolerance - 1
    master = "SDFHx1_ASAP7_75t_L"
    change = round((goal - utilization) / 100 * rows / (sizes[master][0] * sizes[master][1]))
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not header:
        raise Miss(f"{floorplan_path}: no COMPONENTS section")
    if change > 0:
        body = "".join(f"    - self_test_fill_{index} {master} ;\n" for index in range(change))
        text = text[:header.end()] + body + text[header.end():]
    else:
        records = list(re.finditer(rf"^\s*- \S+ {master}\b[^;]*;\n", text, re.M))[:-change]
        if len(records) < -change:
            raise Miss(f"{floorplan_path} holds {len(records)} {master}, {-change} are needed")
        pieces, last = [], 0
        for record in records:
            pieces.append(text[last:record.start()])
            last = record.end()
        text = "".join(pieces) + text[last:]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + change} ;",
                  text, count=1, flags=re.M)
    path = Path(folder) / f"{'above' if above else 'below'}_band.def"
    path.write_text(text)
    print(f"check_floorplan: self-test {'added' if change > 0 else 'removed'} {abs(change)} {master} "
          f"for a utilization near {goal:.1f}%")
    return path


# The first ADC pin is moved to the north edge of a copy of the placed DEF,
# and the check must reject that copy for that pin. A lane floorplan pushed
# one point above and below its revision's utilization band must be rejected
# for its utilization.
def self_test(level, revision, placed_path, floorplan_path):
    text = Path(placed_path).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pin = re.search(r"(- adc_data\[0\] \+ NET.*?\+ (?:FIXED|PLACED) \( (-?\d+) )(-?\d+)( \) )N", text, re.S)
    if not die or not pin:
        print("check_floorplan: self-test cannot find the die area or adc_data[0]", file=sys.stderr)
        return 2
    north = int(die.group(4)) - (int(pin.group(3)) - int(die.group(2)))
    bad = text[:pin.start()] + pin.group(1) + str(north) + pin.group(4) + "S" + text[pin.end():]
    floorplan_path = floorplan_path or str(Path(placed_path).with_name("2_floorplan.def"))
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        bad_path = Path(folder) / "moved_pin.def"
        bad_path.write_text(bad)
        status, misses = check(level, revision, str(bad_path), floorplan_path)
        if status == 1 and any("adc_data[0]" in miss for miss in misses):
            print("check_floorplan: self-test PASS, the moved adc_data[0] was rejected")
        else:
            print(f"check_floorplan: self-test FAIL, the moved pin gave status {status}", file=sys.stderr)
            failed = 1

        if TARGETS[level]["utilization"] is None:
            print(f"check_floorplan: self-test, the {level} has no utilization band to test")
            return failed
        for above in (True, False):
            try:
                resized = resized_floorplan(level, revision, floorplan_path, above, folder)
            except (Miss, OSError, KeyError) as error:
                print(f"check_floorplan: self-test cannot resize the floorplan: {error}", file=sys.stderr)
                return 2
            status, misses = check(level, revision, placed_path, str(resized))
            where = "above" if above else "below"
            if status == 1 and [miss for miss in misses if miss.startswith("utilization")] == misses:
                print(f"check_floorplan: self-test PASS, a floorplan {where} the band was rejected")
            else:
                print(f"check_floorplan: self-test FAIL, a floorplan {where} the band gave status {status}",
                      file=sys.stderr)
                failed = 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="check a placed DEF against the floorplan targets")
    parser.add_argument("--level", choices=TARGETS, required=True)
    parser.add_argument("--revision", default="base")
    parser.add_argument("--floorplan", help="floorplan DEF for utilization; default: beside the placed DEF")
    parser.add_argument("--self-test", action="store_true", help="expect a copy with a moved ADC pin to fail")
    parser.add_argument("placed")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.level, args.revision, args.placed, args.floorplan)
    return check(args.level, args.revision, args.placed, args.floorplan)[0]


if __name__ == "__main__":
    sys.exit(main())
