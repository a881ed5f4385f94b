#!/usr/bin/env python3
# ==============================================================================
# four_state_reset.py
# Four-state reset simulation of the top and lane RTL
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts/four_state_tb.sv"
SRAM_MODEL = ROOT / "tb/models/fakeram7_64x256.sv"
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_ICG = "ICGx2_ASAP7_75t_R"
RTL_ICG = "ICGx2_ASAP7_75t_L"
BENCHES = {"top": "four_state_top_tb", "lane": "four_state_lane_tb"}
TIMEOUT_S = 600


class Miss(Exception):
    pass


# ------------------------------------------------------------------------------
# Clock gate model
# ------------------------------------------------------------------------------

# The kit ships its cell Verilog in RVT only, and the RTL instantiates the
# LVT gate. The RVT module and its latch primitive are copied into the scratch
# area under the LVT name, and the simulation is run without timing checks.
def kit_clock_gate(out_dir):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Miss("FLOW_HOME is not set, the kit cell models cannot be found")
    path = Path(flow_home) / KIT_CELLS
    if not path.is_file():
        raise Miss(f"cannot read {path}")
    text = path.read_text()

    primitive = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, re.S | re.M)
    module = re.search(rf"^module {KIT_ICG} \(.*?^endmodule", text, re.S | re.M)
    if not primitive or not module:
        raise Miss(f"{path} has no altos_latch or {KIT_ICG}")

    body = module.group(0).replace(KIT_ICG, RTL_ICG)
    model = out_dir / "icg_kit.v"
    model.write_text(f"// Generated from {path}\n{primitive.group(0)}\n\n{body}\n")
    return model


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def rtl_files():
    files = []
    for folder in ("lib", "lane", "top"):
        found = sorted((ROOT / "rtl" / folder).glob("*.sv"))
        if not found:
            raise Miss(f"no RTL in rtl/{folder}")
        files += found
    for path in (SRAM_MODEL, BENCH):
        if not path.is_file():
            raise Miss(f"cannot read {path}")
    return files + [SRAM_MODEL]


def run(command, log):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise Miss(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Miss(f"{command[0]} timed out after {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    return result


def compile_bench(out_dir, icg_model, level):
    image = out_dir / f"{level}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCHES[level],
               *map(str, rtl_files()), str(icg_model), str(BENCH)]
    result = run(command, out_dir / f"{level}_compile.log")
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("FAIL  Icarus cannot compile the RTL; constructs it rejects:")
        for line in errors[:30] or (result.stdout + result.stderr).splitlines()[-30:]:
            print(f"      {line}")
        raise Miss("iverilog compile failed")
    return image


def simulate(out_dir, image, level, plusargs):
    log = out_dir / f"{level}.log"
    result = run(["vvp", "-n", str(image), *plusargs], log)
    misses, summary = [], None
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("MISS "):
            misses.append(line[5:])
        elif match := re.match(rf"RESULT {level} checks (\d+) misses (\d+)$", line):
            summary = (int(match.group(1)), int(match.group(2)))
        elif re.search(r"\$finish called at", line) or not line.strip():
            continue
        else:
            raise Miss(f"{level}: unparsed simulator line: {line}")
    if result.returncode != 0:
        raise Miss(f"{level}: vvp exited with {result.returncode}")
    if summary is None:
        raise Miss(f"{level}: no RESULT line (log {log.relative_to(ROOT)})")
    return summary, misses


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check(out_dir, levels, plusargs):
    out_dir.mkdir(parents=True, exist_ok=True)
    icg_model = kit_clock_gate(out_dir)
    failed = False
    for level in levels:
        image = compile_bench(out_dir, icg_model, level)
        (checks, count), misses = simulate(out_dir, image, level, plusargs)
        for line in misses:
            print(f"      {line}")
        status = "PASS" if count == 0 and checks > 0 else "FAIL"
        print(f"{status}  {level}: {checks} output checks, {count} X or Z")
        failed |= status == "FAIL"
    return not failed


def main():
    parser = argparse.ArgumentParser(description="X check of the control outputs after reset")
    parser.add_argument("--level", choices=["top", "lane", "both"], default="both")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/four_state")
    parser.add_argument("--self-test", action="store_true",
                        help="run the lane with rst_n never asserted and expect the check to fail")
    args = parser.parse_args()
    levels = ["top", "lane"] if args.level == "both" else [args.level]

    try:
        if args.self_test:
            if check(args.out / "self_test", ["lane"], ["+skip_reset"]):
                print("FAIL  self-test: a lane without reset passed")
                return 1
            print("PASS  self-test: a lane without reset was rejected")
            return 0
        return 0 if check(args.out, levels, []) else 1
    except Miss as miss:
        print(f"FAIL  {miss}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
