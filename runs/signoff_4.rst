.. ----------------------------------------------------------------------------
.. signoff_4.rst    clean-checkout sign-off, clock layers and two-pass ECO
.. ----------------------------------------------------------------------------

==========================================================
Run record: signoff-4, route-3, route-4, eco-3, signoff-5
==========================================================

1. make signoff from a clean checkout (signoff-4)
=================================================

Commit 945387a was cloned into an empty folder and ``make signoff`` was run
there as one command, with 4 threads for most stages and 10 for detailed
routing and the ECO. It started at 02:12:53 UTC and ended at 04:33:11 UTC,
8,418 s (2 h 20 min) in all, with the exit status of a failed check.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                     65  51,654 cells
floorplan, pdn            14
global_place             495
place                     31
cts                      347
grt                      417  no overflow
route                  1,742  no routing violation
eco                    2,930  setup, hold and antenna rounds
finish, gds              102
views                     39  LEF, netlist, SDC, Liberty and SPEF per corner
signoff run           ~1,810  drc is the last check, at 1,807 s
own checks              ~600  scan-shift, reset-x, loop-bound, resume, ...
==================  ========  ===================================================

The verdict line of the sign-off run and the own checks::

    SIGNOFF OPEN pvce (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    CLOCK REPORT FAIL (3 misses)
    OWN CHECK FAIL: clock-report
    RESET-X PASS
    LOOP-BOUND PASS: worst 6 core cycles over 368 pulses, limit 6
    RESUME PASS: worst 12 cycles over 68 events, limit 16
    SCAN PASS  chains 1557 1553 1568 1551 1548 1157 2355 91, 11380 scan flops
    IR FIGURES PASS: worst rail 0.39%, limit 3.0%

The three open checks are the ones listed in ``signoff/pending``, and every
figure equals that of signoff-3 (setup -1.0714 ns, 581 slew pins, clock pin
slew 280.67 ps at tt), so the flow repeats exactly from committed files at a
fixed thread count. The lock check was not applicable in the clone's
folder, because the locked copy of the limits is not kept in the repository;
``signoff/pvce.limits.toml`` is that copy.

2. Clock nets on met3 and met4 (route-3)
========================================

The extracted parasitics of route-2 showed why the routed trees are about
2 ns slower than the tree builder's estimate. The estimate (``set_wire_rc
-clock``) assumes met3 and met4, but the router was free to use met1 to met4
for clock nets, and the trunk nets came out resistive:

===========================  ==========  ===============
Net (route-2, max RC)        C (fF)      R total (ohm)
===========================  ==========  ===============
core_clk_root_net            572 - 628   2,182
core_clk_tap_b_net           534         2,650
core_clk_tap_ab_net          200         2,028
===========================  ==========  ===============

For comparison, 3 mm of met3 or met4 has about 470 ohm. The root buffer took
1.19 ns at ss to drive its 627 fF, and the next trunk buffer 1.39 ns.

Route-3 set ``set_routing_layers -clock met3-met4`` in the tree, global
route, detailed route and ECO stages. The guides of the first global route
kept the trunk nets on met3 and met4 (met1 only in pin tiles), but the
overflow iterations and the antenna repair routed parts of them on met1 and
met2 again. The guides of core_clk_tap_b_net, read after each step of a
scratch session on the same database:

======================  ======  ======  ======  ======
Step                    met1    met2    met3    met4
======================  ======  ======  ======  ======
first global route      65      65      1,837   1,608
after repair_antennas   777     373     446     792
======================  ======  ======  ======  ======

The routed root net still had 2,171 ohm, so the gain was small. Clock
arrivals from the route stage's extraction (``scripts/clock_report.tcl
--spef``), slow corner:

===========  ===============  ===============  ===============
Clock        route-2          route-3          route-4
===========  ===============  ===============  ===============
core_clk     3.84 - 6.48      3.74 - 6.05      3.46 - 5.98
             (2.64)           (2.31)           (2.52)
media_clk    2.46 - 3.67      2.28 - 3.45      2.23 - 3.37
             (1.21)           (1.18)           (1.15)
host_clk     2.46 - 3.00      2.17 - 2.76      2.26 - 2.87
===========  ===============  ===============  ===============

Route-3 is kept. An incremental global route of the 547 clock nets above
the leaves, tried on the routed database to move them back to met3 and met4,
rerouted nothing, since the router kept their old guides.

3. Branch drivers (route-4, not kept)
=====================================

Route-4 added to route-3 a driver for each branch beside every fork of the
trunk, so that the root buffer drives four short stubs (35 fF) in place of
all four branches. The branch wires stayed resistive (0.42 ns of wire delay
and 1.05 ns of slew at core_clk_tap_b), core_clk still reached 5.98 ns and
its earliest SRAM pin moved earlier, so the skew grew. The ECO's first
detailed route on route-4 also stopped on a pin of an untouched register::

    [ERROR DRT-1231] Pin u_media_link.u_sequencer.owed\[2\]$_DFF_PN0_/RESET_B does not have access point

An in-session recovery was tried on route-4's first pass: the router's
output was captured, the wire of the named pin's net destroyed, and
detailed_route run again. The second run passed the pin, but it started
from the state that the stopped run left and ended its 64 iterations with
5,162 violations, most of them shorts, so the recovery was not kept.

