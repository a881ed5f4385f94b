..
   ============================================================================
   scan-enable-tree.rst
   Run record: a planned scan_en tree along the top's strip
   ============================================================================

================
scan-enable-tree
================

Purpose
-------

Run reset-lead (commit a068d27) left flat shift-mode setup missing at SS
by 419.3 ps (base) and 949.9 ps (final), from ``scan_en`` to the SE pins
of clock gates inside lanes 6 and 7. The tree stage buffers ``scan_en``
by ``repair_design`` with its case analysis lifted, and on the top's
strip that repair strung its 82 buffers into one line: lane 7's pin was
the 46th BUFx16f from the port, 4.5 ns at SS with sign-off's parasitics.
With the 4 ns input budget and 18 more buffers inside the lane, the
enable reached the gate 10.7 ns into the 10 ns scan period.

Changes
-------

================  ===========================================================
Commit            Change
================  ===========================================================
551b5b4           a session after the tree (``flow/top/scan_enable.tcl``)
                  takes out the tree stage's ``scan_en`` buffers and lays a
                  trunk of BUFx12f repeaters along the middle of the strip,
                  one a 50 um column, each feeding a BUFx12f at the centre
                  of its column's loads north of the trunk, one for those
                  south of it, and a BUFx4f above each lane pin in the
                  column; the trunk nets are held and repair buffers the
                  branches on placement wires
fe7c3be           the top's ECO rounds lift the case analysis that holds
                  ``scan_en`` at 0 while they repair slew and load, since
                  sign-off limits slew on the ``scan_en`` nets in both modes
================  ===========================================================

The tree stage's own ``scan_en`` repair (``flow/cts.tcl``) stays, since
that script is also the lanes' tree stage and a change there would start
both lanes again; the new session replaces its result at the top.

The build
---------

The lanes are those of run reset-lead (built at a068d27); no lane stage
input changed after it. Both tops were built again from their placement
database by ``make top-gds top-layout`` at commit 551b5b4 (flow at 8
threads, the two tops side by side), from the tree stage on. Stage times
(s), base / final: tree and its sessions 2,435 / 2,456 (of which the new
session 412 / 445), route 2,408 / 2,376, two ECO rounds 3,917 / 3,935.

The new session's report (``5_cts.scan_en.txt``; placement wires, both
corners' worst, from the port buffer with no input delay):

.. code-block:: text

   base:  81 buffers of the tree stage removed, 3256 loads
          14 trunk repeaters, 23 column branches, 8 lane branches; repair: 44 buffers in 15 nets
          lane pin u_lane7/scan_en   15 buffers, 627.7 ps
          3256 loads, 16 buffers at most from the port buffer, latest load 740.3 ps
   final: 83 buffers of the tree stage removed, 3264 loads
          14 trunk repeaters, 24 column branches, 8 lane branches; repair: 41 buffers in 14 nets
          lane pin u_lane7/scan_en   15 buffers, 632.6 ps
          3264 loads, 16 buffers at most from the port buffer, latest load 760.4 ps

The flow's figures, with run reset-lead's in brackets:

=============================  ====================  ====================
Top, flow's own figures        base                  final
=============================  ====================  ====================
Shift-mode hold after tree     -21.2 ps (-21.2),     -17.7 ps (-17.7),
                               repaired to +14.0     repaired to +14.0
                               (FF), 173 buffers     (FF), 190 buffers
Global route, before repair    -77.8 ps (-78.2)      -90.1 ps (-89.9)
Global route, after repair     -11.9 ps (-9.6)       -7.3 ps (-3.1)
Congestion markers             0                     0
Routed, before ECO             -29.4 ps (-24.2),     -16.3 ps (-21.6),
                               hold -65.3 (FF)       hold -55.0 (FF)
ECO round 1                    133 cells (133)       120 cells (136)
ECO round 2, before            -9.4 ps, 39 cells     -2.7 ps, 7 cells
After ECO (two corners)        +6.4 ps, hold +7.4    +12.7 ps, hold +9.6
Router markers                 0                     0
=============================  ====================  ====================

Both pass the flow's global-route gate of -20 ps, both crossing checks
after the ECO pass (SS setup core to AXI +181.0 / +189.3 ps, AXI to core
+33.4 / +39.5 ps, base / final), and the bump feed points equal the
committed ones.

.. image:: scan-enable-tree-top-base.png

Flat timing
-----------

``scripts/flat_timing.py`` in shift mode on sign-off's netlists and
parasitics of the tops (from the sign-off runs below) and the lanes, one
corner a session:

