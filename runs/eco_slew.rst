.. ----------------------------------------------------------------------------
.. eco_slew.rst    slew and load repair on the routed length, eco-7
.. ----------------------------------------------------------------------------

========================================================
Run record: eco-7, slew and load repair on routed length
========================================================

1. Run
======

eco-7 is the two-pass timing ECO of commit 9dccb87 on the routed database
of the release run. That commit stays on its own branch and is not part of
the flow, because neither pass was finished (section 5). As for eco-6, that database, its slow and fast
extraction and the SRAM views were copied into a separate build folder, and
the first pass was run with ``make -o build/pvce/route.odb
build/pvce/eco_first.odb THREADS=4 ROUTE_THREADS=4``. It is compared with
the first pass of the release run's own ECO and with that of eco-6 (run
record "slew and load repair of the ECO, eco-6"), which started from the
same files.

Slew and load misses are counted as in the run record "slew and load
misses of eco-3 and eco-5", section 1, on each database with its own slow
extraction. The slew limit is 0.75 ns and the SRAM dout limit is 27.56 fF.
The same count on the route database gives the figures of eco-6's record
(1,211 slew pins on 247 nets, 74 capacitance pins, worst 2.790 ns).

2. Cause
========

repair_design finds the misses on the extraction but places its buffers on
each net's Steiner tree, whose wire it prices with the per-um values of
``set_wire_rc``. The router gives the long nets 2.22 times their half
perimeter (median over the 184 nets with a long-net miss on the route
database), mostly because met1 to met4 cannot cross a macro. With the
platform's values the walk saw almost no miss on these trees and only sized
the drivers. eco-6 priced the walk at the extraction's per-um RC and
buffered 39 of the 183 long nets, but the buffers were chosen for the
undetoured tree, so most were clkbuf_1, buf_1 and clkbuf_2, and the router
detoured their wires again (162 of the 199 slew pins behind buffers of the
pass, and 21 of its 28 capacitance pins).

The SRAM outputs are the second cause. The macros are fixed and cannot be
sized, and 160 to 680 um of routed wire hangs on each missing dout pin.

3. Change
=========

The slew and load repair of the ECO (``flow/eco.tcl``) now works in three
steps. No limit or margin was changed and no net is left out of the
repair.

1. Every SRAM output pin that the extraction puts over its capacitance
   limit is given a buf_8 at the pin (``insert_buffer -net``), which then
   drives the routed wire. On the route database these are the nine dout
   pins of the route column below.
2. For every routed signal net of at least 100 um and at most 100 pins,
   the routed length is divided by the tree length. The tree is taken as
   the half perimeter for up to three pins and as the rectilinear spanning
   tree of the pins above, so the ratio is never overstated. The ratio is
   rounded to a power of the square root of two, and below 1.19 the net
   keeps the extraction's value. Multiplying both the per-um resistance
   and capacitance by the ratio gives the walk the routed wire's total
   capacitance and resistance on its own tree.
3. repair_design runs once per price, from the highest down, at the
   extraction's per-um RC of the run record "wire RC of the flow against
   route-5", section 5 (slow 1.810 ohm/um and 0.1947 fF/um, fast 1.300
   ohm/um and 0.1588 fF/um) times that price. The nets at other prices are
   set dont_touch for the step and released after it. The last step, at
   the extraction's value, covers every other net, the new ones included.
   buf_1, buf_2, clkbuf_1, clkbuf_2 and the delay cells (clkdlybuf4s,
   dlygate4sd, dlymetal6s) are set dont_use for these steps and allowed
   again for the hold repair. Without them the smallest buffer in the
   resizer's list is buf_4.

The table gives the steps of the first pass on the route database, from
the pass's log.

=====  ==========  ==========  ===========  ========  ========  ========
Price  Nets at     Slew        Capacitance  Resized   Buffers   Nets
       the price   violations  violations                       buffered
=====  ==========  ==========  ===========  ========  ========  ========
22.63  1           0           0            0         0         0
8.00   5           3           0            3         9         3
5.66   2           2           0            2         6         2
4.00   20          18          0            18        36        18
2.83   58          54          1            53        61        52
2.00   124         100         0            85        91        88
1.41   487         127         0            109       74        75
1.00   62,896      450         18           349       110       143
=====  ==========  ==========  ===========  ========  ========  ========

The violations are those that repair_design counts with its 20% margins.
The 1.41 step also found 2 wires over the 600 um length limit.

In a separate session on the same files, stopped after these steps, the
next table compares the change with the variants of eco-6's record. A net
counts as buffered when a new cell is in its fanout.

=======================================  ========  ========  ========  ========
Variant of repair_design                 buffers   long      long      SRAM
                                         (design)  buffered  sized     buffered
=======================================  ========  ========  ========  ========
as in the ECO                            97        4         171       1 of 9
with the extraction's wire RC (eco-6)    160       39        137       2 of 9
priced per net, no weak buffers (eco-7)  387       182       0         9 of 9
=======================================  ========  ========  ========  ========

The nine SRAM buffers come on top of the 387. One long net was neither
buffered nor sized. Of the 64 other nets over the slew limit, 43 were
buffered and 21 only sized. The new buffers are 347 buf_6, 38 clkbuf_4 and
2 buf_4.

Note that the walk still places its buffers on the tree, which crosses the
macros. In the same session, 182 of the 387 buffers lay on a macro or
within 10 um of one. Detailed placement moves them to the nearest free site
(up to 220.8 um in the pass, 26.6 um on average over the 1,026 moved cells).

4. Results
==========

