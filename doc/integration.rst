..
   ============================================================================
   integration.rst
   Sentosa-DFE integration notes for the chip
   ============================================================================

=================================
Sentosa-DFE Integration Notes
=================================

1. Design
=========

Sentosa-DFE is the receive equalizer of an 8-lane 400G PAM4 retimer DSP,
built in ASAP7 for a core clock of 1.1068 GHz. Each lane takes 24 six-bit
ADC samples a cycle and returns 24 Gray-coded PAM4 decisions a cycle,
together with a 7-bit code for the lane's CDR phase interpolator. The block
carries 192 symbols a cycle (425 Gb/s). The host sets the equalizers, runs
the adaptation engine and reads the capture buffers through an AXI4-Lite
slave.

The block is delivered as one hard macro, ``sentosa_dfe``. It contains the
eight hardened lanes ``u_lane0`` to ``u_lane7`` (module ``dfe_lane``) in one
row, with the top's own logic in a strip along the north edge and in a band
of rows along the south edge. Signals are routed on M2 to M7, and the power
mesh is on M8 and M9. The ports and registers are specified in the
Sentosa-DFE Interface Description.

The 16 SRAMs are fakeram7_64x256 macros with abstract views, so figures that
depend on them are estimates. The measured die size, clock insertion delay,
power and idle power ratio of each revision are given in the results table
of the README. Figures for each lane (insertion delay, IR drop, boundary
slack and power) are given in the per-lane table that
``scripts/lane_figures.py`` generates, and every pin position in the pin
order table that ``scripts/pin_order.py`` generates from the routed DEF.

2. Clocks
=========

The block has one clock pin, ``core_clk``, at the centre of the north edge.
Every other clock is derived inside the block. The clocks are listed in the
following table.

==========  ===========  ====================================================
Clock       Period       Source
==========  ===========  ====================================================
core_clk    903.3 ps     top pin, from the chip PLL
axi_clk     1806.6 ps    internal, core_clk gated in alternate cycles
scan clock  10 ns        applied at core_clk in shift mode
==========  ===========  ====================================================

Only the AXI4-Lite slave runs on ``axi_clk``, and its edges must coincide
with those of the chip's own divided AXI clock. The block aligns them
through ``axi_phase``, which the chip clock unit must drive in the core
clock domain, high during the core cycle before each rising edge of the
chip's AXI clock and low otherwise. The pin is captured by a flop at a leaf
of the core clock tree and is timed against ``core_clk``.

``axi_phase`` must pulse during the core reset, which holds the divider
from edge P+18 to edge Q+17 (section 3). While it is held the divider
makes an AXI edge only after a registered phase, so without the pulses the
AXI slave is not clocked. After the reset a phase
that moves is followed by dropping one AXI edge, and ``axi_clk`` never runs
above half rate. No AXI transfer may be in progress while the chip AXI
clock's phase moves, from its last edge on the old phase to its third edge
on the new one.

The chip connects the clock and reset pins as given in the following
table.

==============  ======================  ========================================
Pin             Driven by               Requirement
==============  ======================  ========================================
core_clk        chip PLL                903.3 ps, running whenever either reset
                                        is asserted
axi_phase       chip clock unit         core clock domain, 450 ps input budget,
                                        pulsing during the core reset
core_rst_n      chip reset controller   active low, at least 2 core cycles
axi_rst_n       chip reset controller   active low, at least 2 AXI cycles
scan_en         chip test controller    0 in functional mode
==============  ======================  ========================================

