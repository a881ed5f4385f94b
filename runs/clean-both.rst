..
   ============================================================================
   clean-both.rst
   Both revisions built by make signoff in one build folder
   ============================================================================

============================================
Run clean-both: both revisions from sources
============================================

`make signoff` (base, 8 flow threads, `signoff -j 8`) and `make signoff
revision=final THREADS=6 SIGNOFF_THREADS=6` were started side by side on a
fresh clone of commit b276562 with an empty build folder, on 15 cores. An
earlier start of the same pair was lost with its machine at the base top's
placement. The run stopped twice on tool errors, each fixed in the flow
and the run resumed in the same folder, and the final lane misses sign-off
by one tie net and 3.2 ps of setup. What follows is what ran, in order.

ECO round of the lanes
----------------------

The base lane's stages up to the route gave the same figures as run
clean-base (global route -109.7 ps before repair and -13.8 ps after,
routed -16.9 / -45.0 ps, no router marker), and the run on the lost
machine had taken the same routed database through its ECO round to
-9.2 ps. Here the round stopped at its first setup move:

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_equalizer.u_tail_cancel.z_data\[221\]$_DFF_P_/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_sram.read_from_hi$_DFFE_PP_/QN'
           and net '_06382_' at grid (56715, 162165): found route to 1 pins, expected 2

This is the error that stopped every incremental setup repair on the base
top of run clean-base, which the top had avoided since by repairing setup
with sizing and threshold swaps on the extracted parasitics and routing
again in full. The lane now takes the same path (commit 3264929, which
changes only `flow/eco.tcl`). The base run was started again at that
commit in the same build folder, where make kept every lane stage up to
the route, whose inputs were unchanged, and the final run, still routing
its lane, read the new script when it reached the round.

=====================  ===========================  ===========================
ECO round              incremental session          sizing on the extraction
                       (lost machine, b276562)      (commit 3264929)
=====================  ===========================  ===========================
base lane, before      -16.9 ps                     -16.9 ps
base lane, repaired    not read                     +5.4 ps (15 cells resized,
                                                    21 hold buffers)
base lane, routed      -9.2 ps                      -6.2 ps, hold +8.4 ps at FF
final lane, before     not reached                  -7.7 ps, 14 slew misses
final lane, repaired   not reached                  +5.3 ps (15 buffers for
                                                    slew, 17 resized, 108 hold
                                                    buffers)
final lane, routed     not reached                  -3.6 ps, hold +7.6 ps at FF,
                                                    1 slew miss
=====================  ===========================  ===========================

The full route after the edits took 11.6 ps from the base lane's repaired
setup and 8.9 ps from the final lane's. From commit a78ffce on, the round
sizes setup to a margin of 15 ps instead of 5 whenever it runs.

Tree stage of the base top
--------------------------

The base top was built on the new lane views and stopped in its tree
stage's hold repair:

::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input4634/Y'.

The port buffer `input4634` drives a lane's ADC valid gate, which the
placement holds as dont-touch so that setup repair cannot swap its pins
and take its run apart. Hold repair needed delay on that net and found no
load it was allowed to buffer. The ECO round already frees these gates
for that reason. Every hold repair of the flow now goes through
`repair_hold`, which frees the held cells while it runs and holds them
again (commit 8d3cc4c). The lane holds no dont-touch cell (0 on its routed
database), so the lane's steps are unchanged by it. Since the commit
changes the tree and route scripts that the lane stages also read, the
lane outputs were given new dates in their old order before make was
started again, and make kept them.

Base top
--------

The base top was then built on the base lane's views with commit 8d3cc4c.
Its route stage passed its own global-route gate unattended and routed
with no marker; the figures are the flow's, with both corners loaded.

=====================  ==================================
Top stage              Figure
=====================  ==================================
tree, before repair    setup -154.2 ps, register clocks
                       476.2 to 621.7 ps at SS
tree, after repair     setup -0.6 ps; 42 of 80 port and
                       late registers moved to other
                       leaves, port registers within
                       6.8 ps of the mean (509.3 ps)
shift-mode hold at FF  -21.2 ps before its repair,
                       +14.0 ps after
