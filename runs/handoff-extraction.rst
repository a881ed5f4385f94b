..
   ============================================================================
   handoff-extraction.rst
   Run record: hand-off views from an extraction of their own
   ============================================================================

==================
handoff-extraction
==================

Purpose
-------

On the build of run scan-enable-tree, whose four sign-off runs pass, the
base revision's hand-off timing summaries read func-mode setup misses at
SS that sign-off does not: -2.0 ps in the lane at
``u_capture.select_sram[6]`` (sign-off +14.2 ps) and -7.7 ps in the top
at ``u_register_map.cap_req[6]``, -6.7 ps at ``cap_req[7]``, TNS
-14.3 ps (sign-off +12.6 ps). An integrator who times the handed-off
netlist, SPEF and SDC would see those misses. The hand-off copied the
flow's single extraction (``6_final.spef``) under each corner's name and
wrote the Liberty of each corner and the timing summaries from it. The
lane's Liberty was the copy of the lane views that the top's flow reads,
extracted the same way in ``flow/views.tcl``.

The run writes every hand-off view again from the same routed databases.
No flow stage and no layout changes.

Cause
-----

Sessions on the routed base lane at SS, read with the same SDC, one SPEF
each: the flow's ``6_final.spef`` gave a worst setup of -2.0 ps and
sign-off's ``parasitics/SS.spef`` +14.2 ps, on the same path from
``u_capture.request_segment[0]``. The path's wire delays are longer on the
flow's extraction, by up to 3.5 ps a stage: the data arrives 17.4 ps
later and the required time 1.3 ps later. Total capacitance is the same in both files; resistance is
not:

.. code-block:: text

   net       total C (pF)   R, flow's extraction   R, sign-off's SS extraction
   net1297   0.0071141      2281.6 ohm             1894.3 ohm   (+20.4%)
   net1296   0.0057053      1605.0 ohm             1420.4 ohm   (+13.0%)
   net1298   0.0041979      1328.7 ohm             1201.4 ohm   (+10.6%)

The flow extracts with ``extract_parasitics -lef_res``, which takes each
layer's wire resistance from the database. The kit's technology LEF
gives none. The database holds the platform's correlated per-layer
values, written there by the platform's ``set_layer_rc`` commands, which
the flow's stages source: M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5
0.463, M6 0.380 and M7 0.401 ohm a square, as read from the base lane's
``6_final.odb``. Each is the platform's ohms a micron times the layer's
width (M2: 46.2 ohm/um at 0.018 um). Without ``-lef_res``
the rules file gives wire resistance. The database's cut resistances (V1
to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3) serve either
way. An extraction of the base lane without ``-lef_res`` gave the three
resistances of sign-off's column.

Changes
-------

================  ===========================================================
Commit            Change
================  ===========================================================
a37310d           a timing summary fails on a setup or hold miss, and on a
                  worst slack that is not a timed path's (OpenSTA's 1e30 s
                  where nothing is constrained), after its report is written,
                  as it failed on a register clock pin without a clock
b18cb98           the hand-off extracts each corner's SPEF in a session of
                  its own with the kit's rules file and without ``-lef_res``
                  (``HANDOFF=parasitics``); it writes the lane's Liberty of
                  each corner from that corner's SPEF, with the derate margins
                  of ``flow/view_margins.tcl``; the top's Liberty, both SDCs
                  and every summary read the hand-off's own SPEFs, and the
                  top's read the hand-off's lane Liberty; ``checks:handoff``
                  leaves ``signoff/pending``
419e30c           the per-lane boundary slack (``make lane-figures``) reads
                  the hand-off's lane Liberty in place of the lane views that
                  the top's flow read; both per-lane tables regenerated
================  ===========================================================

The flow's own extraction (``flow/backend.tcl``, ``flow/views.tcl``) is
unchanged. Any change there would start every stage from the clock tree
again at both levels.

Before the mend
---------------

Commit a37310d on run scan-enable-tree's base build, the flow databases
held (``-o``), three summaries:

