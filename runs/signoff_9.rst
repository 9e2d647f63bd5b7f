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

The run was stopped by the landing during its sign-off run, so it has no
sign-off verdict and no own checks. The stages that ended are given below,
from ``run_times.txt``.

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
signoff run                   stopped by the landing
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
signoff-7's. The clocks and record checks had not reported when the run
was stopped.

4. Not run
==========

The whole sign-off run (DRC and LVS among its checks) and the own checks
other than the clock report did not finish. Electrical, rebuilt, record and the RTL's bench,
coverage and mutants on this commit are therefore not measured in a whole
run. The bench figures of the new RTL come from ``make bench`` (run record
"bench runs at LINES 1 and 3", section 10).
