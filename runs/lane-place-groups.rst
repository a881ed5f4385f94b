..
   ============================================================================
   lane-place-groups.rst
   Lane placement with grouped FFE multiples
   ============================================================================

===============================================
Run lane-place-groups: lane placed at +1.9 ps
===============================================

The lane was synthesized and placed from a clean build folder with the RTL
and flow at commit 9c276f9: 50,801 mapped cells, the FFE's coefficient
multiples kept once for each group of six symbol columns, and the outline of
run lane-place-50k (73.926 um by 221.94 um of core), which now stands at
52.96% utilization, inside the two points allowed.

Placed timing at SS with placement parasitics, 5% derates, 27 ps of
uncertainty and ideal clocks:

.. code-block:: text

   wns_ps 1.9
   tns_ps 0.0
   u_status.sign_count[0] -> u_status.sign_count[31]                    1.88
   u_equalizer.u_final_select.dec_data[32] -> u_equalizer.u_error_slicer.err_sign[16]  2.78
   u_equalizer.u_ffe.g_group[1].single[4] -> u_equalizer.u_ffe.product[0][237]        2.98

The broadcast multiple that limited run lane-place-50k is gone from the
worst paths. The worst endpoints now spread over the status counter, the
error slicer, the FFE products and the tail cancellation, each within 4 ps
of zero. The comparison is given in the following table.

=========================  ================  ===================
Item                       lane-place-50k    lane-place-groups
=========================  ================  ===================
Mapped cells               50,015            50,801
WNS / TNS (ps)             -29.0 / -69.6     +1.9 / 0.0
Hold WNS at SS (ps)        -4.8              -7.6
Overflowed tiles (GPL)     1.91%             1.84%
Cell area after repair     6,968 um2         7,014.5 um2
Utilization at floorplan   51.94%            52.96%
=========================  ================  ===================

The density picture (lane-place-groups.png, 1 um bins, SRAMs blue) shows the
light region west of the macros where only their halo and the capture logic
stand, and the hold buffer allowance at the SRAM pins. The floorplan check
passed with eight chains of 731 and 732 flops. Hold is read before any hold
repair. Not checked here: the tree, routing and IR drop.
