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

![Routed top with its eight lanes (run clean-base)](runs/clean-base.png)

The design is not signed off. The latest build (run lane-clock-model,
`runs/lane-clock-model.rst`) started `make signoff` for both revisions from
an empty build folder at commit bdc92ee, after three lane builds had
stopped at the route stage's own global-route gate. Their cause was the
lane's clock wire model: the tree was built and timed on M5's wires, while
the routed clock is 2.7 times as resistive, so the registers' clocks
spread over 145 ps at global route against 91 ps at the tree stage, and
the tree stage's setup and hold repairs worked on figures up to 127 ps
optimistic. The lane now uses the platform's clock wire model (within
9 ps of the routed mean arrival), splits crowded parent nets of its tree,
keeps 30 ps of setup slack at its hold repairs, and steps its word counter
as two halves with a registered carry (the one path class left below
zero at global route). Both lanes of that build passed their gates
(-0.2 ps base, -1.4 ps final) and routed with no marker; both passed their ECO rounds unattended, and each was signed off by hand before
its top was built: **SIGNOFF PASS at lane-base** (setup +12.0 ps, hold
+10.4 ps) and **SIGNOFF PASS at lane-final** (setup +7.8 ps, hold +9.3 ps).
The tops of that build were in their flows when this was written. The
best tops so far are those of runs clean-base and clean-base-patch (base,
every sign-off group but levels passed) and clean-final (final), built on
older lanes. Every open item is listed below, and `signoff/pending` holds
a row for each miss of the last sign-off run of each level and revision.
A pending row that covers no failure fails its level, so a row comes out
in the commit whose build no longer shows its miss.

The lane RTL of the base revision is frozen at commit f171bee; the final
revision's additions stand behind `REVISION_FINAL` and leave the base
netlist byte-identical. The top RTL changed after the freeze for reported
timing misses: commits 69eb2c7 and c111340 (engine update registered at each
slice, reads through one more cycle), 50e7172 and a0a3bbc (slices step their
own coefficients), 43ce424 (a reset copy for each lane clock gate) and
0a2e165 (engine capture responses registered beside each lane). The final
lane loads four copies of its threshold register (commit f4945d5). The
lane's word counter steps as two 16-bit halves with a registered carry
since commit bdc92ee, for a setup miss at global route; its count is the
same on every edge, which `tests/word_counter/run.sh` checks against a
plain 32-bit counter in CI.

## Targets and results

The targets are the specification's. Timing is at SS with 5% OCV and the
specification's uncertainty, read by `signoff run` unless another source is
named. The lane rows come from run lane-clock-model: both lanes built by
`make signoff` from an empty folder with the flow and RTL of commit
bdc92ee and signed off by hand in the same folder with `--record` and
the pending list committed with these results (the two final-lane rows of
run clean-both taken out), before their tops were built.
The top rows of the base column come from run clean-base (top stages at
1adc011 with the ECO script of 26f9742, sign-off and own checks at 26f9742)
and its patch round, and those of the final column from run clean-final
(top at f21ab60 with the ECO script of 952ceb7, sign-off and own checks at
d5eb4b2). Both tops were built on older lanes than the ones in the lane
rows.

