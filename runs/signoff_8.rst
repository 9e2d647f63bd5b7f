.. ----------------------------------------------------------------------------
.. signoff_8.rst    whole run of the cts-5 flow from a clean checkout
.. ----------------------------------------------------------------------------

=============================================
Run record: signoff-8, whole run of b2e3359
=============================================

1. Run
======

Commit b2e3359 (the flow of cts-5, RTL of 1ddffd3, no ECO delay cells) was
cloned into an empty folder, ``build/`` was made a link to an empty cache
folder, and ``make signoff`` was run there as one command at 00:28:35 UTC,
with 4 threads for most stages and 10 for detailed routing and the ECO.
Other runs (eco-7, eco-8 and the bench checks of the READ release change)
shared the machine from global placement on.

The table gives the time of each stage from ``run_times.txt``.

==================  ========  ===================================================
Stage               Time (s)  Result
==================  ========  ===================================================
synth                    105
floorplan, pdn            21
global_place             752
place                     81
cts                      940  trees equal to cts-5 (core_clk 2.591 to 3.013 ns
                              on the placement estimate)
grt                      685  no overflow
route                  3,639  equal to route-8: +1.330 ns functional setup at ss
eco, first pass        5,545  no DRT-1231, 681 new or resized cells
eco, second pass       4,953  +1.322 ns setup at ss, +0.053 ns hold at ff
finish, gds, views      ~420
signoff run           ~3,000  SIGNOFF FAIL (27 passed, rebuilt and record
                              failed, electrical open); drc 2,871 s
==================  ========  ===================================================

2. Clock trees
==============

The clock report (``scripts/clock_report.tcl`` with the ECO's own
extraction, run beside the whole run on its ECO database) gives the
figures below at ss_100C_1v60 with the 5% late derate.

==========  ====================  ===========  ======
Clock       Arrivals (ns)         Skew (ns)    Result
==========  ====================  ===========  ======
core_clk    2.584 to 3.373        0.789        FAIL
media_clk   2.276 to 2.774        0.498        pass
host_clk    1.904 to 2.331        0.427        pass
apb_clk     0.953 to 1.010        0.057        pass
==========  ====================  ===========  ======

core_clk meets its insertion cap and misses its skew cap by 0.19 ns, as
route-8 did. The earliest sink is ptr0's clk0. The layer check finds 40 of
635 branch nets with 324 um of met1 and met2 beyond their pins. The ECO
delay cells of run eco-8 (run record "clock delay cells in the ECO, eco-8")
were made on the same route and were not part of this commit.

3. Sign-off run
===============

The sign-off command ended with the line below. The own checks had only
started when the run was stopped for the landing::

    SIGNOFF FAIL pvce (not signed off): 27 passed; failed: rebuilt, record; open: electrical; not applicable: lock, frozen, levels, faults

The table gives each check.

=============  =========================  ==================================
Check          Result                     Note
=============  =========================  ==================================
lock, frozen   N/A                        no lock copy in a clean checkout,
                                          nothing frozen
rebuilt        FAIL, 1 of 9               the committed views are those of
                                          signoff-7's database; this run's
                                          tree differs (expected, see below)
design, size,  PASS
structure,
bench, equiv,
crossings,
coverage
placement,     PASS                       antenna 1 of 1
grid,
antenna,
parasitics
electrical     OPEN, 6 of 19              listed in the pending list
corners,       PASS                       slack 48 of 48
slack,
macros,
gatesim
power, ir      PASS                       96.7 mW, drop 0.38% (6.90 mV)
                                          on VGND, 0.36% (6.46 mV) on VPWR
exceptions,    PASS                       clocks 28 of 28, port skew and
constrained,                              clock pin slew included
clocks, sdc,
mutants,
routing, rtl,
lvs, drc
record         FAIL, 14 of 16             setup slack 1.322 ns against
                                          1.568 ns recorded from signoff-7
                                          (within 0.24 ns), and 5,942
                                          excepted endpoints against 5,936
                                          (within 2%)
=============  =========================  ==================================

The electrical lines at ss give 147 slew pins over the 0.75 ns limit (worst
place25880/A at 4.242 ns) and 8 capacitance pins (worst wire30052/X at
229.8 fF against 81.49 fF, and SRAM outputs of ps at 67.66 fF against
27.56 fF), against 190 and 6 on signoff-7::

    OPEN  electrical   6 of 19 items passed, 451 s
            fail slew/func/ss_100C_1v60: 147 pins over; worst place25880/A 4.242 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 8 pins over; worst wire30052/X 229.8 fF (at most 81.49)

The rebuilt check compares the committed views with the ones that this run
built. They were written from signoff-7's database, and this run's clock
trees move the port arrivals, so every Liberty view and both SDC views
differ. They were not replaced, because main has since changed the RTL
(READ release) and the ECO (delay cells), so neither database is the one
that the next whole run will build.

4. Not run
==========

- Every own check
  (clock-report, check-routed, reset-x, loop-bound, resume, scan-shift,
  ir-figures) of the make target. The run was stopped by the landing
  after about 5 h 40 min. The clock report above was run beside it on the
  ECO's database. ``scripts/ir_figures.py --limit 1``, the script of the
  ir-figures target, was later run on this run's ``report.json`` and gave
  ``IR FIGURES PASS: worst rail 0.38%, limit 1.0%``.
- ``runs/signoff.csv`` was not renewed. The record fails because the
  setup slack of this flow (+1.322 ns) is lower than signoff-7's by more
  than the 0.24 ns tolerance, and the excepted endpoints differ by six.
  The next whole run of main, with the new RTL and the delay cells, is to
  renew it with ``--record``.
