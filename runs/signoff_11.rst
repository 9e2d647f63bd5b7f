.. ----------------------------------------------------------------------------
.. signoff_11.rst    first whole run of the repeater step and branch hold
.. ----------------------------------------------------------------------------

==================================================
Run record: signoff-11, whole run of 4f3b4bd
==================================================

1. Run
======

Commit 4f3b4bd was cloned into an empty folder, with ``build/`` a link to
an empty cache folder. It is the first whole run of the ECO's repeater
step (nets over the slew or SRAM load target cut on their routed path) and
of the branch nets held through the ECO's incremental global route.

The stages up to the route were not run again. Every stage from synthesis
to the detailed route of 4f3b4bd has the same sources as in signoff-10,
whose route-10 is byte-identical to route-9, so signoff-10's databases and
stamps of those stages were copied into the build folder before
``make signoff THREADS=10 ROUTE_THREADS=11`` was started at 18:57 UTC,
pinned to eleven of the fifteen cores. The stamp script found every stamp
up to the route equal and the ECO's changed, and make started at the first
ECO pass. The run is therefore not a clean-checkout run, and it does not
count for a release.

The table gives the first ECO pass from its log.

====================================  =================  =================
Step                                  signoff-10         signoff-11
====================================  =================  =================
delay cells, core/media/host clock    563/94/1           563/94/1
nets cut on their routed path         none               731
buf_8 repeaters on those paths        none               895
repair_design, slew pins found        751                340
repair_design, cells resized          632                308
repair_design, buffers (nets)         89 (361)           7 (209)
hold endpoints found before route     4                  4
new or resized cells                  1,549              2,038
nets routed again                     3,310              3,558
branch nets held in the global route  none               648 of 653
DRT-1231 on the first attempt         yes, 1,141 s       yes, 2,281 s
violations after iteration 0          24,564             49,464
====================================  =================  =================

The five branch nets left out of the hold are those over the antenna rule,
which the flow leaves to the router with the rest.

2. ECO route
============

The ECO route started from twice signoff-10's violations. Of the 895
repeaters, 227 stand within 25 um of a macro and up to 44 share one
100 um tile, where the detours that they cut run together. The table
gives the violations after each iteration of the resumed attempt::

    49464 27870 24419 14133 10272 7454 6037 4210 3107 2474 1306
    903 546 470 411 364 318 839 222 161 104 70

Iterations 0 to 18 took 4 h 0 min, against 1 h 19 min for signoff-10's
whole ECO route. From the ninth iteration on, the router used about 1.1 of
its 11 threads, so a few hard regions set the pace.

The nets that the step cut were split by the length of their routed path.
363 of the 731 nets have less than 300 um of path and took 363 repeaters.
On signoff-10's first pass, which had no cut step, the nets under 300 um
left over the slew limit after repair_design were mostly the ECO's own new
buffers, with three nor4 and a221oi gates. The flow was changed on that evidence after this run started
(run record "eco-14, cut step on long nets").

3. Not run
==========

The run was stopped by the landing in the ECO route of its first pass,
after iteration 21 with 70 violations. It has no routed ECO database, no
extraction, no sign-off run, no verdict and no views, so neither the
repeater step nor the held branch nets have a whole-run figure for slew,
load, hold, skew, insertion or the layer check. The delay step predicted
the same arrivals as in signoff-10 (core_clk 2.991 to 3.246 ns at ss),
since both start from route-10; whether the held branch nets keep the
routed tree within that prediction is not known.

The run also shows that a whole run no longer fits a session. The stages
up to the route take about 1 h 30 min, and this first ECO pass alone had
run 5 h at the stop. The ECO's route time, not its repairs, now limits
closure.
