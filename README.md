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

![Routed base top with its eight lanes (run scan-enable-tree, after the ECO rounds of commit fe7c3be)](runs/scan-enable-tree-eco-top-base.png)

**Not signed off: one own check fails.** On the build of run
scan-enable-tree (`runs/scan-enable-tree.rst`) `signoff run` gives
SIGNOFF PASS at lane-base and lane-final (28 groups each, commit cb36e70)
and at top-base and top-final (29 groups each, commit b097f35), with no
sign-off row in `signoff/pending`, and flat timing in both modes, every
own check of `make checks` and the hand-off views (`make handoff`, run
handoff-extraction, `runs/handoff-extraction.rst`) pass on it. The top
floorplan check (`scripts/check_floorplan.py --level top`) fails at both
revisions, tracing 0 of 16 scan chains (`checks:floorplan-top` in
`signoff/pending`, first item under Open).

In that build the lanes were built at commit a068d27 and the tops again
from placement at commit 551b5b4, then taken through the ECO rounds of
commit fe7c3be. Every stage is up to date with the present sources. The
commits after b097f35 change no flow stage and no sign-off input but
`signoff/pending`; the hand-off's own sessions changed, and the hand-off
views were written again from the same routed databases.

The latest release, 1.2 (commit 629e223), is not signed off by the same
rule: its `signoff/pending` left out two own-check misses that were open,
the top floorplan check above and its base revision's hand-off timing
summaries, which read setup misses of -2.0 ps (lane) and -7.7 ps (top).
No release holds the present hand-off views.

The final revision's additions stand behind `REVISION_FINAL` and leave
the base netlist byte-identical. The final lane loads four copies of its
threshold register. The lane's word counter steps as two 16-bit halves
with a registered carry; its count is the same on every edge, which
`tests/word_counter/run.sh` checks against a plain 32-bit counter in CI.
The base lane's RTL is that of the RTL freeze (commit f171bee) but for
that counter (commit bdc92ee); `git log -- rtl/top` lists the top's
changes since the freeze, each for a reported timing miss or fault.

## Targets and results

The targets are the specification's. Timing is at SS with 5% OCV and the
specification's uncertainty, read by `signoff run` unless another source is
named. The table gives the build of run scan-enable-tree: the sign-off rows
from the `--record` runs of each level (tops at commit b097f35, lanes at
commit cb36e70), the own-check rows from `make -k checks` of each
revision, the outline comparison and `scripts/check_floorplan.py` on the
same build, and the hand-off rows from `make handoff` of each revision on
it at commit b18cb98 (run handoff-extraction).

