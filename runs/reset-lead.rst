..
   ============================================================================
   reset-lead.rst
   Run record: core reset behind core_ready, shift mode with scan_en free
   ============================================================================

==========
reset-lead
==========

Purpose
-------

Release 1.1 (commit b8724fe, run channel-runs) had three faults that need
the top RTL, the shift-mode constraints and the flat timing check, and so
a new layout of both revisions.

- ``core_ready`` fell at the edge at which the register map took the core
  reset (P+2, with P the first core edge that samples ``core_rst_n`` low).
  A ready raised by the half-rate slave at P+1 or P+2 completed its
  handshake at P+3 or P+4 against a map already in reset, and answered
  SLVERR with data 0.
- An answer that the map gave at P+1 was cleared by its reset at P+2
  before the slave sampled it at P+3: a DFE_H1 write with its handshake at
  P-1 completed SLVERR instead of OKAY, and an unlisted read SLVERR
  instead of DECERR.
- The shift-mode SDCs held ``scan_en`` at 1 by case analysis. OpenSTA
  passes no clock edge through a clock gate whose SE pin is held at 1, so
  every lane register and every AXI register had no clock in the flat
  check's shift session, and the check neither counted nor failed on
  unclocked register pins. Its flat shift hold (+9.7 ps base, +8.0 ps
  final at b8724fe) was the top's own worst hold.

Changes
-------

================  ===========================================================
Commit            Change
================  ===========================================================
bff7233           ``scan_en`` free in both shift SDCs, with the scan budget
                  (40% of the scan period) of the other scan inputs
a068d27           the scan flops' SE pins held at 1 in place of the port;
                  placement no longer depends on the shift SDC
c2459eb           the synchronized core reset passes a 16-flop delay before
                  the register map, engine, divider and slice and gate
                  copies; ``core_ready`` still falls at P+2 and is set 4
                  cycles after the whole delay holds the release; the
                  slave's SLVERR completion on ``core_ready`` low and the
                  map's stale-request answer are removed
e42e286           four-state bench: the top's settle window covers the delay
64b0146           flat check and hand-off timing fail on any register clock
                  pin without a clock; self-test with ``scan_en`` held at 1
743a2dc           top bench: ``reset_sweep`` in ``hazards``; ``core_reset``
                  and the reset races follow the new sequence
================  ===========================================================

The 16 cycles are the slave's acceptance (ready raised at the last AXI
edge that samples ``core_ready`` high, P+2 at the latest, handshake one
AXI cycle later), the request's edge S (P+5 at the latest), the map's
longest answer (S+11, a capture read that meets an engine read) and the
slave's sampling of it one AXI cycle later (P+18). The map takes the
reset at P+18.

Shift-mode constraints
----------------------

The first change (bff7233) left ``scan_en`` free and timed it from the
port like the other scan inputs. The base lane's sign-off on this build
then missed hold in shift mode on 54 SE endpoints at SS (71 at FF):

.. code-block:: text

   fail hold/shift/SS: -0.036462 ns (at least 0), scan_en to
     u_capture.cap_rd_valid$_SDFF_PN0_/SE; 54 of 18043 endpoints miss

``scan_en`` reaches those flops through one BUFx16f (42.6 ps), from the
budget's reference register clocked at 248.3 ps, while their own clocks
arrive at 319.1 ps. The base top's shift-mode hold repair took 175
buffers for the same kind of path. ``scan_en`` holds 1 through a whole
shift, so these checks are not the mode's. Commit a068d27 holds the scan
flops' SE pins at 1 instead of the port. Every scan flop takes SI as
before, each clock gate passes the scan clock in OpenSTA, and the gates'
SE pins are timed from ``scan_en``. On the routed base lane the shift
session at SS then read, with the committed SDC:

==============================  ============  ============
Shift session, base lane, SS    bff7233       a068d27
==============================  ============  ============
register clock pins unclocked   0             0
worst hold                      -36.5 ps      +32.0 ps
hold endpoints missed           54            0
clock gates' SE hold            +323.2 ps     +323.2 ps
==============================  ============  ============

