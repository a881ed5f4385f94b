..
   ============================================================================
   lane-clean-base.rst
   Lane rebuilt from an empty build with the present flow
   ============================================================================

==================================================
Run lane-clean-base: the lane from an empty build
==================================================

The signed-off lane of run lane-route-split was built with the tree stage
of commit 60fb8bd and the ECO stage of commit a298467. Commit 2872e07 then
changed both stages (clock gates move only to a driver within 50 um, the
scan_en tree is built after the clock tree, the ECO round frees instance
dont-touch), so a clean build no longer gave the lane that had passed. The
lane was built again from an empty build folder at commit 773b76a (lane RTL
f171bee) with `make revision=base THREADS=8 lane-gds lane-views`, and the
sign-off command was run on it.

Stage times on 8 threads, with a top run and other jobs beside it:

=============  ========
Stage          Time
=============  ========
synthesis      160 s
floorplan      23 s
power grid     56 s
placement      420 s
clock tree     380 s
route          2,243 s
ECO round      1,626 s
=============  ========

The route stage ended at -16.9 ps of setup on the flow's extraction, with
no router marker and no global-route overflow. The ECO round changed 64
cells, rerouted the lane on its kept guides and ended at -9.2 ps (one
endpoint, the preliminary slicer's p_data[33] to the tail canceller's
near_partial[2][34], whose last gate drives a 14 fF wire) and +7.4 ps of
hold at FF. The flow reads setup about 12 ps worse than sign-off on this
lane, as on run lane-route-split (-5.6 ps in the flow, +6.6 ps in
sign-off).

Sign-off
--------

`signoff run signoff/lane.toml -D revision=base -j 4 --record` ended in
SIGNOFF PASS with 28 groups passed (frozen, antenna, rebuilt, levels,
faults and record not applicable):

::

   PASS  slack        36 of 36 items passed, 320 s
   PASS  clocks       10 of 10 items passed, 559 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  drc          3 of 3 items passed, 1198 s
   SIGNOFF PASS lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the figures with those of run lane-route-split.

========================  ==================  ==================
Figure (sign-off)         lane-route-split    lane-clean-base
========================  ==================  ==================
Setup slack at SS         +6.6 ps             +3.7 ps
Hold slack                +8.0 ps             +8.5 ps
Clock slew at TT          46.4 ps             44.0 ps
Port register skew        not recorded        37.8 ps
Static IR drop (VDD)      0.45%               0.46%
Power at SS               39.8 mW             39.8 mW
Die area                  16,727.8 um2        16,727.8 um2
Synthesized cells         50,450              50,450
========================  ==================  ==================

The lane's timing views for the top were written from this database, one
OpenROAD session a corner.

Notes
-----

After this build, two shared flow files changed in parts that act only at
the top: synthesis infers clock gates at the lane alone, and the route
stage's repair after global route keeps the global-route parasitics at the
top. The lane's commands are unchanged, so its later stages were kept with
`make -o` on the lane views. The lane's synthesis was run again with the
changed script to compare netlists (see the README). A clean `make signoff`
rebuilds the lane in any case.

.. image:: lane-clean-base.png
   :width: 240
