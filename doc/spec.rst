..
   ============================================================================
   spec.rst
   Sentosa-DFE specification
   ============================================================================

=================================
Sentosa-DFE Specification
=================================

1. Design
=========

Sentosa-DFE is the receive equalizer of an 8-lane 400G PAM4 retimer DSP,
built in ASAP7 for a core clock of 1.1068 GHz. Each lane takes 24 six-bit
ADC samples a cycle (26.5625 GBd, 53.125 Gb/s) and returns 24 two-bit
Gray-coded PAM4 decisions a cycle, together with a phase code for the
lane's CDR phase interpolator. The chip carries 192 symbols a cycle, or
425 Gb/s.

The design has two hardened levels. The lane partition ``dfe_lane`` (level
``lane``) equalizes one lane and is instantiated eight times as ``u_lane0``
to ``u_lane7``. The top ``sentosa_dfe`` (level ``top``) holds the AXI4-Lite
slave, the register map, a sign-sign LMS adaptation engine shared by the
lanes, and the lane clock-enable control.

Two revisions are built from one source tree, selected by the build
variable ``revision``. The base revision (``base``) is described here
unless a section says otherwise. The final revision (``final``) adds 1+D
mod 4 precoding and error-burst counters in the lane (section 9). Both
revisions keep the same outlines, pins and macro placement.

The sizes are listed in the following table. The measured figures are the
standard cells of the flat synthesized netlist, before scan insertion, hold
repair and the clock tree, next to the first estimates that the outlines
were planned from. The top's figure counts its own cells without the lanes.

=====================  ===========  ===========  ==============  ==============  ===================
Level                  Estimate,    Estimate,    Synthesized,    Synthesized,    Memories
                       base         final        base            final
=====================  ===========  ===========  ==============  ==============  ===================
lane                   26,000       28,000       50,871          55,088          2 x fakeram7_64x256
top (own logic)        12,000       12,000       16,823          16,847          none
whole design           220,000      236,000      423,791         457,551         16
=====================  ===========  ===========  ==============  ==============  ===================

The FFE has two taps (``FFE_TAPS`` = 2) in both revisions. The parameter
accepts 2 to 4 and sets the lane size without changing throughput.

The lane's cells by unit are listed in the following table for the base
revision. The flow synthesizes the lane flat, so the table comes from a
second synthesis of the same RTL with the flow's libraries, cell choices,
clock gating and ABC script that keeps the unit hierarchy
(``scripts/unit_cells.py``). Logic is not optimized across unit boundaries
there, so the units add up to 57,822 cells, 14% more than the flat
netlist (commit bdc92ee). Area excludes the SRAMs.

========================  ==============================  ========  ========  ======
Unit                      Instance                        Cells     Area um2  Share
========================  ==============================  ========  ========  ======
Boundary registers        (``dfe_lane``)                       567     102.3    1.5%
Error slicer z delay      u_equalizer                        1,920     321.9    4.6%
FFE                       u_equalizer.u_ffe                 14,551   1,749.4   25.0%
Preliminary slicer        u_equalizer.u_prelim_slicer        2,381     294.0    4.2%
Tail cancellation         u_equalizer.u_tail_cancel         12,271   1,452.8   20.8%
Tap-1 bank                u_equalizer.u_tap1_bank            7,782     914.3   13.1%
Prefix resolution         u_equalizer.u_prefix_resolve       3,821     434.8    6.2%
Final select              u_equalizer.u_final_select           486      56.2    0.8%
Error slicer              u_equalizer.u_error_slicer         5,172     545.7    7.8%
Phase detector            u_phase_detector                   1,265     149.1    2.1%
CDR loop filter           u_cdr_filter                         789      90.0    1.3%
Capture control           u_capture                          5,539     738.7   10.6%
Capture SRAM wrapper      u_sram                               578      54.3    0.8%
Status                    u_status                             700      88.8    1.3%
Sum of units                                                57,822   6,992.1  100.0%
========================  ==============================  ========  ========  ======

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed in the following table.

==========  ===========  ==========================================
Clock       Period       Source
==========  ===========  ==========================================
core_clk    903.3 ps     top port, from the chip PLL
axi_clk     1806.6 ps    clock gate on core_clk inside the top
scan clock  10 ns        applied at core_clk in shift mode
==========  ===========  ==========================================

``axi_clk`` is a branch of the core clock tree. Its gate is enabled by a
divider flop ``axi_enable`` that is realigned to the chip's own divided AXI
clock through the port ``axi_phase``. The chip clock unit drives
``axi_phase`` high during the core cycle before each rising edge of the
chip's AXI clock. It is registered in a leaf flop of the core tree
(``phase_q``). The divider then follows these rules at every core edge:

- ``slip`` takes ``phase_q and axi_enable``.
- While the core reset holds the divider (edges P+18 to Q+17 of section
  2.2), ``axi_enable`` takes ``phase_q and not axi_enable``.
- Otherwise ``axi_enable`` takes ``not axi_enable and not slip``.

An ``axi_clk`` edge occurs at each core edge that ends a cycle in which
``axi_enable`` is 1. With a steady ``axi_phase`` the edges fall one core
cycle after the registered phase, which is exactly the chip's AXI edge.
``axi_enable`` is never 1 in two consecutive cycles, so ``axi_clk`` never
runs above half rate, whatever ``axi_phase`` does. A misaligned phase is
corrected by dropping one AXI edge. The divider keeps running during either
reset, so the AXI slave can answer while the core domain is in reset.

2.2 Resets
----------

Both reset pins are active low and are not timed against a clock. Each pin
drives only the D input of the first flop of a two-stage reset synchronizer
of plain flops on its own clock, and only the second flop's output is used.
Assertion and release both take effect at the second edge of that clock
after the pin changes, so the clock must be running for a reset to assert.
``core_clk`` always runs and ``axi_clk`` keeps running during either reset
(section 2.1). A pulse on a reset pin must span at least two edges of its
clock, that is 2 core cycles on ``core_rst_n`` and 2 AXI cycles on
``axi_rst_n``. No flop in the design has an asynchronous set or clear.

The pins are listed in the following table.

=============  =========  ====================================================
Pin            Clock      Resets
=============  =========  ====================================================
core_rst_n     core_clk   register map, engine, clock-enable control, divider
                          realignment, and every lane through ``rst_n``
axi_rst_n      axi_clk    AXI4-Lite slave
=============  =========  ====================================================

