.. ----------------------------------------------------------------------------
.. eco_16.rst    guides of the ECO route from a full global route
.. ----------------------------------------------------------------------------

=============================================================
Run record: eco-16, ECO guides from a full global route
=============================================================

1. Question
===========

After a pass of more than 500 changed cells, the ECO routes every signal
net but the held clock branch nets again from its guides (run record
"eco-15, ECO route from the guides"). Those guides were the incremental
global route's: new guides for the nets on changed cells, and the route
stage's for the rest. After two iterations the route had 34,271
violations, and 7,262 of its 19,121 markers lay in the loop's slot logic
north of the ps macro (x = 1,140 to 1,400 um, y = 1,320 to 1,460 um),
where the route stage had 1,492 of 15,441. Only 61 changed cells lie
there, so the cells alone did not explain it.

The question was whether the guides cause it: the same database, with the
same wires destroyed, was given the guides of a full global route instead.

2. Run
======

A scratch script read signoff-12's database from just before its ECO route
(``eco_first_droute_0.odb``: the first pass's 1,877 new or resized cells,
every signal wire destroyed but those of 648 held branch nets). It made the
648 branch nets special, ran a full ``global_route`` with the route stage's
layers and adjustments (met1 0.45, met2 0.35, met3 and met4 0.10, which
the database keeps) and ``-allow_congestion``, cleared the special flags,
and detail-routed for two iterations (``-droute_end_iter 1``) with a marker
report, at four threads. The markers were counted in tiles of 20 um, as in
eco-15.

3. Results
==========

=====================================  ===========  ===============  ================
Figure                                 route stage  ECO, incremental  ECO, full global
                                                    guides (eco-15)   route (eco-16)
=====================================  ===========  ===============  ================
global route overflow                  0            not reported     67 (43 on met2)
violations after iteration 0           39,662       58,059           36,478
violations after iteration 1           15,467       34,271           13,220
markers in the report                  15,441       19,121           13,220
markers in the hot region              1,492 (10%)  7,262 (38%)      1,370 (10%)
tiles holding a quarter of them        114          25               94
markers in the busiest tile            69           402              91
=====================================  ===========  ===============  ================

With the guides of a full global route, the ECO's database routes as the
route stage's does: after two iterations it has fewer violations than the
route stage had, and the slot logic north of ps holds its usual tenth of
the markers. The excess of eco-15 therefore came from the incremental
route's guides, not from the changed cells. Why the incremental route
packs those guides there was not studied. The full global route took
11 min 26 s at four threads.

4. Change
=========

Commit d358bb7 runs that full global route in the ECO after a large pass,
with the branch nets held by ``hold_nets`` (their shapes as fixed special
wires, their guides kept aside), after the incremental route and before
the detailed route. A pass of 500 cells or fewer keeps its incremental
route and its old wires. The global route may end with some overflow,
which is reported in the pass's log and left to the detailed router.
Its first whole-run use is signoff-13 (run record "signoff-13, whole run
of route-repair-2 and the full ECO guides").
