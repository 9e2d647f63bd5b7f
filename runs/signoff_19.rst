.. ----------------------------------------------------------------------------
.. signoff_19.rst    clean-checkout whole run of 367bd34
.. ----------------------------------------------------------------------------

===========================================================
Run record: signoff-19, clean-checkout whole run of 367bd34
===========================================================

1. Run
======

``make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_JOBS=15`` was started at
20:58 UTC in a clean clone of commit 367bd34, with an empty build folder
and an empty ``HOME``, pinned to eleven of the fifteen cores. 367bd34 holds
the patch stage's route of the signal nets beside the clock branch nets and
the views of eco-20 (run record "eco-20, clock branch nets with the signal
wire beside them"). The run was not stopped or moved.

A run of b5d3f8b in the same way had been started at 19:50 and was stopped
at 20:52 in its first ECO pass, once eco-20's trial had passed. Its
databases up to the route were equal to signoff-18's.

Every database up to the ECO's second pass is byte for byte equal to
signoff-18's (synthesized netlist, floorplan, grid, global and detailed
placement, tree, global route, clock route, route and both ECO passes). The
patch stage, the final database, DEF and netlist are byte for byte equal to
eco-20's, which ran the stage at the same thread count on four cores. The
GDS differs from eco-20's only as a file.

===================  ========  ===================================================
Stage                Time (s)  Result
===================  ========  ===================================================
synth                      56  52,143 cells, equal to signoff-18's netlist
global_place              416
place                      28
cts                       544
grt                       856
route_clock                59
route                   1,178  as signoff-18
eco, first pass         2,359  as signoff-18
eco, second pass        1,022  as signoff-18
eco_patch               1,140  as eco-20: clock branch nets 57, 6, 1 and 0,
                               with 67 and 1 signal nets routed again
finish, gds                99
views to own checks     1,800  SIGNOFF PASS, DRC the longest check (1,408 s);
                               every own check passes
===================  ========  ===================================================

2. Sign-off run
===============

``signoff run signoff/pvce.toml -j 15`` ended::

    SIGNOFF PASS pvce: 31 passed; not applicable: frozen, levels, faults

Every check passed, rebuilt on the views of 367bd34 (9 of 9 items) and
record on the figures of eco-19 in runs/signoff.csv (16 of 16). Among the
notes that the checks printed, the SRAM paths and SRAM power rest on the
typical-only model and are estimates, the four reset inputs are timed by
set_max_delay alone, equivalence was compared with scan_en and scan_mode at
0, the crossing of core_rst_n is listed with a reason and not verified, and
the rtl check's comparison of RTL and netlist rests for 4 of 34,790 compare
points (bits of u_loop.u_ccs.s3_quarter) on 20,000 random cycles, not on a
proof, as on signoff-18. The mutant check passed with the six survivors
that the run record "bench and mutants", sections 4 and 6, lists.

The table gives the main figures against signoff-18's.

=============================  ==========  ==========  ==========
Figure                         signoff-18  signoff-19  Limit
=============================  ==========  ==========  ==========
setup, func at ss              +0.110 ns   +0.108 ns   >= 0
hold, worst (ff, both modes)   +0.048 ns   +0.048 ns   >= 0
slew, capacitance, antennas    none        none        none
cell area (um2)                709,470     709,489     none
power                          100.26 mW   100.26 mW   none
wire length (um)               3,938,500   3,938,438   none
synthesized cells              52,143      52,143      none
=============================  ==========  ==========  ==========

3. Own checks
=============

make ran the own checks after the sign-off run and ended with status 0.
The clock report passed skew, insertion and the layer check::

    1074 clock branch nets, wire per layer (um):
      met1        3200
      met2        4341
      met3       61538
      met4       53672
    CLOCK LAYERS PASS

=========  ======  =====  ========  =========  ======  ========
Clock      Corner  Sinks  Earliest  Insertion  Spread  Skew
                          (ns)      (ns)       (ns)    (ns)
=========  ======  =====  ========  =========  ======  ========
core_clk   ss      7,811  2.988     3.264      0.276   0.552
core_clk   ff      7,811  1.108     1.247      0.139   0.245
host_clk   ss      1,156  1.967     2.309      0.342   0.465
host_clk   ff      1,156  0.723     0.833      0.109   0.152
media_clk  ss      2,357  2.598     2.896      0.298   0.446
media_clk  ff      2,357  0.935     1.080      0.145   0.195
apb_clk    ss         91  1.019     1.085      0.066   0.098
apb_clk    ff         91  0.391     0.423      0.033   0.044
=========  ======  =====  ========  =========  ======  ========

check-routed passes (utilization 45.8% over the L core, no cell within
10 um of a macro, pin sides, signals on met1 to met4, eight chains),
reset-x passes (0 unknown in 4,621 samples), reset-crossings passes (10
registers under 8 entries), loop-bound passes (6 core cycles over 383
pulses, limit 6), resume passes (12 cycles over 56 events, limit 16),
scan-shift passes (chains of 1,558, 1,554, 1,570, 1,552, 1,549, 1,156,
2,357 and 91 flops, 11,387 in all, flushed in 2,613 shift cycles) and
ir-figures passes (VGND 0.39%, 7.02 mV; VPWR 0.37%, 6.58 mV, at lb1,
against the block's share of 1%).

4. Release run
==============

``signoff run signoff/pvce.toml --release -j 4`` was run on the same
build from a second clone of 367bd34, pinned to the other four cores. It
applies the release bars, under which nothing may be open, and ended::

    SIGNOFF PASS pvce: 31 passed; not applicable: frozen, levels, faults

with the same figures as the sign-off run of make.

5. What failed or was not checked
=================================

Nothing in the run failed. It is the first clean-checkout run of one
commit whose sign-off run and own checks all pass, so the design is signed
off at ``LINES`` = 2. lines_stress, the stress run at ``LINES`` = 1, stays
in signoff/pending, since make signoff does not run it. The clock_report
row of signoff/pending found nothing left and is removed after this run.
runs/signoff.csv held eco-19's figures during the run, and was renewed
from this build afterwards by ``signoff run --only
size,bench,placement,slack,power,exceptions,constrained,routing --record``
(8 passed). The GDS was checked
by DRC and LVS in this run, and the layout picture was drawn from its
final database.
