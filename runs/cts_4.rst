.. ----------------------------------------------------------------------------
.. cts_4.rst    inverting top levels and balanced early branches
.. ----------------------------------------------------------------------------

==============================================
Run record: cts-4, inverters and balance
==============================================

1. Cause
========

The stage budget of cts-3 (PVCE specification, section 10.2, as it stood
then) showed that the latest core_clk sink was not a far one. It sat at
(1,040, 1,060), 1.5 mm from the pin, and its six stages each took 0.51 to
0.81 ns. A clkbuf_16 spends 0.17 to 0.26 ns at ss inside its own two
stages, against 0.03 to 0.10 ns for a clkinv_16, as the slow Liberty gives
at small loads. At 0.2 pF and 0.2 ns input slew the buffer takes 0.48 ns
and the inverter 0.26 ns. The upper levels carry the longest wires, so they
gain most.

This is the third approach to the caps. The first was the flow's tree
builder under a hand-built trunk (cts-2, route-2, route-3), the second the
hand-built tree cut by load with held branch nets (cts-3, route-5).

2. Change
=========

``flow/clock_tree.tcl`` now turns the pin buffers and the branch levels
next below them into clkinv_16 cells, in an even number of levels, so that
every sink keeps the pin's sense. core_clk has four such levels, media_clk
and host_clk two, and apb_clk none. After the tree is placed, a balance
steps early drivers at the second to fourth levels above the registers down
to weaker cells of their kind, while their registers stay at least 20 ps
ahead of the latest arrival and their output slew under 0.5 ns
(specification, section 10.1).

The balance was first written to step one driver at a time. A swap drops
the estimate of the nets on the cell, so each trial looked fast and 326
drivers were stepped down, which raised the latest core_clk arrival from
3.04 to 3.25 ns once the estimate was made again. It now steps a whole level
at once and makes the estimate again. Undoing a step loads the parent again,
which first raised the latest arrival to 3.15 ns, so the kept steps are now
checked again after every undo until none is undone.

3. Results
==========

The runs below were made on the placement of the release run (``place.odb``
of commit 490d028) at ss_100C_1v60 with the 5% late derate. The table gives
the arrivals at register and SRAM clock pins.

=======================================  ================  ================  ================
Tree                                     core_clk (skew)   media_clk (skew)  host_clk (skew)
=======================================  ================  ================  ================
cts-3 flow on this placement             2.84 to 3.64      2.52 to 2.96      2.31 to 2.78
                                         (0.80)            (0.44)            (0.47)
inverters, no balance                    2.30 to 3.04      2.04 to 2.48      1.85 to 2.33
                                         (0.74)            (0.44)            (0.47)
balance one driver at a time (dropped)   2.46 to 3.25      2.12 to 2.77      2.06 to 2.49
                                         (0.80)            (0.64)            (0.43)
balance by level, undo once (dropped)    2.46 to 3.15      2.12 to 2.60      1.91 to 2.45
                                         (0.70)            (0.47)            (0.54)
balance by level, checked again, levels  2.46 to 3.02      2.08 to 2.46      1.91 to 2.30
2 and 3                                  (0.56)            (0.38)            (0.40)
cts-4: as above, levels 2 to 4           2.58 to 3.02      2.08 to 2.46      1.95 to 2.30
                                         (0.44)            (0.38)            (0.35)
cts-4, every tree net routed globally    2.65 to 3.26      2.16 to 2.56      2.03 to 2.40
on met3 and met4                         (0.61)            (0.40)            (0.37)
=======================================  ================  ================  ================

The cts stage reported a functional setup slack of +1.403 ns at ss, as
cts-3 did (+1.40 ns), and the grt stage +1.409 ns after its antenna and
repair passes. The balance took about 20 minutes of the stage's 35.

With the tree's nets routed globally, the latest core_clk arrival rose by
0.24 ns and the spread grew from 0.44 to 0.61 ns, where cts-3 gained 0.06 ns
from the same step with only its branch nets routed. The weak cells chosen
by the balance (clkinv_2, sdlclkp_1) are the ones whose delay grows most
with the routed wire.

4. Detailed route of cts-4 (route-6)
====================================

cts-4 was routed (route-6, 3,925 s at 8 threads, beside other runs) with
0 routing violations, 70 nets over the antenna rule before any ECO, and a
functional setup slack of +1.366 ns at ss. The clock report on its
extraction gives the figures below (``scripts/clock_report.tcl`` with
``--odb route.odb --spef route``), beside route-5's on its ECO database.

