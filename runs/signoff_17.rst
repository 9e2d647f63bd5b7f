.. ----------------------------------------------------------------------------
.. signoff_17.rst    whole run with the patch stage
.. ----------------------------------------------------------------------------

======================================================
Run record: signoff-17, whole run with the patch stage
======================================================

1. Run
======

``make build/pvce/eco.odb THREADS=10 ROUTE_THREADS=11`` was started at
14:45 UTC in a clean clone of commit 9173744, with an empty build folder
and an empty ``HOME``, pinned to eleven of the fifteen cores. It ended at
16:47 with status 0. The clone was then moved to commit c2fab41, which adds
the patch stage after the ECO (run record "eco-19, last fixes on the ECO's
routed database") with the views, record figures and pending list of
eco-19, and ``make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_JOBS=15``
went on from the patch stage. The two commits hold the same files for
every stage up to the ECO, but the run is not a clean-checkout run of one
commit.

Every database up to the ECO's second pass is byte for byte equal to
signoff-16's (synthesized netlist, floorplan, grid, global and detailed
placement, tree, global route, clock route, route and both ECO passes),
and the ECO's extraction differs only in its date line. The patch stage,
the final database, DEF and netlist are byte for byte equal to eco-19's,
which ran the stage on a copy of signoff-16's build. The flow therefore
repeats exactly at these thread counts.

===================  ========  ===================================================
Stage                Time (s)  Result
===================  ========  ===================================================
synth                      96  52,143 cells, equal to signoff-16's netlist
global_place              597
place                      28
cts                       676
grt                     1,265
route_clock                69
route                   1,301  as signoff-16
eco, first pass         2,242  as signoff-16
eco, second pass        1,079  as signoff-16
eco_patch                 488  as eco-19: three chains, one SRAM output, one
                               SRAM input, one slew net, one diode
finish, gds               101
views to own checks     1,864  SIGNOFF PASS, DRC the longest check (1,302 s);
                               own checks fail the clock layer check
===================  ========  ===================================================

Every stage took less time than in signoff-16 (the route 1,301 s against
2,107 s, the first ECO pass 2,242 s against 3,624 s), with the same thread
counts and results.

2. Sign-off run
===============

``signoff run signoff/pvce.toml -j 15`` ended::

    SIGNOFF PASS pvce: 31 passed; not applicable: frozen, levels, faults

Every check passed, rebuilt on the views and record on the figures that
c2fab41 took from eco-19's build (9 of 9 and 16 of 16 items). The notes
that the checks printed are the usual ones: the SRAM paths and SRAM power
rest on the typical-only model and are estimates, the four reset inputs are
timed by set_max_delay alone, equivalence was compared with scan_en and
scan_mode at 0, and the crossing of core_rst_n is listed with a reason and
not verified. The mutant check passed with six survivors, those that the
run record "bench and mutants", sections 4 and 6, lists.

The table gives the main figures against signoff-16's.

=============================  ==========  ==========  ==========
Figure                         signoff-16  signoff-17  Limit
=============================  ==========  ==========  ==========
setup, func at ss              -0.188 ns   +0.109 ns   >= 0
hold, worst (ff, both modes)   +0.049 ns   +0.048 ns   >= 0
slew pins at ss, tt, ff        2, 0, 0     0, 0, 0     none
capacitance pins               1           0           none
antenna nets                   1           0           none
cell area (um2)                709,657     709,472     none
power                          100.27 mW   100.25 mW   none
wire length (um)               3,940,030   3,938,370   none
synthesized cells              52,143      52,143      none
=============================  ==========  ==========  ==========

3. Own checks
=============

make ran the own checks after the sign-off run and ended with status 2,
because the clock report's layer check failed, as on signoff-16: 50
branch nets keep 680 um of met1 and met2 beyond 10 um of their pins. Its
skew and insertion passed in every domain, with the figures of signoff-16
to the picosecond:

=========  ======  =====  ========  =========  ======  ========
Clock      Corner  Sinks  Earliest  Insertion  Spread  Skew
                          (ns)      (ns)       (ns)    (ns)
=========  ======  =====  ========  =========  ======  ========
core_clk   ss      7,811  2.987     3.246      0.259   0.540
core_clk   ff      7,811  1.109     1.247      0.138   0.244
host_clk   ss      1,156  1.967     2.309      0.342   0.465
host_clk   ff      1,156  0.723     0.834      0.111   0.154
media_clk  ss      2,357  2.599     2.888      0.289   0.437
media_clk  ff      2,357  0.939     1.076      0.137   0.188
apb_clk    ss         91  1.019     1.085      0.066   0.098
apb_clk    ff         91  0.391     0.423      0.033   0.044
=========  ======  =====  ========  =========  ======  ========

check-routed passes (utilization 45.8% over the L core of 5.230 mm2, no
cell within 10 um of a macro, 474 signal pins, signals on met1 to met4 on
65,058 routed nets, eight chains), reset-x passes (0 unknown in 4,621
samples), reset-crossings passes (10 registers under 8 entries),
loop-bound passes (6 core cycles over 383 pulses, limit 6), resume passes
(12 cycles over 56 events, limit 16), scan-shift passes (chains of 1,558,
1,554, 1,570, 1,552, 1,549, 1,156, 2,357 and 91 flops, 11,387 in all,
flushed in 2,613 shift cycles) and ir-figures passes (VGND 0.39%, 7.02 mV;
VPWR 0.37%, 6.58 mV, at lb1, against the block's share of 1%).

4. What failed or was not checked
=================================

The clock report's layer check fails and stands in signoff/pending with
lines_stress, the stress run at LINES = 1, which make signoff does not run.
The run is not a clean-checkout run of one commit: its stages up to the
ECO were built from 9173744 and the rest from c2fab41, which hold the same
files for those stages. The design is therefore not signed off. The GDS
differs from eco-19's only as a file, since the final DEF it was written
from is equal; the GDS itself was checked by DRC and LVS in this run.
