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

![Routed base top with its eight lanes (run lane-clock-model)](runs/lane-clock-model-top-base.png)

Both levels of both revisions are signed off from one `make signoff`
each (run lane-clock-model, `runs/lane-clock-model.rst`), started from an
empty build folder at commit bdc92ee and ended on later commits whose
stage inputs are the same: **SIGNOFF PASS at lane-base, top-base,
lane-final and top-final**. Both tops passed their own global-route gate
and ECO rounds unattended. The run was interrupted once by the end of a
working session while its tops were in their after-tree session; each
make was resumed and ran its tree stage again from placement (the make
now takes a stage whose sessions were cut short as not built). Release
1.0 is commit 6547f55: the release runs at every level and revision
passed on its rebuild (run rebuild-6547f55), with the open items below. The base revision's make also passed every
own check; the final revision's misses flat setup by 23.8 ps at SS on
lane boundary paths that its top's sign-off passes. The own checks on this
build and every open item are listed below, and `signoff/pending` holds a
row for each miss that is still open.

Run rebuild-6547f55 (`runs/rebuild-6547f55.rst`) built both revisions
again from an empty folder at commit 6547f55 on a machine of the same
kind and reproduced run lane-clock-model's sign-off figures exactly
(`runs/signoff.csv` unchanged), including the final revision's flat setup
miss of -23.8 ps. It also found most of that miss's cause: OpenSTA's
`write_timing_model` leaves the SDC's 5% derates out of the lane's timing
view, so the top's flow and sign-off timed paths into a lane without the
derate on the lane's own cells, wires and clock tree (up to 33.3 ps at SS
on the final lane's inputs, 32.2 ps on `cap_arm`). From commit 16944a6
the lane's views carry these margins; the tops built on them are those
of run hold-recovery (next paragraph), and the table of targets and
results below keeps commit 6547f55's build.

