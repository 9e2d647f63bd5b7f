.. ----------------------------------------------------------------------------
.. signoff_18.rst    patch stage with the clock branch nets
.. ----------------------------------------------------------------------------

==============================================================
Run record: signoff-18, patch stage with the clock branch nets
==============================================================

1. Question
===========

signoff-17 passed every sign-off check, and its own checks failed only the
clock report's layer check: 50 clock branch nets keep 680 um of met1 and
met2 more than 10 um from their pins (run record "signoff-17, whole run
with the patch stage"). Three earlier approaches had missed it (signoff
pending list, clock_report). The question was whether the patch stage can
route those nets again with guides that keep met1 and met2 at their pins,
without holding any other net, which eco-17's approach did.

2. Trial
========

A scratch script on signoff-17's ``eco_patch.odb`` at seven threads found
51 branch nets with 701.75 um of met1 and met2 beyond 10 um of every pin of
the net, sampled every 0.25 um along each wire shape. It destroyed their
wires and gave each net met1 and met2 guides only within 3 um of its pins,
and met3 and met4 guides over its pins' box widened by 7 um. The detailed
route went from 406 violations to none in four iterations, and left:

=====  ====================  ======================
Route  Branch nets found     met1 and met2 away (um)
=====  ====================  ======================
none   51                    701.75
1      7                     63.50
2      6                     14.75
3      6                     14.75
=====  ====================  ======================

The router had ripped up one branch net that was not on the list
(media_clk_gate_15_copy_2_net, 48.75 um after the first route), which the
second route mended. The six that stay are short met2 jogs of 0.25 to
4.75 um in the middle of a met3 or met4 run, 20 um or more from any pin
(for example core_clk_gate_13_copy_2_net at x = 2,114 um between pins at
x = 2,092 and 2,140 um). More routes with the same guides do not move them.

3. Change
=========

Commit 8db6514 makes this a section of ``flow/eco_patch.tcl``, after the
patch's first detailed route and before its diode rounds, with the reach
``PATCH_ACCESS_UM`` set to 9 um, 1 um inside the clock report's. The
search is repeated for up to three routes, and a branch net that a diode
round routes again gets the same guides.

4. Run
======

signoff-17's build was copied, and ``make signoff THREADS=10
ROUTE_THREADS=11 SIGNOFF_JOBS=15`` was run on it in a clone of 8db6514 from
17:54 UTC, from the patch stage on, since every earlier stamp was equal.
The stage took 938 s::

    eco_patch: 57 clock branch nets with 799.75 um of met1 and met2 away from their pins
    eco_patch: 6 clock branch nets with 86.25 um of met1 and met2 away from their pins
    eco_patch: 5 clock branch nets with 36.50 um of met1 and met2 away from their pins
    eco_patch: 5 clock branch nets with 36.50 um of met1 and met2 away from their pins

Each route ended with no violation. Setup in func at ss went from +0.109 to
+0.110 ns on the stage's extraction, the worst hold stayed +0.049 ns at ff,
and no antenna violation was left.

make ran the sign-off run and the own checks on the new database. The
sign-off run ended SIGNOFF FAIL with 30 passed, failing only rebuilt: the
six Liberty views of c2fab41 differ from the new ones by more than 1% in
237 to 251 entries, the constraints of the host ports among them (for
example host_req_addr[31], 0.386 against 0.369 ns at slow), which follow
the clock arrival at their port registers. record passed 16 of 16 items
against eco-19's figures. Commit b8e7ccf takes the views from this build,
and a second ``signoff run signoff/pvce.toml -j 11`` on the same build,
from a clone of b8e7ccf, ended::

    SIGNOFF PASS pvce: 31 passed; not applicable: frozen, levels, faults

with rebuilt 9 of 9, record 16 of 16 and DRC 3 of 3 items.

5. Own checks
=============

The clock report's layer check still fails, with 4 branch nets and 31 um
against 50 nets and 680 um on signoff-17:

::

    4 branch nets with met1/met2 wire beyond 10 um of their pins, 31 um in all:
          22.5 um  core_clk_branch2_5_net
           3.9 um  core_clk_gate_13_copy_2_net
           3.1 um  core_clk_branch1_20_net
           2.0 um  core_clk_tap_2_net

Skew and insertion pass in every domain, with less margin on core_clk and
media_clk at ss:

=========  ======  ==================  ==================  ===========
Clock      Corner  signoff-17 (ns)     signoff-18 (ns)     Caps (ns)
                   skew, insertion     skew, insertion
=========  ======  ==================  ==================  ===========
core_clk   ss      0.540, 3.246        0.563, 3.274        0.6, 3.5
core_clk   ff      0.244, 1.247        0.244, 1.247        0.6, 3.5
host_clk   ss      0.465, 2.309        0.465, 2.309        0.6, 3.5
host_clk   ff      0.154, 0.834        0.152, 0.833        0.6, 3.5
media_clk  ss      0.437, 2.888        0.446, 2.897        0.6, 3.0
media_clk  ff      0.188, 1.076        0.195, 1.081        0.6, 3.0
apb_clk    ss      0.098, 1.085        0.098, 1.085        0.6, 3.5
apb_clk    ff      0.044, 0.423        0.044, 0.423        0.6, 3.5
=========  ======  ==================  ==================  ===========

Every other own check passes with signoff-17's figures: check-routed
(45.8%), reset-x (0 of 4,621), reset-crossings (10 registers), loop-bound
(6 cycles over 383 pulses), resume (12 cycles over 56 events), scan-shift
(eight chains, 11,387 flops) and ir-figures (0.39%).

6. What failed or was not checked
=================================

The layer check misses on four nets, whose met2 jogs the router keeps
with these guides. The run started from a copy of signoff-17's build, so
it is not a clean-checkout run. The sign-off figures that changed (setup
+0.10962 ns, hold +0.048288 ns, power 100.26 mW, wire 3,938,500 um) lie
within 2% of runs/signoff.csv, which was not renewed. The skew of core_clk
at ss rose by 23 ps and the insertion of media_clk by 9 ps, since some
rerouted branch nets are longer.
