.. ----------------------------------------------------------------------------
.. signoff_14.rst    whole run with the ECO sizing on the extraction
.. ----------------------------------------------------------------------------

=======================================================================
Run record: signoff-14, whole run with the ECO sizing on the extraction
=======================================================================

1. Run
======

``make signoff THREADS=10 ROUTE_THREADS=11`` was started at 12:34 UTC in a
clean clone of commit b85e1e1 with an empty build folder and an empty
``HOME``, pinned to eleven of the fifteen cores. When its first ECO pass
started (14:31 UTC), make was stopped and started again on commit f814316,
which changes only ``flow/eco.tcl`` (run record "eco-17, ECO sizing on the
extracted wire"). The stages up to the route have the same stamps at both
commits, and their databases are byte-identical to signoff-13's (md5 of
``cts.odb``, ``grt.odb`` and ``route.odb``), so a clean checkout of
f814316 builds the same route.

When the views were built, make was stopped once more as its sign-off
run started (16:51 UTC), and started again on all fifteen cores with the
Makefile of commit 91980f5, which passes ``-j`` to the sign-off command.
The stamps were equal, so make went straight to the sign-off run. The
verdict came at 17:37 UTC, 5 h 3 min after the start.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                    126  51,513 cells
global_place             898
place                     61
cts                    1,166
grt                    1,000
route_clock              153  0 violations after six iterations
route                  3,550  0 violations after fourteen iterations (route-14)
eco, first pass        5,041  1,133 new or resized cells, clean after 13
                              iterations and two antenna rounds
eco, second pass       2,627  343 new or resized cells, clean after 13
                              iterations and one antenna round
finish, gds              142
views                   ~540  one session for each view and corner
sign-off run           2,753  SIGNOFF FAIL, 27 passed
==================  ========  ===================================================

2. First ECO pass
=================

On entry the pass read route-14's extraction, as signoff-13's did
(functional setup +0.860 ns at ss). It cut 136 nets with 158 buf_8 on their
routed paths and left 249 shorter nets to sizing, which sized 224 drivers
on the extraction. repair_design then found 99 slew and 3 capacitance nets
(signoff-13: 320 and 3), resized 69 cells and added 18 buffers on 51 nets.
The second sizing found no net of old cells over the target. The pass
changed 1,133 cells (signoff-13: 1,131) and set 432, 111 and 1 delay cells
on core_clk, media_clk and host_clk.

The full global route of the pass ended with 47 overflows (signoff-13: 55).
The detailed route went::

    38584 13775 9783 2013 566 217 135 48 46 46 20 20 0

The antenna check then found 330 nets over the rule (signoff-13: 324).
The first round repaired 383 violations with 690 diodes and routed clean in six iterations (7,689 to 0), and the second
placed 20 and routed clean in four. No DRT-0352 stop occurred, since the
congestion marks are now taken off the guides before each route. On the
pass's extraction the functional setup is +0.673 ns at ss and the worst
hold +0.011 ns at ff (media_clk). 120 pins are over the 0.75 ns slew limit
at ss and 8 over the capacitance limit (signoff-13: 164 and none), for the
second pass to repair.

3. Second ECO pass
==================

