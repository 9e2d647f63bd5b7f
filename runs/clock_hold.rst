.. ----------------------------------------------------------------------------
.. clock_hold.rst    clock branch nets held through routing
.. ----------------------------------------------------------------------------

=====================================================
Run record: clock-hold, branch nets held in routing
=====================================================

The change is kept on branch clock-hold (commit 47630ec) and is not part
of the flow on main, because no ECO pass with it has finished.

1. Cause
========

The clock layer check (``scripts/clock_layers.py``) allows met1 and met2 on
a clock branch net only within 10 um of its pins. On route-8 it finds 39 of
635 branch nets with 327 um of met1 and met2 beyond that reach. The global
route guides, which the routed database keeps from grt.odb, give these nets
met1 and met2 only in the gcells of their pins (6.9 um), and none of the
327 um lies in such a guide. Neither pin access nor the global route put
the wire there. The detailed router did, in two ways. About half of it
(163 um) runs under the net's own met3 and met4 guides, where the router
changed layer, and the other half (165 um) lies outside every guide of the
net. The offending wire lies 10 to 68 um from the nearest pin. The table
gives the failing nets by class.

=============================================  ====  ======  ==============  ==============
Class                                          Nets  um      under met3 and  outside every
                                                             met4 guides     guide
=============================================  ====  ======  ==============  ==============
clock gate copy to its leaf buffers              26   232.5            95.1           137.4
tap                                               5    42.8            26.1            16.8
branch and pin buffer levels                      8    52.1            41.6            10.5
all                                              39   327.5           162.8           164.6
=============================================  ====  ======  ==============  ==============

Most of them are the short nets from a clock gate copy to its two leaf
buffers, which lie among the gated registers, where the signal wiring is
densest.

eco-8 added two nets named in its run record (core_clk_branch1_14_net,
216 um, and core_clk_tap_24_net, 158 um). Neither came from a detailed
route. In the database written before the first pass's detailed route
(``eco_first_droute_0.odb``), both nets had lost their wires and had new
guides, mostly on met1 and met2, although no cell or pin on them had
changed. core_clk_tap_24_net had guides on met1, met2 and met3 in the
ratio 18, 12 and 2, against 7, 7, 15 and 5 on met1 to met4 after the grt
stage. The incremental global route had routed them again without the
clock layers, and 324 of their 374 um lie in those met1 and met2 guides.
The second pass did the same to four more unchanged branch nets
(core_clk_tap_9_net, core_clk_tap_2_net and two gate copy nets), which kept
their old guides and came back on met3 and met4.

A trial on eco_first.odb showed the trigger. Inside
``global_route -start_incremental``, a leaf buffer swapped to clkbuf_8 and
back was enough for ``global_route -end_incremental`` to destroy the wire
of the tap net above it, even with the net made special. The delay cell
step tries every early leaf with each cell of its list, which explains the
four nets of the second pass. No leaf below the two nets of the first pass
got a delay cell, so their swap most likely came from the repairs, which
was not traced. The detailed routes of eco-8 also changed the wires of 29
of 633 routed branch nets in the first pass and 2 of 642 in the second.
Without the two nets above, the first pass leaves 322 um beyond the pins,
against 327 um on route-8.

2. Change
=========

``flow/hold.tcl`` holds routed nets through a later route. A held net is
made special, with its wire's shapes copied into special wires, so that
the router sees it as fixed metal. Its wire is detached meanwhile, and its
guides are kept aside. On release the net gets back its own wire and
guides, and the special wires are removed. A branch net is held only if it
is routed, within the antenna rule and without a diode from an antenna
repair.

The ECO (``flow/eco.tcl``) holds the routed branch nets around
``global_route -end_incremental``, and releases them before the detailed
route. The new delay cell inputs and the nets of changed cells are routed
as before.

3. Results
==========

The runs were made on copies of route-8's grt.odb and route.odb and of
eco-8's eco_first.odb, at four threads under nice, on a machine shared
with other runs (load 20 to 30 on 15 cores). The table gives the layer
check (nets and um of met1 and met2 beyond 10 um of their pins), the
routing violations and the functional setup at ss and hold at ff from each
pass's own figures.

==============================================  ============  ==========  =========  =========
Database                                        Layer check   Violations  Setup ss   Hold ff
==============================================  ============  ==========  =========  =========
route-8 (route.odb)                             39, 327 um    0           +1.330 ns  +0.062 ns
eco-8 first pass (eco_first.odb)                42, 696 um    0           +0.213 ns  +0.004 ns
eco-8 second pass (eco.odb)                     43, 700 um    0           +1.239 ns  +0.054 ns
branch nets routed alone on grt.odb             18, 48 um     0           not run    not run
(route_clock.odb, see section 4)
second pass with the branch nets also held in   not written   3 (crash)   not run    not run
the detailed route
==============================================  ============  ==========  =========  =========

The second pass held 645 branch nets. In its database written before the
detailed route, the only branch nets without wire were the 56 on new or
resized cells, where eco-8 had also lost four unchanged ones. In a separate
session on eco_first.odb, 898 held nets (every routed branch net and 200
others) kept their wires and guides exactly through
``global_route -end_incremental`` with swapped leaf buffers below them.

The detailed route with held nets ran 64 iterations in 2 h 49 min and left
three met1 spacing violations between held branch nets and signal wires::

    violation type: Metal Spacing
        srcs: net:net23537 net:host_clk_branch1_0_net
        bbox = (149.2000, 814.6100) - (149.3400, 814.7450) on Layer met1

It then crashed with signal 11 in its write-back to the database
(``drt::io::Writer::updateDbAccessPoints``, ``dbITerm::setAccessPoint``),
so that pass left no database. That hold is therefore not part of the
change.

4. What failed or was not checked
=================================

No ECO pass with the committed change has finished, so its layer check,
violations, setup and hold are not known. The committed form holds the
nets in the global route only, which covers the cause of eco-8's two nets,
but its detailed route was not run. A first pass from route-8 with the
change was started and stopped for machine time before its detailed route
ended.

The route stage was tried and is not committed. The branch nets were
routed alone on route-8's grt.odb in a session of their own, with every
other signal net held, and the result (route_clock.odb, 0 violations,
3 min) leaves 18 branch nets with 48 um of met1 and met2 beyond their
pins, against 39 nets and 327 um on route-8. The rest was then to be routed
in a second session with the branch nets held. That session was stopped
after its second iteration (38,066 and 15,177 violations, against 37,380
and 17,562 on route-8), because it could not end in time. Whether it ends
clean, and whether its write-back crashes as the ECO's did, is open. The
two routes cannot share a session, because the detailed router keeps the
special nets of its first run and stopped with DRT-0218 on the nets
released in between.

Neither finish, the clock report nor the sign-off command was run.
