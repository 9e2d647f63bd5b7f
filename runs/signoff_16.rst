.. ----------------------------------------------------------------------------
.. signoff_16.rst    whole run of the reset repair
.. ----------------------------------------------------------------------------

=====================================================
Run record: signoff-16, whole run of the reset repair
=====================================================

1. Run
======

The RTL of the reset repair (run record "reset crossings of the host FIFO
and the media link") changes the host FIFO and the media link, so the
layout was built again. ``make signoff THREADS=10 ROUTE_THREADS=11
SIGNOFF_JOBS=15`` was started at 09:40 UTC in a clean clone of commit
9e8a3cf, with an empty build folder and an empty ``HOME``, pinned to eleven
of the fifteen cores. It stopped in the global route stage at 10:17 (make
status 2)::

    [ERROR GRT-0116] Global routing finished with congestion.
    Error: route.tcl, 143 GRT-0116

The first global route of the stage had ended with no overflow. The full
route after the 16 SRAM output buffers ended with one, a vertical met2
gcell above the ps macro's pins (1476.6, 1297.2 to 1483.5, 1304.1 um). A
route of the same database written with its guides showed ps.p1_dout[24]
detoured for about 300 um to reach its pin, because the gcells between the
pin and its load, beside the new buffer of dout1[23], had no spare vertical
met2. Commit aff1852 lets the routes after the SRAM buffers and the repairs
end with overflow, which the detailed router clears, as the ECO's full
route already does, and keeps the stop on the stage's first route.

make was started again at 10:31 in a clean clone of aff1852 on the same
build folder. Its sign-off run ended at 13:55, and make ended at 14:05 with
status 2, on the sign-off verdict and the clock report's layer check. Its stamps of synthesis to the clock tree were equal, so
those stages are the first attempt's, built from 9e8a3cf's files, which
equal aff1852's for them. The run is therefore not a clean-checkout run of
one commit.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                     84  52,149 cells
global_place             654
place                     40
cts                      937
grt                    1,933  one overflow after the SRAM buffers and after the
                              last route, none after the repair route
route_clock              102
route                  2,107  0 violations after thirteen iterations
eco, first pass        3,624  1,014 new or resized cells, clean after eleven
                              iterations and two antenna rounds
eco, second pass       1,687  398 new or resized cells, clean after eight
                              iterations and two antenna rounds
finish, gds              131
views                    360  about, one session for each view and corner
sign-off run           2,040  about, SIGNOFF FAIL, 25 passed
==================  ========  ===================================================

The route went::

    40776 15877 11837 2596 717 396 222 133 69 50 5 5 0

Two earlier starts, on commits 6c087be (08:54) and a7fa6c2 (09:03), were
stopped in synthesis and global placement because the RTL changed again
(a7fa6c2 and 9e8a3cf). Their builds were removed.

2. ECO passes
=============

On entry the first pass read the route's extraction (functional setup
+0.189 ns at ss, against +0.860 on signoff-15). It set 213, 91 and 4 delay
cells on core_clk, media_clk and host_clk, cut 127 nets with 137 buf_8 on
their routed paths, left 252 shorter nets to sizing and sized 221 drivers
on the extraction, then 144 drivers of the 149 nets of old cells with a
resized cell over 0.45 ns. It changed 1,014 cells (signoff-15: 1,263). Its
full global route ended with 45 overflows, and the detailed route went::

    38346 14017 9835 1781 452 210 90 41 40 40 0

Two antenna rounds (654 and 53 diodes) routed clean. On the pass's
extraction the functional setup is -0.209 ns at ss, on one endpoint
(lb0.p1_rdata[21]), and the worst hold +0.024 ns at ff.

The second pass cut 76 nets with 124 buf_8, sized 106 drivers and then 57
of 60 nets with a resized cell, and changed 398 cells. Its setup repair by
sizing and pin swaps took the path from -1.377 to -0.408 ns on the
resizer's wire-load estimate and reported RSZ-0062. It routed 873 nets
again from 4,401 violations to none in eight iterations, and two antenna
rounds (46 and 11 diodes) routed clean. On its extraction the functional
setup is -0.188 ns at ss and the worst hold +0.049 ns at ff.

3. Sign-off run
===============

``signoff run signoff/pvce.toml -j 15`` started at 13:21 UTC and ended::

    SIGNOFF FAIL pvce (not signed off): 25 passed; failed: crossings,
    antenna, slack, electrical, rebuilt, record; not applicable: frozen,
    levels, faults

The checks that failed are listed below.

