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

![Routed top with its eight lanes (run top-route-closure)](runs/top-route-closure.png)

The lane was rebuilt from an empty build folder with
the present flow and ends in **SIGNOFF PASS** (run lane-clean-base). The top
was built on that lane's views from an empty top folder, with an ECO round
and one scripted patch round in shift mode (run top-route-closure). Its
sign-off run passed 25 groups and failed none, but was stopped before its
drc and mutants groups ended, so the top has no verdict yet. drc then
passed in a run of its own (see the run record). `make signoff` has not yet run end to end
from a clean checkout (see Status).

The lane RTL is frozen at commit f171bee (unchanged since 28a22d6); the
final revision's additions stand behind `REVISION_FINAL` and leave the base
netlist byte-identical. The top RTL changed after the freeze for reported
timing misses: commits 69eb2c7 and c111340 (engine update registered at each
slice, reads through one more cycle), 50e7172 and a0a3bbc (slices step their
own coefficients), 43ce424 (a reset copy for each lane clock gate, for the
-52.2 ps path from `lane_rst_n[7]` to lane 7's gate enable in sign-off's
timing group) and 0a2e165 (engine capture responses registered beside each
lane, for -46.4 ps from lane 6's `cap_rd_ack` at global route).

## Targets and results

The targets are the specification's. Timing is at SS with 5% OCV and the
specification's uncertainty, read by `signoff run` unless another source is
named. Run lane-clean-base was built at commit 773b76a (flow of be69eca) on
RTL f171bee. Run top-route-closure was built at commits 4cda4ee (synthesis to
clock tree), df0197c (route), 5ded492 (ECO round) and 0d9bd65 (patch round)
on RTL 0a2e165, and signed off at commit 27999cf. The own checks named below ran on those databases at the
same commit. The final revision has RTL, model, bench and a first lane
layout, but no sign-off run.

| Item | Target | Base | Final | Source |
|---|---|---|---|---|
| Throughput, lane / top | 24 / 192 symbols a cycle | 24 / 192 | 24 / not run | bench workload runs |
| Latency | at most 12 cycles | 10 | 11 | bench workload runs (final: lane bench) |
| Lane cells (FFE_TAPS 2) | about 26,000 / 28,000 | 50,450 | 54,141 | synthesis |
| Top own cells | about 12,000 | 16,823 | 16,847 | synthesis |
| Lane sign-off | SIGNOFF PASS | PASS (28 groups) | not run | run lane-clean-base |
| Lane setup / hold | 0 ps / 0 ps | +3.7 ps / +8.5 ps | -83.6 ps / +7.9 ps (flow, first ECO round) | lane sign-off; final: flow reports |
| Lane clock slew at TT | at most 60 ps | 44.0 ps | not run | lane sign-off |
| Lane static IR drop | 0.75% a rail | 0.46% VDD, 0.38% VSS | not run | lane sign-off |
| Lane power at SS | none set | 39.8 mW | not run | lane sign-off |
| Lane die | 75.006 by 223.02 um | 16,727.8 um2 | same outline | lane sign-off, floorplan script |
| Top sign-off | SIGNOFF PASS | no verdict: 25 groups passed, none failed; drc passed in a run of its own; mutants not finished in that run | not built | run top-route-closure |
| Top setup / hold | 0 ps / 0 ps | +4.0 ps at SS / +7.5 ps at FF, shift hold +7.5 ps | not built | top sign-off |
| Top clock slew at TT | at most 60 ps | passes (one pin read 63.4 ps before the patch round) | not built | top sign-off |
| Top port register skew | at most 45.2 ps | passes | not built | top sign-off |
| Top static IR drop | 1.75% a rail | 0.82% VDD (5.17 mV), 0.81% VSS (5.11 mV) | not built | top sign-off |
| Summed IR drop, lane and top | 2.5% a rail | 1.28% VDD (8.04 mV), 1.19% VSS (7.49 mV) | not built | lane and top sign-off, added |
| Top power at SS | none set | power group passes; figure not written (run stopped) | not built | top sign-off |
| Insertion delay, core_clk pin to any flop | at most 595 ps | 606.4 ps (lanes 2 and 3), top registers 506.8 to 599.6 ps, lanes 4 to 7 up to 576.1 ps | not built | `scripts/clock_insertion.py` (fail) |
| Flat setup / hold | 0 ps / 0 ps | func -22.5 ps at SS / +21.0 ps SS, +6.1 ps FF; shift passes | not built | `scripts/flat_timing.py` (setup fails) |
| Lane utilization | 52% base, 57% final | 52.89% | 56.53% (placed) | `scripts/check_floorplan.py` |
| SLVT share | at most 32% | lane 10.04%, top 4.02%, whole 9.70% (final netlists) | not built | `scripts/slvt_share.py` |
| Idle power ratio | at most 15% | 6.56% | not built | `scripts/idle_power.py` |

The lane is about twice its planned size at every FFE tap count, so its
outline was derived from the real netlist (specification, section 6). The
function was neither padded nor cut to approach the estimate.

## Status

Closed:
- Specification, interface description and plan review tables, with the
  final revision's decoder, error-burst counters, top register bits,
  latency of 11 cycles and reset window (section 9), and the review of
  those additions (findings F1 to F3) with their covering runs.
- Bit-exact Python reference model of both revisions and its generated
  vectors (`tests/cases`, `tests/cases/final`).
- Full RTL of both levels and both revisions.
- Lane and top testbenches for both revisions; the bench passes on RTL at
  both levels of both revisions; coverage and mutants pass on the base
  revision at both levels. The two control mutants that survived before
  now fail a bench run (the engine's sample-sign segment select) or are
  argued in the test plan to change no port (lane 2's capture arm, listed).
- Lane: SIGNOFF PASS from an empty build with the present flow (run
  lane-clean-base).
- Top: clock structure without synthesis clock gates, the AXI gate fed
  from the register tree's first net, port and late registers on nearby
  leaves, scan outputs gated by `scan_en`, the route stage's repair on
  global-route parasitics (it now passes its own -20 ps gate unattended),
  the AXI crossings repaired in the two-corner sessions and checked one
  corner a session, and a power grid redrawn from the IR map (run
  top-route-closure).
- Own checks on the final databases: four-state reset simulation, reset
  structure, scan shift through the lane's 8 and the top's 16 chains, SLVT share, idle power
  ratio and flat hold in both modes pass, and every driver with a load has
  parasitics in the flat sessions (the 1,577 without are loadless: dummy
  clock loads, unused SRAM outputs and AXI byte-offset bits). The outline
  and pin comparison of the routed base and final lanes passes.

Open:
- `make signoff` has not run end to end from a clean checkout. In this
  build the lane's stages were kept with `make -o` after shared flow files
  changed in parts that act only at the top (its synthesis was run again
  and gave a byte-identical netlist), and the top needed steps that the
  flow now makes on its own but that a clean top has not yet been built
  with: its route stage lost its database to the crossing check once and
  was resumed from the written copy, and its patch round (scan output gate
  order, two clock leaves, shift-mode hold) stands for the placement and
  tree-stage changes of commit 0d9bd65. A clean run takes about five hours
  on this machine.
- Insertion delay misses the specification's 595 ps by 11.4 ps at lanes 2
  and 3 (606.4 ps at their capture buffers' `write_samples[7]`); lanes 0
  and 1 reach 589.7 ps and lanes 4 to 7 576.1 ps, so the west half of the
  lane trunk is slower although it is symmetric by construction: its
  wires read up to 9 ps more than their mirror images in the east at each
  of three stages (run top-route-closure); the routes were not inspected
  and no fix was tried. The top's registers now read 599.6 ps at most (760.2 ps
  before), 4.6 ps over.
- Flat setup misses by 22.5 ps at SS on the paths from the west lanes' CDR
  code registers to the top's `cdr_code` ports (lanes 1, 3 and 2 and, by
  11.1 ps, lane 7). Sign-off's top run, which uses the lanes' timing views,
  passes them; the flat figures carry the later clock of the west lanes.
- The final revision: the lane was laid out once (setup -83.6 ps after
  its ECO round, on the threshold register's fan-out to the preliminary
  slicer) and has no sign-off run; the final top has not been built;
  coverage and mutants of the final revision were run outside CI only;
  hand-off views, the per-lane report table, the integration notes and
  release 1.0 are not done.
- Mutant `!arm` stuck at 1 in lane 2's capture survives; the test plan
  (specification, section 5) argues that it changes no port, and it stays
  listed.
- Known weaknesses of the checks: the collision run pins the start of the
  host write's drop window but not its end (a window ending one edge early
  looks the same at the ports); the top bench's host timing (sample one
  edge after the handshake, slice write three edges after it) is assumed
  from the specification, not measured; the final lane's reset vectors
  hold fewer than 128 words between resets, so capture after reset is
  checked at base only; the top's in-traffic burst reads check sums and the
  maximum, not each interval. The top's IR analysis draws each lane's
  current at the middle of its pins, which favours the centred straps; a
  circuit simulation that spread the current read less drop, but its
  corrected run was not finished. The cells-by-unit table comes from a
  hierarchical synthesis that adds up to 14% more cells than the flat one.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

`.ci/run` checks the tools and calls it; it took 22 minutes on this
machine's 15 cores (fresh clone of commit ddb78b1, empty HOME). It runs the
model's self-test, the vector rebuild, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the final revision's
bench at both levels, the lane flow through placement with early views, `signoff run --early` on the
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