Route-4 was not taken further. A post-tree step that removed every tree
builder buffer with a single clkbuf_16 or clock gate as its driver and a
single load was also tried on the placement estimate. Removing the 20
behind clkbuf_16 taps moved the earliest core_clk sinks earlier (skew 1.28
to 1.39 ns), and removing the 162 behind clock gates made the gated
registers later (core_clk 4.58 to 4.95 ns), so neither was kept.

4. Two-pass ECO (eco-3) and signoff-5
=====================================

The ECO stage now runs twice. The first pass reads route-3 and the route
stage's extraction, and the second reads the first pass's database and its
own extraction, so that its repairs see the loads of the wires and diodes
that the first pass added. The first pass resized 597 cells and inserted 113
buffers for slew and load, 279 hold buffers, and 190 diodes in two antenna
rounds. Its extraction showed 276 slew and 14 capacitance misses and setup
at -0.343 ns on lb1 addr1[4]. The second pass resized 122 cells, inserted 28
buffers and 7 hold buffers, and routed 338 nets again, and its antenna round
added 23 diodes. That round made lb1 addr1[4] worse again: a clkbuf_2 that
the second pass placed on its long net (wire29682) drives 182 fF with a
1.5 ns slew, and the launching register's clock arrives 2 ns after the
SRAM's.

The first pass took 6,047 s and the second 1,704 s, with two other flows
running on the same machine. The sign-off figures against signoff-3:

=====================  ================  ================
Figure                 signoff-3/4       signoff-5
=====================  ================  ================
database               route-2, eco-2    route-3, eco-3
setup slack (ss)       -1.071 ns,        -0.991 ns,
                       7 endpoints       3 endpoints
hold slack             met               met
slew misses (ss)       581, worst        473, worst
                       5.22 ns           4.17 ns
capacitance misses     20                15
clock pin slew (tt)    281 ps, 79 pins   281 ps, 82 pins
port skew core_clk     1.26 ns           1.02 ns
port skew media_clk    0.94 ns           0.94 ns
antenna, DRC, LVS      pass              pass
=====================  ================  ================

The verdict of signoff-5 and its open items, from ``make signoff`` on the
routed build (1,993 s for the sign-off run and the own checks)::

    SIGNOFF FAIL pvce (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -0.9909 ns (at least 0), head_pop$_DFF_PN0_/Q to lb1.u_macro/addr1[4]; 3 of 23234 endpoints miss, by 1.249 ns in all
    fail slew/func/ss_100C_1v60: 473 pins over; worst place21179/A 4.166 ns (at most 0.75), wire29692/X 4.152 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 15 pins over; worst wire29692/X 227.1 fF (at most 81.49), wire29693/X 222.4 fF (at most 81.49)
    fail port_skew/func/ss_100C_1v60/core_clk: 1.0209 ns (at most 0.5), ptr1.p0_rdata[4]$_DFFE_PP_/CLK at 5.765, mean 4.744; 6 of 10 port registers over
    fail port_skew/func/ss_100C_1v60/media_clk: 0.93589 ns (at most 0.6), u_media_link.back_data[26]$_DFF_P_/CLK at 2.168, mean 3.104; 178 of 253 port registers over
    fail slew/func/tt_025C_1v80: 281.05 ps (at most 150), lb0.p0_wdata[1]$_DFF_P_/CLK; 82 of 11384 pins over
    fail excepted_endpoints: 5900, recorded as 5938 (within 0.02)

The record check failed because ``runs/signoff.csv`` still held the figures
of signoff-3, whose netlist had 38 more endpoints under an exception. The
file now holds the figures of signoff-5. The record check cannot run alone,
so it is checked again only by the next whole run.

``make clock-report`` on eco-3::

    clock      corner  sinks   earliest  insertion     skew     limits  result
    core_clk   slow    7805      3.761      6.102    2.341 0.60/3.50  FAIL
    core_clk   fast    7805      1.352      2.216    0.864 0.60/3.50  FAIL
    host_clk   slow    1157      2.173      2.757    0.584 0.60/3.50  PASS
    host_clk   fast    1157      0.823      1.018    0.195 0.60/3.50  PASS
    media_clk  slow    2355      2.275      3.457    1.182 0.60/3.00  FAIL
    media_clk  fast    2355      0.843      1.253    0.410 0.60/3.00  PASS
    apb_clk    slow      91      1.467      1.498    0.032 0.60/3.50  PASS
    apb_clk    fast      91      0.562      0.576    0.014 0.60/3.50  PASS

The other own checks passed: check-routed (45.4% over the L, met1 to met4
only, eight chains), reset-x, loop-bound (6 cycles), resume (12 cycles),
scan-shift and ir-figures (0.39%).

5. Open
=======

Signoff-5 was made with ``make signoff`` on the build that the runs above
left, not from a clean checkout. The flow of this record has therefore not
yet run as one command from a clean checkout, and the ECO does not recover
from DRT-1231, which stopped it on route-4. A recovery would have to route
again from the database written before the stopped run. The clock trunk nets need a way
to stay on met3 and met4 through the overflow and antenna passes of global
routing, for example by routing them ahead of the other nets and keeping
their guides through the later passes. The gated branches of core_clk and
media_clk also arrive 0.6 to 0.9 ns after the ungated ones on the estimate.
