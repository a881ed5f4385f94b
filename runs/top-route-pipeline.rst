..
   ============================================================================
   top-route-pipeline.rst
   Top routed on the pipelined RTL, ECO round and sign-off
   ============================================================================

==============================================================
Run top-route-pipeline: pipelined returns, ECO round, sign-off
==============================================================

Three tops were routed in this run, all on the lane of run
lane-route-split (the first two on its views before its ECO round, the
third on the views after it) and with the clock on M4 to M7. The first kept the RTL of
commit f171bee. The second and third carry the RTL of commits 69eb2c7 and
c111340, which register the engine update where it enters each lane slice
and take register reads through one more cycle, with each half of the
strip's returns registered. The third top is the final one. It was built
with the flow of commit 4379209 on the lane views after the lane's ECO
round, repaired at FF by the ECO stage of commit 2872e07, and run through
the full sign-off.

Fixes from run top-route-strip
------------------------------

The following changes went into all three tops.

- The CDR code strip cells had bus brackets in their names. Sign-off had
  then found 112 nets without full parasitics, the nets on those cells,
  and with plain names it finds none.
- Each lane's precoding enable has its own tie cell. The single tie net
  across the die had read 2.16 ns of slew.
- Each lane's ADC valid gate stands in the band under the lane's pin, fed
  by a strip buffer down the channel west of the lane. The gate path had
  read -302.3 ps at global route. Sign-off on the final top reads -46.8 ps
  from lane 7's power control state to its ADC valid pin, and the other
  lanes' paths pass.
- The top clock is routed on M4 to M7 instead of M6 and M7. The worst clock
  slew at TT fell from 246.9 ps at 215 pins to 71.9 ps at 1 pin on the
  first top, and to 54.8 ps (no pin over) and 63.0 ps (1 pin) on the
  others.

The third top also has two repeaters on every CDR code and ADC valid run
and a hold repair in shift mode after the tree. The timing groups of the
first two showed the unrepeated 222 um runs at 0.79 to 0.80 ns of slew at
the port buffers once their parasitics were found.

Timing groups on the routed tops
--------------------------------

Sign-off's timing group (``--only timing``) on each routed top, before any
ECO round, read as follows.

=============================  =================  =================  =================
Item                           f171bee RTL        pipelined RTL      pipelined, final
=============================  =================  =================  =================
Setup at SS (ps)               -180.5 (623)       -196.4 (563)       -218.4 (571)
Worst setup path               slice read data    engine update      engine update
                               to host_rdata      to slice copy      to slice copy
Hold at FF, func (ps)          -17.3 (53)         -53.2 (167)        -94.2 (404)
Hold at SS, shift (ps)         -110.4             -73.5              -64.7
Clock slew at TT (ps)          71.9 (1 pin)       54.8               63.0 (1 pin)
Port register skew (ps)        37.1               99.0 (7 of 17)     123.4 (9 of 17)
Worst slew, SS (ns)            0.79 (CDR runs)    0.80 (CDR runs)    0.67 (gate clock)
Nets without parasitics        0                  0                  0
=============================  =================  =================  =================

The pipelined RTL removed the read-return path, and the engine's update
path then became the worst: the engine gathers the held lane's
coefficients from the eight slices, steps them and broadcasts the results
in one cycle, so it crosses half the strip twice. The RTL of commit
50e7172 removes that path (the slices step their own coefficients from
registered step flags). It passes the bench, coverage and mutants and is
not yet laid out.

