..
   ============================================================================
   top-route-closure.rst
   Top on the clean lane, with the closure fixes by class
   ============================================================================

======================================================
Run top-route-closure: the top's misses fixed by class
======================================================

The top was built from an empty top folder on the timing views of run
lane-clean-base, from synthesis to GDS, with `make revision=base THREADS=8
top-gds`. Its RTL is that of commit 0a2e165 (the step-update engine of
commit 50e7172 plus the two changes below). Its flow was that of commit
4cda4ee up to the clock tree, of df0197c for the route stage, of 5ded492
for the ECO round and of 0d9bd65 for a patch round. Scratch tops of the
same RTL up to global route (build folder `exp`, on the lane views of run
lane-route-split) found the causes below. The lane's stages were kept with
`make -o` after the shared synthesis and route scripts changed in parts
that act only at the top; the lane's synthesis, run again with the changed
script, gave a byte-identical netlist.

Clock gates from synthesis
--------------------------

The top's synthesis inferred 23 clock gates of 5 to 84 registers. On the
strip-wide register tree each stood on a leaf, so its registers saw the
clock one gate and one subtree after the free registers (70 to 135 ps on
the fourth top of run top-route-pipeline). The tree stage cannot move a
gate more than 50 um up its branch, and most gates had no driver that near.
Their enables, led by `core_ready` (one flop to 24 gates), were the worst
setup paths at global route (-36.4 ps), and the engine accumulators behind
the one gate that did move up were clocked 130 ps early, which made the
esign_window to acc paths of sign-off (-46.3 ps). Synthesis now infers
clock gates at the lane alone. The top grew from 15,374 to 16,032 cells
(enable muxes), and its own registers are 3% of the design's flops.

Lane resets to the lane clock gates
-----------------------------------

Sign-off's timing group on the fourth top read -52.2 ps from
`lane_rst_n[7]` to lane 7's clock gate enable. The gate is clocked from the
lane trunk about 300 ps before the registers, and the slice's reset copy
reached it at the end of its fan-out across the strip. Each lane's power
control now takes a reset copy of its own (`gate_rst_n`, sampled from the
same synchronized reset on the same edge as `lane_rst_n`, so that nothing
changes at the pins). The path is gone from the report.

AXI clock gate
--------------

The AXI divider's gate stands at the west edge beside the AXI pins, on a
leaf of the register tree, and its 96 registers saw the clock 108 to 155 ps
after the free registers' mean. That made the shift-mode hold misses at the
AXI inputs (-133.1 ps on the fourth top) and the AXI registers' insertion
delay. After the tree, the gate now takes its clock from the register
tree's first net through a line of trunk buffers (four BUFx16f over about
350 um) and one delay buffer. Its registers then stood 7.2 ps from the free
mean on this top (placement estimate). This step runs at SS alone in
functional mode, since in shift mode OpenSTA passes no edge through a gate
whose SE is held at 1, and the AXI and lane registers then have no clock.

Port registers and late registers
---------------------------------

Each `scan_out` now leaves through an AND gate with `scan_en` beside its
port buffer, so that the chains' last flops drive no output in functional
mode and no longer count as port registers (u_lms_engine.acc[2][6] was
152.1 ps off the mean on the fourth top). The remaining port registers, and
every register more than 40 ps after the mean, move to a nearby ungated
leaf closer to the mean. On one scratch top the core reset synchronizer's
last stage stood 120 um from its leaf and saw the clock 138 ps late at
global route. On this top 8 of 46 such registers moved and the port
registers stood within 8.2 ps of the mean (placement estimate).

Engine capture responses
------------------------

With the changes above, the first scratch top read -46.4 ps at global route
from lane 6's `cap_rd_ack` pin to the engine's response register in the
middle of the strip: the acknowledge selected the 32-bit response word
through 23 loads after 300 um of wire. Each capture arbiter now registers
the engine's response beside its lane (264 flops), and an engine read is
answered one cycle later. The engine counts responses, so its passes are
unchanged apart from that cycle. The lane and top benches pass.

Repair after global route
-------------------------

The top repairs after global route without an incremental session (the
incremental update stopped with GRT-0229) and then routes again in full.
It used placement parasitics for that repair, which do not show the long
strip wires, and one scratch top stayed at -48.2 ps (engine `next_start`
to `arm[7]`, 110 ps of skew against it) from -114.0 ps. It now keeps the
global-route parasitics for the repair. The following table shows the
stage's gate at -20 ps on each top.