The transmit DSP must balance against the clock insertion delay from the
``core_clk`` pin to the flops. The specification's limit is 595 ps at the
slow corner with the 5% late derate, but the balance must use the measured
figure, which is given in the results table of the README. In the build
of run scan-enable-tree the flops see the clock between 435.1 and 545.0
ps on the base revision (the top's own flops 484.0 to 545.0 ps) and
between 450.3 and 549.1 ps on the final revision (top 474.5 to 537.2 ps).
The eight lanes' latest flops lie within 6.7 ps of each other at base
and 7.5 ps at final. The per-lane tables give the earliest and latest arrival
in each lane.

3. Resets
=========

Both reset pins are active low and asynchronous to the clocks. Each drives
only the first flop of a two-stage synchronizer on its own clock, and every
other flop has a synchronous reset. Assertion and release both take effect
at the second edge of that clock after the pin changes, so the clock must
run for a reset to assert, and a pulse must span at least two edges of its
clock. The reset pins are listed in the following table.

==============  ==========  =================================================
Pin             Clock       Resets
==============  ==========  =================================================
core_rst_n      core_clk    register map, adaptation engine, lane clock-enable
                            control, AXI divider alignment and every lane
axi_rst_n       axi_clk     AXI4-Lite slave
==============  ==========  =================================================

The core reset reaches the rest of the core domain through a delay of 16
core cycles, and ``core_ready``, which lets the AXI slave accept
transfers, falls at its start. With P the first core edge that samples
``core_rst_n`` low, ``core_ready`` falls at edge P+2 and the register map
takes the reset at P+18, after it has answered every transfer accepted
before ``core_ready`` fell. The lanes have no reset pin at the chip. Each
lane's ``rst_n`` is a registered copy of the delayed core reset, one flop
in the lane's slice of the top, and the lane registers it again at its
boundary. A lane is therefore reset only through ``core_rst_n``. The
lane's clock gate is held open while its ``rst_n`` is asserted, so a lane
that the host has stopped is reset as well.

The core domain leaves reset in the steps given in the following table,
counted in core edges from edge Q, the first that samples ``core_rst_n``
high.

=====  ======================================================================
Edge   Event
=====  ======================================================================
Q+18   register map, engine and AXI divider alignment leave reset
Q+19   each lane's slice (configuration registers, clock-enable control and
       capture arbiter) leaves reset
Q+20   every lane leaves reset
Q+21   ``core_ready`` is set, and the AXI slave accepts transfers from the
       next AXI edge
=====  ======================================================================

The two resets can be asserted and released alone and in any order. From
edge P+5 until ``core_ready`` is set again the slave accepts no transfer,
and every transfer that it accepted before completes normally. A reset of
the AXI domain alone resets the slave and drops any response held for it,
while the registers, the engine and the lanes keep running. A transfer
presented in the first AXI cycle after either reset ends is accepted
normally. After reset every lane is enabled and running, and the
adaptation engine is disabled.

4. Power feed
=============

The block has one supply pair, VDD and VSS, and no power domains. Its supply pins
are the M9 straps of the top's mesh, which repeat every 5.4 um for each net
across the whole die. The mesh is on M8 and M9 and reaches the lanes' M6
pins through M7 straps (Sentosa-DFE Specification, sections 6.2 and 7).

The chip feeds the straps from flip-chip bumps on M9. Each bump is a 16 um
square pad whose current enters the two or three straps of its own net
below it. The bump plan is given in the following table.

=====  ==============  ====================  ===========================
Rail   First bump      Pitch                 Bumps
=====  ==============  ====================  ===========================
VDD    (25, 25) um     50 um in x and y      70 (14 columns of 5)
VSS    (50, 25) um     50 um in x and y      65 (13 columns of 5)
=====  ==============  ====================  ===========================

Sign-off's IR analysis feeds the grid only at these pads, at the feed
points of ``signoff/top_bumps.toml`` (written by ``scripts/bump_sources.py``
from the routed DEF). The chip's bumps must therefore stand on this plan,
and a different plan needs the analysis to be run again.

The static IR drop of each rail is limited to 2.5% of the 0.63 V supply of
the slow corner (15.75 mV), counted from the bumps to the lanes' cells. The
lane takes 0.75% of it and the top 1.75% (Sentosa-DFE Specification, section
7). In the build of run lane-clock-model the two levels add up to 8.13 mV on
VDD and 7.71 mV on VSS at base, and 7.81 mV and 7.94 mV at final. The
package and the chip's own feed to the bumps are outside these figures.

