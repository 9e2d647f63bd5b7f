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

4. Balance on the global route
==============================

A balance on the global route's parasitics was tried on the database of
cts-4 with every cell put back to its built size. With only the nets of
sig type CLOCK routed, the gate outputs had no wire, the balance chose weak
gates, and the placement estimate then gave core_clk 2.59 to 3.42 ns. That
trial was dropped.

5. What failed or was not checked
=================================

- The skew on the global route misses the 0.6 ns cap by 0.01 ns, and the
  clock report still gives the late spread only (design review C1 and D1).
- The balance is made on the placement estimate at ss alone. The fast
  corner was checked only by the design review's hand calculation
  (design review D1 to D4).
- The branch load limits were not derived again for inverter inputs
  (design review D3).
