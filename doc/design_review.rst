..
   ============================================================================
   design_review.rst
   Findings of the Sentosa-DFE plan review
   ============================================================================

=============================
Sentosa-DFE Plan Review
=============================

The plan was reviewed before any design work, from the requirements and the
plan alone, by reviewers who had no part in writing it. Concrete cases were
worked through it, each fault was reported with the case that shows it, and
every finding has since been fixed in the plan.

1. Findings
===========

The findings are listed in the following table. The floorplan, clock tree
and budget fixes (R6 and R8 to R10) are in the Sentosa-DFE Specification,
sections 6 to 8. A status of passes means that every covering run passes at
the commit that the README names. Partly means that the runs passing so far
cover the finding only in part, and open means that the covering check has
not yet run on a routed design.

====  ========  ==================================  ==================================  ==================================  =======
ID    Severity  Failing case                        Fix                                 Covered by                          Status
====  ========  ==================================  ==================================  ==================================  =======
R1    serious   With ``adc_valid`` low in the       Causal FFE, a valid bit in every    lane ``test=gaps``, lane and top    passes
                cycle after word w, symbol 23 of w  stage of a pipeline that never      ``test=workload`` (latency figure)
                was equalized from an invalid       stalls, and word-spanning
                sample (an error of about 0.9 of    histories that advance only on
                the decision distance with a 0.15   valid words. The latency is 10
                pre-cursor tap) and then chose the  cycles (11 final). Sentosa-DFE
                next word's tap-1 speculation. A    Specification, sections 3.1 and
                stalling pipeline instead broke     3.3.
                the 12-cycle latency on any gap
                and never drained on lane disable.

R2    serious   A drain judged by ``dec_valid``     The engine aborts and releases the  top ``test=lane_disable``,          passes
                low stopped the clock with words    lane first, the gate closes 16      ``test=engine_abort``
                still inside behind a one-cycle     cycles after ADC acceptance stops,
                ADC gap, and they left first on     and status or capture accesses to
                the next enable. A disable in       a lane that is not RUNNING get
                mid-capture left the engine         SLVERR. Sentosa-DFE Specification,
                waiting for ever, which stopped     sections 4.2 and 4.3, and
                adaptation on every lane. Reads of  Sentosa-DFE Interface Description,
                a stopped lane returned frozen      section 4.
                data with OKAY.

R3    serious   A core reset two cycles after a     The core reset reaches the logic    lane ``test=reset``, top            passes
                read was accepted left the read     behind the AXI port 16 cycles       ``test=core_reset``,
                without a response. An AXI reset    after ``core_ready`` falls, so      ``test=axi_reset``,
                alone left a held response for the  every accepted transfer is          ``test=hazards`` (reset races and
                host's next read. A capture         answered before it, and the slave   the reset sweep), four-state reset
                request in the two cycles before    accepts nothing from edge P+5       simulation
                the lanes left reset was dropped.   until ``core_ready`` (Q+21, after   (``scripts/four_state_reset.py``)
                Lane gates that reset to stopped    the lanes at Q+20). An AXI reset
                kept the synchronous lane reset     drops any held response, and lane
                from acting.                        gates are held open during the
                                                    core reset. Sentosa-DFE
                                                    Specification, section 2.2.

R4    serious   Rows skewed by k (about 10) words   The wrapper holds the decisions     lane ``test=capture`` (every field  passes
                and no write mask: the last k       and error signs of the last k = 12  of 128 words against the model)
                words of a capture had samples      words in registers (864 bits), and
                without decisions or error signs,   the read port presents 128
                and the first k rows held           complete words. Sentosa-DFE
                decisions from before the capture,  Specification, sections 3.9 and
                so only 118 of 128 words were       3.10.
                complete.

R5    serious   The raw ``axi_phase`` pin drove     ``axi_phase`` is registered in a    top ``test=axi_phase`` (phase held  partly
                the AXI clock gate. A phase held    leaf flop (``phase_q``), and a      two cycles, phase slip), sign-off
                high for two cycles gave two AXI    toggling divider flop realigned to  timing of ``axi_phase`` at the top
                edges 903.3 ps apart, so one write  it drives the gate, so ``axi_clk``  (``signoff run`` on the top
                could be accepted twice. The gate,  never runs above half rate.         configuration)
                high in the tree, sat about 400 ps  Sentosa-DFE Specification, section
                before the mean clock arrival and   2.1.
                left the port no usable budget.

R6    serious   Every top port needs a buffer, but  A band of top rows about 3 um tall  sign-off electrical at the top      partly
                the lanes filled the south edge     along the south edge, below the     (``signoff run`` on the top
                and no top cell may stand over a    lanes, holds the buffers of the     configuration), floorplan check in
                lane. Each of about 1,216 ADC and   ADC and CDR code ports.             CI
                CDR code bits would have run 180                                        (``scripts/check_floorplan.py``)
                um to the north strip and back on
                M7.

R7    moderate  A capture read could meet a         The read port has a valid flag, a   top ``test=capture_collide``        passes
                capture write on the single-port    read while ``cap_full`` is 0 is
                SRAM, and a fixed read latency      refused (SLVERR to the host), and
                could then only drop the write or   the engine reads only after its
                return wrong data.                  own capture completes. Sentosa-DFE
                                                    Specification, sections 3.10 and
                                                    4.2, and Sentosa-DFE Interface
                                                    Description, section 4.

R8    moderate  The first lane outline of 60 by     The outline is derived with the     utilization check in CI             passes
                180 um gave 48% utilization at      SRAM halos subtracted and the SRAM  (``scripts/check_floorplan.py``),
                base by the plan's own rule, and    hold buffers counted (first         density map of the first placement
                52% rather than 56% after the       estimate 59 by 178 um), and the     in its run record (``runs/``)
                final drop.                         column beside the SRAMs is checked
                                                    for local density at the first
                                                    placement.

