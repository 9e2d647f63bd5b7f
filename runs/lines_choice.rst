.. ----------------------------------------------------------------------------
.. lines_choice.rst    first synthesis count and the LINES setting
.. ----------------------------------------------------------------------------

=====================================
Run record: cell count and LINES
=====================================

1. Run
======

The whole RTL (commit "Loop unit: admission, fetch, compare/count/syndrome
pipeline, pulse builder, remap") was read with read_slang and mapped flat by
Yosys to the typical sky130_fd_sc_hd Liberty with the default ABC script
(area-oriented), once for each accepted value of LINES. The six SRAM macros
are black boxes and are not counted. Scan replacement, clock tree and repair
buffers are not included.

2. Result
=========

The table gives the mapped cell count for each value.

=====  ======  ==================  =======================
LINES  Cells   Distance to 36,000  Loop unit alone (Yosys
                                   generic cells)
=====  ======  ==================  =======================
1      30,278  -5,722              16,256
2      33,717  -2,283              21,076
3      38,252  +2,252              28,397
=====  ======  ==================  =======================

The flow's own synthesis maps for delay at 12.0 ns (Kogge-Stone adders and a
delay script in ABC). For LINES = 2 it gives 53,970 cells including buffers.

3. Decision
===========

LINES = 2 and LINES = 3 lie equally far from the estimate (2,283 against 2,252
cells, a difference of 0.1% that a change of synthesis settings moves either
way). LINES is set to 2, the planned value. Note that LINES = 1 would also fail
the locked throughput goal of at least 1.9 lines per media iteration, since
each iteration then completes one line.

Nothing was padded or cut to approach the estimate. The loop unit takes the
failing positions for a remap from the residual store after the decision
instead of a separate capture pipeline during the stream; this saved about
6,700 cells and keeps the remap command inside the six-cycle bound.
