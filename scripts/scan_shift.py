#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a stitched netlist
# ==============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "tb/models/fakeram7_64x256.sv"
ICG_MODEL = ROOT / "scripts/icg_cells.v"
NETLIST_TCL = ROOT / "scripts/write_netlist.tcl"
LANE = "dfe_lane"
SCAN_PERIOD_PS = 10000
EXTRA_CYCLES = 256
TIMEOUT_S = 3600

# Chain counts (Sentosa-DFE Specification, section 2.3)
CHAINS = {"lane": 8, "top": 16}


class Miss(Exception):
    pass


def run(command, log, cwd=ROOT, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True,
                                timeout=TIMEOUT_S, env=env)
    except FileNotFoundError:
        raise Miss(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Miss(f"{command[0]} timed out after {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise Miss(f"{command[0]} failed (log {log}):\n{tail}")
    return result


# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

def write_netlist(database, out):
    if not Path(database).is_file():
        raise Miss(f"cannot read {database}")
    env = dict(os.environ, NETLIST_DB=str(database), NETLIST_OUT=str(out))
    result = run(["openroad", "-no_init", "-no_splash", "-exit", str(NETLIST_TCL)],
                 out.with_suffix(".log"), env=env)
    if not out.is_file():
        raise Miss(f"openroad wrote no {out}")
    for line in result.stdout.splitlines():
        if line.startswith("NETLIST renamed"):
            print(f"NOTE  {database}: net {line.split()[-1]} is not the port of that name, renamed")


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Miss("FLOW_HOME is not set")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE"):
            files.append(lib_dir / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_211120.lib.gz")
        files.append(lib_dir / f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz")
        files.append(lib_dir / f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    for path in files:
        if not path.is_file():
            raise Miss(f"cannot read {path}")
    return files


# Yosys builds a model of each cell from its Liberty functions. The clock
# gates, whose latch is a statetable, come from scripts/icg_cells.v.
def cell_models(out_dir):
    models = out_dir / "cells.v"
    commands = [f"read_liberty -ignore_miss_func {path};" for path in liberty_files()]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", " ".join(commands)], out_dir / "cells.log")
    return models


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = {}


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def expand(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1))
        body = match.group(2).split(";", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                if not declared:
                    raise Miss(f"{path}: unparsed port declaration: {statement[:80]}")
                name = clean(declared.group(5))
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    module.ports[name] = (declared.group(1), high, low)
                else:
                    module.ports[name] = (declared.group(1), None, None)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not assigned:
                    raise Miss(f"{path}: unparsed assign: {statement[:80]}")
                module.aliases[clean(assigned.group(2))] = clean(assigned.group(1))
            else:
                instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise Miss(f"{path}: unparsed statement: {statement[:80]}")
                cell, name = instance.group(1), clean(instance.group(2))
                pins = {}
                for pin, nets in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", instance.group(3)):
                    bits = expand(nets)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                module.instances[name] = (cell, pins)
                for pin, net in pins.items():
                    module.loads[net].append((name, pin))
        modules[module.name] = module
    if not modules:
        raise Miss(f"{path}: no module")
    return modules


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}


def enable_nets(module):
    """Nets that carry scan_en through buffers, 1 in shift mode."""
    nets, stack = set(), ["scan_en"]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in module.aliases:
            stack.append(module.aliases[net])
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if BUFFER.match(cell) and pin == "A":
                stack.append(pins["Y"])
    return nets


def next_stops(module, net):
    if not hasattr(module, "enables"):
        module.enables = enable_nets(module)
    stops, seen, stack = [], set(), [(net, 0)]
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in module.aliases:
            stack.append((module.aliases[net], inversions))
        port = re.match(r"(scan_out)\[(\d+)\]$", net)
        if port and module.ports.get("scan_out", ("",))[0] == "output":
            stops.append(("port", int(port.group(2)), inversions, net))
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if pin in OUTPUTS:
                continue
            if cell.startswith("SDFH") and pin == "SI":
                stops.append(("flop", name, inversions, pins["QN"]))
            elif cell == LANE and pin.startswith("scan_in["):
                chain = int(pin[8:-1])
                stops.append(("lane", (name, chain), inversions, pins[f"scan_out[{chain}]"]))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((pins["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((pins["Y"], inversions + 1))
            elif cell.startswith("AND2") and pin in ("A", "B"):
                # A gate with scan_en passes the chain in shift mode
                other = pins["B" if pin == "A" else "A"]
                if other in module.enables:
                    stack.append((pins["Y"], inversions))
    return stops


def trace_chains(module, count, lane_chains=None):
    chains = []
    for chain in range(count):
        net, length, inversions, path = f"scan_in[{chain}]", 0, 0, []
        while True:
            stops = next_stops(module, net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {where}" for kind, where, _, _ in stops) or "nothing"
                raise Miss(f"{module.name} chain {chain}: net {net} reaches {found} after {length} flops")
            kind, where, extra, net = stops[0]
            inversions += extra
            if kind == "port":
                if where != chain:
                    raise Miss(f"{module.name} chain {chain} ends at scan_out[{where}]")
                break
            if kind == "flop":
                length += 1
                inversions += 1
                path.append(where)
            else:
                lane_length, lane_inversions = lane_chains[where[1]]
                length += lane_length
                inversions += lane_inversions
                path.append(f"{where[0]}:{where[1]}")
            if length > 10 ** 6:
                raise Miss(f"{module.name} chain {chain} loops")
        chains.append((length, inversions % 2, path))
    return chains


# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

# Tap and other physical cells have no Liberty function; they get empty
# modules, and any other cell without a model stops the check.
def physical_stubs(sources, modules, out_dir):
    defined = {module.name for module in modules}
    for path in sources:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    defined |= set(re.findall(r"`ICG_CELL\((\w+)\)", ICG_MODEL.read_text()))
    stubs = set()
    for module in modules:
        for cell, pins in module.instances.values():
            if cell in defined or cell in stubs:
                continue
            if pins:
                raise Miss(f"no simulation model for {cell}")
            stubs.add(cell)
    path = out_dir / "physical_cells.v"
    path.write_text("".join(f"module {cell}; endmodule\n" for cell in sorted(stubs)))
    return path

RESETS = {"rst_n", "core_rst_n", "axi_rst_n"}


def write_bench(module, out_dir, cycles, width, seed):
    rng = random.Random(seed)
    pattern = [rng.getrandbits(width) for _ in range(cycles)]
    (out_dir / "pattern.mem").write_text("".join(f"{word:0{width}b}\n" for word in pattern))

    lines = ["`timescale 1ps/1ps", "module scan_tb;", f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
             "  logic core_clk = 1'b0;", f"  logic [{width - 1}:0] scan_in = '0;"]
    connections = []
    for name, (direction, high, low) in module.ports.items():
        span = f"[{high}:{low}] " if high is not None else ""
        if name in ("core_clk", "scan_in"):
            pass
        elif direction == "output":
            lines.append(f"  wire {span}{name};")
        else:
            value = "1'b1" if name in RESETS or name == "scan_en" else "'0"
            lines.append(f"  wire {span}{name} = {value};")
        connections.append(f"    .{name}({name})")
    lines += [f"  {module.name} dut (", ",\n".join(connections), "  );",
              f"  always #{SCAN_PERIOD_PS // 2} core_clk = ~core_clk;",
              "  initial begin",
              f'    $readmemb("{out_dir / "pattern.mem"}", pattern);',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge core_clk);",
              '      $display("OUT %0d %b", cycle, scan_out);',
              "      scan_in = pattern[cycle];",
              "    end",
              "    $finish;",
              "  end",
              "endmodule"]
    bench = out_dir / "scan_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench, pattern


def simulate(sources, out_dir, threads):
    build = out_dir / "obj"
    if build.exists():
        shutil.rmtree(build)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_tb", "-O1",
         "--Mdir", str(build), "-o", "scan_sim", "-j", str(threads), "--build-jobs", str(threads),
         "-CFLAGS", "-O1", *map(str, sources)], out_dir / "verilator.log")
    result = run([str(build / "scan_sim")], out_dir / "sim.log")
    outputs = []
    for line in result.stdout.splitlines():
        match = re.match(r"OUT (\d+) ([01]+)$", line)
        if match:
            if int(match.group(1)) != len(outputs):
                raise Miss(f"simulation skipped cycle {len(outputs)}")
            outputs.append(match.group(2)[::-1])
        elif line.startswith("- ") or "$finish" in line or not line.strip():
            continue
        else:
            raise Miss(f"unparsed simulator line: {line}")
    return outputs


def compare(chains, pattern, outputs, width):
    failed = False
    for chain, (length, inverted, _) in enumerate(chains):
        bits = [(word >> chain) & 1 for word in pattern]
        seen = [int(word[chain]) for word in outputs]
        wrong = [cycle for cycle in range(length, len(seen))
                 if seen[cycle] != bits[cycle - length] ^ inverted]
        window = len(seen) - length
        status = "FAIL" if wrong or window < EXTRA_CYCLES // 2 else "PASS"
        polarity = "inverted" if inverted else "true"
        detail = f", {len(wrong)} of {window} bits wrong from cycle {wrong[0]}" if wrong else ""
        print(f"{status}  chain {chain:2d}: {length} flops, {polarity}, {window} bits compared{detail}")
        failed |= status == "FAIL"
    return not failed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check(args):
    out_dir = args.out / args.level
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in (SRAM_MODEL, ICG_MODEL, NETLIST_TCL):
        if not path.is_file():
            raise Miss(f"cannot read {path}")

    lane_netlist = out_dir / "dfe_lane.v"
    write_netlist(args.lane_db, lane_netlist)
    lane = read_netlist(lane_netlist).get(LANE)
    if lane is None:
        raise Miss(f"{args.lane_db} holds no {LANE}")
    lane_chains = trace_chains(lane, CHAINS["lane"])
    sources = [cell_models(out_dir), ICG_MODEL, SRAM_MODEL, lane_netlist]
    module, chains = lane, lane_chains

    if args.level == "top":
        top_netlist = out_dir / "sentosa_dfe.v"
        write_netlist(args.top_db, top_netlist)
        module = read_netlist(top_netlist).get("sentosa_dfe")
        if module is None:
            raise Miss(f"{args.top_db} holds no sentosa_dfe")
        summary = {chain: (length, inverted) for chain, (length, inverted, _) in enumerate(lane_chains)}
        chains = trace_chains(module, CHAINS["top"], summary)
        sources.append(top_netlist)

    sources.append(physical_stubs(sources, [lane, module], out_dir))

    if args.break_chain is not None:
        chains = [(length + (chain == args.break_chain), inverted, path)
                  for chain, (length, inverted, path) in enumerate(chains)]

    width = CHAINS[args.level]
    cycles = max(length for length, _, _ in chains) + EXTRA_CYCLES
    bench, pattern = write_bench(module, out_dir, cycles, width, args.seed)
    outputs = simulate(sources + [bench], out_dir, args.threads)
    if len(outputs) != cycles:
        raise Miss(f"simulation gave {len(outputs)} of {cycles} cycles")
    return compare(chains, pattern, outputs, width)


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a placed netlist")
    parser.add_argument("--level", choices=["lane", "top"], default="lane")
    parser.add_argument("--lane-db", type=Path, default=ROOT / "build/base/lane/4_place.odb")
    parser.add_argument("--top-db", type=Path, default=ROOT / "build/base/top/4_place.odb")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="expect one flop more on this chain than traced, so that it must fail")
    parser.add_argument("--self-test", action="store_true",
                        help="run with --break-chain 0 and expect the check to fail")
    args = parser.parse_args()

    if args.self_test:
        args.break_chain = 0
    try:
        passed = check(args)
    except Miss as miss:
        print(f"FAIL  {miss}")
        passed = False
    if args.self_test:
        if passed:
            print("FAIL  self-test: a chain one flop longer than the netlist passed")
            return 1
        print("PASS  self-test: a chain one flop longer than the netlist was rejected")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