R9    moderate  The insertion budget was not        Derated shares of 200 ps at the     insertion-delay script on flat      open
                derated. The 5% late derate turned  top (lane gate included) and 360    timing through the hierarchy
                the planned 550 ps into 577.5 ps,   ps in the lane, with 35 ps margin   (``scripts/clock_insertion.py``)
                and a 245 um trunk, a tap buffer    to 595 ps. Clock buffers are LVT,
                and the lane gate already used the  clock wires are estimated on M5,
                top's 200 ps.                       and the top is balanced to the
                                                    routed lane's measured latency.

R10   moderate  Flat timing reads hold inside a     Lane hold is repaired to 14 ps (8   flat timing script at the fast      open
                block 4 to 6 ps worse than the      ps plus 6 ps), and lane timing      corner
                block alone, and a view written     views are written with one corner   (``scripts/flat_timing.py``)
                with ``set_driving_cell`` or with   loaded per run, from an SDC
                several corners loaded reads hold   without a driving cell.
                at the top about 25 ps too well,
                leaving no margin at the fast
                corner.
====  ========  ==================================  ==================================  ==================================  =======

2. Second review
================

A second reading of the plan against the requirements raised the cases in
the following table. Each was worked through the design as built and given
a directed test or check. A status of fixed means that the design was
changed and the covering run passes, and held means that the design already
behaved as required and the new run confirms it.

====  ========  ==================================  ==================================  ==================================  =======
ID    Severity  Case                                Outcome                             Covered by                          Status
====  ========  ==================================  ==================================  ==================================  =======
S1    serious   A host read of a lane's capture,    The AXI slave carries one transfer  top ``test=hazards``, part          held
                sent right after a disable, waits   at a time, and status and capture   disable_read (a disable and seven
                for a response that the stopped     accesses are refused with SLVERR    reads with no idle cycle during an
                lane can never give.                from the edge at which the lane     engine read phase, each answered
                                                    leaves RUNNING. An engine read      within a bound)
                                                    already sent returns within 6
                                                    cycles, inside the 16-cycle drain.
                                                    Sentosa-DFE Specification, section
                                                    4.3.

S2    serious   One empty ADC cycle during a        The decision store is indexed by    lane ``test=capture_gap`` (one      held
                capture shifts the captured         word number modulo 12 and counts    missing edge after capture words 9
                decisions one word against their    valid words only, so row w always   and 119, every word read back
                samples, if the skew is counted in  holds the decisions of word w - 12  whole)
                cycles.                             whatever the gaps. Sentosa-DFE
                                                    Specification, section 3.9.

