..
   ============================================================================
   top-place-slices.rst
   Top placement with slice reset copies
   ============================================================================

==============================================
Run top-place-slices: top placed at +8.0 ps
==============================================

The top was synthesized and placed from a clean build folder at commit
3ceae97, with the lanes of run lane-place-groups as hard macros from their
views (one corner a session, no driving cell). The RTL keeps a copy of the
synchronized core reset in each lane slice and registers the internal
register bus at each slice, which removed the strip-long reset and lane
select paths of run top-place-prebuffer. The top's own logic mapped to
13,841 cells. The die is 706.32 um by 244.89 um.

The first placement of this netlist read -95.4 ps, all on the scan inputs of
lanes 5 to 7:

.. code-block:: text

   scan_in[15] (in)                        57.7
   input4145/Y (BUFx24_ASAP7_75t_SL)       94.6
   u_lane7/scan_in[4] (dfe_lane)   slew 2461.0   910.2
   slack (VIOLATED)                       -95.4

The lane's timing view gives its pins no slew limit, so repair_design left a
690 um wire from the west edge to lane 7 unbuffered. A slew limit of 250 ps
on the whole design in both top SDCs makes repair buffer it. The scan pins
also take 50 ps outside the pin in functional mode, where they carry no
data. After both changes:

.. code-block:: text

   wns_ps 8.0
   tns_ps 0.0
   _23665_ -> u_register_map.g_lane[0].u_lane_registers.cfg_ffe_coef[2]   8.8

The comparison with the earlier top runs is given in the following table.

=========================  ================  ====================  ==================
Item                       top-place-chain   top-place-prebuffer   top-place-slices
=========================  ================  ====================  ==================
Top cells (synthesized)    12,187            12,187                13,841
WNS / TNS (ps)             -635.4 / -457832  -158.8 / -41,233      +8.0 / 0.0
Hold WNS at SS (ps)        4.5               4.1                   3.9
Cell area after repair     2,493 um2         see its record        3,038 um2
=========================  ================  ====================  ==================

The floorplan check passed: sixteen chains, each of four lane chains and 168
or 169 top flops, pins on their edges, channels of 10.242 um. The density
picture (top-place-slices.png, lanes blue) shows the top's logic in the strip
above the lanes, densest at the west end and the centre where the register
map and the engine stand. Not checked here: the tree, routing, IR drop, and
the flat timing through the lanes.
