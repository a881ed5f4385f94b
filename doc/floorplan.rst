..
   ============================================================================
   floorplan.rst
   Sentosa-DFE floorplan, clock, power and budget datasheet
   ============================================================================

=============================
Sentosa-DFE Floorplan
=============================

1. Lane outline
===============

The lane is a tall rectangle sized for 52% utilization at base. Utilization is
the standard-cell area of the scan-inserted netlist at floorplan, with an
allowance of five BUFx2 hold buffers for every SRAM input pin that logic
drives, over the row area left once the two SRAMs and their 2 um halos are cut
out of the core. Tap and end cells are not counted. The figures of the sizing
run (lane-place-50k, RTL at commit a0e24db with two FFE taps, flow at commit
ca97db1) are given in the following table.

=================================  ==================  =====================
Item                               Value               Source
=================================  ==================  =====================
Mapped cells (2 SRAMs included)    50,015              lane-place-50k
Flops, all swapped to SDFH         5,690
Clock gates from synthesis         15
Standard-cell area after swap      6,568.8 um2
SRAM input pins driven by logic    448
Hold buffer allowance              2,240 (163.3 um2)
Row area after the SRAM cut        12,960.6 um2
Utilization                        51.94%
=================================  ==================  =====================

The SRAM data bits 255 to 216 are tied low and need no hold buffers, so each
macro has 224 driven inputs (216 data, 6 address, write and chip enables).
The core is 1369 sites by 822 rows, 73.926 um by 221.94 um (1:3.0), inside a
0.54 um margin that keeps the edge pins clear of the rows and straps. The die
is 75.006 um by 223.02 um. Both revisions keep this outline. The outline is
derived again whenever the base netlist changes by more than the tolerance of
two points that CI allows.

2. SRAM placement
=================

Both fakeram7_64x256 macros are unrotated (R0), so that their M4 pins face
west, and stand flush with the east core edge at x = 41.216 um. They are
stacked about the core's mid-height with a gap of 2.016 um (42 M4 pitches)
between them, u_sram_lo (words 0 to 63) to the south at y = 63.696 um and
u_sram_hi above it at y = 112.512 um. Without the gap, the lowest west pin
of the upper macro had no clean access on M4. The origins lie on the 48 nm
M4 pitch, so that every pin meets a track. Rows are cut 2 um around each
macro, which is also its placement halo, so the gap holds no rows.

The front end of the pipeline (stages 1 to 4) fills the full width south of
the macros and the back end (stages 5 to 7, the error slicer and the CDR loop)
the full width north of them. The 38.7 um column west of the macros holds the
capture logic and carries the stage 4 to 5 bus.

3. Pins
=======

Every pin is placed by flow/lane/pins.tcl from one pin-order table, on M3 at
the die edge. The pin sides are listed in the following table.

=================================  ======  ================================
Pins                               Edge    Arrangement
=================================  ======  ================================
``adc_data``                       south   6 bits a symbol at 0.36 um,
                                           centred in symbol column j
``adc_valid``                      south   between symbols 11 and 12
``dec_data``                       north   2 bits a symbol at the centre of
                                           column j, above ADC symbol j
``core_clk``, ``rst_n``,           north   centre group
``dec_valid``, ``cdr_code``
``scan_in``, ``cfg_*``             north   west group, from the west corner
``cap_*``, ``stat_*``,             north   east group, from the east corner
``scan_en``, ``scan_out``
=================================  ======  ================================

The 24 symbol columns are 3.080 um wide and run from south to north, symbol 0
to the west. North pins use slots every 0.18 um (5 M3 tracks).

4. Top die
==========

The top places the eight lanes in one row, unrotated, between a south band of
12 rows (3.24 um) and a north strip of 112 rows (30.24 um). The band holds the
buffers of the ADC and CDR code ports. Each lane's slice of the strip, directly
above it, holds its configuration registers, its clock gate and its capture
read interface, with the AXI slave and register decoder at the west end and
the LMS engine at the centre. The top's dimensions are given in the following
table.

=================================  ==================
Item                               Value
=================================  ==================
Lane pitch                         85.248 um
Channel between lanes              10.242 um
West and east end zones            17.28 um
Lane origin y                      5.4 um
Die                                706.32 um by 260.28 um
=================================  ==================

