.. ----------------------------------------------------------------------------
.. signoff_10.rst    whole run with the delay step from the skew with derates
.. ----------------------------------------------------------------------------

=============================================
Run record: signoff-10, whole run of aef4c7c
=============================================

1. Run
======

Commit aef4c7c (the RTL of 6ccf872, the flow with the ECO delay step that
takes its window from the skew with the OCV derates) was cloned into an
empty folder, ``build/`` was made a link to an empty cache folder, and
``make signoff THREADS=10 ROUTE_THREADS=11`` was run there as one command
at 12:38 UTC, pinned to eleven of the fifteen cores. It is the first whole
run of that step. Branch runs (eco-11 to eco-13) and a CI run shared the
machine on the other four cores.

The table gives the time of each stage from ``run_times.txt``.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                    110
floorplan, pdn            22
global_place             864
place                     49
cts                    1,243
grt                      548  no overflow
route                  2,554  0 violations; equal to route-9 (+0.392 ns
                              functional setup at ss, the same layer misses)
eco, first pass        8,434  DRT-1231 on its first attempt (1,141 s), routed
                              again; 563 core_clk, 94 media_clk and 1 host_clk
                              delay cells; 1,549 new or resized cells;
                              +1.360 ns setup at ss, **-0.147 ns** hold at ff
                              (core_clk, TNS -2.127 ns); 3 antenna nets left
eco, second pass      >4,000  not ended when the run was stopped (in its
                              antenna rounds); its step set 368 more core_clk
                              and 34 media_clk delay cells and took 12 out,
                              predicting core_clk 3.015 to 3.534 ns; its hold
                              repair found 43 endpoints; 488 new or resized
                              cells; 14 antenna nets after its route
==================  ========  ===================================================

2. Clock trees
==============

The clock report (``scripts/clock_report.tcl``) and the layer check
(``scripts/clock_layers.py``) were run beside the whole run on its first
ECO pass with that pass's own extraction. The table gives ss_100C_1v60.

==========  ================================  ================================
Clock       first ECO pass: arrivals (ns),    second ECO pass (not ended)
            late spread, skew with derates
==========  ================================  ================================
core_clk    2.947 to **3.616**, 0.670,        not measured
            **0.950**
media_clk   2.490 to 2.816, 0.326, 0.563      not measured
host_clk    1.902 to 2.194, 0.292, 0.409      not measured
apb_clk     0.991 to 1.035, 0.044, 0.076      not measured
==========  ================================  ================================

The delay step of the first pass set 563 core_clk, 94 media_clk and 1
host_clk delay cells and predicted core_clk 2.991 to 3.246 ns. The routed
result is 0.37 ns later on the latest sink. On that sink's path, the net of
core_clk_branch2_2 grew from 1,374 um to 1,806 um of wire and from 18 um to
862 um of met1 and met2, and the stage that it drives went from 0.355 ns to
0.632 ns::

    route-10   core_clk_branch2_2_net  met1 3    met2 15   met3 826  met4 530
    eco_first  core_clk_branch2_2_net  met1 569  met2 293  met3 441  met4 503

No cell on that net changed. The ECO's incremental global route destroyed
and rerouted the wires of 305 of the 653 branch nets of route-10 before the
ECO's detailed route, against 89 in signoff-9, whose first pass set 61
delay cells (run record "eco-13, branch nets held in the ECO's route",
section 1). The step predicts each leaf from the tree as routed, so every
sink under a rerouted branch arrives later than predicted. The layer check
counts 47 branch nets with 248 um of met1 and met2 beyond their pins on
route-10, as on route-9, and 78 nets with 2,957 um after the first ECO
pass.

Holding the branch nets through the incremental global route (eco-13, now
in the flow) keeps every one of them with its wire up to the ECO's detailed
route. The antenna rounds and the input nets of new delay cells still move
or add met1 and met2 wire.

3. Hold at ff
=============

The first pass repaired hold before its detailed route on the placement
estimate of the new delay-cell nets and found 4 endpoints. After the route
it ends at -0.147 ns on core_clk at ff (TNS -2.127 ns) and -0.104 ns at ss
by the flow's own count, mostly on scan stitches (Q to SCD) whose capture
clock was made later::

    figures eco_first core_clk  slow setup wns    1.360 tns      0.000   hold wns   -0.104 tns     -0.203
    figures eco_first core_clk  fast setup wns    3.958 tns      0.000   hold wns   -0.147 tns     -2.127

The second pass found 43 hold endpoints on the first pass's extraction and
buffered them before its own route. It did not end, so its hold after
routing is not known. Hold at ff also misses by 1 ps in the sign-off
command's run on eco-11 (run record "eco-11, repeaters on the routed
path"), so it is listed as ``pvce:slack``.

4. Not run
==========

The run was stopped by the landing in the antenna rounds of its second ECO pass, so it has no sign-off run,
no verdict, no ``report.json``, no hand-off views and no own checks.
Electrical, slack, DRC, LVS and the rest of the sign-off checks are
therefore not measured on this run. The delay-step figures above come from
the flow's and the clock report's own extraction.