=========  ==================  ==================  ==================
Clock      route-5 (eco-5) ss  route-6 ss          route-6 ff
=========  ==================  ==================  ==================
core_clk   3.05 to 3.89        2.60 to 3.56        0.99 to 1.31
           (0.84)              (0.96)              (0.32)
media_clk  2.79 to 3.31        2.28 to 2.78        0.85 to 1.01
           (0.52)              (0.50)              (0.16)
host_clk   2.25 to 2.66        1.91 to 2.35        0.73 to 0.86
           (0.41)              (0.44)              (0.13)
apb_clk    0.95 to 1.00        0.94 to 1.00        0.36 to 0.39
=========  ==================  ==================  ==================

media_clk now meets its 3.0 ns cap with 0.22 ns to spare, and host_clk and
apb_clk stay inside theirs. core_clk misses the insertion cap by 0.06 ns and
the skew cap by 0.36 ns. Its latest sink (``ptr1.p1_rdata[15]``) is reached
through a tap that the balance stepped down to clkbuf_8, which drives
0.239 pF of routed load in 0.843 ns::

    clkinv_16 core_clk_pin_buffer_1   load 0.2957  delay 0.401  total 0.587
    clkinv_16 core_clk_branch3_1      load 0.4812  delay 0.574  total 1.161
    clkinv_16 core_clk_branch2_3      load 0.3142  delay 0.525  total 1.687
    clkinv_4  core_clk_branch1_15     load 0.1231  delay 0.481  total 2.168
    clkbuf_8  core_clk_tap_26         load 0.2389  delay 0.843  total 3.010
    clkbuf_16 core_clk_leaf_123       load 0.0656  delay 0.549  total 3.559

The earliest sink (``ptr0.u_macro/clk0``, 2.60 ns) hangs on a clkbuf_2 tap
with 8 fF. The balance on the placement estimate therefore both made the
latest path slower and left the spread to the routed wire. Global routing
alone had shown the same direction (0.61 ns), and 38 branch nets keep 342 um
of met1 and met2 beyond their pins (route-5: 45 nets, 386 um).

5. Balance on the global route (cts-5)
======================================

The balance was then moved onto the global route of the trees' nets alone,
on met3 and met4 (``flow/cts.tcl``). A first trial routed only the nets of
sig type CLOCK, so the gate outputs had no wire, the balance chose weak
gates, and the placement estimate then gave core_clk 2.59 to 3.42 ns. It
was dropped. With every net of the trees routed, cts-5 (on the same
placement) gave the figures below at ss.

=========  ====================  ====================  ====================
Clock      Global route, before  Global route, after   Placement estimate,
           the balance           the balance           after the balance
=========  ====================  ====================  ====================
core_clk   2.37 to 3.11 (0.74)   2.67 to 3.09 (0.42)   2.59 to 3.01 (0.42)
media_clk  2.12 to 2.57 (0.45)   2.16 to 2.55 (0.39)   2.08 to 2.48 (0.40)
host_clk   1.90 to 2.38 (0.49)   2.02 to 2.36 (0.34)   1.95 to 2.29 (0.34)
=========  ====================  ====================  ====================

The global route and the placement estimate now agree within 0.08 ns, where
cts-4 differed by 0.24 ns at the latest sink. The stage took 984 s.

cts-5 was routed in detail (route-8, 6,245 s at 4 threads) with 0 routing
violations, 76 nets over the antenna rule before any ECO and +1.330 ns of
functional setup at ss. The clock report on its extraction gives core_clk
2.60 to 3.38 ns at ss (skew 0.78 ns) and 0.99 to 1.27 ns at ff, media_clk
2.28 to 2.78 ns, host_clk 1.90 to 2.33 ns and apb_clk 0.95 to 1.01 ns.
core_clk meets its insertion cap with 0.12 ns to spare, the first routed
tree to do so, and misses the skew cap by 0.18 ns. Detailed routing still
added 0.29 ns to the latest sink and took 0.07 ns from the earliest against
the global route. 37 branch nets keep 313 um of met1 and met2 beside their
pins.

6. What failed or was not checked
=================================

- route-6 misses the core_clk caps (3.56 ns insertion, 0.96 ns skew), and
  route-8 the skew cap (0.78 ns). The latest and earliest chains of route-8
  were not read, and neither route-6 nor route-8 went through the ECO or
  the sign-off.
- The clock report still gives the late spread only (design review C1 and
  D1).
- The balance is made at ss alone. The fast corner was checked by the
  design review's hand calculation on the trial tree and by the clock
  report of route-6 (core_clk skew 0.32 ns at ff), not on cts-5.
- The branch load limits were not derived again for inverter inputs
  (design review D3).
