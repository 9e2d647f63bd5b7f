.. ----------------------------------------------------------------------------
.. eco_20.rst    clock branch nets with the signal wire beside them
.. ----------------------------------------------------------------------------

======================================================================
Run record: eco-20, clock branch nets with the signal wire beside them
======================================================================

1. Cause
========

signoff-18 left four clock branch nets with 31 um of met1 and met2 more
than 10 um from their pins, which more routes with the same guides did not
move (run record "signoff-18, patch stage with the clock branch nets"). The
wire of these nets and of their neighbours was read from its
``eco_patch.odb``. The largest, core_clk_branch2_5_net with 22.5 um, runs
on met1 at y = 1,242.19 um from x = 2,274.47 to 2,292.41 um, between the
VGND met4 strap at x = 2,275.5 um and the VPWR strap at x = 2,289.1 um,
beside the loop at the inside corner. Every met3 track from y = 1,239.3 to
1,245.4 um over that stretch holds signal wire, among it net28390 (x =
2,249 to 2,293 um), net18645 and net24913, which runs 302 um on met3. The
met4 tracks between the straps are taken as well. The router had no met3
or met4 track left for the branch net there, so it went down to met1. The
three shorter misses are met2 jogs of 2 to 4 um in similar places.

2. Trial
========

A scratch script on signoff-18's ``eco_patch.odb`` at four threads found 5
branch nets with met1 or met2 wire beyond the stage's 9 um reach, in 14
wire shapes. It took each shape's box widened by 2 um and found the 40
signal nets with met3 or met4 wire inside one of these boxes, among them
one reset net (core_rst_host_n). All 45 nets were destroyed and routed again
in one detailed route, the branch nets with the stage's clock guides and the
signal nets with guides on every layer over their pins' box. The route went
from 458 violations to none in four iterations. One branch net kept 1.25 um
beyond 9 um of a pin (core_clk_gate_104_leaf_0_delay_pre_in), and the
layer check at its 10 um passed. Three of the signal nets that were routed
again broke an antenna ratio, which the stage's diode rounds repair.

3. Change
=========

Commit ca81ece makes this part of the stage's section for the clock branch
nets. From the second route on, the signal nets with met3 or met4 wire
within ``PATCH_CLEAR_UM`` (2 um) of a branch net's met1 or met2 stretch are
routed again with the branch nets. The first route is unchanged, since most
of its 57 nets come back on met3 and met4 without it.

4. Run
======

signoff-18's build was copied, and ``make build/pvce/eco_patch.odb
THREADS=10 ROUTE_THREADS=11`` was run on it in a clone of ca81ece on four
cores, from 20:07 UTC. Every earlier stamp was equal, so only the patch
stage ran, in 2,476 s. Its steps before the clock section gave the same
lines as on signoff-18. The section then went as follows:

=====  =================  ======================  ===================  ============
Route  Branch nets found  met1 and met2 away      Signal nets routed   Violations,
                          (um)                    again with them      first to last
=====  =================  ======================  ===================  ============
1      57                 799.75                  none                 437 to 0
2      6                  86.25                   67                   784 to 0
3      1                  1.25                    1                    0
after  0                  0.00
=====  =================  ======================  ===================  ============

::

    eco_patch: 6 clock branch nets with 86.25 um of met1 and met2 away from their pins
    eco_patch: 67 signal nets on met3 and met4 beside them routed again
    eco_patch: 73 nets routed again in their pins' box
    eco_patch: 1 clock branch nets with 1.25 um of met1 and met2 away from their pins
    eco_patch: 1 signal nets on met3 and met4 beside them routed again
    eco_patch: 0 clock branch nets with 0.00 um of met1 and met2 away from their pins

The first diode round found 4 nets over a ratio and placed 6 diodes, and
the second found one net and placed 2 more (at _44782_/B and output279/A
again). The stage's last antenna check found no violation. Setup in func at
ss is +0.108 ns and hold at ff +0.049 ns on the stage's extraction, against
+0.110 and +0.049 ns on signoff-18.

5. Clock report
===============

``scripts/clock_layers.py`` on the new ``eco_patch.odb`` passed::

    1074 clock branch nets, wire per layer (um):
      met1        3200
      met2        4341
      met3       61538
      met4       53672
    CLOCK LAYERS PASS

``scripts/clock_report.tcl`` passed in every domain. The table compares
skew and insertion at ss with signoff-18. The fast corner moved by 1 ps at
most.

=========  ==================  ==================  ===========
Clock      signoff-18 (ns)     eco-20 (ns)         Caps (ns)
           skew, insertion     skew, insertion
=========  ==================  ==================  ===========
core_clk   0.563, 3.274        0.552, 3.264        0.6, 3.5
host_clk   0.465, 2.309        0.465, 2.309        0.6, 3.5
media_clk  0.446, 2.897        0.446, 2.896        0.6, 3.0
apb_clk    0.098, 1.085        0.098, 1.085        0.6, 3.5
=========  ==================  ==================  ===========

The views were built from this build with ``make update-views``, and
commit 367bd34 holds them.

6. Sign-off
===========

``signoff run signoff/pvce.toml -j 4`` on this build, from a clone of
367bd34, ended SIGNOFF FAIL with 29 passed, failing only drc and lvs. Both
read the GDS of signoff-18, since ``make update-views`` builds the final
database and the views but not the GDS (2,847 database shapes missing from
it, 37 cells moved or new). The GDS was then streamed again from the new
final DEF with the recipe of ``make gds``, and ``signoff run --only
drc,lvs`` passed both, drc 3 of 3 items and lvs 11 of 11. The run's
figures::

    setup_slack_ns=0.10836 hold_slack_ns=0.048262 power_mw=100.26 wire_length_um=3.9384e+06

slack, electrical, antenna, rebuilt (on the new views) and record (16 of
16, against eco-19's figures) passed.

7. What failed or was not checked
=================================

The run started from a copy of signoff-18's build, so it is not a
clean-checkout run. The first route of the section is not given the
signal nets, so a stretch that it leaves is cleared only by the second.
The rule was tried only on this layout's cases. After the stage, a comment
of ``flow/eco_patch.tcl`` was wrapped again, so a later ``make clock-report``
in the same tree began the stage once more. It was stopped before it wrote
anything, the stage's log was restored from make's output, and the clock
report above was run on the stage's first result without make.