The latest build, run hold-recovery (`runs/hold-recovery.rst`), built
both revisions from an empty folder at commit 972aea3, with the lane's
views carrying its derates and the lane's ECO taking out hold buffers
that its inputs did not need (the base top's ECO rounds ran again with
commit 893ef3e's fix for a crash in the second round):

| Level | Base | Final |
|---|---|---|
| Lane sign-off | **PASS**, setup +14.2 ps, hold +10.3 ps | **PASS**, setup +9.4 ps, hold +10.0 ps |
| Top sign-off | **FAIL**: setup -15.1 ps (`scan_in[14]` into lane 7), output setup -26.6 ps (`cdr_code[33]`), slew 268.3 ps at lane 7's `scan_in[0]` | **PASS**, setup +4.4 ps, hold +9.3 ps, 340.85 mW |
| Flat setup at SS | -80.7 ps (`scan_in[14]` into lane 7, behind the 268.3 ps slew), -12.6 ps (`cdr_code[33]`), -5.6 ps (`scan_in[15]`), run by hand | -14.3 ps, one endpoint (`cdr_code[12]`), was -23.8 ps |
| Own checks of the make | not run (the base make stopped at its top's ECO crash) | all but flat setup pass: flat hold +3.0 ps at FF (func), shift mode, insertion 450.7 to 567.6 ps, idle power 7.16%, SLVT 12.48%, outline and pins equal to base |

The paths that missed flat in release 1.0's final revision now pass. What
misses now is at the top: the CDR code runs lie on M1 to M3 where the
port budget counts an M7 run, and lane 7's scan input runs about 650 um
from the west edge. These builds do not replace release 1.0; the table
below and the release stay those of commit 6547f55's build.

The lane RTL of the base revision was frozen at commit f171bee and has
changed once since, at commit bdc92ee (the word counter, below); the final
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
named. The sign-off rows come from run lane-clock-model: each revision
built by one `make signoff` from an empty folder (flow and RTL of commit
bdc92ee; the later commits change no stage input), which signed off its
lane and top with `--record`. The lanes had also been signed off by hand
in the same folder before their tops were built, with the same figures.
The own-check rows of the base revision come from this build, whose
`make signoff` ended with every step passed (22,012 s from its resume,
flow at 8 threads, sign-off at `-j 8`), and those of the final revision
from the same build: its make failed its checks step at flat setup, and
the checks after it were run by hand on the same databases.

| Item | Target | Base | Final | Source |
|---|---|---|---|---|
| Throughput, lane / top | 24 / 192 symbols a cycle | 24 / 192 | 24 / 192 | bench workload runs |
| Latency | at most 12 cycles | 10 | 11 | bench workload runs |
| Lane cells (FFE_TAPS 2) | about 26,000 / 28,000 | 50,869 | 55,086 | sign-off size group |
| Top cells | about 12,000 | 16,823 | 16,847 | sign-off size group |
| Lane sign-off | SIGNOFF PASS | **PASS** (28 groups) | **PASS** (28 groups) | lane sign-off |
| Top sign-off | SIGNOFF PASS | **PASS** (29 groups) | **PASS** (29 groups) | top sign-off |
| Lane setup / hold | 0 ps / 0 ps | +12.0 ps / +10.4 ps | +7.8 ps / +9.3 ps | lane sign-off |
| Top setup / hold | 0 ps / 0 ps | +24.3 ps / +9.2 ps | +15.6 ps / +8.0 ps | top sign-off |
| Lane clock slew at TT | at most 60 ps | 40.4 ps | 42.5 ps | lane sign-off |
| Top clock slew at TT | at most 60 ps | 49.4 ps | 52.9 ps | top sign-off |
| Lane port register skew | at most 45.2 ps | 31.6 ps | 25.4 ps | lane sign-off |
| Top port register skew, core_clk | at most 45.2 ps | 14.2 ps | 5.8 ps | top sign-off |
| Data slew, capacitance, fanout | the specification's limits | pass at both levels | pass at both levels | sign-off electrical group |
| Lane static IR drop | 0.75% a rail | VDD 0.47% (2.96 mV), VSS 0.41% (2.60 mV) | VDD 0.38% (2.40 mV), VSS 0.41% (2.60 mV) | lane sign-off |
| Top static IR drop | 1.75% a rail | VDD 0.82% (5.17 mV), VSS 0.81% (5.11 mV) | VDD 0.86% (5.41 mV), VSS 0.85% (5.34 mV) | top sign-off |
| Summed IR drop, lane and top | 2.5% a rail | VDD 1.29% (8.13 mV), VSS 1.22% (7.71 mV) | VDD 1.24% (7.81 mV), VSS 1.26% (7.94 mV) | lane and top sign-off, added |
| Power at SS, workload | none set | lane 39.8 mW, top 326.4 mW | lane 41.6 mW, top 341.0 mW | sign-off power group |
| Lane die | 75.006 by 223.02 um | 16,727.8 um2 | 16,727.8 um2, outline and 424 pins equal | lane sign-off, `scripts/compare_outlines.py` |
| Top die | 706.32 by 260.28 um | 183,840 um2 | 183,840 um2 | top sign-off goals |
| Lane utilization (placed) | 52% base, 57% final | 53.08% | 57.36% | `scripts/check_floorplan.py` |
| DRC | 0 | 0 at both levels | 0 at both levels | sign-off drc group |
| Insertion delay, core_clk pin to any flop | at most 595 ps | 436.8 to 518.5 ps (this build; top 450.1 to 517.3, lanes 436.8 to 518.5) | 451.5 to 550.1 ps (this build; top 487.8 to 540.8) | `scripts/clock_insertion.py` |
| Flat setup / hold, func | 0 ps / 0 ps | +12.0 ps / +9.2 ps at FF (this build; shift mode hold +9.2 ps at FF) | **-23.8 ps** (engine to lane 6's capture_arm) / +8.0 ps at FF (this build; shift mode hold +8.0 ps at FF) | `scripts/flat_timing.py` |
| SLVT share | at most 32% | lane 9.85%, top 4.89%, whole 9.57% (this build) | lane 12.92%, top 4.81%, whole 12.47% (this build) | `scripts/slvt_share.py` |
| Idle power ratio | at most 15% | 6.67% (this build) | 7.17% (this build) | `scripts/idle_power.py` |

The lane is about twice its planned size at every FFE tap count, so its
outline was derived from the real netlist (specification, section 6). The
function was neither padded nor cut to approach the estimate. The per-lane
figures of each revision (insertion, IR drop inside each lane's area,
boundary slack, power), from the build of run lane-clock-model, are in
`doc/lane_figures.rst` (base) and `doc/lane_figures_final.rst` (final),
generated by `make lane-figures`, and the top's pin order, edge by edge with layer and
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
- Sign-off of both levels of both revisions: SIGNOFF PASS at lane-base,
  top-base, lane-final and top-final (run lane-clock-model), each
  revision built by one `make signoff` from an empty folder. Both tops
  passed their own global-route gate (-11.6 ps base, -14.6 ps final,
  against -20 ps) and two ECO rounds unattended, with no router marker
  and no DRC at either level.
- Collision run: the host write's drop window is pinned at both ends.
  Two placed h1 reads at the update edges E-1 and E fail on copies of the
  RTL that step one edge early or one edge late, which the writes alone
  passed (specification, section 5.3).
- Base revision, the done state of its closure: one `make signoff` from
  an empty folder ended with every step passed, that is SIGNOFF PASS at
  lane-base and top-base, the bump feed points equal to the committed
  ones, and the own checks (four-state reset, reset structure, scan shift
  through the lane's 8 and the top's 16 chains, SLVT share, flat timing
  in both modes, insertion 436.8 to 518.5 ps, idle power 6.67%). The flat
  sessions annotate every driver with a load; the 1,539 drivers without
  parasitics have no load (clock-tree dummy loads, unread SRAM outputs
  and the like).
- Final revision's own checks on this build, apart from flat setup:
  four-state reset, reset structure, scan shift, SLVT share, flat hold in
  both modes, insertion 451.5 to 550.1 ps, idle power 7.17%, and the
  outline and pin comparison against the base build (lane: die, core, 424 pins, 2 macros;
  top: die, core, 1,761 pins, 8 macros).
- Release runs (`signoff run --release`) of both lanes at commit
  32cff37 on this build: SIGNOFF PASS at lane-base and lane-final, 29
  groups each, their record checks equal to `runs/signoff.csv`.
- The top's pin order regenerated from this build (`make pin-order`,
  both revisions) equals `doc/pin_order.rst`, and the per-lane figures
  of both revisions come from this build.
- Hand-off views of both levels and both revisions (`make handoff`) from
  the routed databases of run lane-clock-model: GDS, LEF, Liberty of each
  corner (one corner a session), netlist, SPEF, SDC of each mode and a
  timing summary of each mode and corner; excerpts in
  `runs/lane-clock-model.rst`.
- Final revision: built into the base outline (utilization 57.36%, inside
  its 55 to 59% band), with the outline and pin comparison against the
  base run in `make signoff` (its result on this build is in the bullet
  above). Per-lane figures and the top's pin order come from committed
  generators.

Open:
- At commit 972aea3 (run hold-recovery): top-base fails sign-off setup by
  15.1 ps and output setup by 26.6 ps, and a slew limit at lane 7's
  `scan_in[0]` (`signoff/pending`, top-base rows); the final revision's
  flat setup misses by 14.3 ps on `cdr_code[12]`, one endpoint, while its
  top's sign-off passes the path at +4.4 ps. Causes found: the CDR code
  runs are routed on M1 to M3 (221 ps against the budget's 105 ps for
  strip, run and band), the west edge's scan pins are about 650 um from
  lane 7, and the lane view's clock-to-output arcs carry no derate margin
  (18.7 ps between view and flat on that path). Two attempts are recorded
  for the flat miss (view margins, hold recovery).
- Release 1.0's build, for the record: final revision, flat setup at SS: -23.8 ps from the engine's `arm[6]`
  to lane 6's `capture_arm` register (through twelve hold buffers that
  the final lane put on that input), -19.3 ps from `scan_in[15]` into
  lane 7 and -9.8 ps to lane 7's `capture_arm`. The top's sign-off with
  the lane's timing view passes these paths (+15.6 ps worst); the gap
  between the view and the flat session (47 ps on lane 6's path) is
  32 ps of lane-internal derate that the lane's view left out (run
  rebuild-6547f55) and 15 ps not yet explained (`signoff/pending`,
  checks:flat). The final make failed its checks
  step there, so it did not end with every step passed.
- Release 1.0 is commit 6547f55, built by `make signoff` of each
  revision from an empty folder (run rebuild-6547f55): `signoff run
  --release` passed at lane-base, lane-final (29 groups each), top-base
  and top-final (30 groups each), their record checks equal to
  `runs/signoff.csv`. Signed off: both levels of both revisions. Open at
  the release: the final revision's flat setup miss (-23.8 ps, below and
  in `signoff/pending`) and every other item of this list. The final top's sign-off in its make was killed twice by the
  out-of-memory killer (8.2 and 10.3 GB resident, beside other runs), so
  top-final has no result on this build other than its release run. The
  base make of this build ended with every step passed (14,500 s). The
  final revision's flat setup miss is open.
