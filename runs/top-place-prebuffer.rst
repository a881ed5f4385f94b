..
   ============================================================================
   top-place-prebuffer.rst
   Top placement with buffer trees built before placement
   ============================================================================

===============================================
Run top-place-prebuffer: top placed, 8 lanes
===============================================

The top at the flow of commit b39b747 plus the functional scan budgets of 0
ps, on the views of run lane-place-50k. Wide fanouts get buffer trees before
placement (2,658 buffers on 4,986 nets), global placement is wirelength-only
at the top, and the repair after placement is as in the lane.

.. code-block:: text

   wns_ps -158.8
   tns_ps -41232.6
   u_register_map.lane[0] -> _21184_                                     -158.8
   u_core_reset_sync.stage[1] -> u_register_map.g_lane[6].u_lane_registers.cfg_cdr_hold  -149.4
   u_core_reset_sync.stage[1] -> _21111_                                 -139.2

The before-and-after figures are given in the following table.

=========================  ================  ====================
Item                       top-place-chain   top-place-prebuffer
=========================  ================  ====================
WNS / TNS (ps)             -635.4 / -457832  -158.8 / -41233
Violating endpoints        1,320             652 (before legalization)
Hold WNS at SS (ps)        4.5               4.1
Placement stage            437 s             406 s
=========================  ================  ====================

The remaining misses are single-cycle paths along the 690 um strip: the
register map's lane select (``u_register_map.lane``) and the synchronized
core reset both fan out from the west end to every lane slice. At SS with
placement parasitics about 600 ps of repeated wire cross the die, so these
need a registered copy in each lane slice (or a second cycle) in the RTL. The
flow keeps them as the worst paths to hand back. An intermediate run with
false paths on the scan pins left 16 unconstrained endpoints and was
replaced by the one-cycle bound. scripts/check_floorplan.py passed (16
chains of 124 and 125 top flops, every pin beside its lane).

The density picture (top-place-prebuffer.png, 1 um bins, lanes blue) shows
the top's logic in the strip, densest west of the centre. Not checked: hold
repair, the tree, routing, IR drop, and whether the flat design meets the
lane-to-top budgets.
