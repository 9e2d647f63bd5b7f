.. ----------------------------------------------------------------------------
.. signoff_9.rst    whole run of the READ release RTL, stopped
.. ----------------------------------------------------------------------------

=================================================
Run record: signoff-9, whole run of 0cbe6f8
=================================================

1. Run
======

Commit 0cbe6f8 (the RTL with the READ release change of 6ccf872, the flow
with the ECO delay cells at a window of 0.48 ns on the late arrivals) was
cloned into an empty folder, ``build/`` was made a link to an empty cache
folder, and ``make signoff THREADS=10 ROUTE_THREADS=11`` was run there as
one command at 06:40:53 UTC. It is the first run of the new RTL past
placement and the first whole run with the delay cells. Other runs shared
the machine (eco-9, eco-10 and two branch experiments), with a load of up
to 28 on 15 cores until the runs were pinned to separate cores at 07:40.

The run was stopped by the landing during the DRC check of its sign-off
run, so it has no sign-off verdict, no ``report.json`` and no own checks.
The stages that ended are given below, from ``run_times.txt``.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                    130
floorplan, pdn            23
global_place             864
place                     65
cts                    1,435
grt                      588  no overflow
route                  3,296  0 violations; +0.392 ns functional setup at ss,
                              +0.131 ns hold at ff
eco, first pass        7,932  DRT-1231 on its first attempt (1,269 s), routed
                              again from the database before the route with
                              net21893 destroyed; 823 new or resized cells,
                              +1.418 ns setup at ss, +0.064 ns hold at ff
eco, second pass       2,693  no delay cell changed, 132 new or resized cells,
                              +1.421 ns setup at ss, +0.076 ns hold at ff,
                              no antenna violation
finish, gds, views       ~90  GDS and LEF written
signoff run           ~1,920  27 checks reported (section 4), stopped in drc
==================  ========  ===================================================

2. Clock trees
==============

The clock report (``scripts/clock_report.tcl``, which now judges the skew
with the OCV derates and the common path removed) was run beside the whole
run on its route database and on the first ECO pass, each with its own
extraction. The table gives ss_100C_1v60. Every domain passes at the fast
corner.

==========  =======================  =======================  =======================
Clock       route-9: arrivals (ns),  first ECO pass:          second ECO pass (final)
            late spread, skew with   arrivals, spread, skew
            derates                  with derates
==========  =======================  =======================  =======================
core_clk    2.545 to 3.246, 0.701,   2.733 to 3.182, 0.449,   2.723 to 3.178, 0.455,
            **0.943**                **0.696**                **0.694**
media_clk   2.199 to 2.793, 0.594,   2.314 to 2.784, 0.470,   2.314 to 2.784, 0.470,
            **0.803**                **0.676**                **0.676**
host_clk    1.685 to 2.191, 0.506,   1.901 to 2.193, 0.292,   1.901 to 2.193, 0.292,
            **0.602**                0.409                    0.409
apb_clk     0.991 to 1.035, 0.045,   0.990 to 1.035, 0.044,   0.990 to 1.035, 0.044,
            0.076                    0.076                    0.076
==========  =======================  =======================  =======================

The delay step of the first pass set 61 core_clk, 40 media_clk and 1
host_clk delay cells and predicted core_clk 2.704 to 3.246 ns, media_clk
2.321 to 2.793 ns. The second pass found every leaf inside the window and
changed no delay cell. Insertion meets its caps in every domain. The window of
0.48 ns on the late arrivals cannot meet the skew cap with the derates
(run record "eco-9, delay cells for the skew with OCV", section 2), as the
first pass shows on core_clk and media_clk.