- Lane views with derate margins (commit 16944a6) and hold recovery
  (commit 972aea3): both tops were built on them in run hold-recovery,
  with the results in the first bullet. Hold recovery leaves the lane's
  scan and reset inputs alone, since their shift-mode hold and their
  recovery and removal are not timed in the ECO's session; the final
  lane's `scan_in[7]` still reaches its register through nine hold
  buffers (about 330 ps at SS) with 67 ps of hold at FF.
- The flow's ECO rounds at the top load both corners in one session,
  where the AXI clock's generated latency mixes them: after the ECO the
  flow read hold -13.0 ps at FF (base) and setup -19.3 ps at SS (final)
  on AXI paths that sessions of one corner read at +162.7 ps and
  +149.9 ps, and it added 3 and 11 hold buffers on false misses. Sign-off
  and the hand-off summaries, one corner a session, pass.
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
  the lanes as RTL. The flow reads the top's long `scan_in` paths and
  lane 7's clock gate enable up to 8.2 ps below zero after the ECO where
  sign-off passes them (+15.6 ps, final top), and a lane's setup 8.9 to
  15.9 ps worse than sign-off (run lane-clock-model).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

`.ci/run` checks the tools and calls it; on a fresh clone of commit
0946a65 with an empty HOME it passed 15 of 15 in about 30 minutes on
this machine's 15 cores (the commits after it change documents only). It
runs the model's self-test, the vector rebuild, the error flag's
equivalence proof, the word counter's and view margins' tests, `signoff run --only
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
