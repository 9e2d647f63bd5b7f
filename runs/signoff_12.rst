.. ----------------------------------------------------------------------------
.. signoff_12.rst    clean-checkout run of the route-clock-first flow
.. ----------------------------------------------------------------------------

==================================================
Run record: signoff-12, whole run of e8bae5e and 19cde8f
==================================================

1. Run
======

Commit e8bae5e was cloned into an empty folder, with ``build/`` a link to
an empty cache folder and ``HOME`` set to an empty folder, and
``make signoff THREADS=10 ROUTE_THREADS=11`` was started at 00:46 UTC,
pinned to eleven of the fifteen cores. It is the first whole run of the
route stage that routes the clock branch nets first, and of the ECO cut
step limited to long nets.

When the route stage had written its database (02:28 UTC), make was
stopped, the checkout was moved to commit 19cde8f, which changes only the
ECO script and one ECO setting in the Makefile (run record "eco-15, ECO
route from the guides"), and ``make signoff`` was started again with the
same arguments. The stamp script found every stamp up to the route equal,
and make started at the first ECO pass. Every stage of the run was built
in this folder from committed files.

The stages that ended are given below, from ``run_times.txt``.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                    162
floorplan, pdn            35
global_place             975
place                     66
cts                    1,191
grt                      466  no overflow
route_clock              132  653 branch nets, 0 violations
route                  3,092  0 violations after ten iterations
eco, first pass      stopped  see section 2
==================  ========  ===================================================

The global and detailed route databases are byte-identical to those of
route-11, which was built from a copied tree database at three threads,
and the route's violations after each iteration are the same (39,662 to
0). The route's figures on the flow's extraction are those of route-11:
functional setup +0.391 ns at ss and worst hold +0.11 ns.

2. First ECO pass
=================

The table gives the pass from its log, beside signoff-11's first pass on
route-10.

=======================================  =================  =================
Step                                     signoff-11         signoff-12
=======================================  =================  =================
functional setup at ss on entry (ns)     +1.426             +1.413
delay cells, core/media/host clock       563/94/1           512/93/1
predicted core_clk sinks at ss (ns)      2.991 to 3.246     2.994 to 3.256
nets cut on their routed path            731                378
buf_8 repeaters on those paths           895                544
shorter nets left to sizing              none               348
repair_design, slew pins found           340                617
repair_design, cells resized             308                536
hold endpoints found before route        4                  3
new or resized cells                     2,038              1,877
branch nets held in the global route     648 of 653         648 of 653
nets routed again                        3,558              3,585 and 57,967
                                                            from the guides
DRT-1231 on the first attempt            yes, 2,281 s       no
=======================================  =================  =================

Pin access took 5 min 31 s. The violations after each iteration of the
ECO route were::

    58059 34271 28658 14633 8837 5946 4390 3266 2396 1688

3. Not run
==========

The run was stopped by the landing in the ECO route of its first pass,
in its eleventh iteration, after 1,688 violations at the end of the
tenth. It has no routed ECO database, no extraction, no sign-off run,
no verdict and no views, so it gives no figure for slew, load, hold, skew,
insertion or the layer check. As in signoff-11, the stages up to the
route take about 1 h 40 min and the first ECO pass alone takes longer than
the rest of a session, so a whole run does not fit one.