The tops were stopped in their tree stage and started again from it with
the new SDC. The lanes' layout does not read the shift SDC and was kept.

Tests
-----

The top bench's ``reset_sweep`` (a hazard run, section 5.1 of the
specification) offers five kinds of transfer (a DFE_H1 write, an ID
read, a read of the unlisted 0x4000, a capture window read of a full
capture and the same read while the engine reads that capture), each
first sampled at every core edge from P-16 to P+6, with reset pulses of 2
to 5 edges so that P and the release fall on both AXI parities. It checks
from the ports that no handshake occurs from P+5 until the release
handshake (Q+24 or Q+25), that each transfer completes with its own
response and data, that a transfer held through the reset is taken
exactly at the release edge, and the reset values afterwards.

On the RTL before the repair it fails (first miss, and with the error
limit raised 248 misses: 80 wrong release edges, 80 handshakes in the
closed window and 88 wrong responses or data), for example:

.. code-block:: text

   write of 0184 first sampled at P-3 (P 1929, Q 1933), response expected ...00 got ...02
   unlisted read of 4000 first sampled at P-3 (P 7105, Q 7110), response expected ...03 got ...02
   ID read of 0000 first sampled at P+2 (P 5156, Q 5159), response expected ...00 got ...02

With the reset delay one cycle shorter, the window read during a pass
first sampled at P+4 fails (SLVERR for OKAY); with ``core_ready`` set one
cycle early, ``reset_sweep``, ``core_reset`` and ``reset_race`` all fail.
On the repaired RTL all 12 bench runs pass at both revisions
(``signoff run --only bench``), and bench, coverage and mutants pass at
top-base (the known survivor ``!arm`` stuck at 1 in lane 2's capture
stays). The four-state reset bench's settle window grew from 10 to 26
cycles for the delay (commit e42e286). ``.ci/run`` passed 15 of 15 at
commits a34032f and a068d27 on fresh clones with an empty HOME.

The build
---------

This machine started with no build folder. Both lanes were built from
empty by ``make lane-gds lane-views`` (flow at 8 threads), started at
commit bff7233 with the top RTL, eco.tcl and shift SDCs of c2459eb in the
work tree; the lanes read neither the top RTL nor the shift SDC, and no
lane stage input changed after that. Stage times (s), base / final:
synthesis 164 / 190, placement 546 / 547, tree 822 / 894, route 3,233 /
3,814, ECO 2,289 / 2,669. This machine ran the lane stages 1.9 to 2.7
times as long as run channel-runs' did.

The tops were built by ``make top-gds top-layout`` from the lanes'
views. They were stopped in the tree stage when the shift SDC changed
(a068d27) and started again from it. Stage times (s), base / final:
tree and its sessions 2,158 / 2,307, route 3,204 / 3,148, two ECO rounds
5,155 / 5,138. The flow's figures, with run channel-runs' in brackets:

=============================  ====================  ====================
Top, flow's own figures        base                  final
=============================  ====================  ====================
Shift-mode hold after tree     -21.2 ps, repaired    -17.7 ps, repaired
                               to +14.0 ps (FF)      to +14.0 ps (FF)
Global route, before repair    -78.2 ps (-68.4)      -89.9 ps (-98.6)
Global route, after repair     -9.6 ps (-6.3)        -3.1 ps (-1.0)
Congestion markers             0                     0
Routed, before ECO             -24.2 ps (-31.3),     -21.6 ps (-21.5),
                               hold -66.8 (FF)       hold -53.3 (FF)
ECO round 1                    133 cells (92)        136 cells (125)
ECO round 2, before            -9.8 ps, 35 cells     -1.5 ps, 26 cells
After ECO (two corners)        +9.7 ps, hold +9.2    +13.5 ps, hold +7.4
Router markers                 0                     0
=============================  ====================  ====================

