.. ----------------------------------------------------------------------------
.. route_1.rst    global and detailed route of the full design
.. ----------------------------------------------------------------------------

================================
Run record: grt-2 and route-1
================================

1. Runs
=======

The database of cts-2 (trunk 4, ``runs/cts_2.rst``) was taken through the
global stage of ``flow/route.tcl`` and then through detailed routing on ten
threads, then ``flow/finish.tcl`` (fill, final database, DEF and netlist)
and ``flow/gds.py``. Stage times are given below.

==================================  ========  ==========
Stage                               Time      Peak memory
==================================  ========  ==========
global route, antennas and repairs  410 s     1.8 GB
detailed route (10 threads)         1,337 s   5.4 GB
finish and GDS                      about 3 min
==================================  ========  ==========

2. Global route
===============

The first global stage converged with no overflow (met1 31.6%, met2 31.2%,
met3 23.6%, met4 13.6% of capacity) and functional setup of +0.769 ns at the
slow corner. Five rounds of antenna repair then added 3,921 diodes, and the
worst setup path fell to -1.421 ns::

    20    0.147    9.589    7.704   16.558 ^ _76309_/Y (sky130_fd_sc_hd__nor4_1)
                   9.590    0.036   16.594 ^ u_media_link.u_beat_fifo.g_word[0].u_gate.u_gate/GATE

A long net to a clock gate's enable had collected 19 diodes, and its nor4_1
driver reached a 9.6 ns slew. The stage stopped at its floor, as it should,
and wrote ``grt_held.odb``. Slew, load and timing are now repaired once more
after the diodes. The resizer stopped with EST-0104 (inconsistent parasitics
state) on the router's parasitics after the antenna pass, and the incremental
router crashed in ``GlobalRouter::addDirtyNet`` when the repairs were
legalized, so the repairs use the placement estimate, every net is routed
again, and a second antenna pass follows (864 and 145 diodes). The stage
then ended at +0.324 ns functional setup (slow) and +0.175 ns hold (fast),
with no overflow and utilization of 48.1% over the L.

3. Detailed route
=================

Detailed routing on met1 to met4 converged in 11 iterations to no violation
(37,138 after the first, 17,327 after the second, 0 after the eleventh).
Wire length is 1.26 m on met1, 1.26 m on met2, 0.93 m on met3 and 0.33 m
on met4 (3.78 m in all), with 529,863 vias.

The flow's own extraction with the sign-off's RC rules gave the slack below
after routing. The route stage printed +0.183 ns for core_clk from its
figures, but a report on ``final_slow.spef`` and one on the sign-off's
``ss_100C_1v60.spef`` both gave -0.35 ns on the path in section 4 of
``runs/signoff_1.rst``, so the stage figures of route-1 are not to be
trusted. The timing ECO stage reports its slack from its own extraction
before and after its repairs.

4. Utilization and floorplan
============================

``make check-routed`` on the final database passed every floorplan rule:
48.1% over the L core of 4.893 mm2 (cells and taps 0.738 mm2, macros
1.613 mm2), every macro in place and orientation, channels of 80 um, no cell
within 10 um of a macro, 474 signal pins on their edges, signals on met1 to
met4 only (62,200 routed nets) and eight chains of 11,380 scan flops. The
layer check was written at this run, since the routed wires had never been
read before. It failed on a copy of the database with one net moved to met5.