On entry (the first pass's extraction) core_clk's sinks spread from 2.939
to 3.259 ns at ss and media_clk's from 2.544 to 2.884 ns. The pass set 184
and 42 delay cells and took out 5 and 8, which brought the late spread to
0.281 and 0.294 ns. It cut 71 nets with 146 buf_8, sized 111 drivers on
the extraction, and repair_design found 55 slew, 11 capacitance and 1
fanout nets (signoff-13's second pass: 171, 11 and 1), resized 34 cells
and added 22 buffers on 51 nets. The buf_8 chains on the pointer table's
read data took two paths below the setup margin of 0.10 ns, which
repair_timing mended with three larger cells. The second sizing again
found no net. With 2 hold buffers the pass changed 343 cells, and no net
was detoured. Its incremental route went::

    6268 2111 1672 619 332 306 232 113 94 43 4 4 0

and one antenna round (17 nets, 20 diodes) routed clean in six
iterations. On the pass's extraction the functional setup is +0.313 ns at
ss, on the pointer table's read data into ``ptr0.p0_rdata[11]`` (typical-only
SRAM model, an estimate), and the worst hold +0.049 ns at ff. 8 pins are
over the 0.75 ns slew limit at ss on that extraction, and none over the
capacitance limit.

4. Sign-off run
===============

``signoff run signoff/pvce.toml -j 15`` ended::

    SIGNOFF FAIL pvce (not signed off): 27 passed; failed: rebuilt, record;
    open: electrical; not applicable: lock, frozen, levels, faults

* **rebuilt** compared the committed views, signoff-13's, with this run's.
  The LEF and both SDC views are equal, and the six Liberty views differ.
  This run's views are now committed.
* **record** compared the run with ``runs/signoff.csv``, which holds
  signoff-7's figures: setup slack 0.314 ns against 1.568, cell area
  710,735 um2 against 684,663, power 101.05 mW against 97.625, 5,924
  excepted endpoints against 5,936 and 2.649 lines per iteration against
  1.995. The file is renewed by ``--record`` from a release run.
* **electrical** is open under its pending row. 8 pins are over the
  0.75 ns slew limit at ss in both modes, none at tt or ff, and none over
  the capacitance limit (signoff-13: 23, 8 and 2 slew pins). Seven of them
  are on ``eco_cut_net_531583``: the second pass cut that net, and its
  last buf_8 drives all five loads (three cells and two diodes) over
  1,690 um of wire for a half perimeter of 784 um, because the cut hands
  every load to the buffer nearest the farthest load. The eighth is a
  nor3_1 (``_48147_``) at 0.761 ns on 25 um.

=============================  ==========  ==========  ==========
Figure                         signoff-13  signoff-14  Limit
=============================  ==========  ==========  ==========
setup, func at ss              +0.611 ns   +0.314 ns   >= 0
hold, worst (ff, both modes)   +0.047 ns   +0.050 ns   >= 0
slew pins at ss, tt, ff        23, 8, 2    8, 0, 0     none
capacitance pins               0           0           none
cell area                      709,796     710,735     none
power                          101.01 mW   101.05 mW   none
IR drop, worst rail            0.39%       0.39%       3%
DRC check time                 3,187 s     2,738 s     none
=============================  ==========  ==========  ==========

The worst setup path runs from the pointer table's read data into
``ptr0.p0_rdata[11]``, on the typical-only SRAM model (an estimate). The
buf_8 chains that the ECO put on those read-data nets cost the difference
from signoff-13.

5. Own checks
=============

The clock report passes skew and insertion in every domain (core_clk
0.546 ns and 3.229 ns, media_clk 0.536 ns and 2.836 ns, host_clk 0.413 ns
and 2.205 ns, apb_clk 0.080 ns and 1.032 ns at ss) and fails the layer
check with 54 branch nets and 701 um of met1 and met2 beyond their pins
(signoff-13: 63 and 514 um). check-routed (utilization 45.8%), reset-x,
loop-bound (6 cycles over 368 pulses) and resume (12 cycles over 68
events) pass, as do scan-shift (eight chains, 11,383 flops flushed) and
ir-figures (VGND 0.39%, 7.06 mV; VPWR 0.37%, 6.62 mV, against the block's
share of 1%). ``make signoff`` exited with status 2, on the sign-off
verdict and the clock report.

6. What failed or was not checked
=================================

The run is not a clean-checkout run of one commit, and runs/signoff.csv
was not renewed from it. The lock check found no locked limits beside the
clone, as in every run from a clone outside the project folder. Why the
functional setup fell from +0.673 ns after the first pass to +0.314 ns was
read only from the worst path, not studied further.