The lane reset ``rst_n`` is a registered copy of the delayed core reset,
one flop for each lane. The lane registers it again at its boundary,
so a lane leaves reset two core cycles after the top.

The behaviour of each reset alone is as follows.

- The core reset reaches the logic behind the AXI port (register map,
  engine, capture arbiters, lane slices, clock-enable control, divider
  realignment and the lanes) through a delay of 16 core cycles, and
  ``core_ready`` leads it. With P the first core edge that samples
  ``core_rst_n`` low, ``core_ready`` falls at edge P+2, the register map,
  the engine and the divider take the reset at edge P+18, the slices, the
  capture arbiters and the clock-enable control at P+19, and the lanes at
  P+20. The slave
  raises its ready outputs only at an AXI edge that samples ``core_ready``
  high, so the last handshake before the reset is at edge P+4 at the
  latest. The register map samples that request at P+5 at the latest and
  answers it by P+16 (section 4.1), and the slave samples the answer by
  P+18. Every transfer accepted before the reset therefore completes
  normally, and none is accepted from edge P+5 until ``core_ready`` is set
  again.
- With Q the first core edge that samples ``core_rst_n`` high again, the
  register map, the engine and the divider leave reset at edge Q+18 (the
  first edge at which they do not take it), the slices, the capture
  arbiters and the clock-enable control at Q+19, the lanes at Q+20, and ``core_ready`` is
  set at edge Q+21. The first AXI edge that samples it is Q+22 or Q+23, so
  a transfer offered through the reset has its handshake at edge Q+24 or
  Q+25.
- Every lane clock gate is held open while the lane's ``rst_n`` is
  asserted, so the synchronous lane reset also reaches a stopped lane.
- A reset of the AXI domain alone resets the slave and makes the register
  map drop any response that it holds for the slave. Register contents,
  the engine and the lanes are not disturbed. An access that the register
  map is still serving when the AXI reset asserts is finished without an
  answer, and the next access is answered with its own data.
- A transfer presented in the first AXI cycle after either reset ends (and
  after ``core_ready`` for the core reset) is accepted and completes
  normally.

2.3 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift`` the scan clock is
applied at ``core_clk``, ``scan_en`` is 1, every clock gate passes the clock
through its test enable, and ``axi_clk`` follows the scan clock undivided
because the AXI gate is also opened by ``scan_en``. Each lane has 8 scan
chains and the top has 16. Top chain ``c`` runs from ``scan_in[c]``
through lane ``c/2`` chains ``4*(c%2)`` to ``4*(c%2)+3`` in order, then
through top flops, to ``scan_out[c]``. The scan flops (SDFH) have only an
inverted output, so the data of a chain is inverted an odd or even number of
times along it, and the shift test accounts for that.

3. Lane pipeline
================

3.1 Data flow and latency
-------------------------

The lane pipeline advances every cycle. Each stage carries a valid bit, so
the latency is constant and gaps in ``adc_valid`` pass through as gaps in
``dec_valid``. Every history that spans words (FFE edge samples, tail
decisions, the last-decision register, the error and phase detector
history, the CDR state and the capture counters) advances only on valid
words.

Cycles are counted in core clock edges. A word whose ``adc_valid`` is 1 at
the lane pins at edge N has ``dec_valid`` 1 and its decisions on
``dec_data`` when sampled at edge N+10 (N+11 in the final revision). The
register stages are listed in the following table.

=====  ========================================================  ===========
Edge   Register contents                                         Stage
=====  ========================================================  ===========
N      input register (``adc_valid``, ``adc_data``)              1
N+1    FFE partial products                                      2
N+2    FFE output ``y``                                          2
N+3    preliminary decisions ``p``                               3
N+4    tail partial sums                                         4
N+5    tail-cancelled sample ``z``                               4
N+6    speculative decisions, 4 a symbol                         5
N+7    prefix maps, first half                                   6
N+8    prefix maps, complete                                     6
N+9    final select, Gray code, output register                  7
=====  ========================================================  ===========

The only feedback loop is at edge N+9. The last-decision register holds
the previous valid word's symbol 23 decision and drives the 2-bit select of
48 4:1 multiplexers that pick the word's decisions from the prefix maps.
Its own next value is one of them.

3.2 Numbers and symbol order
----------------------------

All arithmetic is on two's complement integers and is exact unless a
saturation is stated. ``sat_w(v)`` clamps ``v`` to the range of a ``w``-bit
signed number. ``>>>`` is an arithmetic shift right (a floor division by a
power of 2). Symbol ``j`` of a word (``j`` from 0 to 23) is the ``j``-th
oldest. On the ADC bus it lies at ``adc_data[6j+5:6j]``. On the decision
bus it lies at ``dec_data[2j+1:2j]``.

The PAM4 level of a decision index ``d`` (0 to 3) is ``L(d) = 2d - 3``,
which gives -3, -1, +1 and +3. A slicer with thresholds ``t0``, ``t1``,
``t2`` gives ``slice(v) = 3`` if ``v >= t2``, else 2 if ``v >= t1``, else 1
if ``v >= t0``, else 0. The thresholds are not required to be ordered.

The ADC samples of the lane form one sequence ``x[n]`` over valid words,
with ``x[24w + j]`` taken from symbol ``j`` of valid word ``w``. After a
lane reset the history before the first word holds ``x = 0``.

3.3 FFE
-------

The FFE is causal. Tap ``k`` (``k`` from 0 to ``FFE_TAPS-1``) multiplies
``x[n-k]`` by the 8-bit signed coefficient ``c[k]``, whose weight is
``c[k]/64``. Tap 0 is the pre-cursor tap and tap 1 is the cursor. The
equalized symbol ``m = n - 1`` is therefore one symbol behind the newest
sample:

.. code-block:: text

   acc[m] = sum over k of c[k] * x[m + 1 - k]
   y[m]   = sat_10(acc[m] >>> 4)

Word ``w`` thus gives the equalized symbols ``m = 24w - 1`` to ``24w + 22``.
Symbol ``j`` of the output word is ``m = 24w + j - 1``. Up to three samples
of the previous valid word are used at the start of a word.

3.4 Preliminary slicer and tail cancellation
--------------------------------------------

The preliminary decision is ``p[m] = slice(y[m])`` with the three
thresholds ``th0``, ``th1``, ``th2`` (10-bit signed). The tail taps 2 to 5
are cancelled with the preliminary decisions:

.. code-block:: text

   z[m] = sat_10(y[m] - sum for k = 2..5 of h[k] * L(p[m - k]))

``h[1]`` to ``h[5]`` are 8-bit signed. After a lane reset the decision
history before the first word holds index 0 (level -3).

3.5 Tap-1 decisions and resolution
----------------------------------

The final decision of symbol ``m`` is

.. code-block:: text

   v[m] = z[m] - h[1] * L(D[m - 1])
   D[m] = slice(v[m])

with the same thresholds as the preliminary slicer. ``v`` is exact (12
bits). The lane computes it by speculation. For each symbol it slices
``z[m] - h[1] * L(s)`` for each of the four possible previous decisions
``s``, which gives a 4-entry map from ``s`` to a decision. The maps of a
word are composed as a parallel prefix, so that each symbol has a map from
the previous word's last decision to its own decision. The final select
applies these maps to the last-decision register. After a lane reset the
last-decision register holds index 0, so ``D[m-1]`` of the first symbol
(``m = -1``) is index 0.

3.6 Gray code
-------------

The output symbol is the Gray code of ``D[m]`` (0 gives 00, 1 gives 01,
2 gives 11, 3 gives 10), with the first bit at ``dec_data[2j+1]``.

3.7 Error slicer
----------------

The error of symbol ``m`` is taken against the expected level amplitude
``dlev`` (9-bit unsigned):

.. code-block:: text

   err[m]   = v[m] - dlev * L(D[m])
   esign[m] = 1 if err[m] < 0, else 0

3.8 Mueller-Muller phase detector and CDR loop filter
-----------------------------------------------------

Let ``s[m] = -1`` if ``esign[m]`` is 1 and ``+1`` otherwise. The phase
error of a valid word is

.. code-block:: text

   phi = sum over the word's symbols m of ( s[m] * L(D[m-1]) - s[m-1] * L(D[m]) )

where ``m - 1`` for the first symbol is the previous valid word's last
symbol (after a lane reset, ``esign = 0`` and ``D = 0``). ``phi`` lies in
-144 to +144.

The loop filter holds a 16-bit signed integrator and a 16-bit phase
accumulator, both 0 after reset. For each valid word, unless
``cfg_cdr_hold`` is 1:

.. code-block:: text

   phase <= (phase + phi * 2^kp + (integ >>> 4)) mod 2^16     (old integ)
   integ <= sat_16(integ + phi * 2^ki)

``kp`` and ``ki`` are the 3-bit gains ``cfg_cdr_kp`` and ``cfg_cdr_ki``.
``cdr_code`` is ``phase[15:9]``. When sampled at edge N+14, ``cdr_code``
reflects every valid word sampled at edge N or earlier, and no later one.

3.9 Capture buffer
------------------

The capture buffer holds 128 consecutive valid words in two
fakeram7_64x256 macros behind the wrapper ``capture_sram``: words 0 to 63
in the first and 64 to 127 in the second. The rows are skewed by
``k = 12`` words to avoid a delay line for the samples. Row ``r`` holds the
samples of word ``r`` and the decisions and error signs of word ``r - 12``.
The SRAM has no write mask, so the wrapper keeps the decisions and error
signs of 12 words in registers (864 bits). After a capture completes these
registers hold words 116 to 127, and the read port presents all 128 words
complete. The row layout is given in the following table.

==========  ==========================================================
Bits        Contents
==========  ==========================================================
143:0       samples of word ``r``, symbol ``j`` at ``6j+5:6j``
191:144     decision indices ``D`` of word ``r-12``, symbol ``j`` at
            ``144+2j+1:144+2j`` (0 in rows 0 to 11)
215:192     error signs of word ``r-12``, symbol ``j`` at ``192+j``
            (0 in rows 0 to 11)
255:216     0
==========  ==========================================================

A capture starts when ``cap_arm`` is sampled 1 at edge A. It takes the 128
valid words sampled at edges after A. ``cap_busy`` is 1 and ``cap_full`` is
0 from edge A+3 at the latest, and stay so until the decisions and error
signs of word 127 are stored, when ``cap_busy`` falls and ``cap_full``
rises together. An arm during a capture restarts it. A lane reset clears
``cap_busy`` and ``cap_full``.

The captured decisions are the resolved indices ``D``, not Gray codes.

3.10 Capture read port
----------------------

A read is requested by ``cap_rd_req`` with a 7-bit word ``cap_rd_word`` and
a 3-bit segment ``cap_rd_seg``, sampled together at edge Q. The response is
sampled at edge Q+4: ``cap_rd_ack`` is 1 for exactly one cycle with
``cap_rd_valid`` and ``cap_rd_data``. A request may be made every cycle.

The complete word ``w`` is read in eight segments of 32 bits, each from a
single field, so that every segment comes from one SRAM row or from the
register store. The segments are listed in the following table. Bits not
listed read 0.

=======  ==========================================================
Segment  ``cap_rd_data``
=======  ==========================================================
0 to 3   samples of word ``w``, bits ``32s+31:32s`` of the 144-bit
         sample field
4        samples 143:128 at 15:0
5        decision indices of word ``w``, bits 31:0 (symbols 0 to 15)
6        decision indices, bits 47:32 at 15:0 (symbols 16 to 23)
7        error signs of word ``w`` at 23:0
=======  ==========================================================

A read is refused, with ``cap_rd_valid`` 0 and ``cap_rd_data`` 0, when
``cap_full`` is 0 at edge Q, which covers every read during a capture.
A refused read does not access the SRAM.

3.11 Status
-----------

``stat_sel`` selects what ``stat_data`` shows, two edges after it is
sampled. The codes are listed in the following table.

====  ===========================================================
Code  ``stat_data``
====  ===========================================================
0     ``integ`` at 31:16, ``phase`` at 15:0
1     valid words since reset (32-bit, wrapping)
2     error signs set since reset (32-bit, wrapping)
3     ``cap_full`` at bit 1, ``cap_busy`` at bit 0
4     final revision: held burst count (section 9.3); base: 0
5     final revision: held longest burst (section 9.3); base: 0
6     ``phi`` of the last valid word, sign-extended
7     ``FFE_TAPS`` at 3:0, revision at 7:4 (0 base, 1 final)
====  ===========================================================

3.12 Lane reset
---------------