S3    serious   A reset pin that asserts            Both edges of each reset are        reset structure check on the        fixed
                asynchronously reaches flops of     synchronized by two plain flops on  synthesized top
                running logic on either side of a   its own clock, only the second      (``scripts/reset_structure.py``,
                clock edge, so an accepted read     flop's output is used, and no flop  fails on the former netlist),
                can be left unanswered or a lane    has an asynchronous set or clear.   top ``test=hazards``, part
                clock pulse cut short.              Sentosa-DFE Specification, section  reset_race
                                                    2.2.

S4    serious   One enabled lane without ADC words  An engine pass ends after 4096      top ``test=hazards``, part          fixed
                keeps its capture from completing,  core cycles without an update,      engine_timeout
                and the engine then stops           counts as aborted, sets
                adapting every lane.                ENGINE_STATUS bit 4 and moves to
                                                    the next lane. Sentosa-DFE
                                                    Specification, section 4.2.

S5    moderate  After an AXI-only reset, the data   The register map finishes an        top ``test=hazards``, part          held
                of an access still in service       access whose request was withdrawn  axi_reset_inflight
                answers the host's next read.       without answering it, and decodes
                                                    the next access from its own
                                                    address. Sentosa-DFE
                                                    Specification, section 2.2.
====  ========  ==================================  ==================================  ==================================  =======

3. Checked without a fault
==========================

The review also recomputed the budgets in the following table and found no
fault in them. The idle power ratio and the IR drop share are estimates, not
measured figures.

===============================================  ==================================
Item                                             Result
===============================================  ==================================
Tap-1 loop (register, 4:1 select, fanout to 48)  about 280 ps of 876 ps
Word-wide prefix resolution                      closes in two cycles
Pin pitch on every edge of the lane and the top  0.39 um at worst
SRAM timing at the core clock                    no fault
Cell totals                                      220,000 base and 236,000 final
SLVT share                                       within 32% of cells
Idle power of the standard cells                 about 8 to 9% of full load
                                                 (estimate)
Static IR drop inside the lane                   about 0.3% of its 0.75% share
                                                 (estimate)
===============================================  ==================================

4. Review of the final revision
===============================

The final revision (the precoding decoder, the error-burst counters and the
top register bits, rebuilt into the base outlines) and the budgets it lands
on were reviewed from the requirements and the specification as they stood
after RTL freeze. The decoder's place against the tap-1 loop, the error
slicer, the phase detector, the capture buffer and the engine, valid gaps,
lane stop and start, a change of ``cfg_precode_en`` in mid-traffic, the
lane drain, the latency of 11 cycles and the pins were worked through
without a fault. The findings are listed in the following table with the
test or run that covers each.

====  ========  ==================================  ==================================  ==================================
ID    Severity  Failing case                        Fix                                 Covered by
====  ========  ==================================  ==================================  ==================================
F1    serious   The IR drop shares were stated on   The shares are stated in mV on      lane and top static IR drop runs
                0.7 V but read on the 0.63 V of     0.63 V (4.73 mV in the lane, 11.03  of both revisions, with each
                the slow corner, so the top's 23.3  mV at the top), the specification   rail's drop summed over the levels
                mV reads 3.70%, not 3.33%. A final  shows where the top figure is       against 2.5%
                lane at 5.0 mV meets 0.75% of 0.7   measured, and the final lane's
                V and fails 0.75% of 0.63 V.        drop is taken with its own power.
                                                    Sentosa-DFE Specification, section
                                                    7.

F2    moderate  The final lane fills the fixed      The final utilization is stated     floorplan check
                outline to about 57% (6,700.6 um2   with its derivation, the floorplan  (``scripts/check_floorplan.py``)
                of base cells plus 8% and 163.3     check holds the final revision to   on the final lane, with its band
                um2 of hold buffers over 12,960.6   a band of its own, and FFE_TAPS is  for the final revision
                um2 of rows), not 56%, and the      2 in both revisions. Sentosa-DFE
                check set no target for it, so a    Specification, sections 6.1 and
                60% netlist would pass. Three FFE   9.1.
                taps, still called planned, would
                fill it to about 67%.

F3    moderate  A word sampled at edge N with       The final revision's drop window    lane ``test=reset`` on both
                ``rst_n`` first sampled 0 at N+9    is N to N+9, and ``dec_valid``      revisions
                is delivered at base, but in the    clears at the second edge after
                final revision the decoder's        ``rst_n`` is sampled 0, as at
                output register loads it at N+10,   base, with the decoder's valid bit
                the edge at which reset clears its  under synchronous reset.
                valid bit. A valid flop without     Sentosa-DFE Specification, section
                reset instead moves the edge at     9.4.
                which ``dec_valid`` clears.
====  ========  ==================================  ==================================  ==================================
