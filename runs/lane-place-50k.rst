..
   ============================================================================
   lane-place-50k.rst
   Lane placement at two FFE taps
   ============================================================================

=========================================
Run lane-place-50k: lane placed, 2 taps
=========================================

The lane at two FFE taps (RTL at commit a0e24db), 50,015 mapped cells and
5,690 flops, placed by the flow at commit ca97db1 with the placement stage
changed to wirelength-driven global placement followed by repair. The
outline was sized again for this netlist: 73.926 um by 221.94 um of core,
51.94% utilization.

Placed timing at SS with placement parasitics, 5% derates and 27 ps of
uncertainty:

.. code-block:: text

   wns_ps -29.0
   tns_ps -69.6
   u_equalizer.u_ffe.top_multiple[1][20] -> u_equalizer.u_ffe.product[1][41]  -29.01
   u_equalizer.u_ffe.top_multiple[1][20] -> u_equalizer.u_ffe.product[1][40]  -20.69
   u_equalizer.u_ffe.top_multiple[1][20] -> u_equalizer.u_ffe.product[1][125]  -8.56
   u_equalizer.u_ffe.top_multiple[0][19] -> u_equalizer.u_ffe.product[0][55]   -2.36
   u_equalizer.u_final_select.dec_data[12] -> u_equalizer.u_error_slicer.err_sign[6]  1.36

The six failing endpoints are all FFE products (stage 2, edge N+1). The worst
path spends 270 ps in a chain of 15 buffers that repair_design built on the
broadcast multiple ``top_multiple[1][20]``, which feeds every symbol column.
A copy of the multiples for each group of symbol columns would take that
chain out. The error slicer and phase detector follow with 1 to 4 ps of slack.

The comparison with the first placement is given in the following table.

=========================  ================  ================
Item                       lane-place-65k    lane-place-50k
=========================  ================  ================
FFE taps                   3                 2
Mapped cells               64,505            50,015
Global placement           timing-driven     wirelength
Placement stage            1,233 s           624 s
WNS / TNS (ps)             -7.4 / -111.0     -29.0 / -69.6
Hold WNS at SS (ps)        -10.6             -4.8
Overflowed tiles (GPL)     1.24%             1.91%
Cell area after repair     8,661 um2         6,968 um2
=========================  ================  ================

repair_design added 4,315 buffers (6.0% of area) and repair_timing started
from -527.7 ps (on the capture read select) and ended at -24.8 ps before
legalization. The density picture (lane-place-50k.png, 1 um bins, SRAMs blue)
shows a light strip along the west side of the macros, where only the halo
and the capture logic stand. scripts/check_floorplan.py passed (51.94%, eight
chains of 711 and 712 flops, pins, halos, layers).

The whole lane stage chain from the synthesized netlist (floorplan, grid,
placement, timing report, both views, floorplan check) took 12 min 19 s on 8
threads, and synthesis 176 s. Not checked here: hold repair, the tree,
routing, IR drop.
