.. ----------------------------------------------------------------------------
.. eco_19.rst    last fixes on the ECO's routed database
.. ----------------------------------------------------------------------------

===========================================================
Run record: eco-19, last fixes on the ECO's routed database
===========================================================

1. Causes
=========

signoff-16 left three misses on the layout of the reset repair (run record
"signoff-16, whole run of the reset repair"). Each was traced on its
``eco.odb`` with the ECO's own extraction, whose figures agree with the
sign-off's on these items (-0.188 ns, 45.5 fF, 0.769 ns, 12,273).

Setup, -0.188 ns at ss on lb0.u_macro/dout1[21] to lb0.p1_rdata[21]. The
read data left the pin at (505.8, 517.8 um) and reached the capture logic at
(1078, 574 um) through 16 repeaters, 4.19 ns for 631 um. Their positions
show the cause. The chain runs from x = 550 to 770 um and back three times
in the row above the macro, one set of repeaters from each long-wire repair
that the net went through. Each repair buffered the route or estimate of its
time, the router had taken the short nets between the earlier repeaters
round the crowded pin row, and each new set sat on that detour. The
databases of each stage show where each repeater came from:

================================  =============  ==========================
Repeaters                         x (um)         Made by
================================  =============  ==========================
wire27992 to wire27986, 7         551 to 994     place stage, repair_design
wire30565 to wire30561, 5         557 to 769     route stage, repair round
eco_cut_7130870 to ..._6830867    612 to 761     second ECO pass, cut
wire30928 (dlymetal6s2s_1)        553            second ECO pass, repair
================================  =============  ==========================

ptr2.u_macro/dout0[13], at +0.08 ns, had the same pattern with 12
repeaters.

Capacitance, ps.u_macro/dout1[4] at 45.5 fF against 27.56 fF. Its only load
is 60 um away, so the 45 fF is a detour of the net that the second ECO pass
routed again after it sized the load. The ECO checks the macro outputs
before its changes, not after the new routes.

Slew, 0.769 ns on _67034_/Y and place18298/A. The driver is an a32oi_4,
the largest of its family, on 212 um of met2 (rd_data[16]), so no sizing
can mend it.

Antenna, net29781 into ps.u_macro/addr1[2], met3 side-area ratio 12,273
against 11,137, with 22 diodes on the net from the ECO's rounds. The
address pins have a gate of 0.06 um2, and the rule's allowance stops rising
at 11,600 for 22.5 um2 of diode area, so no number of diodes can bring this
net under it.

2. Change
=========

Commit 17545e3 adds the stage ``eco_patch`` (``flow/eco_patch.tcl``) after
the ECO's second pass. It reads ``eco.odb`` with the ECO's extraction and
makes four kinds of fix, each by a rule and not by name:

* Every chain of two or more single-load repeaters on a path under the ECO's
  setup margin (0.10 ns) whose hops add up to more than twice the distance
  between its ends is removed and built again as buf_8 cells at
  ``PATCH_REPEATER_UM`` (200 um) steps along an L between its ends, with the
  first at the pin when a macro drives it.
* Every macro output over ``CAP_MARGIN_PCT`` (20%) below its capacitance
  limit gets a buf_8 at the pin.
* Every macro input that ``check_antennas`` reports gets a buf_8 next to it,
  whose input gate is twelve times the address pin's.
* Every net with a pin over 5% below the slew limit gets a buf_8 at its
  driver.

The new and changed nets are routed again by the detailed router inside
their pins' box. The global router is not run, because its incremental mode
stops on a net that the ECO routed in its box (GRT-0703, seen on the first
trial). A gate that is still over an antenna ratio after the route gets a
diode and its net is routed again, for up to two rounds. ``finish.tcl`` and
the clock report read the new database.

3. Runs
=======

Both runs used a copy of signoff-16's build, whose stages up to ``eco.odb``
the clean build of signoff-17 repeats byte for byte from the global
placement to the global route.

The first trial, at four threads, found three chains, one output, one
antenna pin and one slew net, and routed 15 nets in 587 s with no violation
left. Its only new miss was the slew buffer's output net: 212 um of met2 into
place18298/A (buf_2), a side-area ratio of 690 against 400. The diode round
was added for it, and the second trial at four threads ended with no antenna
violation in 1,078 s:

::

    eco_patch: 4 repeaters after lb0.u_macro/dout1[21] replaced by 1, 424 um of hops for 181 um
    eco_patch: 12 repeaters after eco_cut_6830867/X replaced by 2, 1114 um of hops for 448 um
    eco_patch: 12 repeaters after ptr2.u_macro/dout0[13] replaced by 2, 1158 um of hops for 371 um
    eco_patch: ps.u_macro/dout1[4] at 45.5 fF against 27.6 fF buffered at the pin
    eco_patch: ps.u_macro/addr1[2] buffered at the pin for its antenna ratio
    eco_patch: rd_data[16] driven by sky130_fd_sc_hd__a32oi_4 buffered at its driver
    eco_patch: diode at place18298/A

The detailed route went from 167 violations to none in four iterations, and
the diode's route from 11 to none in three.

========================================  ==========  ==========
Figure, ss unless marked                  eco.odb     eco_patch
========================================  ==========  ==========
functional setup                          -0.188 ns   +0.109 ns
functional setup at ff                    +3.289 ns   +3.470 ns
hold at ff                                +0.049 ns   +0.049 ns
pins over the slew limit                  2           0
macro outputs over the capacitance limit  1           0
antenna violations                        1           0
========================================  ==========  ==========

The stage was then run again at eleven threads, as ``make signoff`` runs
it, in 1,120 s with the same log lines, route sequences and figures, and
``make`` built the final database, GDS and views from it. The committed
views were renewed from that build, and ``signoff run --only`` of 16 checks
with ``--record`` ran on it at four jobs in 24 min::

    PASS  rebuilt      9 of 9 items passed, 1 s
    FAIL  antenna      1 of 2 items passed, 137 s
            fail pending/*: nothing fails under the pending row pvce:antenna: remove the row
    FAIL  electrical   19 of 20 items passed, 315 s
            fail pending/*: nothing fails under the pending row pvce:electrical: remove the row
    PASS  corners      12 of 12 items passed, 317 s
    FAIL  slack        48 of 49 items passed, 320 s
            fail pending/*: nothing fails under the pending row pvce:slack: remove the row
    PASS  clocks       28 of 28 items passed, 488 s
    PASS  routing      6 of 6 items passed, 649 s
    PASS  lvs          11 of 11 items passed, 870 s
    PASS  drc          3 of 3 items passed, 1441 s

size, bench, parasitics, placement, exceptions, constrained and power passed
as well. The three pending rows were removed, and ``runs/signoff.csv`` holds
the run's figures: setup +0.109227 ns, hold +0.048201 ns, power 100.254 mW,
cell area 709,472 um2 and wire 3,938,370 um. The clock report on the new
database repeats signoff-16's skew and insertion to the picosecond, and its
layer check the same 50 nets and 680 um.

The checks not run here (lock, design, coverage, mutants, gatesim, equiv,
rtl, structure, crossings, macros, grid, IR drop, sdc, goals) and the own
checks are left to the next whole run.

4. Not checked
==============

The chain rule was tried only on the three chains of this layout. A chain
whose L crosses a macro is left as it is and reported. The box guides keep
each new net within 7 um of its pins' box, which a crowded box could leave
unroutable. Neither case arose here.
