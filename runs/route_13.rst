.. ----------------------------------------------------------------------------
.. route_13.rst    slew repair at global route on the current flow
.. ----------------------------------------------------------------------------

==========================================================
Run record: route-13, slew repair at global route
==========================================================

1. Run
======

The ECO's repeaters and resized drivers are what slow its detailed route
(run record "eco-15, ECO route from the guides"). The repair on the global
router's own estimate, kept on branch route-repair since signoff-8 (run
record "slew and load repair on the global route"), makes most of that
work before the route stage, whose route converged as on signoff-8 in the
two iterations that it ran. Its first version (one round) was carried onto
the current global stage, which routes and holds the clock branch nets
first, as commit 7d8ec70 on branch route-repair-2.

The tree database of signoff-12 and its SRAM views were copied into a
separate build folder, and ``make -o build/pvce/cts.odb build/pvce/grt.odb
THREADS=4`` was run there, pinned to four cores beside the whole run. The
baseline is signoff-12's global stage, which is route-11's.

2. Results
==========

The table gives the stage's own reports. The slew and capacitance pins
are counted with ``report_check_types -violators`` on the router's
estimate in the func mode at ss_100C_1v60, before and after the repair.

=======================================  ================  ================
Figure                                   signoff-12        route-13
=======================================  ================  ================
SRAM outputs buffered at the pin         none              13
slew pins over 0.75 ns, router estimate  455              72
capacitance pins, router estimate        55                11
repair_design, slew, cap, long wires     not run           568, 28, 319
repair_design, resized, buffers (nets)   not run           506, 499 (404)
diodes inserted                          4,717             4,569
functional setup at ss, final (ns)       +0.583            +0.583
worst setup, scan paths included (ns)    +0.58             +0.25
worst hold (ns)                          +0.12             +0.12
design area (um2)                        2,360,849         2,370,914
stage time (s)                           466 (10 threads)  1,568 (4 threads)
=======================================  ================  ================

The final setup and hold figures are those of the stage's floor, on the
placement estimate. The worst pin left on the router's estimate is a
register input of the loop's slot logic at 4.04 ns behind place19859,
a buffer of the placement repair, which the repair did not mend.

3. Not run
==========

The detailed route, the extraction and the ECO were not run on this
database, so the figure that decides the change, the slew count on the
routed and extracted design and the ECO route that follows it, is not
known. The scan paths lose 0.33 ns of setup on the placement estimate,
which was not studied. The stage is rebuilt from branch route-repair-2
for the next run of the route stage.

4. Later
========

This global stage was detail-routed in signoff-13, as its route-14 (run
record "signoff-13, whole run of route-repair-2 and the full ECO guides",
section 2): no violation after fourteen iterations, and 190 pins over the
slew limit at ss on the route stage's extraction, against 1,116 on
route-12.