In the top's IR analysis the block drew 326.4 mW (base) and 341.0 mW
(final) at the slow corner, about 0.52 and 0.54 A at 0.63 V. Each lane
counts its own workload's power there: 39.8 mW at base and 41.6 mW at
final.

5. Ports and floorplan
======================

The port groups and their edges are listed in the following table. The
ADC and CDR code pins of a lane are placed below that lane and its decision
pins above it. The exact pin positions are given in the LEF view and in the
pin order table.

====================  =======================  ==================================================
Group                 Edge                     Ports
====================  =======================  ==================================================
ADC                   south, below each lane   ``adc_valid[7:0]``, ``adc_data[1151:0]``
CDR code              south, below each lane   ``cdr_code[55:0]``
Decisions             north, above each lane   ``dec_valid[7:0]``, ``dec_data[383:0]``
Core clock            north, centre            ``core_clk``
AXI4-Lite             west                     ``s_axi_*`` (16-bit address, 32-bit data)
Resets and AXI phase  west                     ``core_rst_n``, ``axi_rst_n``, ``axi_phase``
Scan                  west                     ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
====================  =======================  ==================================================

The CDR code pins face the analog front end, which holds the phase
interpolators. The port budgets are given in the following table. Each is
the part of the period taken outside the block, and it is set in the
delivered SDC against the clock shown.

============================  ==========  ==================================
Ports                         Clock       Budget
============================  ==========  ==================================
``adc_valid``, ``adc_data``   core_clk    405 ps input delay
``dec_valid``, ``dec_data``   core_clk    360 ps output delay
``cdr_code``                  core_clk    450 ps output delay
``axi_phase``                 core_clk    450 ps input delay
``s_axi_*``                   axi_clk     900 ps input and output delay
============================  ==========  ==================================

6. Bus bit order
================

Lane ``i`` (0 to 7) occupies the bits of each top bus given in the following
table. Within a lane field, symbol ``j`` (0 to 23, 0 the oldest) lies at the
bits shown.

============  ===================  =========================================
Bus           Lane ``i``           Within the lane field
============  ===================  =========================================
adc_valid     ``i``                word valid
adc_data      ``144i+143:144i``    symbol ``j`` at ``6j+5:6j``, six-bit two's
                                   complement
dec_valid     ``i``                word valid
dec_data      ``48i+47:48i``       symbol ``j`` at ``2j+1:2j``, Gray coded
cdr_code      ``7i+6:7i``          phase code, most significant bit at 6
============  ===================  =========================================

The Gray code carries its first bit at ``2j+1``, and the levels -3, -1, +1
and +3 are coded 00, 01, 11 and 10. The decision word is framed one symbol
behind the ADC word, because the FFE is causal and has a pre-cursor tap.
Symbol ``j`` of a decision word is the decision on symbol ``j-1`` of the ADC
word that produced it, and its symbol 0 is the decision on symbol 23 of the
previous valid ADC word.

7. Latency
==========

The pipeline never stalls, so the latency is constant and gaps in
``adc_valid`` reappear as gaps in ``dec_valid``. The latencies at the pins
are given in the following table, in core cycles from the edge at which a
word is sampled with ``adc_valid`` 1. The limit is 12 cycles for the
decisions.

=========================================  ======  ======
Path                                       Base    Final
=========================================  ======  ======
ADC word to its decisions on ``dec_data``  10      11
ADC word reflected in ``cdr_code``         14      14
=========================================  ======  ======

8. Scan
=======

The block has full scan with 16 chains. In shift mode the scan clock is
applied at ``core_clk`` with ``scan_en`` at 1, every clock gate passes the
clock, and ``axi_clk`` follows the scan clock undivided. ``scan_en`` must be
0 in functional mode.

Chain ``c`` runs from ``scan_in[c]`` through chains ``4*(c%2)`` to
``4*(c%2)+3`` of lane ``c/2``, then through top flops, to ``scan_out[c]``.
The scan flops (SDFH) have only an inverted output, so a chain inverts its
data an odd or even number of times. The test patterns must take the
inversion of each chain from the netlist.

