.. ----------------------------------------------------------------------------
.. eco_13.rst    clock branch nets held in the ECO's global route
.. ----------------------------------------------------------------------------

========================================================
Run record: eco-13, branch nets held in the ECO's route
========================================================

1. Run
======

eco-13 is a first ECO pass (``flow/eco.tcl``, input ``route``) on copies
of route-9's database and its slow and fast extraction, with the SRAM views
of signoff-9. The flow is that of main at aef4c7c with the hold of commit
b70c85f on branch clock-hold-2. It was started with ``make -o
build/pvce/route.odb build/pvce/eco_first.odb THREADS=2 ROUTE_THREADS=2``
at 12:43 UTC, pinned to two cores of a machine shared with a whole run.

The clock layer check (``scripts/clock_layers.py``) allows met1 and met2 on
a clock branch net only within 10 um of its pins. It finds 47 branch nets
with 248 um beyond that reach on route-9, 56 nets with 1,687 um after
signoff-9's first ECO pass and 56 nets with 1,731 um after its second.

2. Cause
========

The nets of signoff-9's first pass were traced through the databases that
the pass wrote before each of its detailed routes (``eco_first_droute_0``
before the ECO route, ``eco_first_droute_1`` after the first antenna
repair). The table splits the first pass's figure by the step that last
destroyed each net's wire.

==============================================  ==========  =========  ==========
Step                                            Nets        um on      um after
                                                (new ones)  route-9    first pass
==============================================  ==========  =========  ==========
none, route-9's wire kept                       41 (0)          230.1       230.1
incremental global route of the ECO             4 (2)             4.7       853.5
first antenna repair                            9 (6)            12.2       570.2
none, wire changed by the ECO's detailed route  2 (1)             1.4        33.6
all                                             56 (9)          248.4     1,687.4
==============================================  ==========  =========  ==========

No cell on route-9's 653 branch nets was changed by the pass, yet 89 of
them had lost their wires before the ECO route. Most are tap and gate copy
nets, whose sinks are the leaves that the delay step tries with each cell
of its list. 83 of them kept their guides and came back on met3 and met4.
The other six got new guides, mostly on met1 and met2, and four of those
fail (core_clk_branch2_3_net, core_clk_branch1_19_net, core_clk_tap_39_net
and core_clk_branch3_1_net), as eco-8's two nets did (run record
"clock-hold, branch nets held in routing", section 1).

The first antenna round took the wires of 23 branch nets.
``repair_antennas`` gave them diodes or moved cells on them, and routed them
again globally without the clock layers, so that core_clk_branch1_20_net
went from 17, 17, 21 and 7 guides on met1 to met4 to 23, 9, 1 and 0. Nine
of the 23 fail after the pass, four of them by more than 80 um
(core_clk_branch1_8_net, _12, _14 and _20, 537 um together). Three of those
four already broke the antenna rule on route-9.

3. Change
=========

The ECO holds every routed branch net through
``global_route -end_incremental`` (``flow/hold.tcl``, commit b70c85f, which
is commit 47630ec of branch clock-hold unchanged). A held net is made
special with its wire copied into special wires, its own wire is detached
and its guides are kept aside. All of them are released before the
detailed route. A net over the antenna rule or with a diode from an antenna
repair is not held and is routed with the rest.

The antenna rounds are not changed (section 5).

4. Results
==========

The delay step of the pass set 563 core_clk, 94 media_clk and 1 host_clk
delay cells and predicted core_clk 2.991 to 3.246 ns. The repairs and the
step changed 1,549 cells, and 3,310 nets were routed again::

    eco_first: 1549 new or resized cells
    eco_first: 3310 nets routed again
    eco_first: 648 clock branch nets held in the global route

The five branch nets that were not held are those over the antenna rule on
route-9. The first detailed route stopped with DRT-1231 on
``cfg_bank[12]$_DFFE_PN0P_/RESET_B``, as signoff-9's first pass did, and
was run again from ``eco_first_droute_0.odb`` with net21893 destroyed.

