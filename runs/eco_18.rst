.. ----------------------------------------------------------------------------
.. eco_18.rst    ECO cut by position and sizing ahead of new routes
.. ----------------------------------------------------------------------------

======================================================================
Run record: eco-18, ECO cut by position and sizing ahead of new routes
======================================================================

1. Question
===========

signoff-14 left 8 pins over the 0.75 ns slew limit at ss, all from its
second ECO pass (run record "signoff-14"). The question was whether two
changes to the pass clear them without a cost in setup, hold or routing.

2. Causes
=========

Seven of the pins are on ``eco_cut_net_531583``. The cut step placed its
buffers along the routed path from the driver to the farthest load and
handed every load to the buffer nearest that load. That buffer, a buf_8,
then drove all five loads over 1,690 um of wire for a half perimeter of
784 um, back past the other buffers.

The eighth pin is the nor3_1 ``_48147_`` on ``_11924_``. repair_timing
sized its only load ``_48148_`` from a2111oi_2 to a2111oi_4. A probe on the
pass's input database with its extraction gave the driver's slew:

==========================  =========  ==========
Load, driver                Wire       Slew at ss
==========================  =========  ==========
a2111oi_2, nor3_1           5.7 um     0.398 ns
a2111oi_4, nor3_1           5.7 um     0.592 ns
a2111oi_4, nor3_1 (routed)  24.6 um    0.761 ns
a2111oi_4, nor3_2           5.7 um     0.372 ns
==========================  =========  ==========

The second sizing judges the net on the old extraction, where it stays
under the 0.60 ns target. The resized load moved, and the net was routed
again on four times the wire.

3. Change
=========

Commit 4e27f97 changes ``flow/eco.tcl`` and the Makefile.

* Each cut buffer takes only the loads that lie beyond it along the
  routed path and ahead of the next buffer, by the position along the path
  of the path point nearest each load. The loads before the first buffer
  stay on the driver.
* In the second sizing, a net whose cells all predate the pass and one of
  which was resized is sized on the extraction to a target of
  ``ECO_REROUTE_MARGIN_PCT`` (40) below the limit, 0.45 ns, since the net
  is routed again. Other nets keep the 0.60 ns target.

4. Run
======

The second pass was run again with the change on signoff-14's
``eco_first.odb`` and its extraction, at four threads in a build folder of
its own, from 18:54 to 20:19 UTC. Its slew and capacitance counts come
from the pass's own extraction, read with the functional constraints
(scan_en and scan_mode at 0), at ss. On signoff-14's final database the
same script counted the same 8 pins as the sign-off command (worst
``_62659_/A`` at 1.126 ns against 1.128).

The following table compares the pass with signoff-14's second pass.

=====================================  ========================  ====================
Figure                                 signoff-14's second pass  eco-18
=====================================  ========================  ====================
nets cut, buffers                      71, 146                   71, 146
drivers sized on the extraction        111                       111
repair_design: slew, cap, fanout nets  55, 11, 1                 60, 11, 1
repair_design: resized, buffers        34, 22                    36, 22
resized-cell nets over 0.45 ns, sized  not sized                 76, 73
new or resized cells                   343                       418
route violations by iteration          6268 ... 4 4 0 (13)       7192 ... 7 7 0 (13)
antenna rounds                         17 nets, 20 diodes        10 and 1 diodes
functional setup at ss                 +0.313 ns                 +0.322 ns
hold at ff                             +0.049 ns                 +0.050 ns
pins over 0.75 ns at ss                8                         0
pins over the capacitance limit        0                         0
=====================================  ========================  ====================

5. What was not checked
=======================

The pins were counted on the pass's own extraction at ss in the
functional mode, not by the sign-off command, and not at tt or ff. The
first pass was not run again here. Its first whole-run use is signoff-15,
whose checkout moved to 4e27f97 when its first ECO pass started.