| Item | Target | Base | Final | Source |
|---|---|---|---|---|
| Throughput, lane / top | 24 / 192 symbols a cycle | 24 / 192 | 24 / 192 | bench workload runs |
| Latency | at most 12 cycles | 10 | 11 | bench workload runs |
| Lane cells (FFE_TAPS 2) | about 26,000 / 28,000 | 50,869 | 55,086 | sign-off size group |
| Top cells | about 12,000 | 16,946 | 16,924 | sign-off size group |
| Lane sign-off | SIGNOFF PASS | **PASS** (28 groups) | **PASS** (28 groups) | lane sign-off |
| Top sign-off | SIGNOFF PASS | **PASS** (29 groups) | **PASS** (29 groups) | top sign-off |
| Lane setup / hold | 0 ps / 0 ps | +14.2 ps / +10.3 ps | +9.4 ps / +10.0 ps | lane sign-off |
| Lane shift-mode hold, SS | 0 ps | +32.0 ps | +24.4 ps | lane sign-off |
| Top setup / hold | 0 ps / 0 ps | +12.6 ps / +8.6 ps | +20.4 ps / +9.5 ps | top sign-off |
| Top output setup, CDR code | 0 ps | +67.7 ps | +35.5 ps | top sign-off |
| Lane clock slew at TT | at most 60 ps | 41.5 ps | 42.9 ps | lane sign-off |
| Top clock slew at TT | at most 60 ps | 59.7 ps | 45.2 ps | top sign-off |
| Lane port register skew | at most 45.2 ps | 31.4 ps | 25.3 ps | lane sign-off |
| Top port register skew, core_clk, func | at most 45.2 ps | 12.1 ps | 22.9 ps | top sign-off |
| Data slew, capacitance, fanout | the specification's limits | pass at both levels (top: worst slew 225.1 ps at FF) | pass at both levels (top: worst slew 228.2 ps at SS) | sign-off electrical group |
| Lane static IR drop | 0.75% a rail | VDD 0.47% (2.96 mV), VSS 0.41% (2.61 mV) | VDD 0.38% (2.40 mV), VSS 0.41% (2.59 mV) | lane sign-off |
| Top static IR drop | 1.75% a rail | VDD 0.82% (5.17 mV), VSS 0.92% (5.80 mV) | VDD 0.86% (5.40 mV), VSS 0.85% (5.34 mV) | top sign-off |
| Summed IR drop, lane and top | 2.5% a rail | VDD 1.29% (8.13 mV), VSS 1.33% (8.41 mV) | VDD 1.24% (7.80 mV), VSS 1.26% (7.93 mV) | lane and top sign-off, added |
| Power at SS, workload | none set | lane 39.8 mW, top 326.3 mW | lane 41.6 mW, top 340.9 mW | sign-off power group |
| Lane die | 75.006 by 223.02 um | 16,727.8 um2 | 16,727.8 um2, outline and 424 pins equal | lane sign-off, `scripts/compare_outlines.py` |
| Top die | 706.32 by 260.28 um | 183,840 um2 | 183,840 um2, outline, 1,761 pins and 8 lanes equal | top sign-off goals, `scripts/compare_outlines.py` |
| Lane utilization (placed) | 52% base, 57% final | 53.08% | 57.36% | `scripts/check_floorplan.py` |
| DRC | 0 | 0 at both levels | 0 at both levels | sign-off drc group |
| Insertion delay, core_clk pin to any flop | at most 595 ps | 435.1 to 545.0 ps (top 484.0 to 545.0) | 450.3 to 549.1 ps (top 474.5 to 537.2) | `scripts/clock_insertion.py` |
| Flat setup / hold, func | 0 ps / 0 ps | +12.6 ps at SS / +8.6 ps at FF | +9.4 ps at SS / +9.5 ps at FF | `scripts/flat_timing.py` |
| Flat setup / hold, shift | 0 ps / 0 ps | +859.8 ps at SS / +8.6 ps at FF | +859.5 ps at SS / +9.5 ps at FF | `scripts/flat_timing.py` |
| Register clock pins without a clock, flat | 0 | 0 of 50,083 in each mode | 0 of 52,371 in each mode | `scripts/flat_timing.py` |
| Hand-off timing summaries, worst of every corner, func | 0 ps setup and hold | lane +14.2 / +10.3 ps, top +12.6 / +8.6 ps (setup at SS / hold at FF) | lane +9.4 / +10.0 ps, top +20.4 / +9.5 ps | `make handoff` |
| Hand-off timing summaries, worst of every corner, shift | 0 ps setup and hold | lane +4,208.9 / +10.3 ps, top +859.8 / +8.6 ps | lane +3,863.3 / +10.0 ps, top +859.5 / +9.5 ps | `make handoff` |
| Top floorplan check | pass | **fails**: 0 of 16 scan chains traced | **fails**: 0 of 16 scan chains traced | `scripts/check_floorplan.py --level top` |
| SLVT share | at most 32% | lane 9.86%, top 4.28%, whole 9.53% | lane 12.94%, top 4.53%, whole 12.46% | `scripts/slvt_share.py` |
| Idle power ratio | at most 15% | 6.61% | 7.17% | `scripts/idle_power.py` |

