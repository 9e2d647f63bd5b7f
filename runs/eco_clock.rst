.. ----------------------------------------------------------------------------
.. eco_clock.rst    clock delay cells in the ECO, eco-8
.. ----------------------------------------------------------------------------

==============================================
Run record: eco-8, clock delay cells in the ECO
==============================================

1. Cause
========

Route-8, the detailed route of cts-5, reaches core_clk's sinks between
2.60 and 3.38 ns at ss (skew 0.78 ns against the cap of 0.6 ns). The
arrivals of every sink were read from its extraction. Only 15 of 7,805
sinks arrive before 2.78 ns, and 46 before 2.83 ns. They hang on eight
leaves, seven of them clkbuf_16 leaves with two to nine sinks (among them
ptr0's clock pins) and one clock gate that drives its six registers
directly. The tree stage cannot see this, because detailed routing adds
0.29 ns to the latest sink over the global route on which the tree was
balanced.

A weaker leaf does not help. Swapping such a clkbuf_16 for clkbuf_8 to
clkbuf_1 moved its sinks by -0.06 to +0.08 ns, since the weaker cell loads
the tap above it less. A clock delay cell in its place added 0.17 ns
(clkdlybuf4s15_2), 0.30 ns (s25_2) and 0.72 ns (s50_2) with slews under
0.21 ns at ss.

2. Change
=========

The ECO now ends the balance on the routed tree (PVCE specification,
section 10.2). In each pass, a leaf whose sinks arrive more than 0.48 ns
ahead of the latest sink gets a delay cell after it, at its place, so that
the branch net above keeps its wires. The cell is chosen on the pass's
extraction, and the second pass chooses every delay cell again. The clock
layer check (``scripts/clock_layers.py``) and the tree procedures now count
clock inverters and delay cells as tree cells. Before this, the nets that
feed the inverting top levels were left out of the layer check (route-8:
619 branch nets checked, now 635).

The first pass of eco-8 ran an earlier form of the step. It inserted the
cell first and priced it on the parasitics left, which hold no wire for the
leaf net once its driver has changed, and it allowed clkbuf_2. Its choices
were priced at 2.92 to 3.15 ns, but after routing and extraction the
loaded leaves behind clkbuf_2 came out up to 0.42 ns later, with 0.3 to
0.7 ns of slew at ss. A nominal extraction of that database at
tt_025C_1v80 gave a worst clock pin slew of 196 ps, with 75 pins over the
150 ps limit, and the latest core_clk sink moved from 3.379 to 3.437 ns::

    tree eco_in   core_clk   7805 sinks at ss: 2.884 to 3.437 ns, skew 0.553 ns

The step was then rewritten and the second pass run with it. Each
candidate is tried in the leaf's own place on the leaf net's extraction,
and the leaf's delay into the new cell is added. The target is the latest
sink that no delay cell drives, no drive-2 buffer is used, and a delay cell
outside the window is chosen again. Tried on route-8 for 48 of the first
pass's cells (the gates' cells are priced without wire as before), this
predicts their sinks within -0.16 to +0.03 ns of what was routed (0.05 ns
late on the median, because the trial sees the slower input slew of the
branch net), against 0.00 to 0.42 ns early for the earlier form.

3. Results
==========

eco-8 is the two-pass ECO of the flow on a copy of route-8's database and
extraction, at four threads. The whole run signoff-8, from a clean
checkout of the commit before the delay cells, routed the same placement
and tree to the same figures as route-8 and ran the ECO without delay
cells, which makes it the comparison. The table gives the clock report
(``scripts/clock_report.tcl``, on each ECO's database with its own
extraction) at ss_100C_1v60 with the 5% late derate, beside route-8.

==========  ====================  ====================  ====================  ===========
Clock       route-8               signoff-8 ECO         eco-8                 Caps
                                  (no delay cells)
==========  ====================  ====================  ====================  ===========
core_clk    2.599 to 3.379        2.584 to 3.373        2.898 to 3.364        3.5, 0.6 ns
            (skew 0.780, FAIL)    (skew 0.789, FAIL)    (skew 0.466, PASS)