global route           -72.7 ps before repair, -10.0 ps
                       after, no congestion marker
routed                 -41.0 / -139.5 ps, register clocks
                       485.3 to 544.5 ps at SS, 0 markers
crossings after route  hold at FF 164.1 ps core to AXI,
                       70.4 ps AXI to core
ECO round 1            sizing took setup to +5.5 ps on
                       the extraction (29 threshold swaps);
                       after the full re-route +0.7 ps,
                       hold -13.0 ps at FF at the AXI
                       slave's response register, 0 markers
ECO round 2            2 hold buffers (-13.0 to +0.1 ps at
                       that register, RSZ-0064 short of
                       the margin), in its full re-route
=====================  ==================================

The register clocks spread over 59.1 ps after the route, against 91.7 ps
(495.3 to 593.9 ps) on run clean-base, and the latest top register came 49.4 ps
earlier. The hold figure at FF is read with both corners loaded, where
the AXI clock's generated latency mixes them (run clean-base); the
crossing checks at each corner alone follow the round. The second round
was in its full detailed route, and GDS, the sign-off runs and the own
checks had not run, when this record was written.

Sign-off of the lanes
---------------------

Both lanes were signed off by hand as soon as their GDS stood, each with
`signoff run signoff/lane.toml -D revision=REV -j 4` into its own folder
under build/signoff, beside the top's flow.

::

   SIGNOFF PASS lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=50450 cell_area_um2=7542.4 power_mw=39.792 setup_slack_ns=0.003186 hold_slack_ns=0.009629

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003162 ns (at least 0), in_data[8]$_DFF_P_/QN to
              u_equalizer.u_ffe.product[0][320]$_DFF_P_/D; 1 of 12740 endpoints miss
   FAIL  electrical
         fail slew/func/SS: 1 pins over; worst u_equalizer.u_error_slicer.bound_lower[9]$_DFF_P_/D
              0.731 ns (at most 0.32)
   SIGNOFF FAIL lane-final (not signed off): 27 passed; failed: slack, electrical

The final lane passes its rtl check now (7 of 7 items), which failed with
700 registers different before the naming change of commit 4fcc2b1, and
gatesim, drc and ir. The slow pin's D input is `scan_unstitched_7`, the
old net of the port `scan_out[7]`, which the scan stitching renames and
leaves on its TIELO cell with its other constant loads, 81 of them (SRAM
write data bits among them). Bit 9 of the error slicer's lower bound
register takes a constant 0 in the final netlist, which made it the 81st.
repair_design does not buffer a tie net. The base lane's net of the same
kind has 80 loads and stayed within its limits. From commit a78ffce on, the
lane gives each tie load its own tie cell after stitching, as the top does
(81 TIELO cells on the final lane's placement). The step now stands once
in `flow/place.tcl` for both levels, after the top's scan output gates.
The base top placed with it there (commit 3430ff4, scratch folder, four
threads) gave the same summary as its placement in this run (setup
+17.8 ps, hold +8.4 ps, 3,241.0 um2, 39,247 instances, 8 TIELO cells).

=====================  ===============  ===============
Lane sign-off          base             final
=====================  ===============  ===============
Verdict                PASS             FAIL
Setup at SS            +3.2 ps          -3.2 ps
Hold at FF             +9.6 ps          +8.1 ps
Port register skew     37.9 ps          27.0 ps
Clock slew at TT       44.1 ps          52.3 ps
Static IR drop         0.46% (2.87 mV)  0.38% (2.40 mV)
Power                  39.79 mW         41.34 mW
Cells (synthesis)      50,450           56,027
Cell area              7,542.4 um2      8,255.8 um2
=====================  ===============  ===============

Hand-off views of the base lane
-------------------------------

The base lane's hand-off views were written from its routed database by the
targets of `make handoff` (GDS, abstract, netlist, Liberty of each corner
from the views the top is built on, SPEF, SDC of each mode, and a timing
summary of each mode and corner). The summaries, each an OpenROAD session
with the flow's extraction:

===========  ==============  ==============
Mode/corner  Setup WNS (ps)  Hold WNS (ps)
===========  ==============  ==============
func/SS      -6.2 (4 ends)   +29.1
func/TT      +198.9          +19.3
func/FF      +229.9          +8.4
shift/SS     +5,619.3        +29.1
shift/TT     +5,721.6        +19.3
shift/FF     +5,773.1        +8.4
===========  ==============  ==============

The setup figure at SS is the flow's own, 9.4 ps below sign-off's +3.2 ps
on the same database, since sign-off extracts the layout again with its
own rules. The top's views were not written, since the top was not
finished.

Lanes with the tie cells of commit a78ffce
------------------------------------------

Both lanes were started again from an empty folder at commit a78ffce
(base at 8 threads, final at 6), so that the tie cells and the ECO margin
are built in. The base lane stopped at its own global-route gate:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR FLW-0071] setup at global route is -24.6 ps

