# Sentosa-DFE

Sentosa-DFE is the receive equalizer of an 8-lane 400G PAM4 retimer DSP, built
in ASAP7 for a core clock of 1.1068 GHz (903.3 ps). Each lane takes 24 six-bit
ADC samples a cycle and returns 24 Gray-coded PAM4 decisions a cycle and a CDR
phase code, through a 2-tap FFE, a preliminary slicer, tail cancellation of
taps 2 to 5, a loop-unrolled tap-1 slicer bank with word-wide resolution, an
error slicer, a Mueller-Muller phase detector and a 128-word capture buffer in
two fakeram7_64x256 macros. The top holds the AXI4-Lite slave on a divided
clock, the register map, a sign-sign LMS engine shared by the lanes and the
lane clock-enable control. The lane partition `dfe_lane` is hardened once and
placed eight times in the top `sentosa_dfe`.

![Routed top with its eight lanes (run top-route-pipeline)](runs/top-route-pipeline.png)

The lane is **signed off**: `signoff run signoff/lane.toml` ends in
SIGNOFF PASS on the routed lane of run lane-route-split. The top is **not
signed off**. Its full sign-off run on the routed top of run
top-route-pipeline ended in SIGNOFF FAIL with 24 groups passed: slack,
clocks and electrical are open and IR drop failed (see `signoff/pending`),
and structure failed on its configuration and passes since.

The lane RTL is frozen at commit f171bee (unchanged since 28a22d6). The top
RTL changed after the freeze for reported timing misses: commits 69eb2c7
and c111340 register the engine update where it enters each lane slice and
take register reads through one more cycle (the routed top carries these),
and commits 50e7172 and a0a3bbc let each slice step its own coefficients
from registered step flags of the engine. The last change passes the bench,
coverage and mutants and is not yet laid out.

## Targets and results

The targets are the specification's. Each figure names the run or check
that made it. Timing is at SS with 5% OCV and the specification's
uncertainty, read by `signoff run` unless another source is named. Run
lane-route-split was built with the flow of commit 60fb8bd and its ECO
round with that of commit a298467, on RTL f171bee. Run top-route-pipeline
was built with the flow of commit 4379209 on RTL c111340 and its ECO round
with that of commit 2872e07; its sign-off ran at commit bb33faf. The own
checks were run at commit a0a3bbc on those databases. The open
misses stand in `signoff/pending`.

| Item | Target | Result | Source |
|---|---|---|---|
| Throughput, lane / top | 24 / 192 symbols a cycle | 24 / 192 | bench workload runs |
| Latency | at most 12 cycles | 10 | bench workload runs |
| Lane cells (FFE_TAPS 2) | about 26,000 | 50,450 synthesized | lane sign-off, run lane-route-split |
| Top own cells | about 12,000 | 13,740 synthesized (RTL c111340), 15,374 (RTL 50e7172) | synthesis logs |
| Lane sign-off | SIGNOFF PASS | PASS (28 groups) | run lane-route-split |
| Lane setup / hold | 0 ps / 0 ps | +6.6 ps / +8.0 ps | lane sign-off, run lane-route-split |
| Lane clock slew at TT | at most 60 ps | 46.4 ps | lane sign-off, run lane-route-split |
| Lane static IR drop | 0.75% a rail | 0.45% VDD, 0.38% VSS | lane sign-off, run lane-route-split |
| Lane power at SS | none set | 39.8 mW | lane sign-off, run lane-route-split |
| Top setup / hold, routed | 0 ps / 0 ps | -235.5 ps (579 endpoints) / func passes, shift -63.8 ps (50 endpoints) | top sign-off, run top-route-pipeline |
| Top clock slew at TT | at most 60 ps | 62.8 ps at 1 of 3,467 pins | top sign-off, run top-route-pipeline |
| Top port register skew | at most 45.2 ps | 113.4 ps at 10 of 17 registers | top sign-off, run top-route-pipeline |
| Top static IR drop | 1.75% a rail | 3.70% VDD, 4.15% VSS | top sign-off, run top-route-pipeline |
| Insertion delay, core_clk pin to any flop | at most 595 ps | lanes up to 555.9 ps, top registers up to 760.2 ps (estimate) | `scripts/clock_insertion.py` |
| Flat setup / hold | 0 ps / 0 ps | -294.8 ps at SS / -44.3 ps at FF (estimate) | `scripts/flat_timing.py` |
| Lane utilization | 52% | 52.89% final (52.96% at floorplan) | `scripts/check_floorplan.py` on run lane-route-split |
| Channels between lanes | at most 12 um | 10.242 um | `scripts/check_floorplan.py` on run top-route-pipeline (pass) |
| SLVT share | at most 32% | lane 10.06%, top 8.67%, whole 9.97% (final netlists) | `scripts/slvt_share.py` |
| Idle power ratio | at most 15% | 6.81% | `scripts/idle_power.py` |

The lane is about twice its planned size at every FFE tap count (56,524
mapped cells at two taps before the capture read port was reduced, 65,420 at
three and 70,615 at four, all with the same synthesis script), so its
outline was derived from the real netlist: 73.9 by 221.9 um of core. The top
die is 706.3 by 260.3 um. The function was neither padded nor cut to
approach the estimate.

