..
   ============================================================================
   lane-place-65k.rst
   Lane placement at three FFE taps
   ============================================================================

=========================================
Run lane-place-65k: lane placed, 3 taps
=========================================

The first placement of the lane netlist at three FFE taps, with the RTL at
commit 3a68506 and the flow at commit ca97db1 (timing-driven global
placement). The netlist had 64,505 cells and 7,925 flops, 2.5 times the plan,
so the outline was sized for it at 82.296 um by 246.78 um (52.04%).

Placed timing at SS with placement parasitics, 5% derates and 27 ps of
uncertainty:

.. code-block:: text

   wns_ps -7.4
   tns_ps -111.0
   u_equalizer.u_ffe.product[1][128] -> u_equalizer.u_ffe.y_data[141]   -7.43
   u_equalizer.u_ffe.product[1][17]  -> u_equalizer.u_ffe.y_data[223]   -6.51
   u_equalizer.u_ffe.top_multiple[1][20] -> u_equalizer.u_ffe.product[1][334]  -5.93
   u_equalizer.u_final_select.dec_data[24] -> u_equalizer.u_error_slicer.err_sign[13]  -1.19
   in_data[91] -> u_equalizer.u_ffe.product[1][110]   -1.19

All 20 worst endpoints lie in the FFE (stage 2, the tap sum from edge N+1 to
N+2, and the multiples into the products), followed by the error slicer and
the phase detector. Hold at SS read -10.6 ps before any hold repair.

Global placement took 1,078 s of the 1,233 s stage, most of it in the
timing-driven rebuffering of every net at two reweighting points. The
routability pass ended at 1.24% overflowed tiles. The density picture
(lane-place-65k.png, 1 um bins, SRAMs blue) shows the capture column west of
the macros lighter than the front and back ends.

The netlist changed to two FFE taps and a smaller capture read port before
this outline was kept, so the run stands as the timing reference for the
three-tap FFE. Not checked here: hold repair, the tree, routing and IR drop.
