..
   ============================================================================
   interface.rst
   Sentosa-DFE ports and registers
   ============================================================================

=====================================
Sentosa-DFE Interface Description
=====================================

1. Top ports
============

Every top port is timed against ``core_clk`` except the AXI4-Lite ports,
which are timed against ``axi_clk``. The ports are listed in the following
table. Lane ``i`` of a bus lies at the bits given.

==================  =====  ======  ================================================
Port                Dir    Width   Description
==================  =====  ======  ================================================
core_clk            in     1       core clock, 903.3 ps
core_rst_n          in     1       core domain reset, active low, asynchronous
axi_rst_n           in     1       AXI slave reset, active low, asynchronous
axi_phase           in     1       high in the core cycle before each chip AXI
                                   clock edge
adc_valid           in     8       lane ``i`` at bit ``i``
adc_data            in     1152    lane ``i`` at ``144i+143:144i``
dec_valid           out    8       lane ``i`` at bit ``i``
dec_data            out    384     lane ``i`` at ``48i+47:48i``, Gray coded
cdr_code            out    56      lane ``i`` at ``7i+6:7i``
s_axi_awaddr        in     16      write address (bytes)
s_axi_awvalid       in     1
s_axi_awready       out    1
s_axi_wdata         in     32
s_axi_wstrb         in     4       byte strobes
s_axi_wvalid        in     1
s_axi_wready        out    1
s_axi_bresp         out    2       00 OKAY, 10 SLVERR, 11 DECERR
s_axi_bvalid        out    1
s_axi_bready        in     1
s_axi_araddr        in     16      read address (bytes)
s_axi_arvalid       in     1
s_axi_arready       out    1
s_axi_rdata         out    32
s_axi_rresp         out    2       00 OKAY, 10 SLVERR, 11 DECERR
s_axi_rvalid        out    1
s_axi_rready        in     1
scan_en             in     1       scan shift enable, 0 in functional mode
scan_in             in     16      scan chain inputs
scan_out            out    16      scan chain outputs
==================  =====  ======  ================================================

2. Lane ports
=============

The lane partition ``dfe_lane`` registers every input and output at its
boundary, except ``core_clk``, ``scan_en`` and the scan chain ends. Its
ports are listed in the following table.

==================  =====  ======  ===============================================
Port                Dir    Width   Description
==================  =====  ======  ===============================================
core_clk            in     1       lane clock, after the lane's clock gate
rst_n               in     1       synchronous reset, active low
adc_valid           in     1       ADC word valid
adc_data            in     144     24 samples of 6 bits
dec_valid           out    1       decision word valid
dec_data            out    48      24 Gray-coded decisions
cdr_code            out    7       CDR phase code
cfg_ffe_coef        in     32      ``c[k]`` at ``8k+7:8k``; taps from ``FFE_TAPS``
                                   upward are unread
cfg_tap_h1          in     8       ``h[1]``
cfg_tap_tail        in     32      ``h[2]`` to ``h[5]``, ``h[k]`` at
                                   ``8(k-2)+7:8(k-2)``
cfg_thresh          in     30      ``th0`` at 9:0, ``th1`` at 19:10, ``th2`` at
                                   29:20
cfg_dlev            in     9       expected level amplitude
cfg_cdr_kp          in     3       CDR proportional gain exponent
cfg_cdr_ki          in     3       CDR integral gain exponent
cfg_cdr_hold        in     1       holds the CDR state
cfg_precode_en      in     1       final revision: decodes ``dec_data``
                                   (Specification, section 9.2); unread at base
cap_arm             in     1       starts a capture
cap_busy            out    1       capture in progress
cap_full            out    1       a complete capture is held
cap_rd_req          in     1       capture read request
cap_rd_word         in     7       word of the read
cap_rd_seg          in     3       segment of the read
cap_rd_ack          out    1       read response, one cycle
cap_rd_valid        out    1       read accepted; 0 for a refused read
cap_rd_data         out    32      read data
stat_sel            in     3       status select
stat_data           out    32      status data
scan_en             in     1       scan shift enable
scan_in             in     8       scan chain inputs
scan_out            out    8       scan chain outputs
==================  =====  ======  ===============================================

3. Register map
===============

3.1 Access rules
----------------

Addresses are byte addresses and registers are 32 bits wide on 4-byte
boundaries (``addr[1:0]`` is ignored). A write applies the bytes whose
``s_axi_wstrb`` bit is 1. Reserved bits read 0 and ignore writes. The
responses are as follows.

- An address that is not listed gives DECERR, with read data 0, and a write
  to it changes nothing.
- A write to a read-only register is ignored and gives OKAY, unless
  section 4 names it as refused.
- An access that section 4 names as refused gives SLVERR, with read data 0.

3.2 Global registers
--------------------

The global registers are listed in the following table.

=======  ==============  ====  ===========  =====================================
Offset   Name            Type  Reset        Fields
=======  ==============  ====  ===========  =====================================
0x0000   ID              RO    see fields   31:16 0x5DFE, 15:8 ``FFE_TAPS``,
                                            7:0 revision (0 base, 1 final)
0x0004   LANE_ENABLE     RW    0x000000FF   7:0 lane enable requests
0x0008   LANE_STATE      RO    0x000000FF   7:0 RUNNING, 15:8 STOPPED
0x000C   ENGINE_CTRL     RW    0x000FFF00   0 enable, 15:8 lane mask, 16 adapt
                                            FFE, 17 adapt ``h[1]``, 18 adapt
                                            ``h[2..5]``, 19 adapt ``dlev``