``rst_n`` is synchronous and active low. A word with ``adc_valid`` 1 at the
first edge at which ``rst_n`` is sampled 1 is processed normally. A word
sampled at edge N is dropped if ``rst_n`` is sampled 0 at any edge from N
to N+8 (N+9 in the final revision, section 9.4), so words sampled while
``rst_n`` is 0 and words in flight are lost. Reset clears every valid bit,
every history and counter, the CDR state, and the capture and read port
state. ``dec_valid``, ``cap_busy``, ``cap_full``, ``cap_rd_ack`` and
``cap_rd_valid`` are 0 and ``cdr_code`` is 0 from the second edge after
``rst_n`` is sampled 0.

4. Top
======

4.1 Register map and AXI4-Lite slave
------------------------------------

The AXI4-Lite slave runs on ``axi_clk`` and serves one transfer at a time.
It takes a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are 1,
and a read when ``s_axi_arvalid`` is 1. When both are offered in the same
cycle the write is served first. The register map runs on ``core_clk``.
Registers, addresses, responses and the outcome of every collision are
given in the Sentosa-DFE Interface Description.

The register map serves one access at a time. It decodes the access in the
cycle after it samples the request, and a write, an access that the map
refuses itself or an address that is not listed is answered at the next
edge. A register read takes three more cycles. The lane's slice registers
the select, returns the register a cycle later, and the returns of each
half of the strip are ORed and registered before the response is formed,
so that no path crosses the whole strip in one cycle. Global registers are read through the same
cycles. A capture window read is sent to the lane's capture arbiter, and
its response is registered in the map before it is answered. The map
answers at the edges given in the following table, counted from edge S at
which it samples the request.

==================================================================  ============
Access                                                              Answer edge
==================================================================  ============
write, access refused by the map, address not listed                S+1
global or lane register read                                        S+4
capture window read, also one that the lane refuses (section 3.10)  S+10
capture window read that meets an engine read                       S+11
==================================================================  ============

4.2 LMS adaptation engine
-------------------------

The engine adapts the lanes in turn, in increasing lane order, visiting the
lanes whose bit is set in the engine's lane mask and which are running. It
starts at lane 0 after a core reset, and when it is enabled again it goes
on from the lane after its last pass. Clearing the enable
(ENGINE_CTRL bit 0) starts no new pass. A pass in progress ends as usual,
by its update or by the time limit. For one lane a pass does the following.

1. It claims the lane, arms a capture and waits until ``cap_full`` is 1.
2. It reads the 128 complete words and, for words 1 to 127 and every
   symbol, accumulates the sign products below.
3. It updates the coefficients whose adapt flag is set at the update by one
   step each and releases the lane.

With ``s[m]`` as in section 3.8, ``sgn(d) = +1`` for ``d >= 2`` and -1
otherwise, and ``sgnx(x) = +1`` for ``x >= 0`` and -1 otherwise, the
accumulators over a pass are:

.. code-block:: text

   A_h[k]  = sum of s[m] * sgn(D[m - k])     k = 1..5
   A_dlev  = sum of s[m] * sgn(D[m])
   A_c[k]  = sum of s[m] * sgnx(x[m + 1 - k])  k = 0..FFE_TAPS-1, k != 1

Symbol ``m`` of word ``w`` is ``m = 24w + j - 1`` and sample ``x[n]`` of
word ``w`` is ``n = 24w + j``, so symbols and samples before the word come
from word ``w - 1``. At the end of the pass, with ``sign(0) = 0``:

.. code-block:: text

   h[k] <= sat_8(h[k] + sign(A_h[k]))
   dlev <= min(511, max(0, dlev + sign(A_dlev)))
   c[k] <= sat_8(c[k] - sign(A_c[k]))

The cursor tap ``c[1]`` is never adapted, because ``dlev`` sets the gain
reference. The engine decides the steps and registers them, with an update
strobe for the lane, at edge E that ends the pass. Only these step flags
and the strobe are sent to the lanes. The lane's slice registers them where
they enter the slice at edge E+1 and steps its own registers at edge E+2.
A host write that reaches a coefficient register at edge E, E+1 or E+2
takes effect, and the engine's step for that register is lost. Every step
that is applied is therefore taken from the register's value in the last
cycle of the pass, and a host write is never overwritten by a step of an
older value. A disable of the lane during a pass makes the engine abort it
without an update and move on.

A pass has a time limit of 4096 core cycles, which covers a capture at
full rate and the reads with a wide margin. The engine claims the lane at
edge C, from which ENGINE_STATUS shows the pass, and the lane samples its
arm at edge A = C+1 (section 3.9). If the engine has not issued the update
before the 4096th core edge after edge A, the pass ends at that edge
without an update.
This happens when the lane is enabled but receives no ADC words, for
example while its ADC starts. A pass ended by the limit is counted among
the aborted passes and sets ENGINE_STATUS bit 4, and the lane field keeps
its lane. The engine releases the lane and goes on to the next lane as
after any other pass. Bit 4 is cleared when a later pass completes or is
aborted by a disable. The capture itself is not cancelled. It completes
if words arrive later, or is restarted by the next arm.

4.3 Lane clock-enable control
-----------------------------

Each lane has one clock gate (``lane_clock_gate``) in the top, next to the
lane's clock pin. Its enable comes from a small state machine per lane
with the states RUNNING, DRAINING, STOPPED and STARTING.

- Disable (``LANE_ENABLE`` bit cleared while RUNNING): the engine aborts
  and releases the lane if it holds it. ADC acceptance stops at once, so
  the lane sees ``adc_valid`` 0. After 16 more cycles the gate closes and
  the lane is STOPPED. The count covers the lane latency, the error and CDR
  path (14 edges) and the two boundary registers, so the last accepted word
  leaves the lane and updates its CDR and capture state.
- Enable (bit set while STOPPED): the gate opens, and after 4 cycles ADC
  acceptance resumes and the lane is RUNNING.
- A change of the bit during DRAINING or STARTING is acted on when that
  state ends.

