.. ----------------------------------------------------------------------------
.. signoff_13.rst    whole run of route-repair-2 and the full ECO guides
.. ----------------------------------------------------------------------------

===========================================================================
Run record: signoff-13, whole run of route-repair-2 and the full ECO guides
===========================================================================

1. Run
======

signoff-13 is not a clean-checkout run. Its build folder was a copy of
signoff-12's stages up to the tree (equal stamps, from a clean checkout
of e8bae5e), with route-13's global stage in place of signoff-12's (run
record "route-13, slew repair at global route"). That global stage is the
repair on the router's estimate of branch route-repair-2 (7d8ec70), whose
content is the same at every later commit of this run. ``make signoff
THREADS=10 ROUTE_THREADS=11`` was started at 06:53 UTC with an empty
``HOME``, pinned to eleven of the fifteen cores, on commit b0fd37f (main
at b17efab merged into route-repair-2). make found the stamps up to the
global route equal and began at the clock route.

When the route stage had written its database, its first ECO pass was
stopped in its repairs and make was started again on commit d358bb7,
which gives the ECO route the guides of a full global route (run record
"eco-16, ECO guides from a full global route"). That pass ended with an
error in its first antenna round (section 3), and was finished by a
scratch resume on commit b6b4eaa (section 4).

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
grt (route-13)         1,568  at 4 threads; 72 slew and 11 capacitance pins on
                              the router's estimate, against 455 and 55
route_clock              230  653 branch nets, 0 violations after six iterations
route                  4,289  0 violations after fourteen iterations
eco, first pass        4,432  ECO route clean; stopped with DRT-0352 in its
                              first antenna round (section 3)
==================  ========  ===================================================

2. Route stage (route-14)
=========================

The violations after each iteration of the main route were::

    40334 15409 11825 2035 684 338 223 135 115 115 11 1 1 0

route-12 needed ten iterations (39,662 to 0) and 3,092 s; route-14
spent four more on a last cluster of 115. On the stage's extraction the
functional setup is +0.435 ns at ss and the worst hold +0.11 ns (route-12:
+0.391 and +0.11). The ECO reads that extraction on entry, and there the
repair at global route shows: 190 pins are over the 0.75 ns slew limit
at ss and 1,938 over the ECO's target of 0.60 ns, against 1,116 and
3,416 on route-12. The layer check of the clock branch nets finds 30 nets
with 310 um of met1 and met2 beyond their pins (route-11: 29 and 326 um).

3. First ECO pass
=================

=======================================  =================  =================
Step                                     signoff-12         signoff-13
=======================================  =================  =================
functional setup at ss on entry (ns)     +1.413             +0.860
delay cells, core/media/host clock       512/93/1           432/111/1
predicted core_clk sinks at ss (ns)      2.994 to 3.256     2.972 to 3.229
nets cut on their routed path            378                136
buf_8 repeaters on those paths           544                158
shorter nets left to sizing              348                249
repair_design, slew and load pins        617 and 3          320 and 3
repair_design, resized, buffers (nets)   536, 61 (266)      262, 47 (83)
hold endpoints found before route        3                  2
new or resized cells                     1,877              1,131
branch nets held                         648 of 653         649 of 653
nets routed again                        3,585 and 57,967   2,305 and 60,784
                                         from the guides    from the guides
guides of those nets                     incremental route  full global route,
                                                            55 overflows
ECO route, iterations to 0 violations    over 10, stopped   10, 43 min
=======================================  =================  =================

The ECO route's violations after each iteration were::

    38631 13607 10163 1669 384 97 47 3 3 0

against 58,059 34,271 28,658 ... 1,688 after ten iterations on signoff-12
with the incremental guides. The pass took 4,432 s to this point.

After the route, ``check_antennas`` found 324 nets over the antenna rule,
against 73 after the route stage: the route stage's diodes were placed for
its own guides, and the full global route gives many nets a new path.
The first antenna round inserted 667 diodes and routed 380 nets again in
the session's global router. Because that router still held the 55
overflows of the full route, it marked all 5,992 guides of those 380 nets
congested (none was marked before the round), and ``detailed_route``
stopped with DRT-0352 ("Input route guides are congested"). Commit b6b4eaa
takes the marks off before each ECO route.

