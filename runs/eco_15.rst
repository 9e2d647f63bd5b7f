.. ----------------------------------------------------------------------------
.. eco_15.rst    ECO route from the guides, and where it stalls
.. ----------------------------------------------------------------------------

=====================================================
Run record: eco-15, ECO route from the guides
=====================================================

1. Change
=========

The ECO's detailed route kept every wire that its repairs had not
touched. After signoff-11's first pass (2,038 new or resized cells) it
started from 49,464 violations, stopped once on DRT-1231 at a pin of a net
that the pass had not changed, and ran over 4 h without ending (run record
"signoff-11, whole run of 4f3b4bd"). The route stage brings the same design
from its guides to no violation in ten iterations (route-11).

Commit 19cde8f therefore destroys every signal wire after a pass that
changes more than ``ECO_FRESH_ROUTE_CELLS`` (500) cells, except those of
the clock branch nets that were held through the incremental global route,
and routes all of them again from their guides. A smaller pass keeps the
wires that it was repaired on.

2. Runs
=======

The change was first run at four threads on the database that eco-14 had
written just before its ECO route (route-11 with 48060c3's repairs),
with the wires destroyed in the same way by a scratch script. It was
stopped in its fourth iteration, when the whole run signoff-12 reached the
same point on eleven threads. signoff-12's first ECO pass runs the
committed change on route-12, which is identical to route-11 (run record
"signoff-12, whole run of e8bae5e and 19cde8f"). Both runs made the same
repairs as eco-14 (544 buf_8 on 378 nets, 1,877 new or resized cells),
kept 648 branch nets and destroyed the wires of 57,967 more nets.

The table gives the violations after each iteration, against signoff-11's
incremental ECO route and the route stage, from their logs.

=========  ===================  ===================  ===================
Iteration  route-11, route      signoff-11, ECO      signoff-12, ECO
           stage                route (incremental)  route from guides
=========  ===================  ===================  ===================
0          39,662               49,464               58,059
1          15,467               27,870               34,271
2          11,432               24,419               28,658
3          2,208                14,133               14,633
4          608                  10,272               8,837
5          285                  7,454                5,946
6          91                   6,037                4,390
7          55                   4,210                3,266
8          55                   3,107                2,396
9          0                    2,474                1,688
=========  ===================  ===================  ===================

From iteration 4 on, the route from the guides has 14 to 32% fewer
violations than the incremental one. Each iteration of the ECO route took
6 to 32 min on eleven threads in both whole runs, against 1 to 10 min in
the route stage, so the route from the guides gains little time per
iteration. Its iteration 9 ran on 1.2 threads on average (39 min of CPU
in 32 min), as signoff-11's tail did. It did pass
pin access without DRT-1231, which cost signoff-10 and signoff-11 a restart of
19 and 38 min on the same untouched pin (cfg_bank[12] RESET_B).

3. Where the route stalls
=========================

The detailed router writes its markers only when it ends, so both
designs were routed for two iterations in scratch sessions at four threads
with ``-droute_end_iter 1``: eco-14's checkpoint with the wires destroyed
as above, and route-12's clock-routed database as the route stage starts
it. Their reports were compared in tiles of 20 um. The hot region is the
rectangle from x = 1,140 to 1,400 um and y = 1,320 to 1,460 um, just north
of the ps macro.

====================================  ================  ================
Figure, after iteration 1             route stage       ECO, from guides
====================================  ================  ================
violations                            15,467            34,271
markers in the report                 15,441            19,121
markers in the hot region             1,492 (10%)       7,262 (38%)
markers elsewhere                     13,949            11,859
tiles holding a quarter of them       114               25
markers in the busiest tile           69                402
====================================  ================  ================

The ECO's whole excess lies in the hot region, and elsewhere it has fewer
markers than the route stage. Most markers there are met1 shorts and
spacing between nets of the loop's slot logic (u_loop.g_slot pointers,
cells and cells_next) and the nets of the placement repair's buffers.
Only 61 of the ECO's 1,877 changed cells lie in the region, and only 4 of
them are cut repeaters. Most are drivers sized up by repair_design
(22 buf_2 and buf_4 to buf_4 and buf_6), and the cell area there rises by
one to six points, to about 45%. Global routing of both databases from
scratch gives 154 and 117 overflows, both along the north face of ps
(y = 1,200 to 1,300 um). Why a few sized drivers make the region so much
harder to route, whether by their pins or by the guides of the nets that
the ECO routes again through it, is not yet known.

4. Not done
===========

- Neither ECO route from the guides ended in this session, so the change
  has no pass time, no routed ECO database and no slew or timing figure.
- The change is kept in the flow for the DRT-1231 restart that it avoided
  once. Whether it shortens the tail of the route, which in signoff-11 ran
  on about one of eleven threads from the tenth iteration on, is not known.
- No fix of the hot region was tried. Ways to consider are keeping the
  ECO's sizing out of it, a placement density limit over the slot logic
  north of ps, and the repair on the global route (run record "route-13, slew repair at global route on the
  current flow"), which moves the repeaters ahead of the route stage.
