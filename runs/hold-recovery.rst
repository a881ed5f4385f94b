..
   ============================================================================
   hold-recovery.rst
   Run record: tops on margined lane views, and hold recovery on lane inputs
   ============================================================================

=============
hold-recovery
=============

Purpose
-------

The final revision's flat setup miss (run rebuild-6547f55: -23.8 ps at SS
from the engine's `arm[6]` into lane 6's `capture_arm` register) was
attacked twice in this run:

1. Lane timing views with the SDC's derates added back as margins on the
   input constraints (commit 16944a6). A build of the final revision at
   commit 8ca1899, whose stage inputs are those of 16944a6, built its top
   on these views (attempt 1).
2. Hold recovery on the routed lane (commit 972aea3,
   `flow/lane/hold_recovery.tcl`): the lane's ECO takes out hold buffers on
   data and control input paths that extraction shows to be beyond their
   need (attempt 2). Both revisions were built by `make signoff` from an
   empty folder at commit 972aea3 (flow at 8 threads for base and 6 for
   final, sign-off at `-j 8`).

Attempt 1: tops on margined views
---------------------------------

The final revision's make at commit 8ca1899 ran to its top's ECO and its
lane's sign-off (SIGNOFF PASS lane-final, 28 groups), and was stopped in
the top's sign-off to free the machine for attempt 2. Flat timing of its
routed databases (`scripts/flat_timing.py` with the flow's databases and
SPEF, func mode, by hand):

::

   FAIL  ss           -18.6        -67.3       23.5          0.0
   -18.6 ps  u_lane0/cdr_code[1] register  ->  cdr_code[1]
   -13.9 ps  scan_in[13]                   ->  u_lane6/dec_data[20] register
    -8.4 ps  u_lane7/cdr_code[1] register  ->  cdr_code[50]

The `capture_arm` paths no longer miss: with the margins in the view, the
top's ECO mended them on the top's side. The worst path is now a lane's
CDR code output to the die's port, which the top's own timing through the
view reads the same (-19.1 ps at SS, the top's ECO summary, one corner
loaded); it is not a view error. Its top part takes 221 ps where the
lane's port budget allows 105 ps for the strip buffer, the run and the
band (Sentosa-DFE floorplan, port budgets: 25 + 55 + 25 ps). The run from
the lane's north edge to the die's south edge is 230 um long and its
global-route guides lie on M1 to M3 only (net `cdr_code1_segment1`: M1,
M2 and M3), where the budget counts an M7 run: the three segments read
54.7, 74.2 and 55.8 ps at SS. Nothing in the flow holds these nets to M7.

What the clock estimate does to hold on lane inputs
---------------------------------------------------

On the final lane of the 8ca1899 build, `cap_arm` reaches its register
through eleven hold buffers and the port's input buffer. After the route,
extracted, the path's hold slack at FF is 89.7 ps and its setup arrival
at SS is 390 ps past the port. The tree stage, which put the buffers in,
timed the clock on estimated wires:

==========================  ============================  ===========================
Register clock arrival, FF  Tree stage (estimated wires)  Routed lane (extracted)
==========================  ============================  ===========================
Mean over 6,140 registers   221.1 ps                      195.7 ps
Spread                      103.3 ps                      66.2 ps
`capture_arm`               291.6 ps                      223.1 ps
==========================  ============================  ===========================

The input ports are timed from the registers' mean arrival (port budgets
with a `-min` of 0), so a register at the late end of the tree took hold
buffers for an estimated skew that the routed tree does not have.

Attempt 2: hold recovery on the routed lane
-------------------------------------------

