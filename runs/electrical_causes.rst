.. ----------------------------------------------------------------------------
.. electrical_causes.rst    slew and load misses by cause, eco-3 and eco-5
.. ----------------------------------------------------------------------------

===================================================
Run record: slew and load misses of eco-3 and eco-5
===================================================

1. Method
=========

The functional mode at ss_100C_1v60 has one slew limit of 0.75 ns from the
constraints and the capacitance limits of the Liberty views. Every pin over
either limit is sorted by the net it is on with
``scripts/electrical_causes.py``::

    openroad -python -exit scripts/electrical_causes.py final.odb final_slow.spef \
        --label eco-3 --work DIR --list DIR/misses.tsv

The script reads the slow Liberty and the SRAM views beside the database,
the func constraints with propagated clocks and the slow SPEF, and lists the
pins with ``report_check_types -max_slew -max_capacitance -violators``. For
each net it takes the driver cell from the database, the routed wire length
from the wire decoder, the total load from ``report_net`` and the diodes on
the net at 1.007 fF each. A pin goes to the first of these classes that
fits:

==============  ===============================================================
Class           Condition on the net
==============  ===============================================================
long net        routed wire above 600 um, the flow's ``MAX_WIRE_UM``
diode load      antenna diodes at 25% or more of the total load
weak driver     driver of drive 1 or 2 whose output is itself over the limit
other           none of the above
==============  ===============================================================

A net can fit several classes, so each flag is also counted on its own
("flagged" below). On eco-3 with ``final_slow.spef`` the script finds 473
slew and 15 capacitance pins, the counts of signoff-5, with the same worst
pins (place21179/A at 4.166 ns, wire29692/X at 227.1 fF). Note that the
report files of signoff-5 also list 105 SRAM address and control pins
against the 0.04 ns limit of the PDK's SRAM timing views, which its item
count leaves out. The flow's SRAM views have a 0.5 ns default, so the script
does not see those pins.

2. Results
==========

The table gives the pins and nets of each class at ss_100C_1v60 for
signoff-5 on eco-3 and for eco-5, the current run's final database with its
``final_slow.spef``.

================  ===========  ===========  =======  ===========  ===========  =======
Class             eco-3 pins   eco-3 nets   flagged  eco-5 pins   eco-5 nets   flagged
================  ===========  ===========  =======  ===========  ===========  =======
slew, long net    434          80           434      182          58           182
slew, diode load  0            0            0        0            0            0
slew, weak        33           5            62       2            1            2
slew, other       6            3            0        4            2            0
slew, all         473          88                    188          61
load, long net    8            8            8        1            1            1
load, diode load  0            0            0        0            0            0
load, weak        3            3            11       0            0            0
load, other       4            4            0        5            5            0
load, all         15           15                    6            6
================  ===========  ===========  =======  ===========  ===========  =======

The sign-off report on eco-5 gives 190 slew and 6 capacitance pins, with
u_loop.g_slot[0].u_slot.cells[3]$_DFF_P_/D worst at 2.372 ns. The script
gives 188 and 2.364 ns on the flow's extraction, whose via3 cut resistance
is lower than the sign-off's (run record "wire RC of the flow against
route-5", section 3).

The table gives the worst pin of each class.

=====  ===========  ==========================================  ========  ==========  =======  ======
Run    Class        Pin                                         Value     Driver      Wire     Load
=====  ===========  ==========================================  ========  ==========  =======  ======
eco-3  long net     place21179/A                                4.166 ns  clkbuf_1    1096 um  227 fF
eco-3  weak driver  lb1.u_macro/din0[19]                        3.027 ns  buf_1       591 um   123 fF
eco-3  other        place17825/A                                0.949 ns  o21ai_4     357 um   85 fF
eco-3  other, load  ptr1.u_macro/dout0[28]                      103 fF    SRAM dout0  528 um   103 fF
eco-5  long net     u_loop.g_slot[0].u_slot.cells[3]$_DFF_P_/D  2.364 ns  buf_12      2913 um  572 fF
eco-5  weak driver  place21264/A                                1.470 ns  clkbuf_1    413 um   80 fF
eco-5  other        place17813/A                                0.866 ns  o21ai_4     327 um   77 fF
eco-5  long, load   lb1.u_macro/dout1[11]                       98 fF     SRAM dout1  680 um   98 fF
=====  ===========  ==========================================  ========  ==========  =======  ======

3. Causes
=========

Long nets are the main cause in both runs, 92% of the slew pins on eco-3
and 97% on eco-5. On eco-5, 146 of the 182
long-net pins sit on nets driven by buf_12, and the long nets carry 680 to
2,956 um of wire, so a larger driver cannot help and the nets must be split
by buffers. They remain above the 600 um limit that repair_design is given,
because it works on the estimated wire RC, which at the slow corner is 10%
low in capacitance and 3.4 times low in resistance per um (run record "wire
RC of the flow against route-5", section 5).

On eco-3 the weak drivers are the drive-1 and drive-2 buffers that
repair_design put on long wires (wire29681 to wire29700, clkbuf_1, clkbuf_2
and buf_1). Nine of them drive more than 600 um and count as long nets
(37 pins), and four drive 217 to 591 um (33 pins with one sdfxtp_1 output).
On eco-5 only one such net is left (place21264/A, 413 um). No miss is caused by diodes. The largest diode share of any missing
net is 21.5% on eco-3 and 6.7% on eco-5.

The remaining capacitance misses are SRAM outputs, whose 27.56 fF limit is
exceeded by 160 to 680 um of wire. They need a buffer at the macro pin. The
remaining slew misses are on nets of 170 to 600 um driven by o21ai_4,
a221oi_4 and buf_4 cells with 40 to 139 fF of load.

4. Not checked
==============

- Only the func mode at ss_100C_1v60 was classified. The tt and ff corners
  and the shift mode were not, although the sign-off judges them too.
- The lists of signoff-5 were rebuilt on the flow's extraction of eco-3,
  not on the sign-off's SPEF. The counts and worst pins agree.
- The 105 SRAM input pins over the PDK views' 0.04 ns limit were not
  classified.
- The thresholds (600 um, 25%, drive 2) are the ones stated above. Other
  thresholds were not tried.
- No fix was run.