## Status

Closed:
- Specification, interface description, plan review tables (the plan review
  and a second review of five hazard cases, each with its covering run).
- Bit-exact Python reference model and its generated vectors.
- Full RTL of both levels. Both reset pins are synchronized on both edges
  by plain flops, and the engine gives up a pass after 4096 cycles on a
  lane without ADC words.
- Lane and top testbenches, every run passing on RTL (lane 13 runs, top 15
  items), coverage and mutants passing at both levels, all in CI.
- Lane: placement, a clock tree with its clock gates balanced inside it and
  slow leaves split, routing, an ECO round that routes the whole lane again
  on its guides, GDS, timing views from the final lane one corner a session,
  and SIGNOFF PASS (run lane-route-split).
- Top: floorplan with a 112-row strip, power grid to M9 with the bump feed
  points of `signoff/top_bumps.toml`, the designed clock structure (root
  buffer, symmetric lane trunk, lane gates at the lane pins, a register
  delay line sized to the lane's latency), CDR code and ADC valid runs down
  the channels with repeaters, a tie cell for each constant lane pin,
  routing with no router marker, an ECO round for hold at FF, GDS and the
  full sign-off run (run top-route-pipeline). Every net has full parasitics.
- Own checks, each run on the final databases: four-state reset
  simulation, scan shift through every chain, SLVT share, reset structure
  and idle power ratio pass; flat timing and clock insertion run and fail
  (see below). Floorplan and outline comparison and bump feed points as
  before. `make signoff` builds both levels to GDS and runs the command and
  these checks.

Open:
- Top setup: -235.5 ps at SS. The worst paths are the engine's update
  (gathered from the eight slices, stepped and broadcast back along the
  strip in one cycle), slice paths that the ECO's hold buffers lengthened,
  the chain ends to scan_out, lane resets to the lane clock gates, and
  lane 7's ADC valid gate (-46.8 ps, from -302.3 ps at global route before
  the gate moved to the band). The
  RTL of commit 50e7172 removes the engine's gather. A top on it with the
  present flow, routed without an ECO round, read -52.2 ps of setup at 33
  endpoints, hold -20.2 ps at FF and -133.1 ps in shift mode, port register
  skew 152.1 ps at 2 of 16 registers and no slew miss in sign-off's timing
  group alone (run top-route-pipeline). It has had no full sign-off run.
- Top hold in shift mode at the AXI inputs (-63.8 ps at SS), top port
  register skew (113.4 ps at 10 of 17 registers) and one clock pin at
  62.8 ps of slew at TT. The port register clock step and the 50 um limit
  on clock gate moves came after this top's tree, and the tree stage with
  them estimated the port registers within 14.6 ps of the mean on the same
  placement; they have not been routed.
- Top slew: 0.64 ns on a synthesis clock gate's clock pin, moved 224 um up
  its branch, and 0.60 ns on the lane clock gates' SE pins, behind a
  scan_en tree built before the gates moved. Both steps are changed in the
  flow (commit 2872e07) and not yet routed.
- Top static IR drop of 3.70% on VDD and 4.15% on VSS against 1.75%, worst
  inside the lanes, which take their supply through sparse M7 straps.
- Own checks on the routed levels: flat timing fails (setup -294.8 ps at
  SS on the chain end to scan_out, hold -44.3 ps at FF on lane status to
  slice read data), and the insertion delay to the top's registers reaches
  760.2 ps against 595 ps, while every lane register is within 556 ps.
  Both read 1,652 drivers without parasitics in the flat session, so their
  figures are estimates.
- The collision check added to test=capture_collide fails when the engine
  step is never dropped, but passed on a copy whose drop window was one
  edge shorter, so it does not pin the window's first edge.
- Two control mutants survive: an engine sample-sign segment select
  (lms_engine line 280) and `!arm` stuck at 1 in lane 2's capture.
- The signed-off lane was built before commit 2872e07 changed the tree
  and ECO stages of both levels, so a clean build now gives a lane that has
  not been through sign-off.
- `make signoff` has not been run end to end from a clean checkout; its
  steps were run one at a time in this build, and the top's route stage
  stops at its global-route setup gate (-20 ps), so the top's routes were
  resumed by hand (ROUTE_RESUME=1).
- The final revision.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

`.ci/run` checks the tools and calls it; it took 20 minutes on this
machine's 15 cores. It runs the model's self-test, the vector rebuild,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
lane flow through placement with early views, `signoff run --early` on the
placed lane and on the top's synthesized netlist, and the floorplan check
with its rejection test.

The full build and sign-off is

```
make signoff
```

which takes several hours; stages are rebuilt only when the content of
their sources changes.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, plan review |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and wrappers (`rtl/lib`) |
| `model/` | reference model and the vector generator |
| `tests/cases/` | generated vectors (`model/generate_cases.py`) |
| `tb/` | testbenches and the SRAM simulation model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, level steps in `flow/lane` and `flow/top` |
| `signoff/` | sign-off configurations, locked limits, bump feed points and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and `signoff.csv` |