* **slack**: setup in func at ss_100C_1v60 misses by 0.18754 ns on one of
  23,676 endpoints, lb0.u_macro/dout1[21] to lb0.p1_rdata[21], launched on
  the falling edge of core_clk. The read data leaves the macro at 9.45 ns
  and crosses a dlymetal6s2s_1 long-wire buffer, four ECO cut buf_8 and
  twelve long-wire buffers (9.45 to 13.64 ns) before the capture
  register's input logic, which placement put about 700 um east of the pin
  (x 1,078 to 1,213 um, against the pin at 505.75 um). The path rests on
  the SRAM's typical-only model and is an estimate. Every other setup,
  hold, recovery, removal and pulse-width item passes, hold worst
  +0.049 ns at ff.
* **electrical**: ps.u_macro/dout1[4] drives 45.54 fF at ss (limit
  27.56 fF, and over at tt and ff too), and place18298/A and _67034_/Y
  reach 0.769 ns of slew at ss (limit 0.75 ns), in both modes. The route
  stage buffers the SRAM outputs that are over their limit on its global
  route (16 here); the load on dout1[4] grew later, in the ECO.
* **antenna**: net29781 into ps.u_macro/addr1[2] has a met3 side-area
  ratio of 12,273 against 11,137 after the ECO's antenna rounds.
* **crossings**: the two count bits of the host FIFO
  (g_word[7].g_commit.committed and g_word[15]...) to u_wr_lines_sync had no
  entry, and the entry that named the synchronizer's input net matched
  nothing, because the net now takes the registers' names. Commit dc11157
  names the registers, and ``signoff run --only crossings`` on this build
  then passed 7 of 7 items.
* **rebuilt** compared signoff-15's views: both SDC views and the six
  Liberty views differ. This run's views are committed (4d58ded).
* **record** compared runs/signoff.csv of signoff-15. The file is renewed
  from this build (a492d3d).

The mutant check passed with six survivors, those that the run record
"bench and mutants", sections 4 and 6, lists. Coverage, gate-level
simulation, equivalence, the RTL check, structure, DRC, LVS, routing, IR
drop, power, corners, parasitics, clocks, sdc, constrained and exceptions
passed.

=============================  ==========  ==========  ==========
Figure                         signoff-15  signoff-16  Limit
=============================  ==========  ==========  ==========
setup, func at ss              +0.629 ns   -0.188 ns   >= 0
hold, worst (ff, both modes)   +0.054 ns   +0.049 ns   >= 0
slew pins at ss, tt, ff        0, 0, 0     2, 0, 0     none
capacitance pins               0           1           none
antenna nets                   0           1           none
cell area (um2)                710,176     709,657     none
power                          100.92 mW   100.27 mW   none
wire length (um)               3,845,410   3,940,030   none
synthesized cells              51,513      52,143      none
=============================  ==========  ==========  ==========

4. Own checks
=============

The own checks were run on this build from a clone of dc11157 beside the
sign-off run's DRC, with prerequisites held, and again by make after it,
with the same results.
The clock report passes skew and insertion in every domain and fails the
layer check: 50 branch nets keep 680 um of met1 and met2 beyond 10 um of
their pins (signoff-15: 55 nets, 680 um).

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
65,078 nets, eight chains), reset-x passes (0 unknown in 4,621 samples),
reset-crossings passes (10 registers under 8 entries), loop-bound passes
(6 core cycles over 383 pulses, limit 6), resume passes (12 cycles over 56
events, limit 16) and scan-shift passes (chains of 1,558, 1,554, 1,570,
1,552, 1,549, 1,156, 2,357 and 91 flops, 11,387 in all, flushed in 2,613
shift cycles). ir-figures passes (VGND 0.39%, 7.02 mV; VPWR 0.37%, 6.58 mV, at lb1,
against the block's share of 1%).

5. Record and views
===================

``signoff run signoff/pvce.toml -j 4 --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
was run from a clone of aff1852 on this build, beside its sign-off run. It
failed slack, as the whole run did, passed the other seven checks and
wrote the 14 figures of runs/signoff.csv (a492d3d). The views were copied
from ``build/pvce/views`` (4d58ded).

6. What failed or was not checked
=================================

Setup, electrical and antenna fail on this layout and stand in
signoff/pending, with the clock report's layer check and lines_stress. The
run is not a clean-checkout run of one commit, because its stages up to
the tree came from the first attempt on 9e8a3cf. Its views and record
figures were committed after it, so its own rebuilt and record checks
failed. No ECO was tried on this layout for the three misses: the read
path needs its capture logic placed near lb0 or a stronger repair of the
path than sizing, the SRAM output a buffer at the pin after the ECO, and
the antenna net another diode.
