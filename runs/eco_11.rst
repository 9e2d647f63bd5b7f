.. ----------------------------------------------------------------------------
.. eco_11.rst    repeaters on the routed path in the ECO, eco-11
.. ----------------------------------------------------------------------------

====================================================
Run record: eco-11, repeaters on the routed path
====================================================

1. Run
======

eco-11 is one ECO pass of commit eef3fe9 (``flow/eco.tcl`` as the second
pass, input ``eco_first``) on the first ECO pass of signoff-9. Its
``eco_first.odb``, ``eco_first_slow.spef``, ``eco_first_fast.spef`` and
SRAM views were copied into a separate build folder, and the pass was run
with ``make -o build/pvce/eco_first.odb build/pvce/eco.odb THREADS=2
ROUTE_THREADS=2`` on two cores of a shared machine. It therefore stands in
for the second ECO pass of signoff-9 and is compared with it.

Note that the checkout also carries the clock delay step of eco-10, which
signoff-9 did not. In this pass that step set 338 core_clk and 69 media_clk
delay cells, where the second pass of signoff-9 set none, so the clock and
hold figures below differ for that reason as well.

Slew and load misses are counted at ss_100C_1v60 in the func mode with
``scripts/electrical_causes.py`` on each database with its own slow
extraction (run record "slew and load misses of eco-3 and eco-5",
section 1). The slew limit is 0.75 ns and the SRAM dout limit 27.56 fF.

2. Cause
========

Every pin that the sign-off reports over a limit on signoff-9 was traced on
its final database with the sign-off's slow extraction, and back through
``eco_first`` and ``route`` with their own extractions. The 110 slew pins
lie on 44 nets and the 2 capacitance pins on 2 more. The table sorts them
by cause.

=====================================  ====  ====  ==========================================
Cause                                  Nets  Pins  Worst pin (ss, sign-off extraction)
=====================================  ====  ====  ==========================================
wire unchanged since route-9, driver   32    33    place19515/A 1.484 ns (buf_4 to buf_12,
sized up by the first pass                         2,511 um routed, 462 um half perimeter)
wire unchanged since route-9, driver   6     7     lb1.u_macro/din0[25] 0.849 ns (buf_8,
unchanged                                          949 um, 44 diodes)
driver at the largest size of its      4     11    place18014/A 0.816 ns (nor4_4, 160 um)
function (o21ai_4, nor4_4)
net rebuilt by the second pass         2     59    lb1.u_macro/din0[28] 1.243 ns (buf_6,
                                                   993 um, 55 diodes), ps.u_macro/addr1[6]
                                                   1.226 ns (buf_1, 210 um)
SRAM output with its fixed drive       2     2     ptr1.u_macro/dout0[13] 32.29 fF (141 um)
=====================================  ====  ====  ==========================================

Every one of the 46 nets was over the repair target (0.6 ns, or 80% of the
load limit) on the input of both passes, so repair_design found each of
them. 44 of them kept their driver and loads from route-9 through both
passes, and all but five their routed length within 3%. On the 38 nets of
the first two rows the routed wire is 1.5 to 5.4 times the half perimeter,
as the router takes them around the macros. 30 of them are din0 nets of lb0
and lb1 with 830 to 1,220 um of wire. repair_design prices a net by its
Steiner tree with the estimate's wire RC, found no length to buffer on
these trees, and could only size the drivers. The passes sized 32 of them
up (buf_2 and buf_4 to buf_6, buf_8, clkbuf_8 or buf_12), which brought
every driver's own slew under the target but left the far end over the
limit, since the slew there comes from the wire. lb0.u_macro/din0[26], for
example, reads 0.54 ns at its clkbuf_8 and 0.94 ns at the pin, over
1,182 um of wire.

The o21ai_4 and nor4_4 drivers cannot be sized further, and their nets of
160 to 330 um were priced under the target on a tree of 83 to 217 um. The
two SRAM outputs carry 132 and 141 um of wire on a tree of 84 and 86 um,
and a macro cannot be sized.

The two rebuilt nets are the work of the second pass itself. Its
repair_design put a buf_6 (wire30998) in front of lb1's din0[28] and a buf_1
(wire30996) in front of ps addr1[6], placed on the Steiner tree. Their new
wire was routed but never extracted before the sign-off. The din0[28] net
also holds the 44 diodes that the route stage's antenna repair had put on
it and 11 more from the second pass. With its buffer's output these are
57 of the 110 pins. The antenna rounds of the two passes also added 11 to 44 diodes to
four of the unchanged din0 nets, and on lb1.u_macro/din0[25] they are a
second cause: its 44 diodes all came from the passes, and its slew rose
from 0.612 ns on route-9 to 0.849 ns.

The flow's own slow extraction gives the same slews as the sign-off's on
these pins within 10 ps.

3. Change
=========