The first pass of eco-7 did not finish before this record was written. Its
ECO route ended without violations after its 33rd iteration, and the pass
was stopped in the route of its first antenna round (third iteration,
1,574 violations), so the stage's own figures
(``figures eco_first``) and its extraction do not exist. The database that
the pass wrote before that round (``eco_first_droute_1.odb``) was extracted
in a separate session with the flow's slow and fast rules and counted in
the same way. Note that repair_antennas had removed the wires of 642 nets
in that database for the round's route, among them 96 nets driven by
buffers of the pass and 31 clock nets driven by clkbuf_16. These nets carry
no wire in the extraction, so the figures marked "before antennas" below
count only the routed nets and are a lower bound, and its slack figures
are not valid. The pass log gives::

    eco_first: 1026 new or resized cells
    eco_first: 2140 nets routed again
    [INFO DRT-0199]   Number of violations = 28651.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 111 net violations.

The ECO route took 3 h 3 min, with 5 to 17 minutes per early iteration on
a machine shared with other runs (load average 8 to 16 on 15 cores).

The table compares eco-7 with the first passes of the release run and of
eco-6, all on the same route database. The figures of the release run and
of eco-6 are those of eco-6's record. The route column was counted again
for this record and matches it. The slack of
eco-7 is marked not valid for the reason above.

==================================  ===========  ===========  ===========  ============  ============
Figure                              route of     eco of the   eco-6        eco-7         eco-7
                                    the release  release run  first pass   first pass,   second pass
                                    run          first pass                before
                                                                           antennas
==================================  ===========  ===========  ===========  ============  ============
slew pins over 0.75 ns (nets)       1,211 (247)  259 (84)     290 (85)     101 (56)      not run
slew pins on long nets              896          192          236          101           not run
capacitance pins over the limit     74           9            28           0             not run
SRAM dout pins over 27.56 fF        9            6            7            0             not run
worst slew                          2.790 ns     2.861 ns     5.221 ns     1.297 ns      not run
buffers from repair_design                       97           160          387 (+9)      not run
new or resized cells                             727          790          1,026         not run
nets routed again                                1,790        1,873        2,140         not run
functional setup, ss                +0.621 ns    +1.563 ns    +1.117 ns    not valid     not run
worst hold, ff                      +0.031 ns    +0.056 ns    +0.064 ns    not valid     not run
pass time                                        7,718 s      5,258 s      not finished  not run
==================================  ===========  ===========  ===========  ============  ============

The 9 buffers added to the eco-7 count are those at the SRAM pins. The
worst slew pin of eco-7 is place26011/A on the one long net that the
repair left alone (section 5).

On the routed nets, the slew pins fall to 39% of those of the release
run's first pass, and no capacitance pin is left. The hold figure is not a
result of the change. The worst hold path is a direct register to register
path of core_clk whose launch clock arrives 0.18 ns earlier than on the
route database, because the branch net of core_clk_branch1_10 has no wire
in this database (0.06 pF at the buffer against 0.17 pF)::

    u_loop.u_ccs.s1_target[56]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)    1.39    1.30   -0.08 (VIOLATED)

The table sorts the slew pins before antennas by the cell that drives them,
as in eco-6's record.

==========================================  ===============  ===============  ===============
Driver of the missing net                   eco of the       eco-6            eco-7, before
                                            release run      first pass       antennas
==========================================  ===============  ===============  ===============
cell of the route database, resized         149 (50 nets)    78 (30 nets)     0
cell of the route database, unchanged       20 (12 nets)     13 (9 nets)      4 (1 net)
cell inserted by the pass                   90 (22 nets)     199 (46 nets)    97 (55 nets)
==========================================  ===============  ===============  ===============

Every pin on an inserted driver is behind a buf_6 of the walk that drives
914 to 1,420 um of routed wire (median 1,266 um), the worst being
lb0.u_macro/din0[25] at 1.091 ns behind wire30357. The walk places these
buffers on the tree, and detailed placement moves those that fall on a
macro to its edge, so their own wire is detoured again. The second pass
prices these new nets by their own routed length and would be expected to
split them, but it was not run.

5. Failed and not checked
=========================

- The first pass was stopped in the route of its first antenna round at
  the end of the time given to this run (3 h 48 min after it started). Its stage figures, its antenna rounds and its
  own extraction do not exist, and the figures above come from the
  database before that round.
- Setup and hold after the first pass were not measured. On the database
  before antennas the separate session gave +1.482 ns setup at ss and
  -0.084 ns hold at ff (core_clk), but 31 clock nets had no wire there, so
  neither figure is valid. The ECO's own hold repair ran before the route
  and repaired the 11 endpoints that it found.
- The slew and capacitance counts before antennas leave out the 642 nets
  without wire, 96 of them behind buffers of the pass.
- The second pass was not run, because it needs the first pass's database.
- The ECO route was slower than eco-6's (28,651 violations after the first
  iteration, 2,140 nets routed again against 1,873). Whether the 182 buffers
  that lay on or beside a macro and were moved by detailed placement cause
  part of this was not studied.
- The walk still places buffers on the tree and not on the routed path.
  Splitting the worst nets with ``insert_buffer`` at points on their routed
  path was not tried.
- The long net of ``_75949_/Y`` (inv_8, 1,967 um, 340 fF, priced 2.83) was
  neither buffered nor sized, although its load pin place26011/A is at
  1.218 ns on the route database. Why repair_design passed it over was not
  studied.
- The tree length of nets over three pins is the spanning tree of the pin
  centres, not the tree that repair_design builds. Nets over 100 pins and
  nets under 100 um of routed wire keep the extraction's value.
- Only the func mode at ss_100C_1v60 was counted, on the flow's own
  extraction. The sign-off was not run on eco-7.

After the stop, the first antenna round's detailed route was started again
from the database written before it, in a separate session. It had not
finished when the work was landed, so nothing of it is reported here.
