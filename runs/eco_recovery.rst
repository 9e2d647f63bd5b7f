.. ----------------------------------------------------------------------------
.. eco_recovery.rst    DRT-1231 rerun of the timing ECO on route-4
.. ----------------------------------------------------------------------------

===========================================
Run record: eco-4, the ECO rerun on route-4
===========================================

1. Failure
==========

The first ECO pass on route-4 stops in its first detailed route (Run
record: signoff-4, route-3, route-4, eco-3, signoff-5, section 3). The route-4 database, its extraction and the SRAM
views were copied into a new build folder, and the pass was run there with
``make -o build/pvce/route.odb build/pvce/eco_first.odb THREADS=4
ROUTE_THREADS=10`` on the script of commit 3fa43bd. It stopped after 632 s,
as on the first occasion, at the same pin and the same violation counts::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 60% with 5162 violations.
    [ERROR DRT-1231] Pin u_media_link.u_sequencer.owed\[2\]$_DFF_PN0_/RESET_B does not have access point
    Error: eco.tcl, 115 DRT-1231

The repairs before the route were identical to the first occasion (612
cells resized, 102 buffers for slew and load, 153 and 74 hold buffers, 941
new or resized cells, 2,133 nets routed again).

2. Diagnosis
============

The pin is the reset input of an sdfrtp_1 whose net (net21737, ten
registers) was not touched by the ECO. The following was checked on the
route-4 database and on the database written just before the stopped route:

- ``pin_access`` gives RESET_B three access points in both databases, and
  every connected signal pin of the design has at least one. The count of
  ``#stdCellPinNoAp = 4`` is the same in the route stage and in the ECO.
- No cell within 6 um of the register or in the rows above and below it
  was added, moved or resized. Only the tap cells there went from LOCKED to
  PLACED, which the ECO does to every locked standard cell.
- There is no placement blockage or obstruction near the register.

The access points are therefore not lost in pin access. The stop comes
from a routing worker of the first iteration that rips up net21737 near
the pin, and its mechanism inside the router was not isolated, so the
cause was not removed. The ECO route of route-4 starts from 2,554 and then
5,162 violations in its first iteration, so many untouched nets are ripped
up there.

3. Fix
======

Every detailed route of ``flow/eco.tcl`` (the ECO route and each antenna
round) now writes the database just before it, as ``eco_first_droute_N.odb``
or ``eco_droute_N.odb``. When a pass exits with DRT-1231, the Makefile runs
it again in a new session with ``ECO_ATTEMPT`` raised by one, at most three
times. That session reads the pins named by DRT-1231 from the pass's log,
loads the last database written before a route, destroys the wires of the
nets on those pins, and resumes from that route, followed by the remaining
antenna rounds, the save, the extraction and the reports. Any other error,
a log without a DRT-1231 pin, or a pin named again after its net was
rerouted ends the pass with a failure. The repairs, margins and routing
layers are unchanged.

4. Figures
==========

The table compares the pass of commit 3fa43bd with the pass that reruns, both on route-4 with 4 threads in the session (``ORD-0030``). The
slack figures come from the stage's own extraction with the typical-only
SRAM model and are estimates.

==========================  ==================  ==================
Figure                      before (3fa43bd)    after (eco-4)
==========================  ==================  ==================
result                      stopped, DRT-1231   eco_first.odb
sessions                    1                   2 (rerun 1)
time                        632 s               578 + 2,244 s
ECO route, iterations       stopped in the 0th  13, 10,570 after the
                                                0th, 0 at the end
antenna rounds              not reached         161 and 4 diodes,
                                                each routed to 0
routing violations          5,162 at the stop   0
antenna violations          not checked         0 nets, 0 pins
setup, slow                 +0.782 ns (input)   -3.582 ns
hold, fast                  -0.434 ns (input)   -0.012 ns
==========================  ==================  ==================

The second attempt printed::

    eco_first: attempt 1 from build/pvce/eco_first_droute_0.odb
    eco_first: net21737 routed again after DRT-1231
    [INFO DRT-0199]   Number of violations = 10570.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.

The second pass was then run on that result with ``make -o
build/pvce/route.odb -o build/pvce/eco_first.odb build/pvce/eco.odb`` and
the same thread counts. Its detailed route did not stop. It resized 124
cells, inserted 27 buffers and 3 hold buffers, routed 335 nets again to 0
violations in 12 iterations, added 48 diodes in one antenna round and
routed them to 0, and took 2,380 s in one session. The next table gives the
stage figures of both passes (slow corner for setup, both corners for
hold), again estimates.

=====================  ==============  ==============  ==============
Figure                 route-4 input   first pass      second pass
=====================  ==============  ==============  ==============
setup, worst           +0.782 ns       -3.582 ns       -1.132 ns
setup, total           0.000 ns        -22.723 ns      -1.132 ns
worst endpoint                         free_slot[1]    ptr0 csb0
hold, worst            -0.991 ns       -0.012 ns       +0.056 ns
routing violations     0               0               0
antenna violations                     0               0
design area (um2)      2,367,573       2,374,112       2,374,908
=====================  ==============  ==============  ==============

An earlier run of the second pass failed after 1,011 s, in one session and
without a rerun, with ``wrong # args: should be "for start test next
command"``. The comments of ``flow/eco.tcl`` had been edited while it ran,
which most likely changed the text that the session read after its first
route. That run shows that an error other than DRT-1231 ends the pass, and
it was repeated without any edit.

5. Open
=======

The first pass's setup miss of -3.582 ns is not caused by the rerun.
repair_design, which works on wire-load estimates in the ECO (EST-0027),
put a buf_1 (wire29525) on net21305 before any routing, and it drives
526 fF with a 9.6 ns slew. The second pass repaired it, but ptr0 csb0
misses by 1.132 ns through a clkbuf_1 that the second pass itself put on
that net (wire29834), which drives 88 fF with a 1.6 ns slew. The repairs
were not changed, as they are outside this fix.

The resume from an antenna round was not exercised on a real stop. The
failure paths were run as follows: an empty database failed the pass after
one session (make exit 2), and logs written for the test with no DRT-1231
pin or with one pin named twice stopped the session before it loaded a
database. The rerun routes the named nets and the ECO's own nets afresh, so
its wires are not the ones an unstopped route would give, and no such route
exists to compare with. No own check was run, and neither pass went on
to finish, GDS, LVS or the sign-off, because route-4 is not kept.

The ECO rules pass ``-threads 10`` to OpenROAD, but ``set_thread_count``
in the common script sets the session to ``THREADS`` (4), so the ECO's
detailed route runs on 4 threads. DRT-1231 on route-4 repeats at that
setting.
