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
of the README.

2. Clocks
=========

The clocks are listed in the following table.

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

``axi_phase`` must pulse while ``core_rst_n`` is asserted. During the core
reset the divider makes an AXI edge only after a registered phase, so
without the pulses the AXI slave is not clocked. After the reset a phase
that moves is followed by dropping one AXI edge, and ``axi_clk`` never runs
above half rate.

The clock insertion delay from the ``core_clk`` pin to any flop is at most
595 ps at the slow corner with the 5% late derate, to balance the block
with the transmit DSP.

3. Resets
=========

Both reset pins are active low and asynchronous. Each passes through a
two-stage synchronizer on its own clock, and every other flop has a
synchronous reset, so ``core_clk`` must run while either reset is asserted.
The reset pins are listed in the following table.

==============  ==========  =================================================
Pin             Clock       Resets
==============  ==========  =================================================
core_rst_n      core_clk    register map, adaptation engine, lane clock-enable
                            control, AXI divider alignment and every lane
axi_rst_n       axi_clk     AXI4-Lite slave
==============  ==========  =================================================

The core domain leaves reset in the steps given in the following table,
counted in core cycles from the release of the synchronized core reset.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
0      register map and engine leave reset
1      each lane's slice (configuration registers, clock-enable control and
       capture arbiter) leaves reset
2      every lane leaves reset
4      ``core_ready`` is set and the AXI slave starts to accept transfers
=====  ======================================================================

The two resets can be asserted and released alone and in any order. Until
``core_ready`` the slave accepts no transfer, and a transfer that it
accepted before the core reset completes with SLVERR and read data 0. A
reset of the AXI domain alone resets the slave and drops any response held
for it, while the registers, the engine and the lanes keep running. A
transfer presented in the first AXI cycle after either reset ends is
accepted normally. After reset every lane is enabled and running, and the
adaptation engine is disabled.

4. Ports and floorplan
======================

The port groups and their edges are listed in the following table. The
ADC and CDR code pins of a lane are placed below that lane and its decision
pins above it. The exact pin positions are given in the LEF view.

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
``s_axi_*``                   axi_clk     900 ps input and output delay
============================  ==========  ==================================

5. Bus bit order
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

6. Latency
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

7. Scan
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

8. Hand-off views
=================

The views in the following table are delivered for each revision.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        layout of ``sentosa_dfe`` with its eight lanes and 16 SRAMs
LEF        outline, pins and obstructions of ``sentosa_dfe``
Liberty    timing model of ``sentosa_dfe``, one file for each corner (slow
           and fast)
Netlist    Verilog netlist of ``sentosa_dfe`` and ``dfe_lane``
SPEF       parasitics of the routed ``sentosa_dfe``
SDC        constraints of ``sentosa_dfe``, one file for each mode (``func``
           and ``shift``)
=========  ==================================================================

9. Revisions
============

The base and final revisions share the outlines of the top and the lane,
every pin position and the SRAM placement. The final revision uses only pins
that exist at base, so it replaces base in the chip floorplan without
change. Apart from the latency in section 6, the revisions differ as given
in the following table.

=======================================  ==============  ====================
Item                                     Base            Final
=======================================  ==============  ====================
1+D mod 4 precoding                      absent          per lane, selectable
PRECODE register (``0x0128 + 0x40*i``)   DECERR          read and write
Lane status codes 4 and 5                read 0          error-burst counts
ID register, bits 7:0                    0               1
=======================================  ==============  ====================
