.. ----------------------------------------------------------------------------
.. signoff_3.rst    outline at freeze, timing ECO and the third sign-off run
.. ----------------------------------------------------------------------------

==============================================
Run record: route-2, eco-1, eco-2, signoff-2/3
==============================================

1. Runs
=======

After signoff-1 (``runs/signoff_1.rst``) the flow was run again from the
floorplan with three changes: the outline derived at RTL freeze (2,946 x
2,104 um with a 1,031 x 842 um notch, specification section 9.1), a
diffusion area on the SRAM output pins in the run-time LEF copy, and leaf
clusters of at most 24 sinks within 60 um. The RTL and the synthesized
netlist were unchanged (commit 1ddffd3, 51,654 cells). Route-2 is that run
through detailed routing. The timing ECO stage ``flow/eco.tcl`` then ran on
route-2 twice, as it was being written.

==========  ==========================================================  =========
Run         Content                                                     Time
==========  ==========================================================  =========
route-2     floorplan to detailed route, no routing violation           62 min
eco-1       sizing for setup, hold in func and in shift                 12 min
eco-2       as eco-1, with repair_design first and two rounds of        44 min
            antenna repair on the detailed wires
signoff-2   sign-off on route-2 with eco-1                              28 min
signoff-3   sign-off on route-2 with eco-2 (the committed stage)        29 min
==========  ==========================================================  =========

2. The ECO stage
================

The stage reads the routed database and the route stage's parasitics, which
gave the sign-off's slack within 10 ps. Its first versions failed in four
ways, each seen in its log:

- an extraction in the same session turned the router's patches into wires
  that detailed_route rejected (DRT-1010, non-orthogonal wire);
- a cell swap without ``global_route -start_incremental`` crashed in the
  router's callback (``GlobalRouter::addDirtyNet``);
- buffering moves of repair_timing asked the router for trees that it did
  not have (RSZ-0074), or crashed in ``getPinGridPositions``;
- shift mode's output hold needs the shift constraints, which the flow did
  not read.

The stage therefore starts the incremental router first, repairs setup by
sizing and pin swaps only, repairs hold in func and then with the shift
constraints read over the functional ones, locks every unchanged cell
around detailed placement, and routes again only the nets of new and
resized cells.

3. Figures
==========

The table gives the sign-off figures of each run (setup at ss_100C_1v60,
hold at the worst corner).

=====================  ===========  ===========  ===========
Figure                 signoff-1    signoff-2    signoff-3
=====================  ===========  ===========  ===========
database               route-1      route-2,     route-2,
                                    eco-1        eco-2
setup slack            -0.361 ns    +0.129 ns    -1.071 ns
hold slack             -0.070 ns    -0.011 ns    +0.040 ns
                                    (removal,
                                    tt)
antenna nets           49           68           0
slew misses (ss)       1,532        1,467        581
capacitance misses     70           70           20
clock pin slew (tt)    176 ps       279 ps       281 ps
port skew, worst       0.82 ns      1.32 ns      1.26 ns
DRC, LVS               pass         pass         pass
static IR drop         0.37%        0.39%        0.39%
power (workload)       94.3 mW      98.8 mW      98.8 mW
utilization over L     48.1%        45.3%        45.4%
verdict                FAIL         FAIL         FAIL
=====================  ===========  ===========  ===========

4. Report excerpts of signoff-3
===============================

The verdict and the failing items::

    SIGNOFF FAIL pvce (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

    PASS  antenna      1 of 1 items passed, 264 s
    fail setup/func/ss_100C_1v60: -1.0714 ns (at least 0), head_pop$_DFF_PN0_/Q to lb1.u_macro/addr1[4]; 7 of 23234 endpoints miss, by 2.798 ns in all
    fail slew/func/ss_100C_1v60: 581 pins over; worst place21179/A 5.222 ns (at most 0.75), wire29353/X 5.206 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 20 pins over; worst wire29353/X 284.9 fF (at most 81.49), wire29346/X 273.5 fF (at most 81.49)
    fail port_skew/func/ss_100C_1v60/core_clk: 1.26 ns (at most 0.5), ptr1.p0_rdata[4]$_DFFE_PP_/CLK at 6.047, mean 4.787; 6 of 10 port registers over
    fail port_skew/func/ss_100C_1v60/media_clk: 0.94251 ns (at most 0.6), u_media_link.back_data[21]$_DFF_P_/CLK at 2.343, mean 3.285; 178 of 253 port registers over
    fail slew/func/tt_025C_1v80: 280.67 ps (at most 150), lb0.p0_wdata[1]$_DFF_P_/CLK; 79 of 11384 pins over

5. Diagnosis
============

The outline at freeze brought the utilization to 45.4% over the L. The
diffusion area on the SRAM outputs did not change the diode count much
(3,100 in the first round, against 2,976), so the diode stacks come from
other long nets as well. eco-1 met setup (+0.129 ns) and every hold check
at ss and ff, and missed removal at tt by 11 ps on six region reset paths,
a corner that the flow does not repair. It left 68 antenna nets and 1,467
slew misses. eco-2 added repair_design ahead of the timing repair, which
resized 588 cells and inserted 91 buffers, and two rounds of antenna repair
on the detailed wires, which took the antenna nets from 71 to 5 to none.
Its diodes landed on long nets to SRAM address pins, and setup at ss fell
to -1.071 ns on seven of them, because the stage repairs timing before its
antenna rounds and not after them. Hold and removal are met everywhere.

The slew misses left after eco-2 are mostly on repeaters that repair_design
placed for long wires (``wire29353``, 285 fF against 81 fF): the resizer
judged them on the estimated wire and the router made them longer. The
clock pin slew of 281 ps at tt is on leaf nets near lb0, where the smaller
leaf clusters left a long branch, and the clock report on eco-2 gives
core_clk 3.82 to 6.38 ns at ss (skew 2.56 ns) against 3.84 to 5.56 ns on
route-1. The smaller clusters therefore did not pay. The port skew misses
follow from the clock skew.

The next steps are a timing repair after the antenna rounds in the ECO, a
second repair_design pass on extracted parasitics, and a tree whose far
branches near lb0 and ptr0 are built with their own repeaters.

6. Own checks on eco-2
======================

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
clock-report    FAIL    core_clk 3.82 - 6.38 ns, skew 2.56 ns (ss);
                        1.36 - 2.30 ns, skew 0.94 ns (ff); media_clk
                        2.46 - 3.66 ns, skew 1.20 ns (ss); host_clk 3.00 ns,
                        0.54 ns; apb_clk 1.48 ns, 0.03 ns
check-routed    pass    45.4% over the L, signals on met1 to met4
scan-shift      pass    eight chains, 11,380 scan flops, on final.v
reset-x         pass    0 unknown of 4,621 samples (RTL, unchanged)
loop-bound      pass    6 core cycles over 368 pulses (RTL, unchanged)
resume          pass    12 cycles over 68 events (RTL, unchanged)
ir-figures      pass    0.39% worst rail (VGND, 6.97 mV)
==============  ======  ====================================================

``scripts/ir_figures.py`` was seen to fail on a report without an ir check
(``IR FIGURES FAIL: the run holds no ir check``). The hand-off views (LEF,
netlist, SDC, and Liberty and SPEF of each corner, each corner in a session
of its own) were written from eco-2's final database.

