.. ----------------------------------------------------------------------------
.. eco_ocv.rst    clock delay cells against the skew with derates, eco-9
.. ----------------------------------------------------------------------------

=====================================================
Run record: eco-9, delay cells for the skew with OCV
=====================================================

1. Run
======

The step was made on branch clock-ocv and merged into the flow after the
runs below, before any whole run carried it.

eco-9 is one more ECO pass (``flow/eco.tcl`` as the second pass, input
``eco_first``) on a copy of eco-8's final database and its slow and fast
extraction, with the delay step of commit de1dd60 on branch clock-ocv. It
was run with ``make -o build/pvce/eco_first.odb build/pvce/eco.odb THREADS=3
ROUTE_THREADS=3`` in 7,545 s on a shared machine. Clock figures come from
the clock report (``scripts/clock_report.tcl``) on the pass's own
extraction, and the clock pin slew at tt from a nominal extraction of the
same database.

2. Cause and change
===================

The clock report now judges the skew with the early derate on the earliest
sink and the common path removed (design review E1). On eco-8 that reads
0.742 ns on core_clk, whose extreme sinks share only the port, although the
late spread is 0.466 ns. The step had delayed early leaves to within 0.48 ns
of the latest sink on the late arrivals only, which allows up to
0.095 x 3.36 + 0.905 x 0.48 = 0.75 ns with the derates.

The step now derives its window from a skew budget of 0.54 ns and the
SDC's early to late ratio of 0.95 / 1.05, as the specification, section
10.2, gives it. At core_clk's target of 3.364 ns the window is 0.244 ns (0.243 ns with the exact ratio). A
heavy leaf that no single cell of the list brings into the window within
the 0.18 ns slew limit gets a second cell in front of its delay cell.

3. Results
==========

The step's own lines in the pass::

    tree: core_clk  target 3.364 ns, window 0.244 ns for a skew of 0.540 ns
    tree: core_clk  407 delay cells set, target 3.364 ns, sinks 3.120 to 3.364 ns, skew 0.244 ns
    tree: media_clk 53 delay cells set, target 2.773 ns, sinks 2.468 to 2.773 ns, skew 0.305 ns
    tree: host_clk  2 delay cells set, target 2.331 ns, sinks 1.987 to 2.331 ns, skew 0.344 ns

The clock report on the routed and extracted result::

    clock      corner  sinks   earliest  insertion   spread     skew     limits  result
    core_clk   slow    7805      3.118      3.457    0.340    0.634 0.60/3.50  FAIL
    host_clk   slow    1157      1.986      2.331    0.344    0.461 0.60/3.50  PASS
    media_clk  slow    2355      2.480      2.794    0.315    0.455 0.60/3.00  PASS
    apb_clk    slow      91      0.952      1.009    0.057    0.086 0.60/3.50  PASS

The table compares eco-9 with eco-8, on which it was run.

==========================================  ============  ============
Figure                                      eco-8         eco-9
==========================================  ============  ============
core_clk at ss, earliest to latest (ns)     2.898, 3.364  3.118, 3.457
core_clk skew with derates (ns)             0.742         0.634
media_clk skew with derates (ns)            0.595         0.455
host_clk skew with derates (ns)             0.535         0.461
core_clk delay cells (with a second cell)   63            407 (92)
functional setup at ss (ns)                 +1.239        +0.833
worst hold at ff, core_clk (ns)             +0.054        +0.050
worst clock pin slew at tt (ps)             75.7          76.6
layer check, nets and um beyond pins        43, 700       59, 752
routing violations after the pass           0             0
design area (um2)                           2,365,923     2,378,133
==========================================  ============  ============

core_clk still misses the cap by 0.034 ns. Its latest sink now sits under
core_clk_gate_16_leaf_2, whose two cells (clkbuf_16 in front of clkbuf_16)
the trial put at 3.323 ns and which came out at 3.457 ns, past the target.
The earliest sink (under core_clk_leaf_95, 3.118 ns) lies where the step
put it. In a whole run the second pass chooses such a cell again from the
first pass's extraction, which would bring the latest back to about
3.36 ns and the skew to about 0.54 ns. That has not been run.

The layer check still fails. The two core_clk branch nets that eco-8's route
moved (216 and 158 um) are unchanged, and the new nets between leaves,
second cells and delay cells add short pin-access wire.

4. Review and second form of the step
=====================================

A review of the step (design review E6 to E11) showed that a delayed leaf
past the target is never brought back, because the target is taken from
undelayed leaves only and the fallback of ``tree_choose`` keeps the cell in
place. A second pass of this form on eco-9 (the first attempt of run
eco-10, stopped after the step) confirmed it: core_clk stayed at 3.123 to
3.457 ns.

The step was changed on the branch (commit 795be8e). A new cell is placed
as before. A placed cell is chosen again from its own extraction, within
the target if no choice keeps the guard, and else the fastest cell is kept.
A cell in front that no choice keeps short of the target is taken out. A
form that also took out delay cells and placed no new cell past the guard
(commit 704ee02) was tried on the same files and dropped. The table gives
the step's own predictions, without routing, on eco-8 (as a first pass)
and on eco-9 (as a second pass), with the skew with derates worked from
them.

=================  ==================  ===============  ==============
Step form          Files               core_clk (ns)    skew with
                                                        derates (ns)
=================  ==================  ===============  ==============
de1dd60            eco-8, first pass   3.120 to 3.364   0.541
704ee02 (dropped)  eco-8, first pass   2.866 to 3.364   0.771
795be8e            eco-8, first pass   3.081 to 3.364   0.576
de1dd60            eco-9, second pass  3.123 to 3.457   0.631
704ee02 (dropped)  eco-9, second pass  3.055 to 3.366   0.602
795be8e            eco-9, second pass  3.101 to 3.366   0.560
=================  ==================  ===============  ==============

With 795be8e the second pass on eco-9 takes out 35 cells in front of
core_clk delay cells and 6 of media_clk, and predicts media_clk 2.480 to
2.773 ns (0.529 ns with derates).

5. Routed second pass, eco-10
=============================

eco-10 is the second pass of the step of commit 795be8e on eco-9's
database and extraction, run as eco-9 was with 2 threads in 7,101 s. The
step took out 35 core_clk and 6 media_clk cells in front and changed 181
core_clk delay cells. The clock report on its extraction gives::

    clock      corner  sinks   earliest  insertion   spread     skew     limits  result
    core_clk   slow    7805      3.103      3.365    0.262    0.555 0.60/3.50  PASS
    host_clk   slow    1157      1.986      2.331    0.344    0.461 0.60/3.50  PASS
    media_clk  slow    2355      2.479      2.773    0.294    0.434 0.60/3.00  PASS

Every domain meets both caps at both corners, with the skew judged with the
derates. The pass ends at +0.831 ns functional setup at ss and +0.056 ns
hold at ff, with no routing or antenna violation. The layer check still
fails with 57 branch nets and 728 um of met1 and met2 beyond their pins.
The clock pin slew at tt, the sign-off command and the other own checks
were not run on eco-10.

6. Open
=======

No whole run has carried the step, and eco-9 and eco-10 are third and
fourth passes on route-8, not the two passes of a run. Not run on eco-9: the sign-off command,
finish, GDS and views, the other own checks. The extra cells cost setup at
ss (0.41 ns) and add clock power that was not measured. Each pass runs the
step once, so a trial error like the one above survives the last pass.