9. Hand-off views
=================

The views in the following table make up the hand-off of each revision,
for the top ``sentosa_dfe`` and the lane ``dfe_lane`` alike. ``make
handoff`` writes them from the routed databases. Every view after the
layout, LEF and netlist is written from the SPEF of its corner, and the
top's from the lane's Liberty in the same hand-off. The step fails on a
timing summary with a setup or hold miss or a register clock pin without a
clock.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        layout of ``sentosa_dfe`` with its eight lanes and 16 SRAMs, and
           of ``dfe_lane`` with its two SRAMs (empty cells)
LEF        outline, pins and obstructions of each level
Liberty    timing model of each level, one file for each corner (SS, TT and
           FF), each written in a session of its own; the lane's arcs into
           its inputs carry margins for the 5% derates on its own cells,
           wires and clock tree
Netlist    Verilog netlist of ``sentosa_dfe`` and ``dfe_lane``
SPEF       parasitics of each routed level, one file for each corner, each
           extracted in a session of its own with the kit's rules file;
           the kit has one rule set, so the three files hold the same
           values
SDC        constraints of each level, one file for each mode (``func`` and
           ``shift``)
Timing     setup and hold summary of each mode and corner
=========  ==================================================================

10. Revisions
=============

The base and final revisions share the outlines of the top and the lane,
every pin position and the SRAM placement. The final revision uses only pins
that exist at base, so it replaces base in the chip floorplan without
change. Apart from the latency in section 7, the revisions differ as given
in the following table.

=======================================  ==============  ====================
Item                                     Base            Final
=======================================  ==============  ====================
1+D mod 4 precoding                      absent          per lane, selectable
PRECODE register (``0x0128 + 0x40*i``)   DECERR          read and write
Lane status codes 4 and 5                read 0          error-burst counts
ID register, bits 7:0                    0               1
=======================================  ==============  ====================

11. Precoding
=============

The final revision can decode 1+D mod 4 precoding in each lane. Only the
word on ``dec_data`` is decoded, so the equalizer, the CDR loop and the
adaptation engine work the same with precoding on or off (Sentosa-DFE
Specification, section 9.2). Each lane's ``cfg_precode_en`` is driven by bit
0 of its PRECODE register at ``0x0128 + 0x40*i`` (Sentosa-DFE Interface
Description, section 3.3). The register resets to 0, so every lane starts
without decoding. At base, PRECODE answers DECERR and the lane pins are tied
to 0.

A PRECODE write takes effect at a word boundary, with the timing given in
the following table in core edges. It applies to every word that the top's
ADC pins sample at edge x-5 or later (Sentosa-DFE Specification, sections
5.2 and 9.5).

================================================  ==========
Event                                             Core edge
================================================  ==========
first ADC word under the new setting sampled      x-5
write handshake on the AXI4-Lite bus              x
write sampled by the register map                 x+1
``cfg_precode_en`` changes (lane slice register)  x+3
================================================  ==========

Each word is decoded or passed through whole, and no word is lost or
repeated, while ``dec_valid`` is not affected. The first word decoded after
a change from 0 to 1 is decoded against the last undecoded word, so its
first symbol is correct. A gap in ``adc_valid`` and a stopped lane keep the
decoder's carried symbol, and a lane reset sets it to 0.

The setting must change at the word at which the transmitter's precoder
changes. Two sequences are possible.

- With the lane stopped: clear the lane's LANE_ENABLE bit, wait until
  LANE_STATE shows the lane STOPPED, switch the transmitter and write
  PRECODE, then set LANE_ENABLE again. The write applies to every word after
  the restart, and the lane accepts ADC words again 4 cycles after its clock
  gate opens. The words offered while the lane is stopped are dropped.
- In traffic: place the write handshake at a core edge x such that the last
  word in the old coding is sampled at edge x-6 or earlier and the first
  word in the new coding at edge x-5 or later. A gap in ``adc_valid``
  between the two widens the choice of x by its length.