Lane origins sit on a 0.576 um grid in x, so that the lanes' M3, M5 and M7
tracks, and with them the lane pins, coincide with the top's. This rounding
widens the channel from 10 um to 10.242 um, within the 12 um limit. In y the
lanes sit on the 5.4 um strap pitch, so that their M6 supply pins line up
with the top's M6 and M8 straps. ADC and decision pins
stand straight below and above the lane pins that they feed, CDR code bits in
gaps between ADC symbol columns, ``core_clk`` at the north centre, and the
resets, ``axi_phase``, AXI and scan pins on the west edge from the north
corner down, 0.192 um apart on M4.

Two kinds of top net run far enough to be built by script at placement
(``flow/top/place.tcl``). Each CDR code bit leaves its lane's north edge
through a BUFx12f in the strip above the channel west of the lane, runs
down the channel 3 um west of the lane through two BUFx12f repeaters, at a
third and two thirds of the way, to its port buffer in the band, and on
along the band to its pin. The global router puts such two-pin nets on
the lowest layers (the vertical nets on M3, whose extracted wire reads 37
ohm/um, the band nets on M2), so the route and ECO
stages write the guides of every net of a run over the global route's
before the detailed route (``flow/top/guides.tcl``): an M7 column three
grid cells wide down the channel, an M6 row where a net turns along the
band, and a via stack over each pin. The channel's M7 straps stand 21.6 um
apart, so the column has room; over the lanes M7 carries the lane grid's
straps at 5.4 um. Each ``scan_in`` pin feeds the first of its lane's
chains on the lane's north edge, up to 615 um east of the pin. Its port
buffer drives BUFx12f repeaters at most 50 um apart, 3 um above the lanes'
north edge; the repeaters and the nets between them are held, and the last
net, into the lane pin, stays free for hold repair in shift mode.

``scan_en`` reaches the SE pins of the top's 3,223 scan flops (3,231 in
the final revision) and 9 clock gates, the 16 scan output gates and the 8
lane pins. Left to repair after the tree, its buffers formed one line
along the strip, with lane 7's pin the 46th buffer from the port (4.5 ns
at SS). A session after the tree (``flow/top/scan_enable.tcl``) replaces
that tree: the port buffer drives a trunk of BUFx12f repeaters along the
middle of the strip, one at the centre of each 50 um column, and each
repeater feeds a BUFx12f at the centre of its column's loads north of the
trunk, another for those south of it, and a BUFx4f above the ``scan_en``
pin of any lane in the column. The trunk nets are held; repair then
buffers the branch nets. On the placed tree, with estimated wires, lane
7's pin is 15 buffers and about 630 ps from the port buffer.

5. Clock tree
=============

The insertion delay from ``core_clk`` at the top pin to any register is at
most 595 ps at SS with the 5% late derate. It is split as shown in the
following table.

=================================  ==========
Share                              Budget
=================================  ==========
Top, lane clock gate included      200 ps
Inside the lane                    360 ps
Margin                             35 ps
=================================  ==========

Clock buffers are LVT. Clock wires are estimated on M5 in the lane and on
M6 at the top (``set_wire_rc -clock -layer``). The lane's clock is routed on
M4 to M6 and the top's on M4 to M7. A leaf whose estimated slew at SS
exceeds 50 ps after the tree is split in two, which keeps the clock slew at
TT under the 60 ps limit. The structure of both trees is described in the
Sentosa-DFE Specification, section 7.

6. Power grid and IR drop
=========================

The lane has M1 and M2 rails, M5 straps (0.12 um at 5.4 um) and M6 straps
(0.288 um at 5.4 um). The M6 straps are the lane's supply pins. The M5 straps
cross the SRAMs and drop vias onto their M4 supply bars.

The top keeps the lane's rails and M5 and M6 straps in the strip, band and
channels, and adds M7, M8 and M9. Above M7 the top routes no signal, so M8
and M9 are dense. The top's straps are listed in the following table, with
the pitch between straps of one net.

