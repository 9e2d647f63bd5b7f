.. ----------------------------------------------------------------------------
.. eco_electrical.rst    slew and load repair of the ECO, eco-6
.. ----------------------------------------------------------------------------

====================================================
Run record: eco-6, slew and load repair of the ECO
====================================================

1. Run
======

eco-6 is the two-pass timing ECO of commit 19f1eba on the routed database
of the release run. That commit stays on its own branch and is not part of
the flow, because its first pass left more misses than the flow's ECO
(section 4). That database, its slow and fast extraction and the
SRAM views were copied into a separate build folder, and the passes were
run with ``make -o build/pvce/route.odb build/pvce/eco.odb THREADS=4
ROUTE_THREADS=4``. The release run's own ECO started from the same files
with the previous script and ten routing threads, and it is called the eco
of the release run below. Its route stage gives the functional setup of
route-5 (+1.321 ns at ss).

Slew and load misses are counted as in the run record "slew and load
misses of eco-3 and eco-5", section 1, on each database with its own slow
extraction. The slew limit is 0.75 ns and the SRAM dout limit is 27.56 fF.

2. Cause
========

The ECO reads the previous stage's SPEF and never calls
``estimate_parasitics``, so the resizer warns that it has no estimate::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 754 slew violations.
    [INFO RSZ-0036] Found 19 capacitance violations.
    [INFO RSZ-0039] Resized 619 instances.
    [INFO RSZ-0038] Inserted 97 buffers in 380 nets.

The checks of repair_design nevertheless see the extraction, not the wire
load models. A session on the release run's route database with its SPEF
lists 1,285 pins over a limit on 256 driver nets before the repair, and the
global-route database of the same run gives one pin on the placement
estimate. None of the 256 nets is excluded. Every net is a signal net,
not special and not a clock net, and neither the net nor its driver is
marked dont_touch. The drivers are placed and not locked, apart from nine
SRAM outputs whose macros are fixed in place.

The nets are found, but they are repaired only by sizing. For each net
repair_design walks a Steiner tree between the pins and puts buffers where
the wire on that tree exceeds the load, slew or length limit. The wire is
priced with the per-um values of ``set_wire_rc``, not with the extraction,
as its trace shows (``layer=-1``, resistance in ohm/m)::

    [DEBUG RSZ-repair_net] drvr slew violation pin=place22706/X slew=2.178 max_slew=0.600
    [DEBUG RSZ-repair_net]  wl=350.5 l=350.5
    [DEBUG RSZ-repair_net]  load_slew=0.295 r_drvr=2.438 max_load_slew=0.750 r_wire=634.42853 ... layer=-1 wire_res=1810000

net22706 carries 2,785 um of routed wire and 523 fF, with a worst load
slew of 2.790 ns, but its tree is 402 um long, so the walk finds no miss
even with the slow extraction's resistance, and the driver is only sized.
This matches the buf_12 drivers of the long nets of eco-5. Over the 184
nets with a long-net miss on the release run's route, the routed wire is
2.22 times the pins' half perimeter (median, 1.54 to 3.60 from the 10th
to the 90th percentile). The half perimeter is at most 661 um and above
600 um on nine nets only, so the missing ``-max_wire_length`` is a minor
cause. The SRAM outputs fail in the same way. lb1 dout1[11] has 680 um of
routed wire and 98 fF, and its tree is 96 um, priced at 22 fF, just under
the limit less its 20% margin.

The table gives what repair_design did to the nets of the route database
that are over a limit, in one session per variant on the same files. A
net counts as buffered when a new cell is in its fanout. The buffer counts
of the first and last rows are those logged by the two ECO runs.

=======================================  ========  ========  ========  ========
Variant of repair_design                 buffers   long      long      SRAM
                                         (design)  buffered  sized     buffered
=======================================  ========  ========  ========  ========
as in the ECO                            97        4         171       1 of 9
with ``-max_wire_length 600``            104       10        165       1 of 9
with the extraction's wire RC            159       39        137       2 of 9
with both (eco-6)                        160       39        137       2 of 9
=======================================  ========  ========  ========  ========

