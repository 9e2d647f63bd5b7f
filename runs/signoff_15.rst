.. ----------------------------------------------------------------------------
.. signoff_15.rst    clean-checkout whole run of 9dd660d
.. ----------------------------------------------------------------------------

===========================================================
Run record: signoff-15, clean-checkout whole run of 9dd660d
===========================================================

1. Run
======

``make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_JOBS=15`` was started at
20:39 UTC on 26 December in a clean clone of commit 9dd660d, with an empty
build folder and an empty ``HOME``, pinned to eleven of the fifteen cores
of a newly installed machine. Nothing was stopped, moved to another commit
or resumed: it is the first clean-checkout run of one commit since
signoff-8 to reach a verdict, and since signoff-7 to finish its own
checks. The commit holds the ECO cut of 4e27f97 (run record "eco-18, ECO
cut by position and sizing ahead of new routes"). make ended at 00:12 UTC, 3 h 33 min after
the start, with status 2, on the sign-off verdict (section 4) and the
clock report's layer check (section 5). The machine ran each stage in
57 to 71% of signoff-14's time.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                     84  51,513 cells
global_place             598
place                     39
cts                      746
grt                      709
route_clock               89
route                  2,036  0 violations after fourteen iterations
eco, first pass        3,160  1,263 new or resized cells, clean after 11
                              iterations and two antenna rounds
eco, second pass       1,780  319 new or resized cells; DRT-1231 in the
                              first attempt (558 s), clean in the second
                              (1,222 s) after one antenna round
finish, gds              125
views                    420  one session for each view and corner
sign-off run           2,360  SIGNOFF FAIL, 27 passed
own checks               610  all pass but the clock report's layer check
==================  ========  ===================================================

The route went::

    40334 15409 11825 2035 684 338 223 135 115 115 11 1 1 0

which is signoff-13's sequence, so the stages up to the route repeat on
this machine at the same thread counts. The md5 sums of the stage
databases are ``cts.odb`` b50b8285d8f9627028cec38a9e88a301, ``grt.odb``
6ae82cbed2e81294e3473927dbebf4cf and ``route_clock.odb``
c3d66e73074061bbed8350005953d140, for a later run to compare with.

2. First ECO pass
=================

On entry the pass read the route's extraction (functional setup +0.860 ns
at ss, as on signoff-14). It cut 136 nets with 158 buf_8 on their routed
paths, each buffer taking only the loads beyond it along the path, and
left 249 shorter nets to sizing, which sized 224 drivers on the
extraction. repair_design then found 107 slew and 3 capacitance nets,
resized 77 cells and added 19 buffers on 51 nets. Of the nets of old cells
with a resized cell, 128 were over 0.45 ns on the extraction read again,
and 122 of their drivers were sized. The pass changed 1,263 cells
(signoff-14: 1,133) and set 432, 111 and 1 delay cells on core_clk,
media_clk and host_clk.

The full global route of the pass ended with 44 overflows (signoff-14: 47).
The detailed route went::

    38255 12866 9684 2000 586 215 116 61 57 41 0

The antenna check then found 319 nets over the rule. The first round
placed 630 diodes and routed clean in nine iterations (7,309 to 0), and
the second placed 16 and routed clean in four. On the pass's extraction
the functional setup is +0.697 ns at ss and the worst hold +0.012 ns at
ff (media_clk).

3. Second ECO pass
==================

The pass set 243 and 55 delay cells on core_clk and media_clk and took out
13 and 9, which gave sinks of 2.955 to 3.234 ns and 2.533 to 2.823 ns at
ss before routing. It cut 63 nets with 113 buf_8 and sized 93 drivers on
the extraction. repair_design found 41 slew and 12 capacitance nets,
resized 24 cells and added 19 buffers on 38 nets, and 5 hold buffers
were added. Of the nets of old cells with a resized cell, 45 were over
0.45 ns, and 43 of their drivers were sized. The pass changed 319 cells
(signoff-14: 343) and routed 696 nets again.

Its first detailed route stopped in its third iteration with DRT-1231 (no
access point on ``u_media_link.u_beat_fifo.rd_bin_at_wr[4]$_DFF_PN0_/RESET_B``).
The make step went on by itself, as the ECO stage is written to: the
second attempt started from the database written before the stopped route,
with the wires of the named net (net21313) destroyed too. It went::

    3996 836 709 42 14 14 0

and one antenna round (8 nets, 9 diodes) routed clean in six iterations
(444 to 0). On the pass's extraction the functional setup is +0.629 ns at
ss and the worst hold +0.053 ns at ff.

4. Sign-off run
===============

``signoff run signoff/pvce.toml -j 15`` ended::

    SIGNOFF FAIL pvce (not signed off): 27 passed; failed: electrical,
    rebuilt, record; not applicable: lock, frozen, levels, faults

* **electrical** passed every item and failed only on its pending row:
  "nothing fails under the pending row pvce:electrical: remove the row".
  No pin is over its slew, capacitance or fanout limit at ss, tt or ff in
  either mode, against 8 slew pins at ss on signoff-14. The row is
  removed.
