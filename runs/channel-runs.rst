..
   ============================================================================
   channel-runs.rst
   Run record: CDR code runs on M7, scan input runs, both revisions rebuilt
   ============================================================================

============
channel-runs
============

Purpose
-------

Run hold-recovery (commit 972aea3) left three misses, all on long top
runs between a lane and the die's edge:

- final revision, flat setup -14.3 ps at SS on ``u_lane1/cdr_code[5]`` to
  ``cdr_code[12]`` (two attempts recorded in run hold-recovery);
- base top, sign-off output setup -26.6 ps on ``u_lane4/cdr_code[5]`` to
  ``cdr_code[33]``;
- base top, sign-off setup -15.1 ps on ``scan_in[14]`` into lane 7's
  ``scan_in[0]`` and a slew of 268.3 ps at that lane pin (limit 250 ps).

Causes, read on the routed base top of run hold-recovery:

- Each CDR code run's three vertical nets (77 um each, from the strip
  buffer above the channel through two repeaters to the port buffer in
  the band) were routed on M3: the global router's guides held them to
  M1 to M3, since nothing there needs the upper layers for a two-pin net.
  Extracted, a segment read 2.87 kOhm and 16.4 fF (``cdr_code33_segment0``),
  and the run took 237 ps from the lane pin to the port at SS in
  sign-off (strip 29, repeaters 56 and 67, port buffer 54, band buffer 23
  ps), where the lane's port budget leaves 105 ps for strip buffer, run
  and band (specification, lane port budgets: 25 + 55 + 25 ps).
- The scan input run to lane 7 was left to repair: 14 buffers along the
  strip, the last a BUFx6f driving 118 um of M4 into the lane pin (2.61
  kOhm, 30.0 fF extracted). The ECO's second round read the slew miss on
  its extracted wires and repaired to a 10% margin, and its final report
  still read 281.0 ps there: the repair reads extracted wires on unchanged
  nets only, and a net that it buffers has no wire load until the route.

Changes (commit d8eb94c, with the stage hooks of 0776ed4)
---------------------------------------------------------

- ``flow/top/guides.tcl``, sourced by the route and ECO stages between the
  global and the detailed route: every net of each CDR code run, from the
  strip buffer to the port, gets guides of its own over the global
  route's: a via stack over its driver's cell, an M7 column three grid
  cells wide down the channel, an M6 row where the net turns along the
  band, and a via stack down to its load. The detailed router keeps to a
  net's guides.
- ``flow/top/place.tcl``: each ``scan_in`` port buffer drives BUFx12f
  repeaters at most 50 um apart along the strip, 3 um above the lanes'
  north edge, placed and held; the last net, into the lane pin, stays
  free for hold repair in shift mode (94 repeaters for the 16 runs).
- ``flow/top/eco_repair.tcl``: each top ECO round repairs slew and load to
  80% of the limits.
- ``flow/checks.mk``: ``make signoff`` judges the lane right after its
  flow, before the top is built.

Probes before the build
-----------------------

On the routed base top of run hold-recovery, every signal wire destroyed,
a global route, the new guides and a full detailed route at 8 threads (the
ECO stage's way of routing): the router ended with no violation, the CDR
code runs' vertical nets lay on M7 (76.2 of 77.1 um on
``cdr_code33_segment0``), a segment read 1.14 kOhm, and the worst CDR code
output path in a two-corner session of the flow read +69.7 ps, where the
same session read -32.6 ps on the database before (``cdr_code[33]``).