The long columns count the 183 long nets over the slew limit. The SRAM
column counts the nine dout nets over their capacitance limit.

3. Fix
======

The ECO now sets the signal wire RC at each corner to the values that the
extraction gives per um of routed wire (run record "wire RC of the flow
against route-5", section 5) before repair_design, and gives repair_design
the flow's wire-length limit, as the earlier stages do. No limit or margin
was changed and no net is left out. The walk then buffers the nets whose
tree alone is long enough. The nets whose routed wire is long only because
of the router's detours are still only sized.

4. Results
==========

The table compares the first pass of eco-6 with that of the eco of the
release run, both on the same route database and each measured on its own
database and slow extraction. The slack figures are the stage's own
(``figures eco_first``), with the worst hold of any clock at ff.

==========================================  ===============  ===============  ===============
Figure                                      route of the     eco of the       eco-6
                                            release run      release run,     first pass
                                                             first pass
==========================================  ===============  ===============  ===============
slew pins over 0.75 ns (nets)               1,211 (247)      259 (84)         290 (85)
slew pins on long nets                      896              192              236
capacitance pins over the limit             74               9                28
SRAM dout pins over 27.56 fF                9                6                7
worst slew                                  2.790 ns         2.861 ns         5.221 ns
buffers from repair_design                                   97               160
new or resized cells                                         727              790
nets routed again                                            1,790            1,873
functional setup, ss                        +0.621 ns        +1.563 ns        +1.117 ns
worst hold, ff                              +0.031 ns        +0.056 ns        +0.064 ns
antenna nets after the last round                            1                0
pass time                                                    7,718 s          5,258 s
==========================================  ===============  ===============  ===============

The input's figures are the ECO's own before its repairs (``figures
eco_first_in``), with scan_en and scan_mode held at 0. The release run's
pass stopped once on DRT-1231 after 1,591 s and was resumed in a second
session of 6,127 s, with ten routing threads against four.

The first pass of eco-6 is worse than that of the release run, although
it does what the fix intends on the nets of the route database. The next
table sorts the slew pins after the first pass by the cell that drives
them.

==========================================  ===============  ===============
Driver of the missing net                   eco of the       eco-6
                                            release run      first pass
==========================================  ===============  ===============
cell of the route database, resized         149 (50 nets)    78 (30 nets)
cell of the route database, unchanged       20 (12 nets)     13 (9 nets)
cell inserted by the pass                   90 (22 nets)     199 (46 nets)
==========================================  ===============  ===============

The pins on the route database's own drivers fall from 169 to 91. The
buffers that the walk adds are chosen for the wire of its tree, so most
are clkbuf_1, buf_1 and clkbuf_2 (162 of the 199 pins), and the router
gives them the same detours (lb0 din0[25] at 5.221 ns behind a buf_1 with
1,176 um of wire). 21 of the 28 capacitance pins are outputs of buffers
that the pass inserted. The second pass sizes from the extraction again, so the result
of the fix is judged after it.

5. Failed and not checked
=========================

- Building the walk's tree from the global routes
  (``est::set_parasitics_src global_routing`` after
  ``global_route -start_incremental``) was tried on net22706 and ended the
  session with a floating point exception, so it was not pursued.
- The detours of the router were not studied. net22706 runs from
  x = 791 to 1,609 um and up to y = 2,043 um, above ptr1, while its pins lie
  between x = 1,251 and 1,561 um and y = 1,356 and 1,448 um.
- The second pass of eco-6 had repaired (225 slew and 15 capacitance
  violations found, 131 cells resized, 27 buffers inserted, 325 nets routed
  again), finished its ECO route and was routing its first antenna round
  when this record was written. Its result was not measured, and neither
  was the second pass of the release run, so no final figures are given.
- Only the func mode at ss_100C_1v60 was counted, on the flow's own
  extraction. The sign-off was not run on eco-6.
- The small buffers of the walk were not kept out of the ECO. Whether the
  second pass sizes them enough is open.