Before repair_design, the ECO now lists the pins over the slew target
(the design's limit less ``SLEW_MARGIN_PCT``) and the SRAM outputs over
their capacitance limit less ``CAP_MARGIN_PCT`` on the extraction. The kit's
cells reach their capacitance limits only far beyond the slew target, so
their load is covered by the slew list. Every signal net with such a pin is
cut by buf_8 cells placed on its own routed wire.

1. The path is the shortest one on the net's wire, from the driver to the
   farthest of the pins over the target (every load when the driver itself
   is over). The router writes each piece of wire as a path of its own, so
   pieces are joined where a point of one lies on another or within 3 um
   of it.
2. The buffers go at equal steps along that path, in at least two pieces,
   in pieces of at most ``MAX_WIRE_UM`` (600 um), and in at least as many
   pieces as the worst pin's ratio to its target. The buffer nearest the
   loads takes the pins over the target, and each further one drives the
   one after it.
3. The nets that were cut keep their whole extracted wire in the timer, so
   they are set dont_touch for repair_design and released after it.

No limit or margin was changed, and no net is left out. Nets with no single
driving pin (input ports) and clock nets are left to repair_design as
before.

4. Results
==========

The pass's own lines::

    eco: net19516 cut by 4 buffers on 2511 um of routed wire, worst pin at 2.46 of its target
    eco: net26061 cut by 1 buffers on 1173 um of routed wire, worst pin at 1.56 of its target
    eco: ptr1.p0_dout[13] cut by 1 buffers on 142 um of routed wire, worst pin at 1.46 of its target
    eco: 267 buffers on routed paths of 236 nets
    eco: 701 new or resized cells
    eco: 1344 nets routed again

Each of the 46 nets of section 2 was among the 236 cut. repair_design then
found nothing to repair (0 resized, 0 buffers).

The pass took 5,776 s on two threads. Its ECO route ended with no
violation, one antenna round routed 28 nets again, and the check after it
found no antenna violation. The stage's own figures give +1.330 ns
functional setup at ss and -0.001 ns hold at ff on media_clk.

The finish stage was then run on the result (``make -o
build/pvce/eco_first.odb -o build/pvce/eco.odb build/pvce/final.odb``), and
the sign-off command with ``--only electrical,slack,antenna`` and its own
``--out`` folder. It gives::

    PASS  antenna      1 of 1 items passed, 197 s
    OPEN  electrical   7 of 19 items passed, 558 s
            fail slew/func/ss_100C_1v60: 19 pins over; worst eco_cut_17131166/A 1.98 ns (at most 0.75), _49726_/A 1.589 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst ps.u_macro/dout1[4] 50.58 fF (at most 27.56)
            fail slew/func/tt_025C_1v80: 4 pins over; worst eco_cut_17131166/A 1.3 ns (at most 0.75), _49726_/A 1.009 ns (at most 0.75)
            fail slew/func/ff_n40C_1v95: 1 pins over; worst eco_cut_17131166/A 0.9152 ns (at most 0.75)
    FAIL  slack        46 of 48 items passed, 558 s
            fail hold/func/ff_n40C_1v95: -0.00108 ns (at least 0), u_media_link.u_back_fifo.g_word[20].word[53]$_DFF_P_/Q to u_media_link.u_back_fifo.g_word[21].word[53]$_DFF_P_/SCD; 1 of 23620 endpoints miss, by 0.00108 ns in all

The table compares eco-11 with signoff-9, whose second ECO pass started
from the same database. The sign-off rows come from the sign-off command on
each final database (for signoff-9 the run beside it, run record
"signoff-9", section 3), and the flow rows from ``scripts/electrical_causes.py``
on each ECO database with its own slow extraction.

==========================================  ====================  ====================
Figure                                      signoff-9             eco-11
==========================================  ====================  ====================
slew pins over 0.75 ns, ss (sign-off)       110                   19
worst slew, ss (sign-off)                   1.484 ns              1.980 ns
capacitance pins over the limit, ss         2                     1
worst SRAM dout load, ss                    32.29 fF              50.58 fF
slew pins, tt / ff (sign-off)               3 / 0                 4 / 1
capacitance pins, tt / ff (sign-off)        2 / 1                 1 / 1
electrical items passed (sign-off)          9 of 19               7 of 19
slew pins over 0.75 ns, ss (flow), nets     110 (44)              19 (8)
capacitance pins, ss (flow)                 2                     1
nets cut, buffers                                                 236, 267
repair_design, resized and buffers          121 and 11            0 and 0
new or resized cells                        132                   701
nets routed again                           320                   1,344
functional setup, ss (sign-off)             +1.421 ns             +1.330 ns
worst hold, ff (sign-off)                   +0.076 ns             -0.001 ns
detailed route violations                   0                     0
antenna violations after the last round     0                     0
pass time                                   2,693 s (11 threads)  5,776 s (2 threads)
==========================================  ====================  ====================

The slew pins at ss fall from 110 to 19 and the capacitance pins from 2 to
1, but fewer items pass, because the nets that are left are worse than
before and miss at more corners. Neither slack figure comes from the cut
step. The worst setup path (lb0 dout1[3] to lb0.p1_rdata[3]) holds no cut
buffer, and its launch clock passes core_clk_leaf_25_delay of the clock
step. The hold miss is a scan stitch from Q to SCD with no cell between,
whose capture clock passes media_clk_gate_18_leaf_9_delay_pre and
media_clk_gate_18_leaf_9_delay. The pass's hold repair had left it at
+0.050 ns before the route.

The table sorts the pins that are left after eco-11 (flow count at ss).

====================================  ====  ====  ==============================================
Cause                                 Nets  Pins  Example
====================================  ====  ====  ==============================================
piece routed far longer than the      2     7     net23624, 1,107 um before the cut, its
path it was cut from                              driver's piece 2,865 um after (1.96 ns)
weak gate kept from sizing            4     8     _77829_/Y a221oi_1, 24 um (0.818 ns)
drive-1 buffer kept from sizing       2     4     wire30971/X buf_1, 179 um (0.831 ns)
SRAM output, piece routed longer      1     1     ps.u_macro/dout1[4], 251 um to a buffer
                                                  53 um away (50.6 fF)
====================================  ====  ====  ==============================================

Of the two long pieces, net25703 handed to its buffer a load that lies next
to the driver (_49726_/A) together with the far ones below ps, and the
buffer, placed on the path to the far loads west of ps, was routed back to
it (2,541 um). The driver's piece of net23624 runs 2,865 um to a buffer that
stands on the old path west of ps, and its route was not traced. The six
nets behind weak drivers were set dont_touch for repair_design as cut nets,
so their a221oi_1, o21ai_0, nor4_1, buf_1 and clkbuf_1 drivers were not
sized, and each now drives a buf_8 input.

5. Second run, eco-12
=====================

The weak drivers of section 4 were kept from sizing by the dont_touch hold
of step 3, so commit e56d09c drops that hold. repair_design now sizes the drivers
of cut nets on their old extracted wire as well. eco-12 is the same pass as
eco-11 with that commit, from the same files in another build folder, run in
5,636 s on two threads. Its log gives::

    eco: 267 buffers on routed paths of 236 nets
    [INFO RSZ-0034] Found 56 slew violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 24 nets.
    eco: 747 new or resized cells
    eco: 1399 nets routed again

The ECO route and the one antenna round (30 nets) ended with no violation,
and the check after it found no antenna violation. The table gives the
flow's count on the pass's own slow extraction and the stage's own slack
figures, beside those of eco-11.

==========================================  ============  ============
Figure                                      eco-11        eco-12
==========================================  ============  ============
slew pins over 0.75 ns, ss (flow), nets     19 (8)        6 (3)
worst slew, ss (flow)                       1.960 ns      0.798 ns
capacitance pins over the limit, ss (flow)  1             0
functional setup, ss (stage)                +1.330 ns     +1.339 ns
worst hold, ff (stage)                      -0.001 ns     -0.009 ns
==========================================  ============  ============

The six pins left are the outputs of two a221oi_1 and one o21ai_0 on 20 to
30 um of wire and the cut buffers they drive (_77829_/Y at 0.798 ns).
repair_design did not size these three, and why was not studied. The hold
miss is on the same scan stitch as in eco-11 (g_word[21].word[53] SCD).
The long pieces and the SRAM output of eco-11 are not repeated. Since every
full route places detours anew, this does not show that their cause is
gone.

6. Failed and not checked
=========================

- Only one ECO pass was run with the change, on signoff-9's first pass in
  place of its second. The first pass on route-9 and a whole run with the
  change were not run. In a whole run the first pass would cut the misses
  of route-9 and the second what the first pass's routes leave.
- The checkout carries the clock step of eco-10, which signoff-9 did not.
  Its delay cells are part of this pass's 701 new or resized cells and
  1,344 nets routed again, and the hold miss at ff and the 91 ps of setup
  lost come with them. The cut step was not run without the clock step.
- The sign-off was run with ``--only electrical,slack,antenna``. Its drc,
  lvs, clocks and other checks were not run on eco-11. Routing DRC rests
  on the detailed router's own count (no violation).
- The electrical check still fails on eco-11 (19 slew and 1 capacitance
  pins at ss), and the slack check fails on the hold miss of -0.001 ns at
  ff.
- The route of net23624's driver piece was not traced.
- The finish stage and the sign-off were not run on eco-12, so its figures
  are the flow's own count and the stage's slack only.
- Capacitance is checked against its target on the macro outputs only, and
  the kit's cells are left to the slew target. This rests on the Liberty
  limits and was not checked net by net.
- buf_8 as the only cell, the 3 um join and the equal steps along the path
  were not varied.
