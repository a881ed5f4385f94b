..
   ============================================================================
   lane-route-gap.rst
   Lane with the SRAM gap, scan enable tree and split leaves
   ============================================================================

=====================================================
Run lane-route-gap: lane again from the floorplan
=====================================================

The lane of run lane-route-first was run again from the floorplan on the
same netlist (build/base/lane/1_synth.v), with the flow at commit e12bd66
and every stage on 8 threads pinned to 8 cores. Three changes answer the
sign-off misses of lane-route-first.

* The SRAMs stand 2.016 um apart (42 M4 pitches), u_sram_lo at
  y = 63.696 um and u_sram_hi at y = 112.512 um, both flush with the east
  core edge. Utilization at floorplan rose from 52.34% to 52.65%, because
  the rows cut around the pair grew.
* scan_en gets its buffer tree in flow/cts.tcl ahead of the clock tree. The
  case analysis is lifted, repair_design runs, and the func constraints are
  read again. The 5,869 SE pins (5,854 flops and 15 clock gates) now hang on
  111 nets of at most 67 pins, with no slew or load miss at placement.
* A clock net whose sinks span more than 80 um in y is split at the widest
  gap between its sinks, and the far group is moved to a twin buffer on the
  same parent net. This run split ``clknet_leaf_3__48012_`` (11 of 30 capture
  write history flops) and ``clknet_1_1_0__48012_``.

The gated branch of ``_92359_`` was not short of drive at its root. The
ICGx1 drives a BUFx12 that carries the branch's own tree of 8 leaves. The
slowest pins of lane-route-first (159.8 ps at SS with placement parasitics)
hung on one leaf, ``clknet_leaf_2__48012_``, whose buffer stood south of
the SRAMs while some of its 30 flops stood north of them. The gate was
therefore left at ICGx1.

The new placement (below, with the gap between the macros) came out 80 ps
worse than that of lane-route-first (-2.5 ps), on one path from
``in_valid`` at the south edge to the word counter of the status block at
the north edge (184 um, then 15 OR levels of the counter's carry). In the
first attempt (flow at e12bd66) repair after the tree left it at -101.4 ps
and setup repair at global route at -62.7 ps, and that attempt was stopped
during hold repair. With repeaters every
50 um ahead of setup repair (commit 08b9697) the tree stage took it to
+0.4 ps, and hold repair with legalization brought it back to -20.9 ps. The
lines below are from the two attempts.

.. code-block:: text

   4_place.summary.txt   wns_ps -82.3 tns_ps -193.8
   5_cts.clock.txt       before repair, ss late derated: min 337.1 mean 367.1 max 395.3 spread 58.2 (5854 pins)
   first attempt         after repair, setup wns_ps -101.4 tns_ps -267.2, hold ff 12.2 ss 19.9
                         global route Total 1764810 592302 33.56% 0 / 0 / 0
                         repair at global route: WNS -102.288 to -62.682, 4 endpoints
   second attempt        after repair, setup wns_ps -20.9 tns_ps -31.7, hold ff 5.7 ss 29.8
                         global route Total 1764810 595744 33.76% 0 / 0 / 0
                         repair at global route: WNS -75.982 to -29.477, 3 endpoints
   6_route.grt.txt       after repair wns_ps -31.8 tns_ps -238.4 hold_ff_ps 13.5 hold_ss_ps 36.6

.. image:: lane-route-gap.png
   :alt: Placement density of lane-route-gap with the gap between the SRAMs

The figures of lane-route-first and of the second attempt are given in the
following table. Clock slew is read at SS with placement parasitics on the
tree of the first attempt, which the second shares.

==================================  ==================  ==================
Item                                lane-route-first    lane-route-gap
==================================  ==================  ==================
Gap between the SRAMs               none                2.016 um
Utilization at floorplan            52.34%              52.65%
Setup WNS after placement (ps)      -2.5                -82.3
Setup WNS / TNS after CTS (ps)      6.2 / 0.0           -20.9 / -31.7
Hold at FF after CTS (ps)           13.8                5.7
Flop arrival min / mean / max (ps)  337.3 / 364.4 /     337.1 / 367.1 /
                                    411.6               395.3
Nets driving SE pins                1                   111
Clock pins over 60 ps at SS         182                 122
Worst clock pin slew at SS (ps)     159.8               102.5
Global route overflow               0                   0
GRT setup before / after repair     -63.4 / 0.4         -76.0 / -31.8
GRT hold at FF before / after       -34.8 / 12.9        -57.4 / 13.5
Cell area after CTS                 7,349 um2           7,459 um2
==================================  ==================  ==================

The worst clock pins of this run are on ``clknet_leaf_22_core_clk_regs``,
the leaf that also carries the clock of u_sram_lo, at 102.5 ps. The leaf
split only acts on span and so does not catch it. The limit of 60 ps holds
at TT, which these placement figures do not give.

In the second attempt global route again left no overflow (33.76% usage),
and repair with global-route parasitics took setup from -76.0 ps (the
capture SRAM select) to -29.5 ps at 3 endpoints, all on the word counter.
Hold repair after it left -31.8 ps (TNS -238.4 ps) and 13.5 ps of hold at
FF. The route stage goes on to detailed routing only with setup within 20 ps,
so it stopped at global route with FLW-0071. Detailed routing, the ECO round,
stream-out and sign-off were therefore not run, and the M4 marker at the
SRAMs, the routed clock slew at TT, the scan_en slew after routing and the
routed hold at FF are unchecked on this layout. The word counter path must be met
before the lane is routed again, either by a register copy of ``in_valid``
near the status block or by a region that keeps the counter near its
enable.