=======  ========  ========  =============================================
Layer    Width     Pitch     Extent
=======  ========  ========  =============================================
M5       0.12 um   5.4 um    strip, band and channels
M6       0.288 um  5.4 um    strip, band and channels
M7       0.544 um  21.6 um   strip, band and channels
M7       0.544 um  5.4 um    each lane and its 1 um halo
M8       1.6 um    5.4 um    whole die
M8       0.7 um    one       south band, VSS
M8       0.4 um    one       south band, VDD
M9       1.6 um    5.4 um    whole die
=======  ========  ========  =============================================

The lane's M7 straps belong to a grid of the lane instance, so they stand at
the same place on every lane. The first VSS strap lies 4.607 um from the lane
origin, and VDD follows 0.992 um to the east. A VSS and VDD pair therefore
straddles the lane's centre line (x = 37.503 um) at 0.496 um on either side.
Each lane strap takes a V6 array onto every lane pin of its net that it
crosses and a V7 array up to every M8 strap of its net. The M8 pairs are
centred on the lane's M6 pin pairs, so that every pin has an M8 strap of its
net within 1.16 um. V6 cuts are spaced 0.078 um and V8 cuts 0.114 um, as the
deck requires. M8 and M9 straps are 1.1 um apart, above the 1 um that the
deck asks beside edges longer than 1 um (M8.S.8, M9.S.8).

The core's M7 straps in the south band below the lanes are cut at the lane
halo and reach no 1.6 um M8 strap. The two narrow band straps join them to
the grid. The VSS strap is placed by the grid script at y = 1.15 um, and
pdngen adds the VDD strap at y = 3.156 um. Without the VSS strap, pdngen
adds 0.4 um straps of both nets only 0.08 um apart.

The routed base top uses M7 for signals in the strip, between y = 228.6
um and 254.4 um, where the straps of both nets at 21.6 um cover 5% of the
layer, and for the CDR code runs down the channels: 13,349 um of M7 in
all on the base top of run channel-runs (sign-off's wire figures). The
dense M7 over the lanes takes no routing room.

Each bump pad covers two or three M9 straps of its own net. The sign-off
drop analysis feeds each covered strap at three points, at the pad's centre
and 6 um above and below it, as listed in ``signoff/top_bumps.toml``.

In the top's drop analysis a lane is one load, drawn at the middle of each
of its M6 pins. With the former grid (M7 at 21.6 um, M8 at 21.6 um, M9 at
10.8 um) most of the drop lay along those pins, between the nearest M7 strap
and the pin's middle, and in the spreading of each bump's current through
the sparse M8 and M9. Each grid was rebuilt on a copy of the routed base
top and read by OpenROAD's static analysis with sign-off's layer
resistances, bump points, workload power and 3 mW a SRAM. The worst drop of
the die at 0.63 V is listed in the following table.

=====================================  ===============  ===============
Grid (M7 over lanes, M8, M9)           VDD              VSS
=====================================  ===============  ===============
21.6 um, 21.6 um, 10.8 um (former)     23.3 mV, 3.70%   26.1 mV, 4.15%
21.6 um, 5.4 um, 5.4 um                13.6 mV, 2.16%   13.1 mV, 2.08%
5.4 um centred, 21.6 um, 10.8 um       15.9 mV, 2.53%   15.8 mV, 2.52%
5.4 um centred, 10.8 um, 5.4 um        7.7 mV, 1.23%    7.9 mV, 1.25%
10.8 um centred, 5.4 um, 5.4 um        5.8 mV, 0.92%    6.5 mV, 1.03%
5.4 um centred, 5.4 um, 5.4 um (used)  5.8 mV, 0.92%    6.4 mV, 1.02%
=====================================  ===============  ===============

With the grid in use the worst point moves out of the lanes into the strip's
standard-cell rails, and the lanes' pins read at most 5.2 mV. Sign-off's ir
group reads the same copy at 5.76 mV on VDD and 6.43 mV on VSS. The 5.4 um M7
pitch over the lanes is kept, although 10.8 um reads nearly the same, because
it feeds every lane pin every 5.4 um along its length, where the real load
is spread. The limits and their sharing between the levels are given in the
Sentosa-DFE Specification, section 7.

7. Lane port budgets
====================

The lane's port budgets are derived in the Sentosa-DFE Specification, section
8.2, and are set in the lane's SDC of each mode.