The lane is about twice its planned size at every FFE tap count, so its
outline was derived from the real netlist (specification, section 6). The
function was neither padded nor cut to approach the estimate. The per-lane
figures of each revision (insertion, IR drop inside each lane's area,
boundary slack with the hand-off's lane Liberty, power), from the build
of run scan-enable-tree, are in
`doc/lane_figures.rst` (base) and `doc/lane_figures_final.rst` (final),
generated by `make lane-figures`, and the top's pin order, edge by edge with layer and
position, is in `doc/pin_order.rst`, generated by `make pin-order`
(`scripts/pin_order.py`). In short: the ADC data, ADC valid and CDR code
pins of each lane stand on M3 along the south edge below that lane, its
decision pins on M3 along the north edge above it, `core_clk` on M3 at the
middle of the north edge, and the AXI, reset, `axi_phase` and scan pins on
M4 at the top of the west edge; the east edge has no pins.

## Status

Closed at the present commit:
- Specification, interface description and plan review tables of both
  revisions (sections 1 to 9), the reference model and its vectors, the
  full RTL of both levels and both revisions, and the lane and top
  testbenches of both revisions. On the present RTL every bench run
  passes at both levels and revisions, coverage and mutants pass at both
  levels and revisions, and the gate-level runs pass on the routed
  netlists: the bench, coverage, mutants and gatesim groups of the four
  sign-off runs below.
- The core reset: the synchronized core reset reaches the logic behind
  the AXI port 16 cycles after `core_ready` falls, so every transfer
  accepted before it fell is answered (specification, section 2.2). The
  top bench's `reset_sweep` (in `hazards`) offers a write, an ID read,
  an unlisted read and two kinds of capture read at each core edge from
  P-16 to P+6 of a core reset, on both AXI parities, and passes.
- Sign-off of both levels of both revisions on one build (run
  scan-enable-tree): SIGNOFF PASS at lane-base and lane-final (commit
  cb36e70, 28 groups each, `-j 5` side by side, 2,182 s for the final
  lane) and at top-base and top-final (commit b097f35, 29 groups each,
  `-j 6` side by side, 8,370 s and 8,569 s). No DRC at either level.
- Own checks on the same build, `make -k checks` of each revision
  (`CHECK_THREADS=2`): four-state reset, reset structure, scan shift
  through the lanes' 8 chains and the tops' 16, SLVT share, flat timing
  in both modes with every register clocked, insertion and idle power
  all pass, figures in the table above. The flat sessions annotate every
  driver with a load; the 1,534 (base) and 1,524 (final) drivers without
  parasitics have no load (clock-tree dummy loads, unread SRAM outputs
  and the like).
- The final revision's outline and pins equal the base one's (lane: die,
  core, 424 pins, 2 macros; top: die, core, 1,761 pins, 8 macros), and
  the lane floorplan check passes at both revisions.
- Hand-off views of both levels and both revisions (`make handoff`, run
  handoff-extraction, commit b18cb98) from this build's routed
  databases: GDS, LEF, netlist, the SPEF of each corner (extracted in a
  session of its own with the kit's rules file), the Liberty of each
  corner written from that corner's SPEF (the lane's with the margins
  for the derates that its arcs leave out), the SDC of each mode and a
  timing summary of each mode and corner. Every summary meets setup and
  hold with every register clocked, and each worst slack in func mode
  equals sign-off's (table above). The step fails on a missing or empty
  view, on a register clock pin without a clock, and on a setup or hold
  miss in a summary.
- The top's pin order regenerated from this build (`make pin-order`)
  equals `doc/pin_order.rst` at the base revision and, but for the
  generated header's source path, at the final one. The per-lane figures
  of both revisions come from this build and, for boundary slack, from
  the hand-off's lane Liberty (`make lane-figures` at commit b18cb98's
  hand-off; `doc/lane_figures.rst`, `doc/lane_figures_final.rst`).

Open:
- The project's floorplan check of the placed top
  (`scripts/check_floorplan.py --level top`, the `top-check` target)
  fails at both revisions of this build: its scan trace follows only
  buffers and inverters, and stops at the AND gate that placement puts
  ahead of each `scan_out` port buffer (0 of 16 chains traced, each
  after 201 or 202 top flops). The chains themselves are checked by the
  scan shift check above (16 of 16 pass). The target, which `make
  top-flow` runs, is not part of `make checks`, `make signoff` or CI.
  Listed as `checks:floorplan-top` in `signoff/pending`.
- The base top's clock slew at TT is 59.7 ps in this build (at most
  60 ps), at `reset_delay[4]`.