====================================  =============  ==============  =========
Top                                   GRT, before    GRT, after      Gate
====================================  =============  ==============  =========
fourth top (run top-route-pipeline)   -83.8 ps       -48.5 ps        stopped
scratch 1, commit 43ce424             -46.4 ps       -46.4 ps        stopped
scratch 2, commit 0a2e165             -114.0 ps      -48.2 ps        stopped
scratch 2, GRT parasitics kept        -114.0 ps      -10.7 ps        passes
this top, commit df0197c              -45.3 ps       +2.1 ps         passes
====================================  =============  ==============  =========

The route stage then ran to the end without a hand resume: no overflow, no
router marker, setup -32.7 ps and hold -9.1 ps at FF on the flow's
extraction.

AXI clock crossings
-------------------

With both corners loaded in one OpenROAD session, the AXI clock's
generated latency mixes them. The following table compares the worst
crossing slack on the routed top (before its ECO round) in sessions of one
corner, as sign-off reads them, and in one session of both.

=========================  =========  ==========  ===========
Check                      One        Both        Difference
=========================  =========  ==========  ===========
SS setup core to AXI       +265.5     +86.0       -179.5
SS setup AXI to core       -80.5      -110.1      -29.6
SS hold core to AXI        +98.1      +82.3       -15.8
SS hold AXI to core        -28.6      -208.1      -179.5
FF hold core to AXI        +56.6      -131.6      -188.2
FF hold AXI to core        -40.5      -56.9       -16.4
=========================  =========  ==========  ===========

Every figure reads worse with both corners, so a repair there can only
over-fix a crossing. Until this run the flow's two-corner sessions left the
crossings out of repair (and the top's earlier ECO rounds repaired hold at
FF alone), and the route stage's crossing check found the real misses of
the table. The crossings are now repaired with the rest in every
two-corner session, hold on them is repaired at SS and at FF in sessions of
one corner after the tree, and each stage's database is checked one corner
a session (flow/top/crossings.tcl), the ECO round's as a requirement of
`top-gds`. The route stage's check once deleted its database through
make's rule for failed targets, and the ECO round started from the copy
that the stage had written as `6_final.odb`. A generated clock sourced at the gate's clock pin instead of the
port was tried in a two-corner session and its path search had not ended
after 10 minutes.

Power grid
----------

The top's grid over the lanes was redrawn from the IR map of run
top-route-pipeline (see the Sentosa-DFE Floorplan, section 6, and the
specification, section 7): own M7 straps over each lane every 5.4 um a net
about its centre line, with vias onto the lane's M6 pins and up to M8, and
M8 and M9 every 5.4 um a net. On a copy of the routed top of run
top-route-pipeline, sign-off's ir group read 0.91% on VDD and 1.02% on VSS
against 3.70% and 4.15%.

ECO round and sign-off
----------------------