A base top placed with the scan runs (placement at commit d8eb94c's
``flow/top/place.tcl`` on run hold-recovery's floorplan and lane views)
read the ``scan_in[14]`` path at +199.6 ps at placement, 35 ps a
repeater and 15 ps of slew. The same top through the tree stages and the
route stage: no router marker, setup -31.6 ps after routing against
-53.5 ps on run hold-recovery's base top at the same stage.

The build
---------

The lanes of both revisions were built from an empty build folder by
``make lane-gds lane-views`` in a fresh clone, started at commit bc272cb;
the clone was moved to commit 0776ed4 before the lanes' route stage
began. No lane stage input changed after 0776ed4, so each lane stage was
built from the content of commit b8724fe's files. ``make signoff`` of
each revision was then run at commit b8724fe in the same clone, took
every lane stage as up to date ("Nothing to be done"), and built the tops
from synthesis (flow at 8 threads, sign-off at ``-j 8``). The base lane's
ECO round is not that of run hold-recovery (commit 0946a65 changed the
ECO's hold repair calls after that build's base lane was made); the
final lane's ECO summary and sign-off figures equal run hold-recovery's.

Stage times (s), lane base / final: synthesis 87 / 106, placement 234 /
252, tree 309 / 330, route 1,268 / 1,559, ECO 1,026 / 1,238. Top base /
final: synthesis 25 / 27, placement 382 / 385, tree and its after-tree,
shift-hold and crossing sessions 1,073 / 1,060, route 1,301 / 1,305, two
ECO rounds 2,182 / 2,220.

Flow figures
~~~~~~~~~~~~

=============================  ====================  ====================
Top, flow's own figures        base                  final
=============================  ====================  ====================
Global route, before repair    -68.4 ps (SS)         -98.6 ps
Global route, after repair     -6.3 ps               -1.0 ps
Routed, before ECO             -31.3 ps, hold -12.3  -21.5 ps, hold -52.5
ECO round 1, before            -31.3 ps, 92 cells    -21.5 ps, 125 cells
ECO round 2, before            -11.8 ps, 27 cells    -41.2 ps, 35 cells
After ECO (two corners)        +9.7 ps, hold +9.8    -62.0 ps, hold -37.1
Router markers                 0                     0
=============================  ====================  ====================

The final top's figures after its ECO are the flow's two-corner session,
whose AXI clock latency mixes the corners: its -62.0 ps paths end at
``axi_clk`` registers, where the crossing check of one corner a session
(``7_eco.crossings.txt``) reads +107.1 ps (SS setup, core to AXI) and
+36.7 ps (AXI to core). The same session read 11 slew misses on the
final top (up to 274.5 ps) that sign-off, one corner a session, does not
show (electrical passes; worst slew 216.7 ps at SS, on one of the 11,
``_23840_/B``).

Routed CDR code runs (base top, ``report_wire_length``): the vertical nets
of ``cdr_code[12]`` and ``cdr_code[33]`` lie on M7 for 64.2 to 76.7 um of
75.4 to 80.4 um, the rest on M5 and M6 near their pins. The last scan run
net into lane 7 (``scan_in14_segment12``, 50.0 um) lies on M6.

Sign-off
--------

All four levels were judged with ``--record`` (the lanes and top-base
inside ``make signoff``; top-final by hand in the same folder at ``-j 6``
after the out-of-memory killer stopped the make's run of it at 8.6 GB
resident, beside the base top's run):

::

   SIGNOFF PASS lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lane-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS top-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===================  ===================
Figure (report.json)               base                 final
=================================  ===================  ===================
Lane setup / hold                  +10.3 / +8.6 ps      +9.4 / +10.0 ps
Lane clock slew (TT), port skew    40.4 ps, 30.7 ps     42.9 ps, 25.3 ps
Lane IR, VDD / VSS                 0.47% / 0.41%        0.38% / 0.41%
Lane power                         39.78 mW             41.57 mW
Top setup / hold                   +21.0 / +9.7 ps      +17.7 / +8.0 ps
Top output setup (CDR code)        +46.7 ps             +46.0 ps
Top clock slew (TT), port skew     49.1 ps, 20.4 ps     48.5 ps, 20.6 ps
Top IR, VDD / VSS                  0.82% / 0.81%        0.86% / 0.85%
Top power                          326.54 mW            340.87 mW
Top cell area                      3,962.6 um2          3,992.2 um2
Top wire, all / M7                 333,503 / 13,349 um  334,310 / 13,462 um
=================================  ===================  ===================

The paths that missed in run hold-recovery, read in a session of sign-off's
own SS database, SPEF and constraints (func mode, ps):

::

   base    cdr_code[15] (output)          906.1  859.5   46.7 (MET)   was cdr_code[33] -26.6
   base    u_lane7/scan_in[4] (dfe_lane) 1118.1  997.0  121.1 (MET)   was scan_in[14] -15.1
   base    u_lane7/scan_in[0] slew ^ 21.91:21.96 v 20.41:20.49       was 268.3 ps
   final   cdr_code[36] (output)          938.9  892.9   46.0 (MET)   was cdr_code[12] +4.4
   final   u_lane7/scan_in[4] (dfe_lane) 1066.8 1025.9   40.9 (MET)

The worst setup paths are now inside the top (base: a lane register bus
write in the strip, +21.0 ps; final: lane 7's clock gate enable, +17.7
ps).

Own checks
----------

The checks step of each ``make signoff`` (``make -k checks``), on the
final databases:

::

   base   flat func  ss  setup +10.3  hold +27.8 | ff setup +177.5 hold +8.6
   base   flat shift ss  setup +761.3 hold +27.8 | ff setup +820.8 hold +9.7
   final  flat func  ss  setup +9.4   hold +24.4 | ff setup +173.0 hold +6.1
   final  flat shift ss  setup +830.2 hold +27.2 | ff setup +861.7 hold +8.0
   base   insertion 436.3 to 519.3 ps (top 444.9 to 519.3), limit 595
   final  insertion 451.1 to 562.7 ps (top 482.5 to 562.7)
   base   idle power 6.64% of full load; final 7.15% (limit 15%)
   base   SLVT lane 9.87%, top 4.54%, whole 9.55%; final 12.94%, 4.57%, 12.47%
   both   four-state reset, reset structure, scan shift (8 lane chains, 16 top chains): PASS
   final  outlines: lane die, core, 424 pins, 2 macros; top die, core, 1761 pins, 8 macros: equal

``make signoff``: base 11,182 s, every step passed; final 8,885 s, every
step passed but ``top-signoff`` (the killed run). Both times count from
the make's start, with the lanes already built.

Release runs
------------

``signoff run --release`` with its own ``--out`` (``build/release/NAME``),
at commit b8724fe, after each level's ``--record`` run:

::

   SIGNOFF PASS lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS top-final: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' release runs were started after their ``--record`` runs
(top-base at ``-j 4`` beside the final top's sign-off, top-final at
``-j 8``). The ``--record`` runs rewrote ``runs/signoff.csv`` in the
clone, and the release runs' record checks compared against that file,
which was committed unchanged in commit edc6799. Release 1.1 is commit
b8724fe.

Hand-off views
--------------

``make handoff`` of both revisions wrote every view from this build's
routed databases (lane parts while the tops were built, top parts after
their ECO). Timing summaries of the flow's one-corner sessions, setup and
hold worst slack (ps), func mode:

::

   level  mode   base (ss / tt / ff, setup/hold)             final
   lane   func   3.8/32.6  182.5/19.5  213.5/8.9             0.9/24.3  168.5/17.1  203.4/8.3
   lane   shift  5628.3/32.6  5727.2/19.5  5782.9/8.9        5616.0/24.3  5727.4/17.1  5775.4/8.3
   top    func   11.5/28.4  119.6/18.2  161.5/9.8            8.0/27.1  119.4/18.4  157.2/8.8
   top    shift  754.4/28.4  791.9/18.2  814.2/9.8           828.2/27.1  848.3/18.4  859.3/8.8

These are the flow's own extraction and sessions, not sign-off's; no
summary reads a miss.

Picture: ``runs/channel-runs-top-base.png`` (routed base top, KLayout
from the GDS).