On the final top, two flow steps produced the worst slews and the port
register skew. A synthesis clock gate was moved up its branch to a driver
224 um away (0.67 ns on the gate's clock pin), and the lane clock gates'
SE pins hung on a scan_en tree built before the gates moved to the lane
pins (0.64 ns). The chain ends that drive scan_out stood up to 123 ps
from the mean arrival. The flow of commit 2872e07 limits a gate's move to
50 um, builds the scan_en tree after the clock tree, and moves port
registers to a leaf near the mean (commit 2127c50). On this top's placement
the tree stage with those steps estimated the port registers within
14.6 ps of the mean. They have not yet been run through routing.

ECO round
---------

The top's ECO round repairs hold at FF alone, since with both corners
loaded the AXI clock's generated latency mixes them and reads false hold
misses on the AXI crossings. Its first attempt stopped in hold repair with
RSZ-3009 on the net of an ADC valid port buffer whose only load was a
dont-touch gate, so the round now frees every cell of the placement's
dont-touch and holds only the port nets. The second attempt repaired hold
and routed the whole top again on its kept guides.

.. code-block:: text

   before: setup 0.0 ps, tns 0.0 ps, hold -105.0 ps at ff (flow extraction, FF alone)
   3671 cells changed, 27247 nets lose their wires and are routed again on their guides
   hold_ff_ps 6.8, router_markers 0 (7_eco.summary.txt)

The round took 32 minutes, most of it in the detailed route. Setup was not
read in the round; the sign-off run below gives it.

Sign-off
--------

The full sign-off run (``signoff run signoff/top.toml -j 10 --record`` at
commit bb33faf, 52 minutes, most of it in DRC) ended as follows.

.. code-block:: text

   SIGNOFF FAIL top-base (not signed off): 24 passed; failed: structure, ir; open: slack, clocks, electrical
   figures: synth_cells=13732 cell_area_um2=4257.9 power_mw=327.13 period_ns=0.9033
            setup_slack_ns=-0.23548 hold_slack_ns=-0.06375 timed_endpoints=19268

Equivalence, LVS, DRC (384 of the die's 1,917 windows, as the command
draws them), bench, coverage, mutants, gate simulation, crossings,
parasitics, power and the constraint groups passed. The open and failed
groups read as follows.

=============  ==========================================================
Group          Result
=============  ==========================================================
slack          setup -235.5 ps at SS, 579 of 9,129 endpoints (bus index
               to a coefficient in slice 6, the engine update, chain end
               to scan_out); hold in shift mode -63.8 ps at 50 AXI input
               endpoints; func hold passes at every corner
clocks         port register skew 113.4 ps at 10 of 17 registers; clock
               slew 62.8 ps at TT on 1 of 3,467 pins
electrical     slew up to 0.636 ns at 101 pins (a synthesis clock gate
               moved 224 um, the lane clock gates' SE pins)
ir             static drop 3.70% on VDD and 4.15% on VSS against 1.75%,
               worst inside lanes 4 and 7
structure      4 unread AXI byte-offset inputs not listed, and an entry
               for the precoding enable that matched no finding
=============  ==========================================================

The structure failure came from the configuration. With the byte-offset
bits listed and the stale entry removed, ``--only structure`` passed
(7 of 7). The other misses stand in ``signoff/pending``. The ECO's hold
buffers turned the func hold misses into setup misses on short slice
paths (bus index to coefficient, -235.5 ps), since the round at FF alone
could not see setup at SS. The next top's round needs both corners judged,
each in a session of its own.

Own checks
----------

The project's checks ran on the final databases of this top and of the
lane of run lane-route-split, at commit a0a3bbc.

============================  ==============================================
Check                         Result
============================  ==============================================
Scan shift                    all 16 top chains (3,143 or 3,144 flops) pass
SLVT share                    top final 8.67%, whole final 9.97% (pass)
Reset structure               pass
Idle power ratio              6.81% (limit 15%, pass)
Four-state reset simulation   pass (RTL of commit a0a3bbc)
Flat timing, SS / FF          setup -294.8 ps (chain end to scan_out),
                              hold -44.3 ps at FF (lane status to slice
                              read data), fail
Insertion delay               lanes 499 to 556 ps, top registers up to
                              760.2 ps (capture arbiter), fail
============================  ==============================================

The flat session read 1,652 drivers without parasitics and 3,240 with
partial ones, so the flat and insertion figures are estimates, and the
idle power check named 311 such drivers. The lanes west of the root reach
about 45 ps later than those east of it in the insertion check, although
the trunk is symmetric by construction. This was not examined.

A fourth top, on the RTL of commit a0a3bbc (slices stepping their own
coefficients) with the flow of commit 2872e07, was started after the
sign-off run and reached global route in this session. Its flow estimates
read as follows, with the AXI crossings' setup in a session of both
corners as pessimistic as noted above.

.. code-block:: text

   after the tree: setup wns_ps -14.9 tns_ps -154.2; port registers 4 of 13 moved, worst 20.1 ps from the mean 499.8 ps
   shift mode hold ff -82.7 ps before its repair, 14.0 ps after
   global route: before repair wns_ps -83.8 tns_ps -2273.3, after repair wns_ps -48.5 tns_ps -2111.8, no overflow

The final top of the pipelined RTL read -150.6 ps (TNS -30.8 ns) at the
same point. The fourth top was then routed (no router marker, no ECO round)
and sign-off's timing group alone (``--only timing``) read it as follows.

.. code-block:: text

   setup/func/SS: -0.05221 ns, lane_rst_n[7] to lane 7's clock gate enable; 33 of 8137 endpoints
   hold/func/FF: -0.020199 ns, east_return_q[1] to lane 4's bus_data[26]/SI; 74 of 8135 endpoints
   hold/shift/SS: -0.13309 ns, s_axi_awaddr[11] to the AXI slave's host_addr[11]; 54 of 8135 endpoints
   port_skew/func/SS/core_clk: 0.15205 ns, u_lms_engine.acc[2][6] at 0.3304 against a mean of 0.4825; 2 of 16
   electrical: no slew, capacitance or fanout miss; clock slew at TT within 60 ps

Against the top of the sign-off run, setup improved from -235.5 to
-52.2 ps and from 579 to 33 endpoints, and the slew misses are gone. The
shift-mode hold repair after the tree did not survive routing at the AXI
inputs. The fourth top has had no ECO round and no full sign-off run.
