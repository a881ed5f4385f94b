..
   ============================================================================
   lane-cts-tree.rst
   Lane clock tree, repair and hold
   ============================================================================

===================================
Run lane-cts-tree: lane clock tree
===================================

The lane placed at commit dd3bfa4 (RTL at ceea402, 5,854 flops, 15 clock
gates from synthesis) was given its clock tree by flow/cts.tcl at commit
351b8b0. The tree is built from the north-centre ``core_clk`` pin with a
BUFx12 root and BUFx8 and BUFx12 LVT buffers, clock wires estimated on M5,
sink clusters of 30 within 60 um and half the balancing delay buffers. Both
SRAM clock pins are taken off the net before the tree and put on the register
leaf whose buffer stands nearest each of them afterwards
(``clknet_leaf_88`` and ``clknet_leaf_25``). The SDC is read again with the
tree built, setup is repaired with 10 ps of margin and hold to 14 ps at every
corner.

Clock arrival at the 5,854 flop clock pins, late, at SS with the 5% derate
and placement parasitics:

.. code-block:: text

   ss late derated: min 337.3 mean 364.4 max 411.6 spread 74.3 (5854 pins)
   ff late derated: min 200.5 mean 217.3 max 265.2 spread 64.7 (5854 pins)
   core_clk (in)                         34.6   BUFx4 driving cell of the SDC
   before repair, setup wns_ps -38.4 tns_ps -2365.1, hold ff -63.1 ss -70.3
   after repair,  setup wns_ps   6.2 tns_ps     0.0, hold ff  13.8 ss  31.0

The figures of the tree and the repair are given in the following table.
The first column is the tree with the builder's own clustering on the
earlier netlist (RTL at a0e24db), kept for comparison.

==============================  ==================  ==================
Item                            Default clusters    lane-cts-tree
==============================  ==================  ==================
Flops                           5,690               5,854
Clock arrival min / mean / max  303.7 / 341.1 /     337.3 / 364.4 /
(SS, derated, ps)               366.6               411.6
Arrival spread (ps)             62.8                74.3
Setup WNS / TNS after (ps)      9.2 / 0.0           6.2 / 0.0
Hold at FF after (ps)           13.3                13.8
Hold buffers                    4,595               4,191
Cell area after repair          7,524.5 um2         7,348.9 um2
Stage runtime                   366 s               336 s
==============================  ==================  ==================

The arrival counts from the ``core_clk`` port and so contains the 34.6 ps
of the SDC's BUFx4 driving cell, which stands for the top's tap. Measured
from the pin, the mean is 330 ps and 98% of the flops lie within 345 ps.
The latest 17 flops (400 to 412 ps from the port) are the capture write
history behind clock gate ``_92359_``, whose gated branch is 40 ps later
than the free branches. The lane's 360 ps share is therefore missed by
those 17 flops alone, and only once the driver is left out.

Most hold buffers go on scan paths. On the earlier netlist 1,902 of them
drove an SI pin directly and 1,607 more stood in chains ahead of one, 270
drove SRAM write data, and 215 a functional D pin. Scan order follows the
placement, so adjacent flops on different leaves see the full leaf skew.

Not checked here: routed timing, the shift mode, and the clock slew limit.
