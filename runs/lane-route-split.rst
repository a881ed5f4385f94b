..
   ============================================================================
   lane-route-split.rst
   Lane routed with split clock leaves and an ECO round
   ============================================================================

=================================================
Run lane-route-split: split leaves and ECO round
=================================================

The lane was built again from synthesis on RTL f171bee (lane RTL unchanged
since 28a22d6) with the flow of commit 60fb8bd, and its ECO round ran with
the ECO stage of commit a298467. The run closes the three misses left by
run lane-route-balanced: clock slew at TT, setup and hold.

Clock slew
----------

The routed lane of run lane-route-balanced read 96.7 ps of clock slew at TT
on 63 register clock pins, against 60 ps. Those leaves already had the
highest estimated slew after the tree (up to 112 ps at SS and 107 ps at TT,
18 to 31 sinks over up to 41 um), so the estimate ranked them correctly.
The tree stage now splits every leaf over 50 ps at SS in two across its
longer side, with a twin buffer on the same parent net and each buffer at
the centre of its half. Three passes split 23, 4 and 2 leaves, and the
worst estimated leaf then read 40.1 ps at TT. Sign-off read 46.0 ps on the
routed lane (46.4 ps after the ECO round).

ECO round
---------

The ECO stage had stopped three times in the detailed router's
connectivity check when it rerouted only the nets of changed and moved
cells. It now destroys every signal wire after the edits and routes the
whole lane again on the kept global-route guides. Every net had a guide,
so no new global route was needed. The round changed 45 cells, rerouted
57,698 nets in 29 minutes and ended with no router marker.

The following table compares the routed lane before and after the round
(flow extraction, SS setup, FF hold) and the sign-off runs on each.

================================  ==================  ==================
Item                              Route               ECO round
================================  ==================  ==================
Setup WNS / TNS, flow (ps)        -24.5 / -96.0       -5.6 / -5.6
Hold WNS at FF, flow (ps)         4.9                 7.8
Slew and load misses, flow        9                   0
Router markers                    0                   0
Sign-off setup (ps)               -16.2 (4 endpoints) +6.6
Sign-off hold (ps)                +6.2                +8.0
Sign-off slew misses at SS        6 (0.323 ns)        0
Sign-off clock slew at TT (ps)    46.0                46.4
Sign-off port register skew (ps)  42.0                42.8
================================  ==================  ==================

The worst setup path before the round ran from the capture buffer's
request segment to its SRAM select (u_capture.request_segment[1] to
u_capture.select_sram[18]). After the round the worst is the tail
cancellation to the tap-1 bank again, with 6.6 ps to spare.

.. code-block:: text

   slack pass setup/func/SS 0.006562 ns, u_equalizer.u_tail_cancel.z_data[161] to u_equalizer.u_tap1_bank.map_data[132]
   clocks pass slew/func/TT 46.428 ps (at most 60); 0 of 5854 pins over
   clocks pass port_skew/func/SS/core_clk 0.042836 ns (at most 0.045165)
   ir pass drop/VDD 0.45302 % (at most 0.75); drop/VSS 0.38127 %
   power pass total 39.81 mW on the run test=workload, mode func, corner SS

Sign-off
--------

The full sign-off run on the ECO'd lane (``signoff run signoff/lane.toml
-j 5 --record``) passed every group except slack and clocks, which failed
only because their pending rows no longer had a miss to cover. The rows
were removed, and the same run again ended as follows.

.. code-block:: text

   SIGNOFF PASS lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=50450 cell_area_um2=7540.6 power_mw=39.807 period_ns=0.9033
            setup_slack_ns=0.006562 hold_slack_ns=0.008048 timed_endpoints=24606

The equivalence group proved all 5,854 registers' next states and all 124
outputs against the synthesized netlist. Two of its 18,548 compare points
(u_phase_detector.phi[1] and phi[2]) rest on 20,000 random cycles rather
than a proof, as the command notes. The scan shift simulation was not run
again on this netlist.

The lane's stages up to the route were kept while later edits to shared
flow files (the top's clock layers in the flow settings, top-only hold and
placement steps) changed their content checksums. None of those edits acts
at the lane. Commit 2872e07 then changed the tree stage of both levels
(clock gates move up only to a driver within 50 um, and the scan_en tree is
built after the clock tree) and the ECO stage (cells freed of placement
dont-touch). The signed-off lane was built before it, so a clean build
gives a lane that has not been through sign-off.