Host accesses to the status or capture of a lane that is not RUNNING
complete with SLVERR, from the edge at which the lane leaves RUNNING.
Configuration registers stay accessible. The AXI slave carries one transfer
at a time, so no host read can be in flight at a lane when its clock stops.
An engine capture read already sent to the lane is answered within 7 core
cycles of the edge at which the lane leaves RUNNING (the arbiter's request
register, the lane's input register, the read from Q to Q+4, the arbiter's
response register and the engine's response register), which is well
inside the 16-cycle drain. The
low-power state is every lane STOPPED, the engine disabled and the AXI
slave idle.

5. Verification figures
=======================

The workload run of each bench prints ``FIGURE symbols_per_cycle`` (24 for
a lane, 192 for the top, counted over a sustained window of valid decision
words) and ``FIGURE latency_cycles`` (10 at base, 11 in the final
revision). Both benches also fail when the measured latency differs from
that of the revision.

5.1 Bench runs
--------------

The lane bench (``tb/lane_tb.sv``) and the top bench (``tb/top_tb.sv``)
run on both revisions. The final revision's build defines
``REVISION_FINAL``, and the bench then reads its vectors from
``tests/cases/final`` and expects that revision's latency, drop window,
status code 7 and ID. The vectors and expected outputs are written by the
reference model (``model/generate_cases.py``). Where a run checks decisions
word by word, the bench decodes them itself from the resolved decisions in
``words.hex`` as section 9.2 states. The lane runs are listed in the
following table.

=================  ==========================================================
Run                Checks
=================  ==========================================================
workload           every output word and CDR code of a long stream, status
                   after it, the figures
gaps               the same with random ADC gaps
capture            capture flags, refused reads, every field of all 128 words
capture_rearm      an arm during a capture, then a capture with a gap every
                   fifth edge
reset              reset pulses in traffic with a capture armed after each,
                   and in the final revision lone words with a pulse at N+8
                   to N+12 and held counts through a long reset
saturate           every saturation, with unordered thresholds
saturate_hold      the same traffic with the CDR held, decoded in the final
                   revision
exact              both rails of the FFE and tail sums against a threshold
cdr_hold           CDR state held from reset and held again
capture_gap        one missing edge inside a capture, every word checked
precode            precoding switched at random edges in traffic with gaps,
                   codes 4 and 5 selected in segments, held counts checked at
                   every edge. At base every word passes through and codes 4
                   and 5 read 0.
bursts             12 bursts a word until the count reaches 65,535, then one
                   burst until its length does. At base as ``precode``.
=================  ==========================================================

The top runs are listed in the following table. ``hazards`` runs seven
tests in turn, each from a reset.

=================  ==========================================================
Run                Checks
=================  ==========================================================
workload           all lanes at full rate (odd lanes decoded in the final
                   revision), the figures
regs               register operations of the model, PRECODE included (DECERR
                   at base)
lane_disable       drain, refusals of a stopped lane and restart, with the
                   decoded lanes 3 and 5 continuing across the stop in the
                   final revision
engine_abort       a disable during a pass
adapt              one pass against the model, then passes on lane 1 fed with
                   one repeated word (section 5.3)
capture_collide    a refused host arm, the host write against the update
                   (section 5.2)
core_reset         the core reset alone in traffic, with a read held across it
axi_reset          the AXI reset alone in traffic, with reads in service
axi_phase          a held and a slipped AXI phase
stress             harsh configurations on all lanes and every status code,
                   and in the final revision burst counts held three times a lane
                   in traffic, each read twice, whose intervals must add up
                   to the stream's count and hold its longest burst
adapt_all          a round over all lanes, all captures, arms during captures
hazards            disable during the engine's reads, reset races, the pass
                   time limit, an AXI reset during a capture read, a lane 2
                   capture armed again while words arrive (complete words
                   read back), PRECODE changed in traffic (section 5.2), and
                   a sweep of writes, register, unlisted and capture reads
                   offered at each edge from P-16 to P+6 of a core reset on
                   both AXI parities (section 2.2)
=================  ==========================================================

5.2 Host timing at the top
--------------------------

The top bench places AXI transfers on chosen core edges. A transfer whose
handshake is at edge x is sampled by the register map at edge S = x+1, and
a write reaches a lane slice register at edge x+3. A configuration write
applies to every stage of the words sampled at edge x+5 or later, and to
none of those sampled at edge x-8 or earlier. A word in between can meet the
old value in an earlier stage and the new one in a later stage. The FFE
takes the new value from the word sampled at x+5, the preliminary slicer and
the tail cancellation from x+2, the tap-1 bank from x, the error slicer from
x-4 and the CDR loop from x-7. A CAP_CTRL write that arms is sampled by the
lane at edge A = x+3, so the capture starts with the word sampled at x+4. A
status read with its handshake at edge y sees a pass that ended at edge y+1
or earlier, and a lane register read returns the register as it stood after
edge y+2.

The collision run replays one engine pass from reset until it knows the
update edge E exactly, with status reads on both parities of core edges
(one replay slips the host's AXI clock by a core cycle). It then lands h1
writes at E-1, which must be stepped, and at E, E+1 and E+2, which must
drop the step. The slice therefore steps h1 at edge E+2. Two more replays
place an h1 read at E-1, which must return h1 from before the pass, and
one at E, which must return the stepped value. Without these reads, a slice
that steps one edge early or late can still leave every write with its
expected value.

A PRECODE write with its handshake at edge x must apply from the word fed
at edge x-5 (section 9.5) and not before. The words on either side of that
edge are adjacent in two cases and split by a two-edge ADC gap in two more.

5.3 Checks seen to fail
-----------------------

Each check added for a known weakness was run once on a copy of the RTL
with one change, and failed there while passing on the RTL. The copies are
listed in the following table.

====================  ==============================================  ============================
Run                   Change in the copy                              Failure
====================  ==============================================  ============================
``adapt``             engine sample sign of symbol 21 loaded from     FFE_COEF 0x4002, not 0x4000
                      every segment but its own (the surviving
                      mutant)
``capture_collide``   step drop window starting at E+1                h1 0x2A, not 0x29, for a
                                                                      write landing at E
``capture_collide``   h1 stepped at E+1 (engine strobe and step       h1 0x05, not 0x04, for a
                      flags not registered in the slice)              read at E-1
``capture_collide``   h1 stepped at E+3 (engine strobe and step       h1 0x04, not 0x05, for a
                      flags through one more register)                read at E
``hazards``           PRECODE through one more register               a word fed at edge x-5
                                                                      decoded
``stress``            held burst copies loaded at every edge          second held read 0x0B,
                                                                      not 0
lane ``precode``      the same                                        held count 1, not 0
lane ``gaps``         decoder's carried symbol cleared in a gap       a decoded word differs
lane ``reset``        decoder's valid flop without reset              ``dec_valid`` 1 in reset
====================  ==============================================  ============================

The repeated word of ``adapt`` is chosen so that the engine's accumulators
for ``c[0]`` and ``h[1]`` are exactly 0 with the reset taps, ``h`` at 0 and
``dlev`` at 0, where each decision and error sign follows from one sample.
Sample 21 is positive while bit 3 of every other segment of the word is 1,
so a sample sign taken from a wrong segment moves ``c[0]``.

5.4 Mutant shown to change no port
----------------------------------

The mutant that holds ``!arm`` at 1 in the sample accept of lane 2's capture
(``rtl/lane/lane_capture.sv``) stays listed as a survivor. It only adds an
SRAM write on an arm edge that carries a word during a capture. That write
goes to the row of the old sample count, and the restarted capture writes
every row again, whole, before ``cap_full`` rises. No read is accepted
while ``cap_full`` is 0, and ``cap_busy`` and ``cap_full`` are never 1
together, so the extra write is never read. The hazard test
``capture_rearm`` arms lane 2 again while words arrive and reads complete
words back, and passes on the mutated copy, as every other top run does.

6. Floorplan
============

6.1 Lane
--------

The lane is a tall rectangle of about 1:3. Its outline is fixed by a
standard-cell utilization of 52% at base, defined as the cell area of the
scan-inserted netlist at floorplan, with the SRAM hold buffers counted,
over the core area less the two SRAMs and their 2 um halos. The first
estimate of 3,700 um2 of cells gave a core of about 59 by 178 um. The
outline was derived again from the first synthesis at two FFE taps, as
follows, and is now fixed for both revisions.

=====================================  ================
Item                                   Value
=====================================  ================
Cells after the scan swap              6,568.8 um2
Hold buffers, 5 on each of 448 SRAM    163.3 um2
inputs
Row area at 52%                        12,960.6 um2
Core (1:3.0)                           73.926 by 221.94 um
Die                                    75.006 by 223.02 um
=====================================  ================

The floorplan check holds the utilization of each revision to a band of
2 points either side of its target. The base netlist that is placed now
(commit bdc92ee) fills the outline to 53.08%, on rows that lost some area when the SRAMs
were set apart. The final revision adds about 8% of lane logic (28,000
against 26,000 cells in the first estimates) and no SRAM inputs, which
gives the final target as follows.

=====================================  ==============  ==============
Item                                   Base            Final
=====================================  ==============  ==============
Cells at floorplan                     6,651.9 um2     7,184.1 um2
Hold buffers, 5 on each of 448 SRAM    163.3 um2       163.3 um2
inputs
Row area                               12,884.5 um2    12,884.5 um2
Utilization                            52.89%          57.0%
Band of the floorplan check            50% to 54%      55% to 59%
=====================================  ==============  ==============

The final band admits between 4.1% and 11.8% more cell area than the base
netlist. The final lane, with four copies of its threshold register and
its error flag's bounds registered, places at 57.36% (7,227.2 um2 of cells
and 163.3 um2 of SRAM hold buffers, commit bdc92ee; 58.29% with the
netlist before it). Its lower edge lies one point above the base band, so a final
build that lost ``REVISION_FINAL`` fails the check. The earlier netlist with
grouped FFE multiples (6,700.6 um2 of cells) on the derived row area of
12,960.6 um2 gives 57.1% by the same rule.

Data flows from the ADC pins on the south edge to the decision pins on the
north edge, as 24 symbol columns running south to north. The two SRAMs are
stacked against the east edge at mid-height, flush with the east core edge
and unrotated, so that their M4 pins face west into the logic. Stages 1 to
4 lie south of them and stages 5 to 7, the error slicer and the CDR loop
north of them, both at full width. The column of about 24 um beside the
SRAMs holds the capture logic and carries the stage 4 to 5 bus.

The ADC pins are on the south edge. All other pins are on the north edge,
with ``core_clk`` and ``rst_n`` at its centre. Every pin is placed from one
pin-order table. The lane routes signals on M2 to M6. Its grid has M1 and
M2 rails and M5 and M6 straps, the M5 straps cross the SRAMs' M4 supply
pins, and the M6 straps are the lane's power pins.

6.2 Top
-------

The eight lanes stand in one row with channels of 10 um between them (the
specification's limit is 12 um). A strip about 15 um tall along the north
edge holds the top's logic. Each lane has the slice of the strip directly
above it with its configuration registers, its clock gate and its capture
read interface. The AXI4-Lite slave and the register decoder are at the
west end next to the AXI pins, and the engine is at the centre, so that no
capture read path crosses more than four lane widths. A band of rows about
3 um tall along the south edge holds the buffers of the ADC and CDR code
ports, because every top port needs a buffer and no top cell can stand over
a lane. The lanes stand on a pitch of 85.248 um, which is the lane die
plus 10 um rounded up to the 0.576 um grid on which the lanes' M3, M5 and M7
tracks meet the top's, so the channels are 10.242 um. With end zones of
17.28 um, the lanes standing 5.4 um above the south edge over the band of
3.24 um, and the strip of 30.24 um (112 rows) above them with the edge
margins, the die is 706.32 by 260.28 um (first estimate 585 by 205 um,
before the lane grew). The strip had 56 rows at first, which left its
horizontal tracks 15 to 30% short of the buses between the lane slices, the
engine and the register decoder at global route, and 84 rows still left
242 of its gcells overflowed.

The ADC and CDR code pins of lane ``i`` are on the south edge below it, and
its decision pins on the north edge above it. ``core_clk`` is at the centre
of the north edge. The resets, ``axi_phase``, the AXI4-Lite ports and the
scan ports are on the west edge. The CDR code leaves the lane's north edge,
is buffered in the strip and runs south on M7 over the lane to its buffer
in the band. The top routes signals on M2 to M7 and has its power mesh on
M8 and M9, joined to the lanes' M6 pins through M7 straps.

7. Clock tree and power grid
============================

The core clock enters at the top's north pin and drives one root buffer
beside it. The root feeds two branches. The first is the lane trunk, a
binary tree along the strip whose nodes stand at the centres of four and of
two lanes, so that every lane sees the same buffers and wire lengths. Each
two-lane node drives the clock gates of its two lanes, which stand at the
lanes' clock pins. The second branch is a short delay line of buffers that
feeds the tree of the top's own registers. The line is sized at the clock
tree stage so that the mean latency of the top's registers equals the mean
latency of the lane registers, taken as the arrival at the lane pin plus the
insertion delay in the lane's timing view. The top infers no clock gates
in synthesis, so its only gate below the register tree is the AXI
divider's. That gate stands beside the AXI pins at the west edge and takes
its clock from the register tree's first net through a line of trunk
buffers, with delay buffers in front, so that the AXI registers' mean
latency meets that of the other registers. The lane's gates from synthesis
are moved within its tree until the mean latency of their registers equals
that of the ungated registers, taking their clock only from a driver within
50 um. Inside the lane the tree starts at the north-centre clock pin.
Clock buffers are LVT. Clock wires are estimated on M5 in the lane and on M6
at the top. The lane's clock runs on M4 to M6 and the top's on M4 to M7.
Leaves over 50 ps of estimated slew at SS are split in two. At the top,
each register that drives an output port and stands more than 20 ps from
the mean register arrival, and each register more than 40 ps after it, is
moved to a nearby ungated leaf closer to the mean, so that the port
register skew limit holds. The top's ``scan_out`` pins leave through an AND
gate with ``scan_en``, so that the chains' last flops drive no output in
functional mode.

The insertion delay from the ``core_clk`` pin to any flop is at most 595
ps at the slow corner with the 5% late derate. It is shared as follows.

==============================  ==========
Share                           Derated
==============================  ==========
top root, trunk and lane gate   200 ps
lane tree                       360 ps
margin                          35 ps
total                           595 ps
==============================  ==========

The top's trees are balanced to the routed lane's measured latency, so that
top-to-lane ports see little skew.

The static IR drop of each rail is at most 2.5% of the supply, with the
workload's power and 3 mW taken for each SRAM. Sign-off reads the drop at the
slow corner, whose supply is 0.63 V, so every share is stated in mV of 0.63
V. The lane and the top drops add, and the limit is shared between them as
given in the following table.

==========  ========  ==========
Level       Share     At 0.63 V
==========  ========  ==========
lane        0.75%     4.73 mV
top         1.75%     11.03 mV
sum         2.50%     15.75 mV
==========  ========  ==========

The top's figure runs from the bumps to the lanes' M6 pins and stops there.
In the top's analysis each lane is a single load, drawn at one node that is
tied through 1 mOhm to the middle of every M6 pin of its net. The pins
themselves are wires of the top's network, so the run along each pin from
the M7 vias to its middle counts at the top, while the lane's M5 straps,
rails and cells do not. The lane's own analysis holds its whole M6 pins at
the supply and counts everything below them. The two figures cover separate
parts of the path, so they add. Note that the point load at each pin's
middle overstates the drop along the pin, and the lane's ideal pins
understate it. With M7 straps every 5.4 um over the lanes, the run from the
nearest vias to a pin's middle is at most 1.3 mV of the top's figure.

The readings on the base revision are given in the following table. The
lane figure is the sign-off of run lane-clean-base, and the top figure is
sign-off's ir group on the routed top of run top-route-closure, fed at the
bump points of ``signoff/top_bumps.toml``. The sum takes the top's worst
point wherever it lies.

==========  ==================  ==================
Level       VDD                 VSS
==========  ==================  ==================
lane        2.87 mV, 0.46%      2.38 mV, 0.38%
top         5.17 mV, 0.82%      5.11 mV, 0.81%
sum         8.04 mV, 1.28%      7.49 mV, 1.19%
limit       15.75 mV, 2.50%     15.75 mV, 2.50%
==========  ==================  ==================

The top grid is fed from flip-chip bumps on M9. The bumps of each rail stand
on a 50 um square grid, VDD from (25, 25) um and VSS from (50, 25) um, and
each bump is a 16 um square pad whose current enters the M9 straps below it.
The M9 straps of each net repeat every 5.4 um, so that every pad covers two
or three straps of its own net.

8. Budgets
==========

8.1 Timing
----------

The timing targets apply at SS, 0.63 V and 100 C with 5% OCV, early and
late, on cells and nets. Hold is also met at FF. The top port budgets are
the specification's, except that of ``axi_phase``, which is set here. They
are listed in the following table.

=====================  ==========================  =====================
Item                   Budget                      Clock
=====================  ==========================  =====================
period                 903.3 ps, 1806.6 ps         core_clk, axi_clk
uncertainty            27 ps setup, 8 ps hold      all
adc_valid, adc_data    405 ps input                core_clk
dec_valid, dec_data    360 ps output               core_clk
cdr_code               450 ps output               core_clk
s_axi_*                900 ps input and output     axi_clk
axi_phase              450 ps input                core_clk
core_rst_n, axi_rst_n  asynchronous                none
=====================  ==========================  =====================

Port delays count from the mean clock arrival at the registers that serve
the port. Lane hold is repaired to 14 ps at the fast corner, which is the
8 ps target plus 6 ps for the difference between flat timing and the lane
timed alone.

8.2 Lane port budgets
---------------------

The lane's port budgets are derived from the top's. Each is the top's pin
budget plus the delay of the top's own cells and wires on the way, counted
from the mean clock arrival at the lane's registers. Ports that meet a top
register in the strip take that register's clock to output or setup, the
strip wiring and the skew between the top's and the lane's trees. The
derivation is given in the following table (ps, SS, derated).

==========================  =========  ==========================================  ======
Lane ports                  Top pin    Added at the top                            Lane
==========================  =========  ==========================================  ======
``adc_*`` in                405        band buffer 25, band wire 15                445
``dec_*`` out               360        strip buffer 25, strip wire 15              400
``cdr_code`` out            450        strip buffer 25, M7 run of 180 um 55,       555
                                       band buffer 25
``rst_n``, ``cfg_*``,       none       top clock to output 60, strip wire and      130
``cap_*``, ``stat_sel``                buffer 40, top-to-lane skew 30
in, ``scan_in``
``cap_*``,                  none       skew 30, strip wire and buffer 40, read     200
``stat_data`` out,                     multiplexer 90, setup 40
``scan_out``
==========================  =========  ==========================================  ======

In shift mode every lane port has 40% of the 10 ns scan period.

8.3 Other targets
-----------------

Cells of the SLVT flavour are at most 32% of the cells at each level and in
the whole design, and LVT is unrestricted. The standard-cell power in the
low-power state is at most 15% of that at full load, at the slow corner.
The low-power state counts the clock tree's own power, which is why clock
gating high in the tree is kept to the lane gates.

9. Final revision
=================

9.1 Additions
-------------

The final revision adds a 1+D mod 4 precoding decoder and two error-burst
counters to the lane, and a PRECODE register bit a lane to the top. It uses
only pins that exist at base, and both revisions use ``FFE_TAPS`` = 2. Every
behaviour of sections 2 to 8 is unchanged unless this section states
otherwise. The revision is visible in status code 7 (bits 7:4 read 1) and in
bits 7:0 of the ID register (1).

The equalizer, error slicer, phase detector, CDR loop, capture buffer and
engine all keep working on the resolved decisions ``D`` of section 3.5. Only
the word on ``dec_data`` is decoded. The added registers of the lane are
listed in the following table, with edges counted as in section 3.1.

=====  ========================================================  ===========
Edge   Register contents                                         Stage
=====  ========================================================  ===========
N+9    final select, Gray code (undecoded, no longer at the      7
       pins)
N+10   decoder, output register (``dec_valid``, ``dec_data``)    8
N+10   error signs and error flags                               error
N+11   burst summary of the word                                 error
N+12   burst counters                                            error
=====  ========================================================  ===========

A word sampled at edge N therefore has ``dec_valid`` 1 and its symbols on
``dec_data`` when sampled at edge N+11, which is 11 cycles of the limit of
12. ``cdr_code`` keeps its timing of section 3.8.

9.2 Precoding decoder
---------------------

The output symbol of symbol ``m`` is the Gray code (section 3.6) of

.. code-block:: text

   E[m] = (D[m] + D[m-1]) mod 4     word decoded
   E[m] = D[m]                      word not decoded

A word sampled at edge N is decoded when ``cfg_precode_en`` is sampled 1 at
edge N+9 and is not decoded when it is sampled 0. A word is always decoded
or passed through as a whole.

``D[m-1]`` of symbol 0 is the resolved decision on symbol 23 of the previous
valid word, the value that the last-decision register held for the final
select. The decoder carries ``D``, not ``E``, so the carried symbol does
not depend on ``cfg_precode_en``. The cases that could disturb it are as
follows.

- A gap in ``adc_valid`` leaves the carried symbol unchanged, so the first
  word after the gap is decoded against the last word before it.
- While the lane clock is stopped the carried symbol holds. The drain of
  section 4.3 delivers every accepted word before the clock stops, so the
  first word after the lane restarts is decoded against the last word
  before the stop.
- A lane reset sets the carried symbol to 0.
- A change of ``cfg_precode_en`` takes effect at a word boundary. The first
  word decoded after a change from 0 to 1 is decoded against the resolved
  decision of the last undecoded word, so its first symbol is correct. No
  word is lost or repeated and ``dec_valid`` does not change.

9.3 Error flags and burst counters
----------------------------------

A symbol is flagged as an error when its equalized value lies at least a
quarter of the level spacing (``2 * dlev``) away from its decided level,
toward a neighbouring PAM4 level, with ``err[m]`` and ``dlev`` as in section
3.7:

.. code-block:: text

   flag[m] = (2 * err[m] >= dlev and D[m] < 3) or (2 * err[m] <= -dlev and D[m] > 0)

A flag marks a symbol of low margin, which includes every wrong decision
whose value lies within a quarter of the spacing of its threshold. A
margin of half the spacing would flag only values that reach a threshold
placed at the midpoint between levels, so it is not used.

A burst is a maximal run of consecutive flagged symbols in the symbol
sequence of section 3.2. Gaps in ``adc_valid`` and a stopped lane clock do
not end a run, and a lane reset does. A burst starts at symbol ``m`` when
``flag[m]`` is 1 and ``flag[m-1]`` is 0, with ``flag`` taken as 0 before the
first symbol after a reset. The lane keeps the counters in the following
table, which count whether or not the words are decoded.

==========  =====  ==========================================================
Counter     Bits   Counts
==========  =====  ==========================================================
bursts      16     bursts that started, saturating at 65,535
longest     16     length in symbols of the longest burst, a burst still in
                   progress included, saturating at 65,535
==========  =====  ==========================================================

The lane also holds the length of the run in progress, saturating at
65,535, so that a burst spanning several words counts once and with its
whole length. The counters are updated at edge N+12 for a word sampled at
edge N.

The host reads the counters through held copies. A hold takes place at edge
S+1 when ``stat_sel`` is sampled as 4 or 5 at edge S, ``rst_n`` is sampled 1
at edge S, and at edge S-1 ``stat_sel`` was sampled as another code or
``rst_n`` was sampled 0. At the hold edge the held copies take the counter
values that include every word updated up to edge S, and both counters
restart from 0. A word whose update falls on the hold edge itself is counted
in the restarted counters, so no word is lost or counted twice. The run in
progress is kept, so a burst that spans a hold is counted once, in the
interval in which it started, and its length so far counts toward the
longest burst of every interval that it reaches. The status codes show the
held copies:

====  ===========================================================
Code  ``stat_data``
====  ===========================================================
4     held bursts at 15:0, 0 at 31:16
5     held longest burst at 15:0, 0 at 31:16
====  ===========================================================

With the timing of section 3.11, the held copies of a hold at edge S+1 are
on ``stat_data`` when sampled at edge S+2. They change only at the next
hold, so a read never meets a counter update. Moving ``stat_sel`` between
codes 4 and 5 takes no hold, so both codes show the same interval, and
reselecting a code that is already selected takes none either.

A lane reset with ``rst_n`` sampled 0 at edge R clears the counters, the
held copies and the run in progress at edge R+1. Only words sampled after
the last such edge R are counted, and codes 4 and 5 read 0 from edge R+3
until the next hold.

9.4 Lane reset
--------------

Section 3.12 applies with the drop window extended by the decoder stage. A
word sampled at edge N is dropped if ``rst_n`` is sampled 0 at any edge from
N to N+9, because reset clears the decoder's valid bit at the edge after it
is sampled. ``dec_valid`` is 0 from the second edge after ``rst_n`` is
sampled 0, as at base.

A word delivered with ``rst_n`` sampled 0 at edge N+10 or N+11 is not
counted by the burst counters, which the same reset clears.

9.5 Top
-------

PRECODE (Sentosa-DFE Interface Description, section 3.3) drives the lane's
``cfg_precode_en``. A write that the register map samples at edge S
(section 4.1) reaches the lane pin after edge S+2, so it applies to every
word sampled at the top's ADC pins at edge S-6 or later. A write while the
lane is not RUNNING applies to every word after the lane restarts. The
lane clock-enable control is unchanged. Its drain of 16 cycles covers the
decoder and the counter updates at edge N+12, so every accepted word is
delivered and counted before the clock stops.