The first pass of signoff-10, the whole run of main in progress beside it,
starts from a route database that is identical to route-9's, byte for
byte, and its delay step printed the same lines. It is the same pass
without the hold. The table compares route-9's 653 branch nets in the
database that each pass wrote before its ECO route.

=========================================  ===============  =============  ==========
Pass                                       Nets without     Other wire     Other
                                           wire             than route-9   guides
=========================================  ===============  =============  ==========
signoff-9, first pass (older delay step)   89               89             6
signoff-10, first pass (main)                   305              305            4
eco-13 (main with the hold)                0                0              0
=========================================  ===============  =============  ==========

In signoff-10, core_clk_branch2_2_net now has 13 and 29 guides on met1 and met2
against 24 and 6 on met3 and met4, and core_clk_branch2_3_net and
core_clk_tap_39_net get mostly met1 and met2 guides, as in signoff-9. In eco-13 every one of
the 653 nets reaches the detailed route with route-9's wire and guides.

The ECO route then ran 26 iterations in 2 h 30 min (24,170 violations after
the first, 0 at the end). The first antenna round found 107 nets over the
rule and inserted 276 diodes (signoff-10: 102 and 253). The pass had not ended
when this record was written, so its own layer check, setup, hold, routing
violations, antennas and clock skew are not known.

The database written after the first antenna repair
(``eco_first_droute_1.odb``) holds the wires of the ECO route for every
net that the repair left alone. The table counts the layer check's misses
there on the routed branch nets only, because the nets taken up by the
repair have no wire yet and the check itself stops on them. The count uses
the check's rule and gives exactly its figures on route-9 and on
signoff-9's two passes.

==================================  =========  =======  ============
Database                            Nets            um  Without wire
==================================  =========  =======  ============
route-9                             47             248  0
signoff-9, first pass               56           1,687  0
signoff-9, second pass              56           1,731  0
signoff-10, after the ECO route          69           2,206  32
signoff-10, first pass                   78           2,957  0
eco-13, after the ECO route         71             532  30
eco-13, first pass                  not ended
==================================  =========  =======  ============

After the ECO route, route-9's own branch nets give 49 nets and 275 um in
eco-13 against 56 nets and 2,043 um in signoff-10, where core_clk_branch2_2_net
(819 um), core_clk_branch2_3_net (584 um) and core_clk_tap_39_net (286 um)
carry most of it. The rest comes from the new nets between leaves and
their delay cells (22 nets and 258 um in eco-13, 13 and 163 um in signoff-10).
The step places each delay cell at its leaf's place, and detailed placement
moves it to a free site, so that 254 of the 824 new nets span more than 20 um.
The router then treats them as the gate outputs of section 6.

signoff-10's first pass adds the nets of its antenna rounds, core_clk_branch1_14,
_12, _8 and _20 among them (344, 180, 109 and 75 um). The same four had
lost their wires to eco-13's first antenna repair, so eco-13's pass is
expected to end well above 532 um. signoff-10's pass ends at +1.360 ns
functional setup at ss and -0.147 ns hold at ff on core_clk (TNS
-2.127 ns), with no routing violation and three nets over the antenna rule.

5. Antenna rounds
=================

A branch net that breaks the antenna rule after the ECO route is given a
diode by ``repair_antennas``, which destroys its wire and routes it again
globally. Like the incremental global route, it gives such a net met1 and
met2 guides along its length, although the clock range of
``set_routing_layers`` is met3 to met4 and the net carries the CLOCK signal
type. Why the range is not applied was not found. In a new session on
route-9, a swapped driver or a pin connected again marked no net for the
incremental route (GRT-0009, 0 nets), so the effect was not reproduced
outside the ECO. The hold cannot cover these nets, because their antenna
violations must be repaired.

