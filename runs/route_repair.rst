.. ----------------------------------------------------------------------------
.. route_repair.rst    slew and load repair on the global route
.. ----------------------------------------------------------------------------

=====================================================
Run record: slew and load repair on the global route
=====================================================

The change is kept on branch route-repair (commits db75eac and 057b9ef)
and is not part of the flow on main, because its detailed route did not
finish and the setup margin that it costs is not understood (section 7).

1. Run
======

The clock tree database of signoff-8 (cts-5, RTL of 1ddffd3) and its SRAM
views were copied into a separate build folder, and the global stage of
``flow/route.tcl`` was run there with ``make -o build/pvce/cts.odb
build/pvce/grt.odb THREADS=4``. The two-round version and the variant in
section 7 ran from copies of the same script in separate folders of the
same build cache. The first route is the same as that of signoff-8, so the
baseline is the global-route database of signoff-8 and its route
database, which equals route-8.

Slew and load misses at global route are counted on the router's own
estimate (``estimate_parasitics -global_routing``) with
``report_check_types -max_slew -max_capacitance -violators`` in the func
mode at ss_100C_1v60. Each final database was routed again in a separate
session as the flow routes it (clock branch nets first on met3 and met4,
then held while every other net is routed) and counted there, so that both
databases are measured in the same way. The slew limit is 0.75 ns and the
SRAM dout limit is 27.56 fF. The held clock nets carry no wire in this
estimate, as in the stage's own figures.

2. Cause
========

Every repair before the ECO prices a net by its Steiner tree on the
placement estimate, which finds no slew or load miss at the end of the
global stage of signoff-8. The router gives the long nets about 2.2 times
their half perimeter, since met1 to met4 cannot cross a macro (run record
"slew and load repair of the ECO, eco-6", section 2). The router's own
estimate sees these detours. On the global-route database of signoff-8 it
lists 806 slew and 70 capacitance pins, and the route database has 1,163
slew and 73 capacitance pins on its extraction. The ECO then starts from
hundreds of misses and cannot repair them all.

3. Change
=========

After the first full route, and before any antenna diode, the global stage
now repairs slew and load on the router's estimate in three steps. No limit
or margin was changed and no net is left out.

1. Every SRAM output pin that the router's estimate puts over its
   capacitance limit gets a buf_8 at the pin, made directly in the
   database, and detailed placement moves it off the macro. All nets are
   then routed again.
2. repair_design runs with the flow's margins and ``-max_wire_length`` on
   the router's estimate, which the resizer keeps up to date by routing
   its own changes incrementally. The placement estimate is run just
   before the router's, because repair_design otherwise stops with
   EST-0104 (inconsistent parasitics state) on the nets changed in step 1.
3. Detailed placement legalizes the new cells and every net is routed
   again.

The antenna pass, the repairs on the placement estimate and the second
antenna pass follow unchanged. The first version of the change made the
repair once (commit db75eac). The second (commit 057b9ef) makes steps 2
and 3 twice.

4. Results at global route
==========================

The stage log gives the repairs below. The violations are those that
repair_design counts with its 20% margins.

======================================  ==============  ==============
Step                                    One round       Two rounds
======================================  ==============  ==============
SRAM dout pins buffered                 15              15
round 1, slew violations found          539             539
round 1, capacitance violations found   17              17
round 1, long wires found               314             314
round 1, buffers inserted (nets)        514 (402)       514 (402)
round 1, cells resized                  460             460
round 2, slew violations found                          82
round 2, capacitance violations found                   14
round 2, long wires found                               154
round 2, buffers inserted (nets)                        199 (183)
round 2, cells resized                                  64
diodes inserted                         4,390           3,926
stage time                              1,461 s         about 3,800 s
======================================  ==============  ==============

The signoff-8 stage inserted 4,338 diodes in 685 s. Both versions ran
beside other runs at a load average of 20 to 26 on 15 cores, so their
times are only a rough guide.

The table compares the misses on the router's estimate. The first column
is the stage's first route, which is the same in every run. The in-stage
columns come from the stage's own reports after the last full route of
the repair. The final columns come from each final database, routed again
as in section 1.

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             first       one round,  two         signoff-8,  one round,  two
                                   route       in stage    rounds, in  final       final       rounds,
                                                           stage                               final
=================================  ==========  ==========  ==========  ==========  ==========  ==========
slew pins over 0.75 ns             521         108         23          806         258         95
worst slew (ns)                    2.44        2.51        1.16        2.528       2.641       1.989
capacitance pins over the limit    75          10          8           70          12          9
SRAM dout pins over 27.56 fF       15          7           8           8           4           8
overflow                           0           0           0           0           0           0
functional setup, ss (ns)          +1.073      +0.895      +0.499      +1.122      +0.782      +0.155
worst hold, ff (ns)                +0.172      +0.172      +0.172      +0.172      +0.172      +0.172
cells (no taps, caps, diodes)                                          62,516      63,044      63,227
=================================  ==========  ==========  ==========  ==========  ==========  ==========