| Item | Target | Base | Final | Source |
|---|---|---|---|---|
| Throughput, lane / top | 24 / 192 symbols a cycle | 24 / 192 | 24 / 192 | bench workload runs |
| Latency | at most 12 cycles | 10 | 11 | bench workload runs |
| Lane cells (FFE_TAPS 2) | about 26,000 / 28,000 | 50,869 | 55,086 | sign-off size group |
| Lane sign-off | SIGNOFF PASS | **PASS** (28 groups) | **PASS** (28 groups) | lane sign-off |
| Lane setup / hold | 0 ps / 0 ps | +12.0 ps / +10.4 ps | +7.8 ps / +9.3 ps | lane sign-off |
| Lane clock slew at TT | at most 60 ps | 40.4 ps | 42.5 ps | lane sign-off |
| Lane port register skew | at most 45.2 ps | 31.6 ps | 25.4 ps | lane sign-off |
| Lane data slew | at most 320 ps at a flop | passes | passes | lane sign-off |
| Lane static IR drop, worst rail | 0.75% | 0.47% (2.96 mV) | 0.41% (2.60 mV) | lane sign-off |
| Lane power at SS | none set | 39.8 mW | 41.6 mW | lane sign-off |
| Lane die | 75.006 by 223.02 um | 16,727.8 um2 | 16,727.8 um2, outline and 424 pins equal | lane sign-off, `scripts/compare_outlines.py` |
| Lane utilization (placed) | 52% base, 57% final | 53.08% | 57.36% | `scripts/check_floorplan.py` |
| Top sign-off | SIGNOFF PASS | after the patch round: FAIL: levels only, 28 groups passed (run clean-base-patch); before it: slack, clocks (run clean-base) | FAIL: slack, clocks; 24 groups passed, drc stopped before its end | top sign-off |
| Top setup / hold | 0 ps / 0 ps | +7.9 ps / +10.5 ps after the patch round (-2.7 ps / +6.8 ps before) | passes / -20.8 ps at FF (axi_phase) | top sign-off |
| Top clock slew at TT | at most 60 ps | 57.1 ps after the patch round (63.5 ps at one pin before) | 151.4 ps at 74 pins | top sign-off |
| Top port register skew | at most 45.2 ps | 44.0 ps | 51.2 ps (AXI phase register) | top sign-off |
| Top static IR drop | 1.75% a rail | 0.82% VDD (5.17 mV), 0.81% VSS (5.11 mV) (run clean-base; the patch run left the lanes' currents out) | 0.86% VDD (5.44 mV), 0.96% VSS (6.02 mV) | top sign-off |
| Summed IR drop, lane and top | 2.5% a rail | 1.28% VDD (8.04 mV), 1.19% VSS (7.49 mV) | 1.26% VDD (7.91 mV), 1.31% VSS (8.24 mV) | lane and top sign-off of runs clean-base and clean-final, added |
| Insertion delay, core_clk pin to any flop | at most 595 ps | **583.0 ps** after the patch round (583.5 ps before); lanes 439.8 to 564.3 ps | 606.5 ps at the AXI divider's slip register; lanes 454.0 to 541.1 ps | `scripts/clock_insertion.py` |
| Flat setup / hold, func | 0 ps / 0 ps | -24.1 ps (lane 7 cdr_code) / -2.7 ps at FF (axi_phase) after the patch round | -7.8 ps (the lane's error flag) / -12.9 ps at FF (axi_phase) | `scripts/flat_timing.py` |
| SLVT share | at most 32% | lane 10.04%, top 4.07%, whole 9.70% | lane 13.81%, top 4.79%, whole 13.31% | `scripts/slvt_share.py` |
| Idle power ratio | at most 15% | 6.55% | 7.20% | `scripts/idle_power.py` |

The lane is about twice its planned size at every FFE tap count, so its
outline was derived from the real netlist (specification, section 6). The
function was neither padded nor cut to approach the estimate. The per-lane
figures of the base revision (insertion, IR drop inside each lane's area,
boundary slack, power) are in `doc/lane_figures.rst`, generated by
`make lane-figures`, and the top's pin order, edge by edge with layer and
position, is in `doc/pin_order.rst`, generated by `make pin-order`
(`scripts/pin_order.py`). In short: the ADC data, ADC valid and CDR code
pins of each lane stand on M3 along the south edge below that lane, its
decision pins on M3 along the north edge above it, `core_clk` on M3 at the
middle of the north edge, and the AXI, reset, `axi_phase` and scan pins on
M4 at the top of the west edge; the east edge has no pins.

## Status

Closed:
- Specification, interface description and plan review tables of both
  revisions (sections 1 to 9), the reference model and its vectors, the
  full RTL of both levels and both revisions, and the lane and top
  testbenches of both revisions, which pass on RTL and on the routed
  netlists (gatesim). Coverage and mutants pass on both revisions.
- Lanes of both revisions: SIGNOFF PASS, 28 groups each, built by `make
  signoff` from an empty folder at commit bdc92ee and signed off in that
  folder with `--record` (run lane-clock-model); the FFE product and word
  counter paths that had stopped earlier lanes at their global-route gate
  are met. Both lanes' outlines and 424 pins match.
- Collision run: the host write's drop window is now pinned at both ends.
  Two placed h1 reads at the update edges E-1 and E fail on copies of the
  RTL that step one edge early or one edge late, which the writes alone
  passed (specification, section 5.3). The bench passes on both revisions
  with them, and coverage and mutants pass as before.
- Clock insertion delay of the base revision: 583.5 ps after the trunk
  spacing rule (run top-route-trunk-rule, checked on run clean-base).
- Own checks on the base revision's sign-off databases of run clean-base:
  insertion, SLVT share, scan shift through the lane's 8 and the top's 16
  chains, reset structure and four-state reset pass; every driver with a
  load has parasitics in the flat sessions.
- Final revision: built into the base outline (utilization 57.36%, inside
  its 55 to 59% band), outline and pin comparison against the base run in
  `make signoff` (the lanes of run lane-clock-model match: die, core, 424
  pins, 2 macros). Per-lane figures and the top's pin order come from
  committed generators.

Open:
- Both tops on the lanes of run lane-clock-model, and `make signoff`
  ending unattended in one run for each revision: each make of that run
  was held at its top's synthesis while its lane was signed off, and was
  let go on when this was written; no top has been built on these lanes
  yet.
- Final top (run clean-final, on an older lane): hold -20.8 ps at the AXI
  divider's phase register and clock slew up to 151.4 ps on 74 pins of
  one leaf. The leaf cap of commit 0472e6e has not been built yet.
- Flat timing, base: setup -24.1 ps from lane 7's `cdr_code` registers to
  the top's ports and hold -2.7 ps at FF from `axi_phase` (run
  clean-base-patch), which the top's sign-off with the lanes' views
  passes. The top's route now uses the resistance-aware global route
  (run route-resistance), which gained 31 to 34 ps on these ports at
  global route; no full build has been checked with it yet.
- Hand-off views (`make handoff`) from the routed databases of the run
  that is signed off; so far only the base lane's views of run clean-both
  were written, none from run lane-clock-model.
- Release 1.0 is not made: it needs both revisions signed off from one
  clean `make signoff` each at one commit.
- Mutant `!arm` stuck at 1 in lane 2's capture survives; the test plan
  (specification, section 5) argues that it changes no port, and it stays
  listed.
- Known weaknesses of the checks: the top bench's host timing is assumed
  from the specification, not measured; the final lane's reset vectors
  hold fewer than 128 words between resets; the top's in-traffic burst
  reads check sums and the maximum, not each interval. The top's IR
  analysis draws each lane's current at the middle of its pins. The
  cells-by-unit table comes from a hierarchical synthesis that adds up to
  14% more cells than the flat one. Per-lane power is the lane's own
  sign-off figure for every lane, since the top's workload run simulates
  the lanes as RTL. The flow reads the top's long scan_in path 36 ps worse
  than sign-off after routing, and a lane's setup 0.4 ps (final) to 15.9 ps
  (base lane of run lane-clock-model) worse (run clean-both and
  lane-clock-model).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

`.ci/run` checks the tools and calls it; it took 34 minutes on this
machine's 15 cores beside two lane sign-offs and two top flows (fresh
clone of commit 5c91e9c, empty HOME, 14 of 14 passed; the commits after
it change documents, the pending list and `runs/signoff.csv`), and
22 minutes on an idle machine before. It
runs the model's self-test, the vector rebuild, the error flag's
equivalence proof, the word counter's bench, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the final revision's
bench at both levels, the lane flow through placement with early views, `signoff run --early` on the
placed lane and on the top's synthesized netlist, and the floorplan check
with its rejection test.

The full build and sign-off is

```
make signoff
```

which takes several hours; stages are rebuilt only when the content of
their sources changes. `make signoff revision=final` builds the final
revision beside the base one in the same build folder and compares the two
revisions' routed outlines and pins; `make handoff revision=base|final`
writes the hand-off views from the routed databases.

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