media_clk   2.278 to 2.783        2.276 to 2.774        2.302 to 2.773        3.0, 0.6 ns
            (0.505)               (0.498)               (0.471)
host_clk    1.903 to 2.328        1.904 to 2.331        1.904 to 2.331        3.5, 0.6 ns
            (0.425)               (0.427)               (0.427)
apb_clk     0.952 to 1.009        0.953 to 1.010        0.951 to 1.008        3.5, 0.6 ns
==========  ====================  ====================  ====================  ===========

::

    core_clk   slow    7805      2.898      3.364    0.466 0.60/3.50  PASS
    CLOCK REPORT PASS

The other figures of the stage are given below.

==========================================  ===============  ===============  ===============
Figure                                      route-8          signoff-8 ECO    eco-8
==========================================  ===============  ===============  ===============
functional setup at ss                      +1.330 ns        +1.322 ns        +1.239 ns
worst hold at ff (core_clk)                 +0.062 ns        +0.053 ns        +0.054 ns
delay cells after the second pass                                             63
new or resized cells, first and second                       681, 103         744, 155
pass
worst clock pin slew at tt (own extraction  75.7 ps          not measured     75.7 ps
with the nominal rules)
branch nets with met1/met2 wire beyond      39, 327 um       40, 324 um       43, 700 um
10 um of their pins (layer check)
pass times                                                   5,545 s,         7,800 s,
                                                             4,953 s (ten     3,717 s (four
                                                             threads)         threads)
==========================================  ===============  ===============  ===============

4. Open
=======

The layer check fails on eco-8 as it did on route-8, and by more. The
ECO's detailed route moved two core_clk branch nets partly onto met1 and
met2 (core_clk_branch1_14_net 216 um, core_clk_tap_24_net 158 um), although
no cell on either net changed. The ECO of signoff-8 on the same route,
without delay cells, left 40 nets and 324 um, so the reroute follows the
delay cells. Holding the branch nets through the ECO's
routing was not tried.

Not run on eco-8: the sign-off command (its electrical, clock and port
checks included), finish, GDS and views. The clock pin slew at tt is the
project's own reading on a nominal extraction, not the sign-off's. The
step itself, as committed, has made only the second pass of a run. A whole
run of the flow with it from the route stage on has not been made.

5. Skew with the OCV derates
============================

The clock report was extended after eco-8 to judge the skew with the early
derate on the earliest sink and the common path removed (design review
E1). Run on eco-8's database and extraction, it gives the lines below
(spread is the late spread of the table above, skew the new figure)::

    clock      corner  sinks   earliest  insertion   spread     skew     limits  result
    core_clk   slow    7805      2.898      3.364    0.466    0.742 0.60/3.50  FAIL
               skew from u_loop.g_slot[1].u_slot.g_word[5].word[41]$_DFF_P_/CLK (late) to u_intake.free_map[51]$_DFF_PN1_/CLK (early), common path to none, 0.000 ns removed
    host_clk   slow    1157      1.904      2.331    0.427    0.535 0.60/3.50  PASS
    media_clk  slow    2355      2.302      2.773    0.471    0.595 0.60/3.00  PASS
    apb_clk    slow      91      0.951      1.008    0.057    0.086 0.60/3.50  PASS
    CLOCK REPORT FAIL (1 misses)

Every domain passes at the fast corner (core_clk 0.267 ns). The two
core_clk sinks come from different pin inverters (core_clk_pin_buffer_0 and
_1), so only the port is common. The delay step of the ECO was then run
alone on eco-8's database and extraction with a window of 0.30 ns in place
of 0.48 ns, without routing. It set 276 core_clk delay cells and predicted
core_clk 2.962 to 3.364 ns at ss. Sixteen heavy leaves stay short of the
3.055 ns that the cap needs, the two earliest behind clkbuf_8
(core_clk_leaf_88 at 2.962 ns and core_clk_leaf_87 at 2.993 ns), so the
predicted skew with the derates is about 0.68 ns. media_clk (53 cells)
predicts 0.345 ns of late spread and host_clk (3 cells) 0.294 ns.