Both pass the flow's global-route gate of -20 ps.

Sign-off
--------

Both lanes were judged at commit a068d27 with ``-j 2 --record``:

.. code-block:: text

   SIGNOFF PASS lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lane-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===============  ===============
Lane sign-off                          base             final
=====================================  ===============  ===============
setup, func SS                         +14.2 ps         +9.4 ps
hold, func FF                          +10.3 ps         +10.0 ps
hold, shift SS                         +32.0 ps         +24.4 ps
clock slew at TT                       41.5 ps          42.9 ps
port register skew                     31.4 ps          25.3 ps
static IR drop                         0.47%            0.41%
timed endpoints (b8724fe)              24,625 (24,610)  25,763 (25,748)
=====================================  ===============  ===============

The final lane's layout figures equal run channel-runs'. The base lane's
ECO round equals run hold-recovery's (flow summary setup -2.0 ps, hold
+8.8 ps at FF, 121 cells changed), not channel-runs', and its cell area
is 7,671.65 um2 against 7,671.35; why the same inputs gave channel-runs
another base lane ECO was not found. Each lane times 15 endpoints more
than at b8724fe, as many as it has clock gates, whose SE pins are now
timed from ``scan_en`` in shift mode.

Both tops passed their crossing check after the ECO (SS setup core to
AXI +185.1 / +187.8 ps, AXI to core +47.4 / +43.2 ps; FF hold +187.7 /
+193.4 and +59.4 / +68.8 ps, base / final), and the bump feed points
equal the committed ones.

.. image:: reset-lead-top-base.png

Flat timing
-----------

``scripts/flat_timing.py`` on sign-off's netlists and parasitics of the
tops (from their sign-off runs below) and lanes, one corner a session:

.. code-block:: text

   mode shift, base:  ss  setup -419.3  TNS -585.0   hold 18.7
                      ff  setup 881.0   TNS 0.0      hold 9.1
   PASS  ss: every one of 50,083 register clock pins has a clock
   mode shift, final: ss  setup -949.9  TNS -2371.3  hold 24.3
                      ff  setup 881.0   TNS 0.0      hold 7.2
   PASS  ss: every one of 52,371 register clock pins has a clock

In func mode both revisions pass with every register clock pin
clocked: setup +14.2 ps (base) and +9.4 ps (final) at SS, hold +9.1 ps
and +7.2 ps at FF (+18.7 and +24.3 ps at SS).

With every register clocked, the shift session now times the lane and
AXI registers and the scan hops across the lane boundary, and hold
passes. Setup misses at SS on ``scan_en`` to the SE pins of clock gates
inside lanes 6 and 7 (base: ``u_lane7/_93629_``, then ``u_lane6``). The
worst path leaves the port at 4,000 ps (the scan budget), passes 46
buffers in series along the strip (``wire6796`` to ``wire6733``, all
BUFx16f from the top's repair) and reaches lane 7's pin driver at 9,128
ps, then 18 more buffers inside the lane to 10,708.5 ps, against a
required time of 10,289.2 ps. No sign-off session times it: the top sees
the lanes through views without ``scan_en`` arcs, and the lane's own
session starts ``scan_en`` at its pin with 4 ns. The top has no planned
``scan_en`` tree along the strip, as its ``scan_in`` runs have. The miss
is listed in ``signoff/pending``; no repair has been tried.

Not run
-------

The base top's sign-off (``-j 6 --record``, 6,089 s) passed:

.. code-block:: text

   SIGNOFF PASS top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +22.0 ps, hold +9.1 ps (FF), clock slew 53.9 ps at TT, port
register skew 23.8 ps, static IR drop 0.90% (5.67 mV) and 326.3 mW. The
final top's run (``-j 3``) had passed every group but ``drc`` when this
record was written. ``make checks`` (other than flat timing),
the outline comparison, the hand-off views and the pin order have not run
at commit a068d27.