- The flow's own extraction (`flow/backend.tcl`, `flow/views.tcl`) takes
  wire resistance from the database, where the platform's correlated
  per-layer values stand; on the lane nets compared in run
  handoff-extraction they are 10 to 20% above the kit's extraction
  rules, which sign-off and the hand-off use. The flow's timing reports,
  its ECO rounds, the lane views that the top's flow is built on and the
  idle power check read that extraction. Timed on it, one corner a
  session, the base build's worst func setup at SS reads -2.0 ps in the
  lane and -7.7 ps in the top, 16.2 ps and 20.3 ps below sign-off's. No
  hand-off view is written from it. The hand-off's lane Liberty is
  written by a branch of `flow/handoff.tcl` that repeats the model and
  margin steps of `flow/views.tcl`. Moving the flow onto the kit's rules
  and sharing those steps would change `flow/backend.tcl` and
  `flow/views.tcl`, which would rebuild both levels from the clock tree
  and call for new sign-off runs. Neither has been done.
- An ECO round starts only on a setup, hold or slew miss that it reads
  with `scan_en` held at 0, so a `scan_en` slew miss alone would not
  start one; in run scan-enable-tree both tops' rounds ran for setup
  and hold misses.
- The lane's own `scan_en` tree, from the tree stage's repair, is 18
  buffers deep (about 1.6 ns at SS to lane 7's deepest clock gate); it
  is within the lane's budget, and flat shift timing passes with it.
- The lane's shift SDC starts `scan_en` at its pin 4 ns into the scan
  period, as the top's SDC does at the top's pin; the path along the
  strip between them is timed only by the flat check.
- Hold recovery leaves the lane's scan and reset inputs alone, since
  their shift-mode hold and their recovery and removal are not timed in
  the ECO's session; the final lane's `scan_in[7]` reached its register
  through nine hold buffers (about 330 ps at SS) when last measured, in
  run hold-recovery.
- The flow's ECO rounds at the top load both corners in one session,
  where the AXI clock's generated latency mixes them: after the final
  top's ECO the flow read setup -62.0 ps and hold -37.1 ps on AXI paths
  and 11 slew misses (up to 274.5 ps) that sign-off, one corner a
  session, does not show; the crossing check of one corner a session
  reads +107.1 ps and +36.7 ps on the crossings. Hand-off summaries, one
  corner a session, pass.
- A top ECO round's slew repair reads extracted wires on unchanged nets
  only, and the nets that it buffers have no wire load until the round's
  route (`flow/top/eco_repair.tcl`); it repairs to a 20% margin for that
  reason, and a net can still leave the round over the limit.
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
  the lanes as RTL.

## ECO scripts outside the build

`flow/top/eco_patch.tcl`, with the `flow/top/scan_out_order.tcl` that it
sources, is the edit hook of run top-route-closure's patch round:
`flow/eco.tcl` run by hand on a routed top with `ECO_MODE=shift` and
`ECO_HOOK=flow/top/eco_patch.tcl`, at commit 5318e35. It put each
`scan_out` AND gate ahead of its port buffer and gave the slow clock
leaves stronger buffers. The present layout needs neither: placement
puts the gate ahead of the buffer (commit 0d9bd65), and every top ECO
round upsizes the slow clock leaves itself (`flow/top/clock_leaves.tcl`).
No make target and no CI step runs them.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

`.ci/run` checks the tools and calls it; on a fresh clone with an empty
HOME it passed 15 of 15 at commit 0206b63 (30 minutes with `THREADS=4`,
on this machine's 15 cores, nothing else running). The later commits
change only the README. It
runs the model's self-test, the vector rebuild, the error flag's
equivalence proof, the word counter's and view margins' tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the final revision's
bench at both levels, the lane flow through placement with early views, `signoff run --early` on the
placed lane and on the top's synthesized netlist, and the lane floorplan check
with its rejection test.

The full build and sign-off is

```
make signoff
```

which takes several hours; stages are rebuilt only when the content of
their sources changes. `make signoff revision=final` builds the final
revision beside the base one in the same build folder and compares the two
revisions' routed outlines and pins; `make handoff revision=base|final`
writes the hand-off views from the routed databases, and fails on a
missing or empty view and on a timing summary with a setup or hold miss
or a register clock pin without a clock.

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