The ECO round, with both corners and the crossings included, changed 723
cells, rerouted 28,997 nets on their guides, took 21 minutes in all and left no
router marker. In one-corner sessions the crossings then read at least
+43.1 ps of setup and +24.5 ps of hold. The flow's two-corner report read
-19.5 ps of setup (lane 1's output into the top) and -33.2 ps of hold at
FF (lane 0's output), both against the lanes' timing views.

Sign-off on that database read setup and functional hold met at every
corner, with four misses: hold in shift mode at FF of -0.1 ps at
`s_axi_wdata[2]` (with the neighbouring AXI inputs at +0.1 to +0.6 ps),
clock slew of 63.4 ps at TT on one register clock pin (a BUFx8 leaf in
lane 3's slice, 94.5 ps at SS), the port buffer rule on the 16 `scan_out`
ports, which the scan output AND gates drove directly, and the pending row
`top:ir`, under which nothing failed. Its DRC group was stopped unfinished
to start the next run.

A patch round (`flow/eco.tcl` with `ECO_MODE=shift` and
`ECO_HOOK=flow/top/eco_patch.tcl`, from the ECO round's database) put each
scan output gate ahead of its port buffer, gave the two clock leaves over
70 ps of slew at SS a BUFx12, and repaired hold in shift mode with
`scan_en` left free, so that the AXI registers are clocked. It changed 118
cells and left no router marker, and shift-mode hold at FF read +6.1 ps in
the flow. The flow was changed to match for a clean build: the gate goes
ahead of the buffer at placement, and the shift-mode hold repair after the
tree leaves `scan_en` free.

Sign-off on the patched top (`signoff run signoff/top.toml -D
revision=base -j 6 --record`, at commit 27999cf) passed 25 groups and failed
none before it was stopped, after 40 minutes, to leave time to land this
work: lock, size, placement, structure, design, equiv, crossings,
parasitics, grid, electrical, slack, corners, power, bench, macros,
coverage, clocks, exceptions, constrained, sdc, routing, lvs, rtl, ir and
gatesim. Its drc group had checked 25 of 384 windows and its mutants group
had not ended, so the run wrote no report and gave no verdict. An earlier
run on the same database was killed by the kernel's out-of-memory killer
while several Verilator builds ran beside it. The drc group then ran alone
with 14 jobs (`--only drc`) and passed (384 of the die's 1,917 windows; 389,861 markers in 16 rules that stock blocks break too, which the check does not judge).

::

   PASS  slack        30 of 30 items passed, 405 s
   PASS  clocks       13 of 13 items passed, 743 s
   PASS  lvs          7 of 7 items passed, 924 s
   PASS  ir           2 of 2 items passed, 1005 s

The following table compares the figures with the top of run
top-route-pipeline.

==============================  ==================  ==================
Figure (sign-off)               top-route-pipeline  top-route-closure
==============================  ==================  ==================
Setup at SS                     -235.5 ps (579)     +4.0 ps
Hold, func, worst corner        passes              +7.5 ps (FF)
Hold, shift, worst corner       -63.8 ps (50)       +7.5 ps (FF)
Port register skew              113.4 ps            passes
Clock slew at TT                62.8 ps             passes
Slew                            0.636 ns            passes
Static IR drop, VDD / VSS       3.70% / 4.15%       0.82% / 0.81%
DRC                             passes              passes (run alone)
==============================  ==================  ==================

The slack figures are read from the run's own timing reports (worst of
every path group), since the run wrote no report.json.

Own checks
----------

The own checks ran on the patched top and the lane of run lane-clean-base
(the top's netlist and SPEF from the patch round, the lane's from its
sign-off run). The flat sessions find parasitics on every driver with a
load: the 1,577 drivers without any are dummy clock loads, unused SRAM
outputs and the AXI byte-offset inputs, each named in the log. Before the
script's fix (reading the top's SPEF first) 3,240 drivers were only partly
annotated.

=============================  ========================================  =======
Check                          Figure                                    Result
=============================  ========================================  =======
Flat timing, func, SS          setup -22.5 ps (TNS -101.3), hold +21.0   fail
Flat timing, func, FF          setup +124.0 ps, hold +6.1 ps             pass
Flat timing, shift, SS / FF    hold +33.4 ps / +6.1 ps                   pass
Insertion, top registers       506.8 to 599.6 ps                         fail
Insertion, lanes 0 and 1       468.6 to 589.7 ps                         pass
Insertion, lanes 2 and 3       485.3 to 606.4 ps                         fail
Insertion, lanes 4 to 7        454.0 to 576.1 ps                         pass
SLVT share, whole final        9.70% (top 4.02%)                         pass
Idle power ratio               6.56%                                     pass
Scan shift, lane chains        8 chains                                  pass
Scan shift, top chains         16 chains of up to 3,128 flops            pass
=============================  ========================================  =======

The flat setup misses run from the west lanes' `cdr_code` registers down
the channels to the top's `cdr_code` ports (-22.5 ps from lane 1, -20.5 ps
from lane 3, -12.0 ps from lane 2, -11.1 ps from lane 7). The insertion
check shows why the west lanes are worse: lanes 2 and 3 see the clock about
30 ps after lanes 4 to 7, and lanes 0 and 1 about 14 ps after, although the
lane trunk is symmetric by construction. A session on the patched top at SS
(extracted) reads the trunk's arrivals below. The buffers stand at mirror
positions, but the west half's wires are slower: 19.7 ps from the first
repeater to `lane_trunk0` against 10.8 ps over the same 85 um in the east,
and 18.5 ps against 10.3 ps from the half's node to the node of lanes 2 and
3. The west strip also carries the AXI gate's new feed along the same rows.
The routes themselves were not inspected, and no fix was tried.

=========================  ==========  ==========
Point (arrival at SS)      West half   East half
=========================  ==========  ==========
first repeater output      79.2 ps     76.7 ps
half node input            98.9 ps     87.5 ps
half node output           134.8 ps    117.8 ps
inner node input           153.3 ps    128.1 ps
lane gate clock pin        189.7 to    174.0 to
                           204.0 ps    175.0 ps
=========================  ==========  ==========
 The top's registers fell from 760.2 ps to 599.6 ps at most with
the synthesis gates gone and the AXI gate fed early.

.. image:: top-route-closure.png
   :width: 700