0x0010   ENGINE_STATUS   RO    0x00000000   0 pass in progress, 3:1 lane of the
                                            current or last pass, 4 last ended
                                            pass timed out, 15:8 aborted passes
                                            (timed-out ones included), 31:16
                                            completed passes (both wrapping)
=======  ==============  ====  ===========  =====================================

3.3 Lane registers
------------------

Lane ``i`` has the registers below at ``0x0100 + 0x40 * i`` plus the offset
given. They drive the lane's ``cfg_*`` and ``stat_sel`` inputs.

=======  ==============  ====  ===========  =====================================
Offset   Name            Type  Reset        Fields
=======  ==============  ====  ===========  =====================================
0x00     FFE_COEF        RW    0x00004000   ``c[k]`` at ``8k+7:8k``
0x04     DFE_H1          RW    0x00000000   7:0 ``h[1]``
0x08     DFE_TAIL        RW    0x00000000   ``h[2]`` at 7:0 to ``h[5]`` at 31:24
0x0C     THRESH_LOW      RW    0x000003C0   9:0 ``th0`` (-64), 25:16 ``th1`` (0)
0x10     THRESH_HIGH     RW    0x00000040   9:0 ``th2`` (64)
0x14     DLEV            RW    0x00000020   8:0 ``dlev`` (32)
0x18     CDR_CTRL        RW    0x00000002   2:0 ``kp``, 6:4 ``ki``, 8 hold
0x1C     STAT_SEL        RW    0x00000000   2:0 status code
0x20     STAT_DATA       RO    none         lane ``stat_data``
0x24     CAP_CTRL        RW    0x00000000   write: 0 arms a capture; read: 0
                                            ``cap_busy``, 1 ``cap_full``
0x28     PRECODE         RW    0x00000000   final revision only: 0
                                            ``cfg_precode_en``; DECERR at base
=======  ==============  ====  ===========  =====================================

Taps of FFE_COEF from ``FFE_TAPS`` upward are stored but unused.

In the final revision, STAT_SEL also controls the burst counters of
status codes 4 and 5 (Sentosa-DFE Specification, section 9.3). A write that
changes STAT_SEL from another code to 4 or 5 holds both counters and
restarts them when the lane samples the change, so a change made and undone
while the lane is stopped takes no hold. STAT_DATA then shows the held
values until the next hold. A STAT_DATA read that the host issues after
the response of its STAT_SEL write always shows the newly selected code,
because the write reaches the lane at least three core cycles before the
read samples ``stat_data``. A lane reset, and so a core reset, clears the
counters and the held values.

3.4 Capture window
------------------

A read of ``0x8000 + 0x1000 * lane + 0x20 * word + 4 * segment`` returns
segment ``segment`` of complete word ``word`` of the lane's last capture
(Sentosa-DFE Specification, section 3.10). A write to the window gives
SLVERR and changes nothing.

4. Collisions and refusals
==========================

Where two requests can meet on one register or one port, the outcome is
fixed as in the following table.

==================================================  ==================================================
Case                                                Outcome
==================================================  ==================================================
Write and read offered in the same AXI cycle        The write is served first.
Host write to a coefficient register at the edge    The host write takes effect and the engine's step
at which the engine's update is applied, or at      for that register is lost.
either of the two edges before
Host write to a coefficient during a pass           The engine steps the value held at the end of the
                                                    pass, so the host write is kept.
Host and engine capture reads of one lane in the    The engine's request goes first and the host's one
same cycle                                          cycle later. Both return the captured data.
Host capture read while ``cap_full`` is 0 (during   SLVERR.
a capture, or before any)
Host arm (CAP_CTRL) while the engine holds the      SLVERR, and the capture is not armed.
lane
Engine pass on a lane that the host armed           The engine's arm restarts the capture.
STAT_DATA, CAP_CTRL or capture window of a lane     SLVERR, and CAP_CTRL does not arm.
that is not RUNNING, read or write
LANE_ENABLE bit cleared during a pass on that lane  The pass is aborted without an update.
Engine pass not updated 4096 core cycles after its  The pass ends without an update and counts as
arm, for example on a lane without ADC words        aborted, with ENGINE_STATUS bit 4 set. The
                                                    lane's capture is not cancelled.
Transfer accepted up to core edge P+4 of a core     Completes normally. The register map answers it
reset (Specification, section 2.2)                  before it takes the reset at edge P+18.
AXI reset while the register map holds a response   The response is dropped and never reaches the bus.
Transfer in the first cycle after a reset ends      Accepted and completed normally (after
                                                    ``core_ready`` for the core reset).
Final revision: burst counter hold at the edge at   The word is counted after the hold, in the
which a word's counts are added                     restarted counters. No word is lost or counted
                                                    twice.
Final revision: STAT_SEL written with 4 or 5        No hold. STAT_DATA shows the values held
while it holds 4 or 5                               before.
Final revision: PRECODE written while words are     Each word is decoded or passed through whole,
in flight                                           by the rule of Specification, section 9.5.
Final revision: PRECODE written while the lane      The new setting applies to every word after the
is not RUNNING                                      lane restarts.
==================================================  ==================================================