* **rebuilt** compared the committed views, signoff-14's, with this run's.
  The LEF is equal. Both SDC views differ in the reference pins of the
  mean-arrival port budgets, and the six Liberty views in their figures.
  This run's views are now committed.
* **record** compared the run with ``runs/signoff.csv``, which held
  signoff-7's figures, and failed on five: setup slack 0.629 ns against
  1.568, cell area 710,176 um2 against 684,663, power 100.92 mW against
  97.625, 5,924 excepted endpoints against 5,936 and 2.649 lines per
  iteration against 1.995. The file is renewed (section 6).

The mutant check passed with seven survivors, the same seven places that
the run record "bench runs at LINES 1 and 3" lists with their reasons.

=============================  ==========  ==========  ==========
Figure                         signoff-14  signoff-15  Limit
=============================  ==========  ==========  ==========
setup, func at ss              +0.314 ns   +0.629 ns   >= 0
hold, worst (ff, both modes)   +0.050 ns   +0.054 ns   >= 0
slew pins at ss, tt, ff        8, 0, 0     0, 0, 0     none
capacitance pins               0           0           none
cell area (um2)                710,735     710,176     none
power                          101.05 mW   100.92 mW   none
wire length (um)               not given   3,845,410   none
IR drop, worst rail            0.39%       0.39%       3%
DRC check time                 2,738 s     2,347 s     none
=============================  ==========  ==========  ==========

Setup paths that touch the SRAMs rest on their typical-only model and are
estimates. The flow's own report at the finish stage, without the
extraction, gives core_clk -0.111 ns at ss on the placement estimate of
the wires; the sign-off command and the ECO time the extracted wires.

5. Own checks
=============

The clock report passes skew and insertion in every domain and fails the
layer check: 55 branch nets keep 680 um of met1 and met2 beyond 10 um of
their pins (signoff-14: 54 nets, 701 um), 145 um and 75 um of it on
``core_clk_branch1_26_net`` and ``core_clk_branch1_20_net``. The 1,295
branch nets carry 4,467, 5,645, 62,814 and 54,495 um on met1 to met4.

=========  ======  =====  ========  =========  ======  ========
Clock      Corner  Sinks  Earliest  Insertion  Spread  Skew
                          (ns)      (ns)       (ns)    (ns)
=========  ======  =====  ========  =========  ======  ========
core_clk   ss      7,808  2.952     3.238      0.285   0.550
core_clk   ff      7,808  1.100     1.237      0.137   0.240
host_clk   ss      1,157  1.930     2.206      0.276   0.394
host_clk   ff      1,157  0.723     0.825      0.102   0.146
media_clk  ss      2,355  2.535     2.826      0.291   0.517
media_clk  ff      2,355  0.939     1.069      0.130   0.220
apb_clk    ss         91  0.985     1.035      0.049   0.080
apb_clk    ff         91  0.378     0.403      0.026   0.037
=========  ======  =====  ========  =========  ======  ========

The skew is with the OCV derates, against 0.6 ns, and the insertion
against 3.5 ns (3.0 ns for media_clk). check-routed passes (utilization
45.8% over the L core of 5.230 mm2, 80 um channels, no cell within 10 um
of a macro, 474 signal pins, signals on met1 to met4 on 64,438 nets, eight
chains). reset-x passes (no control output unknown in 4,621 samples),
loop-bound passes (6 core cycles over 368 pulses, limit 6), resume passes
(12 cycles over 68 events, limit 16), scan-shift passes (eight chains of
1,557, 1,553, 1,568, 1,551, 1,551, 1,157, 2,355 and 91 flops, 11,383 in
all, flushed in 2,611 shift cycles) and ir-figures passes (VGND 0.39%,
7.05 mV; VPWR 0.37%, 6.61 mV, at lb1, against the block's share of 1%).

6. Record and views
===================

``signoff run signoff/pvce.toml -j 4 --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
was run from a second clean clone of 9dd660d on this run's build, beside
its sign-off run, on the four cores that make left free (22 minutes). It
passed those eight checks and wrote all 14 figures of runs/signoff.csv,
equal to the ones that the whole sign-off run gave. Commit dde32f9 holds
that file and this run's views, copied from ``build/pvce/views``.

7. Sign-off run of 7553982 on this build
========================================

Commit 7553982 adds to 9dd660d only this run's views and record figures
(dde32f9) and the removal of the empty electrical row from
signoff/pending. ``signoff run signoff/pvce.toml -j 15`` was run from a
clean clone of it on this run's build, with its own output folder, from
00:03 to 00:41 UTC, and ended::

    SIGNOFF PASS pvce: 30 passed; not applicable: lock, frozen, levels,
    faults

rebuilt passed its 9 items and record its 16. The lock check had no
locked limits beside the clone; ``signoff lock`` in the project folder
passes. This is not a clean-checkout ``make signoff`` of 7553982: the
flow, RTL and bench of that commit equal 9dd660d's, but its stages were
not built from its own checkout.

8. What failed or was not checked
=================================

The clock report's layer check fails, as listed in signoff/pending. The
lock check found no locked limits beside the clone, as in every run from
a clone outside the project folder. The run's views and record figures
were committed after it (dde32f9), so its own rebuilt and record checks
failed, and release 1.0 still needs a clean-checkout run of a commit that
holds them.
