..
   ============================================================================
   lane-route-first.rst
   First routed lane
   ============================================================================

=====================================
Run lane-route-first: lane routed
=====================================

The lane of run lane-cts-tree was routed by flow/route.tcl at commit f294ca9.
Signals route on M2 to M6, clocks on M4 to M6. The global router's layer
adjustments are 0.35 on M2, 0.30 on M3 and 0.20 above, because M2 carries
the rails and most pin access. Timing is repaired once more with
global-route parasitics, fill and decap cells of all three flavours are
placed, and the detailed router runs on 8 threads.

Global route left no overflow. Its final usage is given in the following
table.

=====  ==========  ==========  ========
Layer  Resources   Demand      Usage
=====  ==========  ==========  ========
M2     280,055     140,747     50.3%
M3     433,356     268,494     62.0%
M4     361,336     65,587      18.2%
M5     385,291     112,028     29.1%
M6     304,720     5,365       1.8%
=====  ==========  ==========  ========

With global-route parasitics, setup read 63 ps worse than after the tree,
at 341 endpoints. The worst paths were the SRAM read select
(``u_sram.read_from_hi``, 278 loads, carried by a chain of 20 repair
buffers) and the tail-cancellation registers. One round of repair took it
back, as the following lines from 6_route.grt.txt show.

.. code-block:: text

   before repair wns_ps -63.4 tns_ps -3867.9 hold_ff_ps -34.8
   congestion_markers 0
   after repair wns_ps 0.4 tns_ps 0.0 hold_ff_ps 12.9 hold_ss_ps 22.1

That repair added 279 setup buffers and 360 hold buffers and took 638 s of
the stage, most of it in hold repair with the incremental global route.
The antenna checker, which found no rules in the kit's technology LEF,
still walked every global route for over five minutes, so the stage now
runs it only where a layer has a rule.

Detailed routing took 33 minutes of the 35-minute stage and ended after 64
iterations with one marker, a Metal Spacing on M4 at (41.216, 111.504), where
``u_sram.read_hi[0]`` leaves the upper SRAM's lowest west pin right on the
edge of the lower SRAM. The two macros abut with no gap, so the pin has no
clean access. Timing with the flow's own extraction, one SPEF read for each
corner, is given in the following table against the global route.

=============================  ==============  ==============
Item                           Global route    Routed, RCX
=============================  ==============  ==============
Setup WNS / TNS at SS (ps)     0.4 / 0.0       -21.6 / -191.5
Hold WNS at FF (ps)            12.9            -10.2
Flop arrival mean / max (ps)   364.4 / 411.6   383.6 / 455.0
Slew and load misses           not read        5,877
Router markers                 none            1
=============================  ==============  ==============

Nearly all slew misses are on ``scan_en``. The buffer that placement put on
it drives all 5,706 SE pins on one net (266 ns at SS), because repair_design
passes over a net held constant by case analysis. The net needs a buffer tree
before the clock tree, with the case analysis lifted while it is built.

The clock arrival grew by 19 ps on average once the clock wires were
extracted rather than estimated on M5, so the tree now misses the lane's
360 ps share at most flops. Not checked here: drc and lvs of the GDS, IR
drop, power, and the shift mode's own timing.

Sign-off (``signoff run signoff/lane.toml --only timing,layout``) on this
layout passed placement, grid, macros, parasitics, corners, power,
exceptions, constrained, sdc and ir, and failed the items below.

.. code-block:: text

   slew/func/SS: 5876 pins over; worst ...product[1][18]$_DFF_P_/SE 216.8 ns
   setup/func/SS: -0.018818 ns, ...u_tail_cancel.z_data[191] to ...u_tap1_bank.map_data[155]; 9 of 12171 endpoints
   hold/func/FF: -0.00639 ns, ...u_ffe.product[0][26] to u_capture.write_samples[126]/SI; 2 of 12171 endpoints
   clocks slew/func/TT: 111.86 ps (at most 60), u_capture.write_history[48]/CLK; 47 of 5854 pins
   rules/Metal_Spacing/M4: 1, u_sram.u_sram_lo and u_sram.read_hi[0] at 41.234 111.528 um

The 47 slow clock pins are the capture write history behind ``_92359_``, an
ICGx1 that drives its branch without a buffer of adequate size.