4. Resume of the first pass
===========================

The pass was finished from the database written before its first antenna
round (``eco_first_droute_1.odb``) by a scratch copy of the ECO script of
b6b4eaa, whose only change is that it resumes without a DRT-1231 pin to
route again. It took the marks off the 380 nets' guides, routed the 667
diodes' nets to no violation in eight iterations (6,926 1,235 968 149 31 4
4 0), found 6 nets over the antenna rule, repaired them in the second
round (340 26 18 0) and then found none. The resume took 1,838 s at
eleven threads. Before it ended, the stamp of the ECO stage was brought to
the sources of b6b4eaa, so that make took the resumed database as the
first pass's. It is the one stage of the run that make did not build.

At the end of the first pass, on its extraction: functional setup +0.619
ns at ss, worst hold +0.015 ns at ff (media_clk; core_clk +0.019 ns), no
hold miss by the flow's count. 164 pins are over the 0.75 ns slew limit at
ss and 886 over the 0.60 ns target: the repairs were made on route-14's
wires, and the full global route gave every net a new path. The layer
check finds 61 branch nets with 494 um of met1 and met2 beyond their pins.

5. Second ECO pass
==================

make went on at 10:21 UTC on b6b4eaa with the second pass.

=======================================  =================
Step                                     signoff-13
=======================================  =================
core_clk sinks at ss on entry (ns)       2.958 to 3.252, skew 0.294
media_clk sinks at ss on entry (ns)      2.527 to 2.869, skew 0.342
delay cells, core/media/host clock       230/55/0 set, 7/9/0 taken out
nets cut on their routed path            77, with 120 buf_8
shorter nets left to sizing              137
repair_design, slew, load, fanout pins   171, 11, 1
repair_design, resized, buffers (nets)   139, 28 (71)
hold endpoints found before route        5, 5 buffers
new or resized cells                     312 (incremental route)
nets routed again                        654
branch nets held                         1,256 (with the delay cells' nets)
ECO route, violations by iteration       4083 745 627 90 7 0
first antenna round                      237 34 18 0; then none over
pass time                                1,807 s
=======================================  =================

At its end, on its extraction: functional setup +0.611 ns at ss, worst
hold +0.050 ns at ff (media_clk; core_clk +0.064 ns).

6. Finish, views and sign-off run
=================================

finish, gds and the views followed (final.def 145 s). The sign-off run
(``signoff run signoff/pvce.toml``) started at about 11:03 UTC and ended
at 11:59 UTC (its DRC took 3,187 s) with::

    SIGNOFF FAIL pvce (not signed off): 26 passed; failed: slack, rebuilt,
    record; open: electrical; not applicable: lock, frozen, levels, faults

The checks, with their figures from the run's log and reports:

==============  =======  ====================================================
Check           Result   Figures
==============  =======  ====================================================
rebuilt         FAIL     1 of 9: the committed views were signoff-9's, so
                         the rebuilt SDC and Liberty differ; the LEF is equal
design, size,   PASS
structure,
bench, equiv,
crossings,
coverage,
placement,
grid,
parasitics,
gatesim,
exceptions,
clocks,
constrained,
sdc, macros,
power,
routing,
mutants, ir,
rtl
corners         PASS     12 of 12
antenna         PASS     no violation
slack           FAIL     48 of 49: every timing item passes, and the check
                         fails only because the pending row pvce:slack
                         covers nothing that fails, which the check says
                         to remove. Worst setup +0.611 ns (func, ss),
                         +2.823 (tt), +3.723 (ff); shift +3.893 ns at ss.
                         Worst hold +0.047 ns at ff in both modes, +0.364
                         ns at ss, +0.067 ns at tt
electrical      OPEN     slew over 0.75 ns: 23 pins at ss, 8 at tt, 2 at
                         ff, in both modes; no capacitance or fanout pin
                         over. The 130 listed SRAM pins are held to the
                         SDC's limits
lvs             PASS     11 of 11, the SRAMs as black boxes
drc             PASS     3 of 3, the SRAMs as black boxes; density not
                         checked
goals           PASS     2 of 2
record          FAIL     11 of 16: runs/signoff.csv holds signoff-7's
                         figures; lines per iteration 2.649 (1.995), cell
                         area 709,800 um2 (684,660), excepted endpoints
                         5,924 (5,936), power 101.01 mW (97.625), setup
                         slack 0.611 ns (1.568)
lock, frozen,   N/A      no lock beside the run's folder; the configuration
levels, faults           freezes nothing; no hardened macro; no fault listed
==============  =======  ====================================================

The 23 slew pins at ss lie on seven nets. The worst, place22840/A and the
diode ANTENNA_3860 at 2.719 ns, are on u_loop.g_slot[1].u_slot.cells_next[13],
driven by an inv_12 that the second pass sized up from inv_4, with two
diodes and six pins. Four more nets are driven by buf_1 and clkbuf_1
cells that repair_design of the second pass inserted as long-wire buffers
(wire31736 at 1.409 ns with six pins over, wire31735 at 0.819 ns,
wire31733 at 0.775 ns and wire31751 at 0.751 ns). Their nets were new in
the last pass, priced on the placement estimate, and no later pass saw
their routed wire. The rest are a slot register's Q to a scan input at
0.812 ns and one o21ai output at 0.786 ns.

The worst net has 3,382 um of routed wire between pins that lie within
290 x 135 um, in the slot logic north of ps (x = 1,247 to 1,534 um, y =
1,310 to 1,440 um). It had 3,399 um already after the first pass, whose
full global route gave it that path. The second pass sized its driver from
inv_4 to inv_12 and did not cut it, since the cut step measures the routed
path from the driver to the farthest load, which is not known here to be
that long; why the wire is so long was not studied. The net of wire31736 has 304 um of
wire and five loads behind a buf_1.

The project's clock report on the ECO database passes: skew with the
derates at ss core_clk 0.563 ns, media_clk 0.533 ns, host_clk 0.400 ns,
apb_clk 0.085 ns, insertion 3.238, 2.822, 2.212 and 1.043 ns. Its layer
check fails with 63 branch nets and 514 um of met1 and met2 beyond their
pins. Both were run beside the sign-off run, at two threads, with the
committed scripts.

make then ran the own checks. Its clock report passed and its layer
check failed, with the same figures as above. The own checks had also been
run beside the sign-off run, on the same final database, into folders of
their own: check-routed passes
(utilization 45.8% over the L, eight chains of 11,383 scan flops, signals
on met1 to met4), scan-shift passes (the pattern flushed through every
chain of the final netlist in 2,611 shift cycles) and reset-x passes (0
unknown of 4,621 samples), and loop-bound (6 core cycles over 368 pulses,
limit 6) and resume (12 cycles over 68 events, limit 16) pass on the RTL.
ir-figures reads the sign-off run's report, which it had not written.

7. Not done, and next
=====================

- Of the three failed checks, two are records: the pending row pvce:slack,
  which nothing fails under any more, is removed, and the views of this
  run are committed, so that rebuilt compares against them. runs/signoff.csv
  is renewed by ``--record`` from the release run, as the record check
  asks, and not from this run. electrical stays open.
- The run is not a clean-checkout run, and one stage was built by a
  scratch script. Release 1.0 needs a clean-checkout ``make signoff`` of
  the flow as it now stands, which takes about 5 h 30 min here: about
  2 h 10 min to the route, 1 h 45 min for the first ECO pass with its
  antenna rounds, 30 min for the second, and an hour for the sign-off run.
- Slew: what the last pass changes is never measured on its own routed
  wire. Its long-wire buffers of drive 1 should be kept out of the ECO's
  repair, or sized on their routed wire, and a net with far more wire than
  its pins' box (cells_next[13], 3,382 um for 290 x 135 um) needs its
  wire routed again rather than a larger driver.
- Antennas: the full global route gives many nets a new path, and 324 of
  them broke the antenna rule after the ECO route, against 73 after the
  route stage. An antenna repair on the full route's guides before the
  detailed route, as the route stage makes, would leave the rounds less.
- The clock branch nets' layer check fails as before.
