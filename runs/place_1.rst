.. ----------------------------------------------------------------------------
.. place_1.rst    first placement of the full design
.. ----------------------------------------------------------------------------

==============================
Run record: place-1
==============================

1. Run
======

The full RTL with ``LINES`` = 2 (the loop unit of commit f67ca16) was taken
through ``make place``: Yosys synthesis mapped for delay at 12.0 ns at
ss_100C_1v60, the L-shaped floorplan with the six macros placed by query, scan
replacement, the power grid, timing-driven global placement with stitching
into eight chains, repair_design and detailed placement, on four threads.
Timing is at the slow corner with 5% derates and the lock's uncertainties, on
ideal clocks with placement parasitics. No clock tree was built, so the
figures leave out insertion and skew.

2. Figures
==========

The stage times and the main figures are given below.

====================  =========================================
Item                  Value
====================  =========================================
synthesis             78 s, 51,941 cells, 11,384 flip-flops
floorplan and scan    5 s
power grid            10 s
global placement      574 s
detailed placement    46 s
placed cells          59,658, of which about 11,000 buffers
utilization over L    46.7% (core 4.893 mm2, cells and taps
                      0.670 mm2, macros 1.613 mm2)
chains                5 x about 1,555 (core), 1,157 (host),
                      2,355 (media), 91 (APB)
====================  =========================================

The worst setup slack of each clock is given below.

=================  ========  =================================================
Clock              Slack     Worst path
=================  ========  =================================================
core_clk           +0.84 ns  scan_en into the scan-enable pins (free in the
                             flow, held by case analysis at sign-off)
core_clk, D pins   +1.75 ns  ptr0 read data into its macro-edge register
host_clk           +2.79 ns  host_rsp_ready into the response output stage
media_clk          +5.80 ns  media_wr_ready into the write-beat output stage
apb_clk            +16.27 ns apb_paddr into the held command fields
crossings          +0.97 ns  scan_en into a readback FIFO word (set_max_delay)
recovery           +1.08 ns  scan_mode into a loop register's reset
hold (ff_n40C)     +0.05 ns
=================  ========  =================================================

The total negative slack is 0 on every clock, so the long paths of the RTL
needed no fix at this stage. ``signoff run --early`` on this database passed
lock, exceptions, constrained, sdc and placement (taps) in both modes.

3. What was not checked
=======================

The clock tree, routing, parasitic extraction and the fast corner after the
tree were not run. The picture ``runs/place.png`` shows this placement, each
unit in its own colour (grey cells are repair buffers and small units).

4. Floorplan check on a bad input
=================================

``scripts/check_floorplan.py`` was run once on a copy of this database with
four defects made by hand: ptr0 turned to R0 and moved, host_rsp_valid moved
to the north edge, and one scan input of chain 5 disconnected. It exited with
status 1 and printed::

    FAIL  macro     ptr0  R0 ... orientation R0, away from the plan, top edge 2363.140 not 0.8 um above a multiple of 6.9, outside the die
    FAIL  keep-out  855 cells within 10 um of a macro ...
    FAIL  pins      ... host_rsp_valid on north met2 (planned west)
    FAIL  scan      ... chain 5: last flop does not reach scan_out[5]
    FLOORPLAN FAIL (4 checks)
