.. ----------------------------------------------------------------------------
.. route_11.rst    clock branch nets detail-routed before the rest
.. ----------------------------------------------------------------------------

=======================================================
Run record: route-11, clock branch nets routed first
=======================================================

1. Run
======

route-11 is the route stage of commit 69e1bba (branch route-clock-first) on
copies of route-10's grt.odb, cts.odb, place.odb, synth.v, SRAM views and
stamps, taken from signoff-10, the whole run of aef4c7c. The stamps of every
stage up to grt matched the checkout, so neither the global route nor any
earlier stage was run again. The build holds no global_place.odb, so make
was told to take place.odb as it is::

    taskset -c 12,13,14 make -o build/pvce/place.odb build/pvce/route.odb THREADS=3 ROUTE_THREADS=3

Both sessions ran at three threads on three cores of a machine shared with
a whole run. route-10 ran at eleven threads, so its times are not directly
comparable with route-11's.

2. Cause
========

The project's clock layer check (``scripts/clock_layers.py``) fails route-10
with 47 of the 653 clock branch nets and 248 um of met1 and met2 beyond
10 um of their pins. None of that wire lies in a met1 or met2 guide. The
detailed router joins nearby pins with short met1 and met2 runs in place of
the via stacks and the met3 and met4 guides, and it does so even when the
branch nets are routed alone (run record "eco-13, branch nets held in the
ECO's route", section 6). Only with met3 and met4 as the sole signal
layers did the branch nets route without such runs in that trial.

3. Change
=========

The route stage now has two sessions, each its own make target.

* ``route_clock.odb`` (``flow/route_clock.tcl``) reads grt.odb, holds every
  other signal net with ``hold_nets`` of ``flow/hold.tcl``, detail-routes
  the branch nets with met3 and met4 as the only signal layers and releases
  the held nets with their guides.
* ``route.odb`` (``flow/route_detail.tcl``) reads route_clock.odb and
  detail-routes every net on met1 to met4, followed by the antenna check,
  extraction and the stage figures as before.

The two routes cannot share a session, because a second detailed route
stops with DRT-0218 on the nets that were special in the first. The branch
nets are not held in the main route. Held through the detailed route of an
ECO, they left three met1 spacing violations against signal wires and the
router crashed in its write-back (run record "clock-hold, branch nets held
in routing", section 3). A main route with them held on route-8's data was
stopped at 15,177 violations after its second iteration and was never
finished.
Two later commits change no command that route-11 ran. Commit 1d3b19b
drops the unused detailed route from ``flow/route.tcl``, which changes the
grt stamp, and commit d564dbd adds route-11's count to a comment in
``flow/route_detail.tcl``.

4. Results
==========

The first session routed all 653 branch nets on met3 and met4 alone and
ended clean, and the layer check passed on its database::

    653 clock branch nets, wire per layer (um):
      met3       62684
      met4       54382
    CLOCK LAYERS PASS

The main session ended with no violation but rerouted 107 of the 653 branch
nets. Their wires in route.odb differ from those in route_clock.odb, and
every one of the 29 nets that fail the check is among them::

    29 branch nets with met1/met2 wire beyond 10 um of their pins, 326 um in all:
          32.8 um  media_clk_gate_23_copy_3_net  {'met3': 92, 'met2': 19, 'met1': 25}
          28.3 um  media_clk_gate_14_copy_3_net  {'met3': 106, 'met4': 6, 'met1': 36, 'met2': 30}
    CLOCK LAYERS FAIL: 29 branch nets leave met3 and met4

Only 5 of the 29 also fail on route-10. The table splits the failing nets
by class, with the um of each class summed from the check's lines for each
net.

=======================================  =============  ==============
Class                                    route-10       route-11
=======================================  =============  ==============
clock gate output to its leaf buffers    34, 192 um     22, 278 um
tap                                      5, 29 um       2, 24 um
branch and pin buffer levels             8, 28 um       5, 25 um
all                                      47, 248 um     29, 326 um
=======================================  =============  ==============

The table gives each session's route, with the violations after its first
iteration, from the router's own log lines and ``run_times.txt``.

============================  ========  ==========  ==========  =========  ============
Session                       Threads   Stage (s)   Iterations  First      Wire (um)
                                                                iteration
============================  ========  ==========  ==========  =========  ============
route-10, detailed route      11        2,554       12          37,099     3,784,049
route-11, branch nets alone   3         335         6           1,465      117,065
route-11, main route          3         7,476       10          39,662     3,780,585
============================  ========  ==========  ==========  =========  ============

Every route ended with 0 violations. In route-11's main session, pin access
took 12 min 48 s and the detailed route 1 h 47 min 57 s (5 h 13 min of CPU,
against 4 h 58 min in route-10).

The table compares route-10 and route-11 on the stage's own figures
(functional setup at ss, per-clock slack and the antenna check), the layer
check and the clock report (``scripts/clock_report.tcl`` on each database
with its own slow and fast extraction). Skew is the OCV skew with the
derates, with a limit of 0.60 ns.

======================================  =================  =================
Figure                                  route-10           route-11
======================================  =================  =================
layer check                             47 nets, 248 um    29 nets, 326 um
branch net wire, met1 and met2          3,116 and 6,674    905 and 917
branch net wire, met3 and met4          56,709 and 48,957  61,512 and 53,687
antenna check, nets and pins            83 and 88          70 and 72
branch nets over the antenna rule       5                  5
functional setup at ss                  +0.392 ns          +0.391 ns
core_clk setup at ss                    +0.209 ns          +0.244 ns
core_clk hold at ff                     +0.170 ns          +0.170 ns
host_clk hold at ff                     +0.131 ns          +0.131 ns
media_clk hold at ff                    +0.172 ns          +0.172 ns
apb_clk hold at ff                      +0.145 ns          +0.145 ns
core_clk insertion and skew at ss       3.246, 0.943 ns    3.256, 0.911 ns
host_clk insertion and skew at ss       2.191, 0.602 ns    2.225, 0.614 ns
media_clk insertion and skew at ss      2.793, 0.803 ns    2.811, 0.806 ns
apb_clk insertion and skew at ss        1.035, 0.076 ns    1.037, 0.077 ns
======================================  =================  =================

The clock report fails both databases on the skew of core_clk, host_clk and
media_clk at ss, as expected before the ECO, whose delay step sets that
skew::

    core_clk   slow    7808      2.591      3.256    0.665    0.911 0.60/3.50  FAIL
    CLOCK REPORT FAIL (3 misses)

The four branch nets over the antenna rule in both runs are
core_clk_branch1_8_net, core_clk_branch1_12_net, core_clk_branch1_20_net
and host_clk_branch2_0_net. route-11 adds media_clk_branch2_0_net, and
route-10's core_clk_branch1_5_net passes in route-11.

5. What failed or was not checked
=================================

The layer check still fails on route-11, with 29 nets and 326 um, so the
route stage does not yet meet it. The first session does what it was meant
to do, but the main route, with the branch nets unheld, reroutes a sixth of
them over all four layers. Which violations made it rip them up was not
traced. Holding them through the main route, which would keep their
wire, was not run, and its risk of a crash in the write-back is the one
seen in the ECO. Rerouting the failing nets on met3 and met4 after the main
route fails because met3 is taken by then (eco-13, section 6).

Not run: the ECO passes, finish, the sign-off command and the other own
checks. The global route of commit 1d3b19b was not run, since its commands
equal those that made route-10's grt.odb.