The in-stage reports print two decimals. Setup is the flow's functional
figure, without the paths from scan_en and scan_mode.

The final floor of the stage, on the placement estimate, was met in both
versions (functional setup at ss +1.363 ns with one round and +0.883 ns with
two, hold at ff +0.169 ns in both, against +1.409 ns and +0.169 ns on
signoff-8).

The repair does what was intended at this stage. On the final database the
slew pins fall from 806 to 258 with one round and to 95 with two, and the
capacitance pins from 70 to 12 and 9. The worst pin is not improved with
one round (2.641 ns against 2.528 ns). Note that every full route places
the detours anew, so the nets that miss after it differ from those the
repair saw. The repairs after the antenna pass route every net again as
well, which is why the final counts are higher than the in-stage ones. Functional setup on the
router's estimate falls with each round. The stage has no setup repair on
this estimate, and the placement estimate does not show the loss in full
(+1.363 ns against +1.409 ns on signoff-8 with one round).

5. Incremental route
====================

The resizer keeps the router's estimate up to date during repair_design by
routing its own changes incrementally, and needs no command for it. Right
after the first repair, on these incremental routes, 2 slew pins and no
capacitance pin were left. A separate session then ran ``global_route
-start_incremental``, detailed placement (21.3 um at most) and ``global_route
-end_incremental`` without the crash in addDirtyNet that the comment in the
stage names, and left 3 slew and 5 capacitance pins. The full route that
the flow makes after the repair gave 108 and 10 instead. The stage keeps
the full route, since the repairs after the antenna pass route every net
again in any case, and the detailed router follows that last route.

6. Detailed route
=================

The detail stage was started on the one-round database with
``make -o build/pvce/cts.odb -o build/pvce/grt.odb build/pvce/route.odb
THREADS=4 ROUTE_THREADS=4``. It did not finish in the time given to this
run and was stopped, so no route database, extraction or count on it
exists. The table compares its iterations with those of signoff-8's
route on the same tree, which ran on ten threads. This run had four and
shared the machine. The violations follow those of signoff-8 within about
3%, and signoff-8's route reached no violation after 13 iterations.

=========================  ==============  ==============
Step                       signoff-8       this run
=========================  ==============  ==============
pin access                 4 min           31 min
iteration 0, violations    37,380          38,510
iteration 0, time          12 min          63 min
iteration 1, violations    17,562          18,049
iteration 1, time          11 min          50 min
iteration 2                16,755          stopped at 10%
=========================  ==============  ==============

The route of signoff-8 has 1,163 slew pins on 243 nets (worst
ANTENNA_1384/DIODE at 2.766 ns) and 73 capacitance pins, 6 of them SRAM
dout pins, counted as in the run record "slew and load misses of eco-3 and
eco-5", section 1, with its own slow extraction::

    openroad -python -exit scripts/electrical_causes.py route.odb route_slow.spef --label route-8

7. Failed and not checked
=========================

- The detail stage did not finish (section 6). The slew and capacitance
  count on the route database with the slow extraction, which is the
  figure that decides the change, was not made. The ECO and the sign-off
  were not run.
- The route of signoff-8 was counted as the baseline. It was built by the
  same flow from the same tree and equals route-8.
- A first attempt to buffer the SRAM outputs with ``insert_buffer
  -location`` stopped the session (signal 8 in the legalizer's
  pointOffMacro), and a first attempt to repair on the router's estimate
  without the placement estimate before it stopped with EST-0104. Both
  are avoided in the committed change.
- Buffering every SRAM output above its limit less the 20% capacitance
  margin (24 pins instead of 15), with two rounds, was run at global route
  and is not part of the change. Its final database, counted as in
  section 1, has 98 slew pins (worst 1.226 ns) and 8 capacitance pins, all
  of them SRAM dout pins (worst ps dout1[2] at 91.9 fF), with functional
  setup at ss of -0.130 ns on the router's estimate. It is no better than
  the committed version, because the routes after the repair push other
  dout pins over the limit. Buffering the SRAM outputs again in each round
  was not tried.
- The router's estimate warns of a missing route to a pin (EST-0026) up
  to the message limit of 1,000 in every run, on 251 nets of signoff-8's
  database among others. How these pins change the counts was not
  studied.
- Setup was not repaired on the router's estimate. Functional setup at ss
  on that estimate of the two-round database is +0.155 ns, against +1.122
  ns on signoff-8's. Hold at ff did not change.
- The worst core_clk paths, which start at scan_en or scan_mode, fall
  from +0.124 ns to -1.624 ns at ss on the router's estimate with two
  rounds, and the repair on the placement estimate then left 95
  endpoints at up to -0.028 ns, the worst a scan enable pin (SCE). The
  flow leaves both pins free, and the shift mode was not checked.
- Why functional setup falls was not studied.
- Only the func mode at ss_100C_1v60 was counted. The held clock nets
  carry no wire in these counts.