`flow/lane/hold_recovery.tcl`, sourced by the lane's ECO round on the
extracted wires with both corners loaded, walks from each data and control
input (`adc_*`, `cfg_*`, `cap_*`, `stat_sel*`) through buffers, and takes
out a hold buffer where the worst hold slack through its output, less its
own delay on that path, keeps 20 ps at SS and at FF (the tree and route
stages' 14 ps target and 6 ps for the full route after the round). The
port's own net is kept. Scan and reset inputs keep their buffers. On the
8ca1899 final lane, as a trial in its own session: 101 of 918 buffers out,
`cap_arm`'s path 165 ps shorter at SS (arrival 655.4 against 820.2 ps) with
24.3 ps of hold at FF.

In the 972aea3 build:

=====  ==================  ===========================  ========================
Lane   Buffers taken out   Most on                      Lane ECO (flow's report)
=====  ==================  ===========================  ========================
base   33 of 900           cfg_thresh 10, cfg_tap_h 7   setup -2.0, hold +8.8 FF
final  101 of 918          cap_rd_word 25, cap_rd_seg   setup +0.9, hold +8.3 FF
                           17, cfg_cdr_kp 12
=====  ==================  ===========================  ========================

The final lane's view margin on `cap_arm` fell from 32.2 to 24.3 ps at SS
with the shorter path. View margins (mean / max, setup, ps): base SS
19.3 / 26.8, final SS 21.4 / 29.1.

Lane sign-off
-------------

`make signoff` at commit 972aea3, `--record`:

::

   SIGNOFF PASS lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lane-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
Figure                 lane-base       lane-final
=====================  ==============  ==============
setup slack            +14.2 ps        +9.4 ps
hold slack             +10.3 ps        +10.0 ps
cell area              7,671.65 um2    8,217.93 um2
power                  39.78 mW        41.57 mW
=====================  ==============  ==============

Against run lane-clock-model the lanes gain 2.2 and 1.6 ps of setup, and
lose 2.4 and 7.4 um2 of cell area.

Tops
----

Both tops were built on the margined views of their lanes. Flow stage
times (s), as the makes printed them:

==========================  ==========  ==========
Stage                       base        final
==========================  ==========  ==========
lane route                  1,612       2,129
lane ECO                    1,228       1,414
top tree (five sessions)    886         892
top route                   1,389       1,396
top ECO first round         1,216       1,182
top ECO second round        see below   1,105
==========================  ==========  ==========

The base make was stopped by mistake during its lane's route and started
again from that stage, so it has no total time. The base top's second ECO
round stopped with ODB-0372: the round freed every held cell, and setup
repair's pin swap on lane 7's ADC valid gate tried to take a pin off the
gate's held run net. Commit 893ef3e holds those cells through setup repair
and frees them for hold repair alone, as the tree and route stages do. Its
stage inputs differ from 972aea3's in `flow/eco.tcl` only, and the lanes
hold no cell, so their ECO is the same under either commit. The base
top's two ECO rounds were then run again with 893ef3e's `flow/eco.tcl` on
the same route database, by hand with the make's commands, as were its
stream-out, crossings check and bump comparison (equal to
`signoff/top_bumps.toml`); the first round changed the same 116 cells as
before. The final top's rounds ran under 972aea3 and did not meet the
error. Commit 0946a65 then made the ECO round call the flow's own
`repair_hold` for its hold repair instead of a copy of its cell freeing;
the final lane's ECO run again with that script on the same route
database, in a folder of its own, gave the build's summary line for line
(setup +0.9 ps, hold +8.3 ps at FF, 101 buffers out, 102 cells changed).

Flow's own reports (both corners in one session; the AXI crossings read
worse there than in sign-off, see the README):

=====================================  ===============  ===============
Report                                 base             final
=====================================  ===============  ===============
global route, after repair (setup)     -11.9 ps         -0.7 ps
ECO, after both rounds (setup)         -75.5 ps         -4.8 ps
ECO, worst core paths                  scan_in[14] to   cdr_code[12]
                                       lane 7, -75.5;   from lane 1,
                                       cdr_code[33]     -1.5
                                       from lane 4,
                                       -32.6
=====================================  ===============  ===============

Sign-off of the tops
--------------------

::

   SIGNOFF PASS top-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=340.85 ... setup_slack_ns=0.004402 hold_slack_ns=0.009318 ...

   top-base (893ef3e's ECO rounds, `signoff run --record`, -j 6):
   SIGNOFF FAIL top-base (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=326.57 ... setup_slack_ns=-0.026639 hold_slack_ns=0.009757 ...
   FAIL  slack        28 of 30 items passed
        fail setup/func/SS: -0.015055 ns (at least 0), scan_in[14] to u_lane7/scan_in[0]
        fail output_setup/func/SS: -0.026639 ns (at least 0), u_lane4/cdr_code[5] to cdr_code[33]
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_lane7/scan_in[0] 0.2683 ns (at most 0.25)
        fail slew/shift/SS: 1 pins over; worst u_lane7/scan_in[0] 0.2683 ns (at most 0.25)

The top-final's worst setup is `output_setup/func/SS`, +4.4 ps from lane
1's `cdr_code[5]` to `cdr_code[12]`; register setup is +19.7 ps.

Flat timing of the final revision
---------------------------------

`make signoff`'s checks, `scripts/flat_timing.py` on the sign-off
netlists and parasitics:

::

   FAIL  ss           -14.3        -14.3       23.0          0.0
   -14.3 ps  u_lane1/cdr_code[5] register  ->  cdr_code[12]

The final make's other checks on this build pass: flat setup and hold
in shift mode (hold +29.1 ps at SS, +9.3 ps at FF), flat hold in func
mode (+23.0 ps at SS, +3.0 ps at FF, against +8.0 ps in run
rebuild-6547f55), four-state reset, reset structure, scan shift through
the lane's 8 and the top's 16 chains, SLVT share (lane 12.94%, top 4.67%,
whole 12.48%), insertion 450.7 to 567.6 ps (top 481.9 to 567.6), idle
power 7.16%, and the outline and pin comparison against the base build
(lane: 424 pins, 2 macros; top: 1,761 pins, 8 macros). The make took
15,066 s from an empty folder and failed at its checks step on flat
setup alone.

One endpoint misses. The paths that failed in run rebuild-6547f55 (the
engine's `arm` into `capture_arm`, `scan_in` into lanes 6 and 7) pass.
The miss is the CDR code run of attempt 1's finding, and the top's
sign-off reads the same path 18.7 ps better through the lane's view: the
view's clock-to-output arcs carry no margin (README, known weaknesses).

Flat timing of the base top of this build, run by hand on its sign-off
netlists and parasitics (`scripts/flat_timing.py --revision base --mode
func`; only SS was read before this record):

::

   FAIL  ss           -80.7        -99.0       32.0          0.0
   -80.7 ps  scan_in[14]                      ->  u_lane7/tap_h1[0] register
   -12.6 ps  u_lane4/u_cdr_filter.cdr_code[5] ->  cdr_code[33]
    -5.6 ps  scan_in[15]                      ->  u_lane7/u_equalizer.z_delay[1][88] register

Sign-off reads the first path at -15.1 ps through the view. Its lane pin
sees 268.3 ps of slew (the electrical failure), and flat timing carries
that slew into the lane's first cells; whether the view's arc is read
beyond its slew table there was not examined.

What stays open, and why
------------------------

- Final revision, flat setup -14.3 ps (was -23.8 ps): the CDR code runs
  lie on M1 to M3 where the port budget counts M7; two attempts recorded
  (view margins, hold recovery), each of which removed the paths it aimed
  at.
- Base revision at this commit: top-base fails sign-off setup by 15.1 ps
  (`scan_in[14]` into lane 7, which runs about 650 um from the west
  edge's scan pins across the die) and output setup by 26.6 ps (the CDR
  code run of lane 4), and the slew at lane 7's `scan_in[0]`. Release 1.0
  (commit 6547f55) is unchanged: its base top passed sign-off and flat
  timing (+12.0 ps), with views that lacked the lane's derates.
- Scan inputs of the lane keep their hold buffers (9 on `scan_in[7]`,
  about 330 ps at SS); their shift-mode hold would need its own session.

Layout of the final top of this build:

.. image:: hold-recovery-top-final.png
   :width: 600