.. code-block:: text

   openroad flow/handoff.tcl -> build/base/lane/handoff_func_ff.log
     handoff_func_ff: 58 s
   [ERROR FLW-0115] func at ss: setup worst slack -2.0 ps, TNS -2.0 ps, 1 endpoints
   make: *** [flow/handoff.mk:96: build/base/handoff/lane/timing/func_ss.rpt] Error 1
   [ERROR FLW-0115] func at ss: setup worst slack -7.7 ps, TNS -14.3 ps, 2 endpoints
   make: *** [flow/handoff.mk:100: build/base/handoff/top/timing/func_ss.rpt] Error 1

The lane's FF summary (setup +210.8 ps, hold +8.8 ps) passed.

Hand-off views
--------------

``make -k -j3 handoff revision=REV THREADS=3`` at commit b18cb98's
sources, base and final side by side, every flow database held (``-o``).
Both ended with every file present and none empty, in 776 s (base) and
803 s (final).

The hand-off SPEF of each level, revision and corner (12 files) was
compared with sign-off's extraction of the same corner from the same
database (``build/signoff/LEVEL-REV/parasitics/CORNER.spef``). Past the
12-line header, which holds the date, every file equals sign-off's. The
lane's Liberty now differs from the lane views that the top's flow read
(1,617 lines changed at SS). At ``adc_valid``, for example, the rising
hold constraint falls from 122.4 to 119.2 ps and the rising setup
constraint rises from -54.5 to -51.8 ps.

Worst setup / hold slack (ps) of each summary, with the register clock
pins without a clock in brackets:

.. code-block:: text

   rev    level  mode   ss                 tt                 ff
   base   lane   func   14.2/32.0 (0)      179.8/19.4 (0)     211.7/10.3 (0)
   base   lane   shift  4208.9/32.0 (0)    4497.1/19.4 (0)    4670.1/10.3 (0)
   base   top    func   12.6/31.1 (0)      137.6/19.3 (0)     176.1/8.6 (0)
   base   top    shift  859.8/31.1 (0)     873.0/19.3 (0)     881.1/8.6 (0)
   final  lane   func   9.4/24.4 (0)       170.4/17.2 (0)     205.1/10.0 (0)
   final  lane   shift  3863.3/24.4 (0)    4224.8/17.2 (0)    4439.8/10.0 (0)
   final  top    func   20.4/31.5 (0)      110.0/19.4 (0)     153.0/9.5 (0)
   final  top    shift  859.5/31.5 (0)     873.0/19.4 (0)     881.0/9.5 (0)

Every summary meets setup and hold. The func figures equal sign-off's
worst slacks of the same build: lane +14.2 / +10.3 ps (base) and +9.4 /
+10.0 ps (final), top +12.6 / +8.6 ps (base) and +20.4 / +9.5 ps
(final). The lane's shift hold at SS equals sign-off's too (+32.0 and
+24.4 ps). The top's summaries time the lanes through the hand-off's lane
Liberty, and sign-off times them flat. On the flow's extraction the final
top's func setup at SS had read +12.8 ps.

Per-lane tables
---------------

``make lane-figures`` of each revision (``CHECK_THREADS=2``, 516 s and
562 s) on the same build, with the hand-off's lane Liberty. Against the
tables that the lane views of the top's flow gave, each lane's setup
boundary slack at SS is 1.2 to 2.9 ps lower. Each lane's hold boundary
slack at FF ranges from 0.1 ps lower to 3.8 ps higher. The worst figures
are setup +26.3 ps (base, ``u_lane7``) and +34.2 ps (final,
``u_lane3``), and hold +35.4 ps (base) and +39.7 ps (final). Insertion,
IR drop and power are unchanged.

Layout picture
--------------

The layout is the one of run scan-enable-tree, unchanged. Its pictures
are ``runs/scan-enable-tree-eco-top-base.png`` and
``runs/scan-enable-tree-eco-top-final.png``.

Not run
-------

No sign-off run and no own check of ``make checks`` was repeated, since
no flow stage, layout or sign-off input changed apart from
``signoff/pending``. The
flow's own reports, the lane views that the top's flow is built on and
the idle power check still read the flow's extraction.
