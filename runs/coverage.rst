.. ----------------------------------------------------------------------------
.. coverage.rst    RTL line and branch coverage of the bench
.. ----------------------------------------------------------------------------

==========================
Run record: RTL coverage
==========================

1. Run
======

Coverage was measured with::

    signoff run signoff/pvce.toml --only coverage

once on the bench of commit b6ed8b1 (ten runs of ``tb/pvce_tb.sv`` and the
three runs of the directed bench) and once after the changes of
``runs/bench.rst``, section 4 (eleven runs of ``tb/pvce_tb.sv`` alone). The
bar is 90% of the RTL lines and 90% of its branches over all runs, and the
design's own bench alone counts at a release.

2. Figures
==========

The figures of both runs are given below.

====================================  =====================  =====================
Measure                               Before                 After
====================================  =====================  =====================
lines, all benches                    98.99% (1077 of 1088)  99.63% (1079 of 1083)
branches, all benches                 98.79% (488 of 494)    99.39% (488 of 491)
lines, main bench alone               99.0%                  99.63%
branches, main bench alone            98.6%                  99.39%
====================================  =====================  =====================

The new stimulus reached two branches. The retire stall of a loop slot
(pvce_loop_slot.sv:261) is reached by twelve lines held behind host_rsp_ready
at 0 in the run backpressure. The drop of stale read beats after the link
hold ends (pvce_media_sequencer.sv:230) is reached by the READs of review_core
whose beats the PHY holds back past a core reset.

3. Exclusions
=============

Two places that no input reaches are excluded in ``signoff/pvce.toml``. They
are listed below with the points that each exclusion matches.

==========================  ======  =========================================
Place                       Points  Reason
==========================  ======  =========================================
pvce_apb_bridge.sv:184      1       the link state is only loaded with the
                                    six codes of link_state_t, so the default
                                    arm never runs
pvce_sram_256x32.sv:48      2       the parity store, the only instance,
                                    ties p0_write to 1, so p0_read_q never
                                    rises
==========================  ======  =========================================

4. Still uncovered
==================

Three branches stay uncovered. They are not excluded, because an exclusion
matches by source text and would also remove reachable points of the same
text, or because a faulty PHY could reach the code.

===============================  ============================================
Place                            Reason
===============================  ============================================
pvce_loop_slot.sv:248 (else)     a PROGRAM request always enters the command
                                 FIFO in the cycle in which it is raised. The
                                 FIFO holds four commands and each slot has
                                 at most one PROGRAM and one READ in it
                                 (PVCE specification, section 3.5), so it is
                                 never full when a slot asks
pvce_loop_slot.sv:266 (default)  unused state codes 6 and 7. The text
                                 ``default: begin`` also names the reachable
                                 FAILED arm of the decision at line 238
pvce_media_sequencer.sv:255      a read beat with no READ owed, which breaks
                                 the PHY rules of the PVCE interface and
                                 register map, section 4.3. Its only effect
                                 is a toggle that no output uses
===============================  ============================================
