.. ----------------------------------------------------------------------------
.. eco_17.rst    ECO sizing on the extracted wire
.. ----------------------------------------------------------------------------

====================================================
Run record: eco-17, ECO sizing on the extracted wire
====================================================

1. Question
===========

signoff-13 left 23 pins over the 0.75 ns slew limit at ss, all on nets
that its second ECO pass had seen or changed (run record "signoff-13,
whole run of route-repair-2 and the full ECO guides"). The question was
why that pass left them, and whether a change to the pass clears them.

2. Causes
=========

The pass's own log and a few probes on its input (signoff-13's
``eco_first.odb`` with its extraction) gave three causes.

* repair_design judges a net on the estimate once it has resized the
  net's driver. The timer drops the net's extracted wire at the resize and
  prints EST-0027 (no estimated parasitics, wire load models used). On the
  probe, the inv_4 on ``u_loop.g_slot[1].u_slot.cells_next[13]`` was sized
  to inv_12 and its far pin then read 0.75 ns, while the same inv_12 on
  the extracted wire reads 2.80 ns. repair_design also never sizes the
  scan flops, which are on the dont-use list for synthesis, so the
  sdfxtp_1 behind ``u_loop.g_slot[0].u_slot.cells[15]`` stayed at 0.81 ns.
* repair_design's new buffers are chosen on the estimate alone. Its
  buf_1 and clkbuf_1 on 140 to 300 um of routed wire read 0.75 to
  1.41 ns (wire31733, wire31735, wire31736 and wire31751).
* ``cells_next[13]`` has 3,399 um of wire for a half perimeter of
  417 um. The first pass's full global route sent it round the slot logic
  north of ps on met1 and met2, and the incremental global route of the
  second pass gave it the same way again after its driver was resized.
  The cut step left it to sizing, because the shortest path on its wire
  from the driver to its farthest pin is short.

A resized load also drops the extracted wire of the net that drives it:
``_65202_`` (o21ai_0) drives a load that repair_timing sized from
o2111ai_2 to o2111ai_4.

3. Change
=========

Commit f814316 changes ``flow/eco.tcl`` as follows.

* Before repair_design, the driver of every net over the slew target that
  the cut step left to sizing is sized within its family (inv_4 to inv_6,
  inv_8 and inv_12, sdfxtp_1 to sdfxtp_2 and sdfxtp_4) to the smallest
  drive whose pins meet the target on the extraction. The timer keeps the
  extracted wire across ``replace_cell``. A cell outside the dont-use list
  is not sized onto it (no ``*_16``), and a cell on it, such as a scan
  flop, is sized within its own family.
* buf_1, buf_2, clkbuf_1 and clkbuf_2 are set dont-use for repair_design
  alone.
* After the hold repairs the extraction is read again, and each net over
  the target whose cells all predate the pass is sized again in the same
  way.
* A net left to sizing whose wire is longer than twice its half perimeter
  plus 300 um is routed again, with guides on met1 to met4 over its pins'
  box widened by 7 um in place of the global router's.

4. Run
======

The second pass was run again with the change on signoff-13's
``eco_first.odb`` and its extraction, at four threads in a build folder of
its own, from 12:50 to 14:15 UTC. The sizing kept inv_16 out only from
the next commit on, so this run sized the driver of ``cells_next[13]`` to
inv_16 where the committed code gives inv_12, and it had no second sizing.
Its slew and capacitance counts come from the pass's own extraction,
read with the functional constraints (scan_en and scan_mode at 0), at ss.

=====================================  ========================  =========================================
Figure                                 signoff-13's second pass  eco-17
=====================================  ========================  =========================================
drivers sized on the extraction        none                      120 (8 scan flops, 23 buf_1 and clkbuf_1)
repair_design: slew, cap, fanout nets  171, 11, 1                53, 11, 1
repair_design: resized, buffers        139, 28                   32, 17
new or resized cells                   312                       314
route violations by iteration          4,083 745 627 90 7 0      4,254 801 602 77 13 7 7 0
antenna round                          237 34 18 0               12 diodes, 255 46 22 12 12 0
functional setup at ss                 +0.611 ns                 +0.569 ns
hold at ff                             +0.050 ns                 +0.050 ns
pins over 0.75 ns at ss                23 (sign-off)             2 (own extraction)
pins over the capacitance limit        0                         0
``cells_next[13]`` wire                3,382 um                  462 um
=====================================  ========================  =========================================

The two pins left are ``_65202_/Y`` and its load ``_65209_/C1`` at
0.786 ns, the net whose load was sized up. On the extraction read before
the route that net was under the target, so the second sizing of the
committed code would not have caught it either. Its new route after the
resize is what took it over.

5. Clock branch nets routed again alone
=======================================

The layer check of the clock report still fails on this pass's database,
with 63 branch nets, as on signoff-13. A scratch script tried a third way
to keep them on met3 and met4 after the ECO: it destroyed the wires of
those 63 nets, held every other signal net (64,516 nets, their wires as
fixed special wires), set met3 and met4 as the only signal layers, ran a
global route (22,790 um, no overflow) and a detailed route, at four
threads. The route did not converge and was stopped after 15 iterations.

==========  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Iteration   0      1      2    3    4    5    6    7    8    9    10   11   12   13   14
==========  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Violations  1,506  1,147  995  702  624  563  515  497  489  472  450  435  427  412  406
==========  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The 406 left were 184 met3 spacing and 156 met3 shorts, with 13 met1
spacing, 22 met1 and 30 met2 shorts at the pins. The branch nets find the
met3 tracks along their way taken by signal wires that cannot move while
they are held, as in the trial of route-11 that routed every branch net
after the signal nets. Nothing of this trial is committed.

6. What was not checked
=======================

The pins were counted on the pass's own extraction at ss, not by the
sign-off command, and not at tt or ff. The clock layer check on the pass's
database still fails with 63 branch nets (as on signoff-13). The first
pass was not run again here. Its first whole-run use is signoff-14, whose
checkout moved to f814316 when its first ECO pass started.
