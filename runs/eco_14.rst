.. ----------------------------------------------------------------------------
.. eco_14.rst    ECO cut step limited to long nets
.. ----------------------------------------------------------------------------

=============================================
Run record: eco-14, cut step on long nets
=============================================

1. Change
=========

The ECO's repeater step cut every net with a pin over the slew or SRAM
load target. In signoff-11's first pass it cut 731 nets with 895 buf_8
cells, and the ECO route started from 49,464 violations, against 24,564
in signoff-10's first pass without the step (run record "signoff-11, whole
run of 4f3b4bd"). 363 of those nets have less than 300 um of routed path.

On signoff-10's first pass, after repair_design alone, the flow's
extraction at ss lists 72 nets with a pin over the 0.75 ns limit. 42 of
them carry more than 600 um of routed wire behind a driver of buf_4 to
buf_12, which sizing cannot mend. Of the 25 nets under 300 um, 19 are
driven by the ECO's own new buffers (buf_1 and clkbuf_1), three by nor4 and
a221oi gates, and three are cmd_row outputs behind o21ai_4, whose wire was
not measured.

Commit 48060c3 therefore cuts a net only where its routed path to the
farthest load over the target is at least half of MAX_WIRE_UM (300 um),
or where a macro drives it. Shorter nets are left to repair_design's
sizing, which follows the cut step as before.

2. Run
======

The first ECO pass of 48060c3 was started on route-11 (run record
"route-11, clock branch nets routed first") at three threads and stopped
after the first iteration of its ECO route, to free the cores for the
landing. The table compares its steps with signoff-11's first pass on
route-10. The two routes differ, so the figures are a guide, not a
measurement of the change alone.

====================================  ===================  ===================
Step                                  signoff-11, first    eco-14, on route-11
                                      pass, on route-10
====================================  ===================  ===================
nets cut                              731                  378
buf_8 repeaters                       895                  544
shorter nets left to sizing           none                 348
repair_design, slew pins found        340                  617
repair_design, cells resized          308                  536
repair_design, buffers (nets)         7 (209)              61 (266)
hold endpoints found before route     4                    3
new or resized cells                  2,038                1,877
nets routed again                     3,558                3,585
violations after iteration 0          49,464               39,800
====================================  ===================  ===================

The number of nets routed again does not fall, because each resized
driver's nets are routed again too, but the first iteration ends with a
fifth fewer violations. The pass did not end, so its slew, hold, clock
and routing results are not known, and the change is not yet proven on a
finished pass. No DRT-1231 stopped it within its first iteration.