A way to keep them on met3 and met4 was tried on the global route only, on
signoff-9's ``eco_first_droute_1.odb`` (after the first antenna repair). In
one session the 23 branch nets without wire were routed again globally
with every other net made special and the signal layers set to met3 and
met4, as the grt stage routes the branch nets. In 20 of the 23 nets the
met1 and met2 guides then covered no more gcells than the li1 guides of
their pins, and in the other three 1 to 7 more. core_clk_branch1_20_net
went from 18, 23, 9, 1 and 0 guides on li1 to met4 to 18, 18, 18, 25 and 8.
The wires and guides of the other 63,244 nets were unchanged. No detailed
route was run on it, and it is not part of the change.

6. Route stage
==============

The ECO leaves the route stage's own misses in place. On route-9 they are
47 branch nets with 248 um beyond their pins' reach. 34 of them are clock
gate outputs to their two or three leaf buffers (191 um), 5 are taps
(29 um) and 8 are branch nets (28 um). Their guides give met1 and met2 only
in the gcells of their pins, and none of the 248 um lies in a met1 or met2
guide. 127 um runs under the net's own met3 and met4 guides and 121 um
outside every guide. 32 of the 47 nets have less than 5 um, and the
largest has 31 um.

The detailed router takes a short run on met1 (horizontal) or met2
(vertical) in place of the via stacks and the route of the guides. On
core_clk_tap_28_net, for example, the guides join core_clk_leaf_78 and
core_clk_leaf_79, 41 um apart in nearly the same row, by met4 and met3
through a row 35 um higher. The router joins them directly with 40 um of
met1 outside every guide.

Three cheap trials were run on copies of route-9's databases at one thread.
The table gives the layer check of each. The branch nets alone were
routed with every other signal net held as in ``flow/hold.tcl``, and no
other net was routed.

=====================================================  ===========  ==========
Trial                                                  Layer check  Violations
=====================================================  ===========  ==========
route-9, as routed                                     47, 248 um   0
branch nets alone on grt.odb, met1 to met4             34, 218 um   0
branch nets alone on grt.odb, met3 and met4 only       0, 0 um      0
branch nets again on route.odb, met3 and met4 only,    stopped      9,516 after
with every other net routed and held                                2 iterations
=====================================================  ===========  ==========

Routing order alone does not help, since the router makes the same choice
with no other net present (core_clk_tap_28_net keeps its 21 um). With
``set_routing_layers -signal met3-met4`` for that route, the detailed
router reached every pin through stacked vias and routed all 653 nets on
met3 and met4 with 117,066 um of wire (route-9: 115,456 um on all four
layers), in 21 minutes at one thread. Routed after the signal nets, the
branch nets find met3 taken: the third trial was stopped with 11,782 and
then 9,516 violations, mostly met3 shorts and spacing against held signal
wires.

The change that follows for ``flow/route.tcl`` is a detailed route of the
branch nets alone on met3 and met4, in a session of its own before the
main detailed route, as the grt stage does for the global route. The main
route then runs in a new session with their wires in place, since a second
detailed route in one session stops with DRT-0218. That main route was not
run. Unheld, it may rip up a branch net's wire in a violation and route it
again on met1 and met2. Held, it crashed in an ECO (run record
"clock-hold, branch nets held in routing", section 3). Its time,
violations and clock timing are not known.

7. What failed or was not checked
=================================

eco-13 had not ended when this record was written. Its layer check with
``scripts/clock_layers.py``, its setup at ss, hold at ff, routing
violations and antennas from the stage's figures and reports, and the
clock report's skew were therefore not measured. What it shows so far is
that the hold keeps route-9's branch nets through the incremental global
route (none lost against 305 in signoff-10) and that the ECO route then leaves
532 um against signoff-10's 2,206 um. It does not bring the layer check back to
route-9's figure, since the antenna rounds (section 5), the delay cells'
input nets (section 4) and the route stage (section 6) are not changed.

Not run: the second ECO pass, finish, the clock report, the sign-off
command and the other own checks. The global route fix for the antenna
rounds was not carried to a detailed route, and the main detailed route
with the branch nets routed first was not run. Why the router applies no
clock layer range to the nets that it routes again inside the ECO was not
found. signoff-10's hold miss at ff (-0.147 ns on core_clk) comes from the flow
on main and was not studied.
