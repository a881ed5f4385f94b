..
   ============================================================================
   top-place-chain.rst
   First top placement on the placed lane views
   ============================================================================

==========================================
Run top-place-chain: top placed, 8 lanes
==========================================

The first placement of the top (RTL at commit a0e24db, 12,187 mapped cells of
its own, 1,995 flops) with the eight lanes as hard macros from the views of
run lane-place-50k, flow at commit ca97db1 plus the top grid fix (sparse M7
straps). The die is 706.32 um by 244.89 um.

.. code-block:: text

   wns_ps -635.4
   tns_ps -457832.3
   u_core_reset_sync.stage[1] -> _21177_                      -635.4
   u_core_reset_sync.stage[1] -> _21187_                      -633.8

Cause: repair_design built a chain of 50 BUFx12f slew buffers in a line on
the synchronized core reset, which reaches some 1,300 flops along the whole
strip. The chain alone took 910 ps. Fix: buffer trees on wide fanouts before
placement (``repair_design -pre_placement``), run top-place-prebuffer.

The global placer's routability estimate read 72.8% of the tiles as
overflowed, because it counts each net's box over the lanes, where only M7 is
free. The top now places for wirelength alone. The density picture
(top-place-chain.png, 1 um bins, lanes blue) shows the top's logic packed in
the strip west of the centre, where the register map and the engine stand,
with a few cells spilling into the channels. Not checked: hold repair, the
tree, routing, IR drop.
