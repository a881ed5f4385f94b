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

![Top placement: eight lanes in a row below the top's strip](runs/top-place-slices.png)

The design is **not signed off**. The base revision is placed at both levels
with placed timing met, its function is verified at RTL, and the lane has
been taken through its clock tree and one detailed route. The full
`signoff run` at either level has not been made yet.

## Targets and results

The targets are the specification's. Each figure names the run or check
that made it and the commit it ran at. Timing is at SS with 5% OCV and the
specification's uncertainty.

| Item | Target | Base revision | Source |
|---|---|---|---|
| Throughput, lane / top | 24 / 192 symbols a cycle | 24 / 192 | `signoff --only bench`, commit 3ceae97 |
| Latency | at most 12 cycles | 10 | `signoff --only bench`, commit 3ceae97 |
| Lane cells (FFE_TAPS 2) | about 26,000 | 50,801 mapped | run lane-place-groups, commit 9c276f9 |
| Top own cells | about 12,000 | 13,841 mapped | run top-place-slices, commit 3ceae97 |
| Lane placed WNS, ideal clock | at least -45 ps | +1.9 ps | run lane-place-groups, commit 9c276f9 |
| Top placed WNS, ideal clock | 0 ps | +8.0 ps | run top-place-slices, commit 3ceae97 |
| Lane utilization | 52% | 52.96% | run lane-place-groups, commit 9c276f9 |
| Channels between lanes | at most 12 um | 10.242 um | run top-place-slices, commit 3ceae97 |
| SLVT share, synthesized | at most 32% | lane 12.9%, top 21.7%, whole 13.2% | `scripts/slvt_share.py`, commit 3ceae97 |
| Lane clock insertion, derated | 360 ps share of 595 ps | mean 364 ps, max 412 ps from the port (driving cell included) | run lane-cts-tree, commit 351b8b0 |
| Lane hold after repair, FF | 14 ps | 13.8 ps | run lane-cts-tree, commit 351b8b0 |
| Idle power ratio | at most 15% | not measured | |
| Static IR drop | 2.5% a rail (0.75% lane, 1.75% top) | not measured | |

The lane is about twice its planned size at every FFE tap count (56,524
mapped cells at two taps before the capture read port was reduced, 65,420 at
three and 70,615 at four, all with the same synthesis script), so its
outline was derived from the real netlist: 73.9 by 221.9 um of core, and the
top die is 706.3 by 244.9 um. The function was neither padded nor cut to
approach the estimate.

## Status

Closed:
- Specification, interface description, plan review table.
- Bit-exact Python reference model and its generated vectors.
- Full RTL of both levels at the specification's clock.
- Lane and top testbenches, every run passing on RTL, with coverage and
  mutants passing at both levels (lane 30 of 30 and 20 of 20, top 30 of 30
  and 18 of 20 in the CI run of commit 6b4dc3c).
- Flow through placement at both levels on the designed floorplans, placed
  timing met at SS, the early sign-off of constraints passing at both
  levels.
- Own checks: four-state reset simulation, scan shift through every chain
  (lane 8 chains, top 16), SLVT share, floorplan and outline comparison.

Open:
- The lane's first detailed route (run lane-route-first) failed sign-off
  timing, electrical, clocks and routing checks, each listed with its figure
  in `signoff/pending`. The flow now builds a scan-enable tree, splits wide
  clock leaves and leaves 2 um between the SRAMs (commits 35513a1 and
  e12bd66). The run on that flow (lane-route-gap) stopped at global route
  at -31.8 ps on the status word counter's enable, which runs from the
  south-edge input register to the north-edge counter; commit 28a22d6
  registers it once on the way, and the lane has not been placed again
  since, so the placed figures above are those of run lane-place-groups.
- The top's tree and routing, GDS, the full sign-off run at both levels,
  `make signoff`, flat timing and insertion through the hierarchy on routed
  data, idle power and IR drop.
- The lane's insertion share: the latest flops read 395 ps after the tree
  against the 360 ps share (run lane-route-gap).
- Two control mutants of the top survive: a sample-sign segment select of
  the engine (`lms_engine.sv:258`), which one engine round exercises for
  only some symbols, and `!arm` stuck at 1 in lane 2's capture, whose effect
  is overwritten before `cap_full` and may be invisible at the ports (not
  proved).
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

`.ci/run` checks the tools and calls it; it took 18 minutes at commit
6b4dc3c on this machine's 15 cores. It runs the model's self-test, the
vector rebuild, `signoff run --only lock,design,bench,mutants` at both
levels, the lane flow through placement with its views, `signoff run
--early` on the placed lane and on the top's synthesized netlist, and the
floorplan check with its rejection test.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, plan review |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and wrappers (`rtl/lib`) |
| `model/` | reference model and the vector generator |
| `tests/cases/` | generated vectors (`model/generate_cases.py`) |
| `tb/` | testbenches and the SRAM simulation model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