=====================  ======================  ======================
Base lane route stage  b276562                 a78ffce
=====================  ======================  ======================
placement              -0.1 ps                 -0.1 ps
tree                   -14.9 ps                -14.9 ps
global route, before   -109.7 ps               -144.9 ps
global route, after    -13.8 ps                -24.6 ps
=====================  ======================  ======================

The worst paths after the repair run from the ADC port registers
`in_data` to the FFE products (-24.6 ps at `product[0][334]`, nine of the
ten worst) and through the status word counter (-19.4 ps). On the worst
one the launching `in_data[1]` is clocked at 312.9 ps, on a leaf at the
lane's mean arrival as its port register budget wants, and the capturing
product register at 265.5 ps, on an early leaf: 47 ps of the cycle go to
skew. A hold buffer inserted by the same repair (`hold10640`, BUFx2 at
RVT, 42.4 ps) sits on the shared fanout of `in_data[1]` ahead of the
product logic. The same class is the final lane's one sign-off setup miss
above (`in_data[8]` to `product[0][320]`). Placement and tree read the same
figures as at b276562, and the global route with the 81 new tie nets lost
35 ps before its repair and 11 ps after it, which points at a class with
no margin rather than at the tie cells. Its fix is in the tree (the product
registers' leaves against the port registers' ones) and in keeping hold
buffers off the shared fanout, and has not been made.

The final lane at a78ffce passed its gate and routed at -19.2 ps (25 slew
or load misses, hold -0.3 ps at FF). Its ECO round, sizing to the new
15 ps margin, reached +15.0 ps on the extraction (84 cells resized, 12
buffers for slew, 181 hold buffers) and -1.6 ps after its full re-route
(hold +5.6 ps at FF, no slew or load miss, no marker; 3,644 s). Its views
were written and it was signed off by hand (`-j 4`, folder
build/signoff/hand-lane-final-a78) in the next session:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000639 ns (at least 0), in_data[5]$_DFF_P_/QN to
              u_equalizer.u_ffe.product[1][321]$_DFF_P_/D; 1 of 12740 endpoints miss
   SIGNOFF FAIL lane-final (not signed off): 28 passed; failed: slack

The tie cells closed the electrical group (no pin over its slew limit). The
one miss, 0.6 ps, is the same class again, and the flow's report of the
ECO round shows why: the path leaves `in_data[5]` through four hold buffers
in series (`hold10972`, `hold9972`, `hold8355`, `hold9973`, BUFx2 at RVT,
128.3 ps at SS) before the buffer that feeds its nine product-logic loads.
Other figures: hold +8.2 ps at FF, port register skew 26.0 ps, clock slew
56.0 ps at TT, static IR drop 0.38% (2.39 mV), 41.36 mW, 8,272.1 um2. The
cause and its fix are in run record hold-margin.

Stage times
-----------

=============  ==========  ==========
Lane stage     Base        Final
=============  ==========  ==========
synthesis      182 s       205 s
floorplan      21 s        21 s
power grid     52 s        55 s
placement      447 s       584 s
clock tree     612 s       689 s
route          3,899 s     4,474 s
ECO round      3,057 s     3,482 s
=============  ==========  ==========

The route took about twice as long as in run clean-base, with both lanes
routing at once on 14 of the 15 cores.

.. image:: clean-both-lane-base.png
   :width: 250