.. code-block:: text

   mode shift, base:  ss  setup 859.8   TNS 0.0   hold 21.2
                      ff  setup 881.1   TNS 0.0   hold 7.3
   PASS  ss: every one of 50,083 register clock pins has a clock
   mode shift, final: ss  setup 859.5   TNS 0.0   hold 24.4
                      ff  setup 881.0   TNS 0.0   hold 9.7
   PASS  ss: every one of 52,371 register clock pins has a clock

In func mode both revisions pass too, with every register clocked:
setup +14.2 ps (base) and +9.4 ps (final) at SS, hold +7.3 ps and +9.7 ps
at FF (+21.2 and +24.4 ps at SS).

The worst shift-mode setup path at SS is now the reset pin's one-period
bound (a reset pin to its synchronizer's first stage, +859.8 ps base,
+859.5 ps final), and the worst path
from ``scan_en`` in the report is the one to a ``scan_out`` port
(+1,696.6 ps base, +1,633.4 ps final); every endpoint, the lane clock gates' SE pins among them,
has at least +859.5 ps. On the base top's worst ``scan_en`` path the enable leaves
the port buffer at 4,537 ps and the trunk's first repeater at 4,569 ps.

Sign-off
--------

Both tops were judged at commit 551b5b4 with ``--record`` (base ``-j
6``, final ``-j 4``), beside each other:

.. code-block:: text

   SIGNOFF FAIL top-base (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL top-final (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

   fail slew/func/SS: 48 pins over; worst u_lms_engine.arm[3]$_SDFF_PP0_/SE 0.2738 ns (at most 0.25)
   fail slew/func/FF: 61 pins over; worst u_lms_engine.arm[3]$_SDFF_PP0_/SE 0.2858 ns (at most 0.25)
   final: 54 pins over at SS, 69 at FF; worst g_lane[5].u_capture_arbiter.engine_tag[4]$_DFF_P_/SE 0.2927 ns at FF

Every pin over the limit in the base top's FF report (61) is an SE pin,
and SE pins are driven by ``scan_en`` alone. Those
nets were buffered in the new session on placement wires with a 20%
margin, and no later repair sees them: the tree stage's and the ECO
rounds' repairs read the functional SDC, which holds ``scan_en`` at 0,
and ``repair_design`` passes over a net that case analysis holds
constant. Sign-off limits slew in both modes. Commit fe7c3be lifts the
case analysis in the ECO rounds' repair (below).

The other groups pass. top-base: setup +23.7 ps (func, SS), hold +7.3 ps
(FF), output setup +67.7 ps (CDR code), clock slew 59.4 ps at TT (at most
60; run reset-lead read 53.9 ps), port register skew 22.6 ps, static IR
drop 0.92% (5.81 mV, VSS), 326.3 mW. top-final: setup +21.7 ps, hold
+9.7 ps (FF), output setup +34.9 ps (CDR code), clock slew 45.5 ps at TT,
port register skew 29.7 ps, static IR drop 0.86% (5.40 mV), 340.9 mW.
Both runs' ``--record`` figures are in ``runs/signoff.csv``. Its ``drc``
group took 6,031 s (base, ``-j 6``) and 10,242 s (final, ``-j 4``).

The ECO rounds of commit fe7c3be were started on copies of these route
databases in a build folder of their own. The final top's first attempt
was stopped by the kernel's out-of-memory killer in its detailed route,
beside both sign-off runs, the checks and a CI run, and was started
again.

ECO rounds at fe7c3be
---------------------

The base top's two rounds (flow at 8 threads, 3,835 s and 3,147 s, beside
other runs) changed 149 and 24 cells; the flow's two-corner summary after
them reads setup -7.7 ps, hold +8.6 ps at FF and 11 slew or load misses,
and the crossing check passes (SS setup core to AXI +180.8 ps, AXI to core
+38.4 ps). This database replaced the 551b5b4 one in the build, and
sign-off judged three groups of it, in a folder of its own (``signoff run
--only electrical,slack,clocks -j 8``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row top-base:electrical: remove the row
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=0.9033 setup_slack_ns=0.012571 hold_slack_ns=0.008572

   slew/func/FF 0 pins over; worst u_register_map.g_lane[1].u_lane_registers.read_data[25]$_SDFF_PN0_/SE 0.2251 ns (at most 0.25)
   slew/func/TT (clock) 59.667 ps (at most 60), reset_delay[4]$_DFF_P_/CLK

Every slew item passes, and the pending row was removed. Setup is +12.6
ps (func, SS), hold +8.6 ps (FF), output setup +67.7 ps.

The final top's rounds (3,089 s and 2,744 s, after a first attempt that
the out-of-memory killer stopped) changed 142 and 30 cells; flow summary
setup +11.7 ps, hold +9.6 ps at FF, crossings pass (SS setup core to AXI
+189.9 ps, AXI to core +38.5 ps). The same three groups (``-j 12``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row top-final:electrical: remove the row
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=0.9033 setup_slack_ns=0.020417 hold_slack_ns=0.009489

   slew/func/FF 0 pins over; worst u_register_map.cap_word[5]$_DFFE_PP_/SE 0.2023 ns (at most 0.25)
   slew/func/TT (clock) 45.163 ps (at most 60)

Setup +20.4 ps, hold +9.5 ps (FF), output setup +35.5 ps; the row was
removed.

.. image:: scan-enable-tree-eco-top-base.png

.. image:: scan-enable-tree-eco-top-final.png

Sign-off of the ECO'd tops
--------------------------

Both tops' databases after the ECO rounds of commit fe7c3be were judged
in full at commit b097f35 (``signoff run signoff/top.toml -D
revision=REV -j 6 --record``, the two side by side, 8,370 s and 8,569 s,
``drc`` the longest group at 8,354 s and 8,552 s):

.. code-block:: text

   SIGNOFF PASS top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS top-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   base  setup/func/SS   +0.012571 ns  u_register_map.lane_select[0]$_SDFFCE_PP0P_/QN to u_register_map.cap_req[6]$_SDFF_PN0_/D
         hold/func/FF    +0.008572 ns  u_register_map.g_lane[7].u_lane_registers.step_up_q[8]$_DFF_P_/QN to ...step_up_q[7]$_DFF_P_/SI
         slew/func/FF    0 pins over; worst u_register_map.g_lane[1].u_lane_registers.read_data[25]$_SDFF_PN0_/SE 0.2251 ns (at most 0.25)
         clocks/slew/func/TT  59.667 ps (at most 60), reset_delay[4]$_DFF_P_/CLK
         ir/drop/VDD 0.82095 %, VSS 0.92016 % (at most 1.75)
   final setup/func/SS   +0.020417 ns  _29272_/QN to _29318_/D
         hold/func/FF    +0.009489 ns  u_lms_engine.acc[4][7]$_SDFFCE_PN0P_/QN to u_lms_engine.acc[2][7]$_SDFFCE_PN0P_/SI
         slew/func/SS    0 pins over; worst u_register_map.g_lane[0].u_lane_registers.cfg_dlev[4]$_SDFFCE_PN0P_/SE 0.2282 ns (at most 0.25)
         clocks/slew/func/TT  45.163 ps (at most 60)
         ir/drop/VDD 0.85794 %, VSS 0.84762 % (at most 1.75)

Output setup (CDR code) is +67.7 ps (base) and +35.5 ps (final), power
326.3 mW and 340.9 mW, no DRC marker in either deck run (384 of 1,917
windows). The ``--record`` figures replaced the 551b5b4 rows of
``runs/signoff.csv``.

The lanes are those of run reset-lead. Their sign-off inputs are the
same at the present commit, and both were judged again at commit cb36e70
(``-j 5``, side by side, each in a folder of its own) to have all four
runs on one build: SIGNOFF PASS at lane-base and lane-final (28 groups
each), with every ``--record`` figure equal to that of run reset-lead
(setup +14.2 / +9.4 ps, hold +10.3 / +10.0 ps).

Own checks
----------

``make -k checks revision=REV`` (``CHECK_THREADS=2``) on this build,
every step passed:

.. code-block:: text

   flat, func,  base:  ss  setup 12.6   TNS 0.0   hold 22.9    ff  setup 201.6  hold 8.6
   flat, shift, base:  ss  setup 859.8  TNS 0.0   hold 22.9    ff  setup 881.1  hold 8.6
   PASS  ss: every one of 50,083 register clock pins has a clock   (each mode, each corner)
   flat, func,  final: ss  setup 9.4    TNS 0.0   hold 24.4    ff  setup 171.6  hold 9.5
   flat, shift, final: ss  setup 859.5  TNS 0.0   hold 24.4    ff  setup 881.0  hold 9.5
   PASS  ss: every one of 52,371 register clock pins has a clock   (each mode, each corner)
   insertion, base:  435.1 to 545.0 ps (top 484.0 to 545.0), worst at reset_delay[9]$_DFF_P_/CLK
   insertion, final: 450.3 to 549.1 ps (top 474.5 to 537.2), worst at u_lane2/sram_write_data[9]$_DFF_P_/CLK
   idle power: 6.61% (base), 7.17% (final) of full load, limit 15%
   SLVT share, whole: 9.53% (base), 12.46% (final), limit 32%
   four-state reset: top 1152 output checks, lane 612, 0 X or Z (both revisions)
   reset structure: each reset pin reaches its synchronizer's first D input only (both revisions)
   scan shift: 8 of 8 lane chains and 16 of 16 top chains (both revisions)

The outline comparison of the final revision against the base one passes
at both levels (lane: 424 pins, 2 macros; top: 1,761 pins, 8 macros), the
lane floorplan check passes at both revisions (utilization 53.08% and
57.36%), the top's pin order equals ``doc/pin_order.rst``, and the
per-lane tables were regenerated (``make lane-figures``). The top
floorplan check (``scripts/check_floorplan.py --level top``) fails at
both revisions: its scan trace stops at the AND gate ahead of each
``scan_out`` port buffer (0 of 16 chains traced), which placement has put
there since commit 0d9bd65; the scan shift check passes the same chains.

The hand-off run first started the top's ECO stage again: the stamp of
``flow/top/eco_repair.tcl`` had been written after the ECO'd databases
were copied into the build, so make read the ECO database as older than
its source. The run was stopped in the first round's extraction, before
it wrote a database; the databases and their sign-off outputs were left
as they were (the first round's log and extracted parasitics were
copied back from the ECO's own folder), and the ECO outputs' dates were set after the stamp's in
stage order. ``make handoff`` then ran with every flow database held
(``-o``).

Hand-off views
--------------

``make handoff revision=REV`` (1,400 s and 1,386 s) wrote every view of
both levels from this build's routed databases and listed each file with
its size; none is missing or empty. Its timing summaries are the flow's
own one-corner sessions on the flow's extraction (the SPEF handed off),
not sign-off's. Setup and hold worst slack (ps) at SS, TT and FF, and the
register clock pins without a clock at each corner:

.. code-block:: text

   level  mode   base (ss / tt / ff, setup/hold)   final                                unclocked, base / final
   lane   func   -2.0/32.2  178.9/19.4  210.8/8.8     0.9/24.3  168.5/17.1  203.4/8.3      0,0,0 / 0,0,0
   lane   shift  4114.4/32.2  4399.5/19.4  4572.6/8.8 3772.3/24.3  4131.2/17.1  4345.9/8.3 0,0,0 / 0,0,0
   top    func   -7.7/30.7  135.2/19.4  172.2/8.6     12.8/31.3  110.3/19.5  151.4/9.6     0,0,0 / 0,0,0
   top    shift  859.8/30.7  873.0/19.4  881.1/8.6    859.2/31.3  872.7/19.5  880.8/9.6    0,0,0 / 0,0,0

The summaries count no unclocked register pin in either mode at either
level, as the flat check counts none. Two func summaries at SS read a setup
miss that sign-off does not: the base lane -2.0 ps at
``u_capture.select_sram[6]`` (sign-off +14.2 ps at the same endpoint; the
lane's flow figure since run hold-recovery) and the base top -7.7 ps at
``u_register_map.cap_req[6]`` and -6.7 ps at ``cap_req[7]`` (sign-off
+12.6 ps at ``cap_req[6]``, the flat check +12.6 ps; the flow's
two-corner summary after the ECO read -7.7 ps too). The handed-off SPEF
is the flow's single extraction, copied under each corner's name, while
sign-off extracts each corner in a session of its own.


Release runs
------------

``signoff run --release`` with its own ``--out`` (``build/release/NAME``),
at commit 629e223, after every ``--record`` run of this build:

.. code-block:: text

   SIGNOFF PASS lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS top-final: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first top-base release run was stopped by the kernel's out-of-memory
killer (its sign-off process at 8.3 GB) while all four release runs went
at once; the lanes' runs were stopped, top-base was started again beside
top-final (``-j 6`` each), and the lanes were started again at ``-j 2``
each. The record checks compared against ``runs/signoff.csv`` as
committed in commit 5b4796e. Release 1.2 is commit 629e223.

``signoff/pending`` was empty at the release commit. The two own-check
misses named in the sections above (the top floorplan check's scan
trace, and the base revision's hand-off summaries on the flow's
extraction) were known before the release runs but listed only in the
README; they were added to ``signoff/pending`` after the release, as
``checks:floorplan-top`` and ``checks:handoff``.