The layer check finds 47 branch nets with 248 um of met1 and met2 beyond
their pins on route-9, 56 nets with 1,687 um after the first ECO pass and
56 nets with 1,731 um after the second.
The nets of the rise were not traced. On eco-8 the same rise came from
the ECO's incremental global route, which destroys and reroutes the wire
of unchanged tap nets above resized leaves (run record "clock-hold,
branch nets held in routing", section 1).

3. Sign-off checks run beside it
================================

While the whole run's sign-off run went on, the command was also run on the
same checkout and build with ``--only electrical,slack,corners,clocks,
rebuilt,record`` and its own ``--out``. It gives::

    FAIL  rebuilt      1 of 9 items passed, 3 s
    OPEN  electrical   9 of 19 items passed, 1042 s
    PASS  slack        48 of 48 items passed, 1049 s
    PASS  corners      12 of 12 items passed, 1049 s
      fail slew/func/ss_100C_1v60: 110 pins over; worst place19515/A 1.484 ns (at most 0.75), lb1.u_macro/din0[28] 1.243 ns (at most 0.75)
      fail capacitance/func/ss_100C_1v60: 2 pins over; worst ptr1.u_macro/dout0[13] 32.29 fF (at most 27.56), ps.u_macro/dout1[4] 31.66 fF (at most 27.56)
      fail slew/func/tt_025C_1v80: 3 pins over; worst place19515/A 1.013 ns (at most 0.75)

Slew and load improve on signoff-8 (147 slew pins, worst 4.242 ns, and 8
capacitance pins) with no change of the repair, and the cause of the
difference was not studied. Rebuilt fails because the checkout's views are
signoff-7's. The clocks and record checks reported after this record was
first written, and both pass::

    PASS  clocks       28 of 28 items passed, 1293 s
    PASS  record       4 of 4 items passed, 0 s
    figures: period_ns=12 setup_slack_ns=1.4207 hold_slack_ns=0.076131
    SIGNOFF FAIL pvce (not signed off): 4 passed; failed: rebuilt; open: electrical; not run: lock, design, ...

The clocks check gives the clock pin slew at tt (124.75 ps against 150 ps)
and the port registers' distance from their mean arrival. The table gives
the mean arrival of each clock at its port registers, the reference of the
port budgets, from ``clock_arrival_*`` of ``report.json``.

=========  ==============  =========  =========  =========  ===================
Clock      Port registers  ss (ns)    tt (ns)    ff (ns)    Worst off the mean
                                                            at ss (ns)
=========  ==============  =========  =========  =========  ===================
core_clk   10              2.813      1.599      1.069      0.135 (at most 0.5)
host_clk   1,137           1.993      1.108      0.739      0.181 (at most 0.5)
media_clk  254             2.461      1.382      0.920      0.152 (at most 0.6)
apb_clk    78              0.969      0.556      0.377      0.026 (at most 1.2)
=========  ==============  =========  =========  =========  ===================

The worst setup path at ss runs from lb0's dout1[3] to its read register
(+1.421 ns), so it rests on the typical-only SRAM view. The worst output
setup slack is +1.984 ns (scan_out[0] in func at ss) and the worst output
hold slack +0.209 ns (media_wr_mask[7] in shift at ff).

4. Sign-off run of the whole run
================================

The whole run's own sign-off run started at 11:38:51 UTC and printed the
lines below before it was stopped in its DRC check. The checks that
reported are taken from the make log, and their figures, where given, from
the tool logs in ``build/signoff/pvce``, because no ``report.json`` was
written::

    FAIL  rebuilt      1 of 9 items passed, 8 s
    PASS  bench        17 of 17 items passed, 130 s
    PASS  coverage     5 of 5 items passed, 210 s
    OPEN  electrical   9 of 19 items passed, 685 s
    PASS  slack        48 of 48 items passed, 688 s
    PASS  gatesim      22 of 22 items passed, 908 s
    PASS  power        6 of 6 items passed, 933 s
    PASS  clocks       28 of 28 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  routing      6 of 6 items passed, 1244 s
    PASS  rtl          7 of 7 items passed, 1356 s
    PASS  lvs          11 of 11 items passed, 1854 s

design, size, structure, equiv, crossings, placement, grid, antenna,
parasitics, corners, macros, exceptions, constrained and sdc passed as well
(25 checks passed in all), and lock and frozen are not applicable. The
electrical and rebuilt items equal those of the run beside it. drc, goals,
record, levels and faults had not reported.

The figures below were read from the tool logs of the checks that passed.

===============================  ==============================================
Figure                           signoff-9
===============================  ==============================================
lines_per_iteration, workload    2.649 (``bench/run.test=workload,seed=1.log``)
power, workload at tt            97.7 mW (``ir/VGND.log``, total power), of
                                 which 26.33 mW are the six SRAM rows of
                                 ``power/instances.tsv`` and 36 mW the
                                 specification's 6 mW per SRAM
static IR drop, VPWR             6.46 mV, 0.36% (``ir/VPWR.log``)
static IR drop, VGND             6.90 mV, 0.38% (``ir/VGND.log``)
===============================  ==============================================

5. Own checks run beside it
===========================

The two own checks that read the final database were run afterwards on this
run's files, each on one core, with the scripts of the make targets. The
scan check (``scripts/scan_shift.py --netlist`` on ``final.v``) gives::

    flops      11383 scan flops (core_clk 7780, host_clk 1157, media_clk 2355, apb_clk 91), 591 clock gates
    SCAN PASS  chains 1557 1553 1568 1551 1551 1157 2355 91, 11383 scan flops

The four region release registers are the only storage off the chains.
The floorplan check (``scripts/check_floorplan.py --scan`` on
``final.odb``) gives::

    PASS  utilization    45.3% over the L core of 5.230 mm2 (cells and taps 0.755 mm2, macros 1.613 mm2; target 45 +- 6)
    PASS  keep-out       0 cells within 10 um of a macro
    PASS  pins           474 signal pins checked
    PASS  layers         signals on met1 to met4 (63174 routed nets)
    FLOORPLAN PASS

6. Not run
==========

DRC, goals, record, levels and faults of the whole run's sign-off run did
not report, so the run has no verdict and its layout has no DRC result.
Of the own checks, reset-x, loop-bound, resume and ir-figures were not run
on this commit's files. The RTL checks among them ran on the new RTL in
``make bench`` and the loop-bound and resume targets (run record "bench
runs at LINES 1 and 3", section 10.3).
