.. ----------------------------------------------------------------------------
.. cts_grt_1.rst    first clock tree and global route
.. ----------------------------------------------------------------------------

====================================
Run record: cts-1 and grt-1
====================================

1. Run
======

The database of run place-1 (RTL of commit f67ca16, before the media link
reset fix) was taken through ``flow/cts.tcl`` and the global stage of
``flow/route.tcl``: clock tree synthesis with the SRAM clock pins hung on the
register tree afterwards, the SDC read again with the tree built, setup and
hold repair at both corners with a hold margin of 0.12 ns, global route on
met1 to met4 and five rounds of antenna repair. CTS and global route ran on
four threads, in 266 s and about 6 minutes. Detailed routing was started on
eight threads and had not finished when this record was written, so no
routing DRC count exists yet.

2. Figures
==========

The setup and hold slack of each clock after global route and antenna repair
is given below (ns, worst negative slack and total).

=========  ============  =============  ===========  ============
Clock      Setup, slow   Setup, fast    Hold, slow   Hold, fast
=========  ============  =============  ===========  ============
core_clk   +0.089, 0     +3.307, 0      +0.730       +0.173
host_clk   +2.510, 0     +5.291, 0      +0.694       +0.174
media_clk  +2.604, 0     +8.314, 0      +0.719       +0.174
apb_clk    +16.101, 0    +18.315, 0     +0.655       +0.160
=========  ============  =============  ===========  ============

Global route converged with no overflow. The 900 overflows of its first
iterations lay on met2 over ptr1 (x 1,100 to 1,300 um, y 1,400 to 2,000 um).
Antenna repair inserted 3,351, 803, 291, 118 and 94 diodes in its five rounds.
Hold repair at the tree added 972 delay cells, including the media input
hold, against about 300 in the plan. After the tree the worst setup path of
core_clk was -0.668 ns (TNS -35.5 ns), all from scan_en, which the flow leaves
free of case analysis; without the scan paths it was -0.157 ns.

``scripts/clock_report.tcl`` on the global-routed database gave the skew and
insertion below (estimated wires, late derate).

=========  ==============  =========  ==============  =========  ======
Clock      Insertion slow  Skew slow  Insertion fast  Skew fast  Result
=========  ==============  =========  ==============  =========  ======
core_clk   5.134           1.380      2.069           0.585      FAIL
media_clk  2.987           0.683      1.207           0.261      FAIL
host_clk   2.696           0.226      1.087           0.080      pass
apb_clk    1.105           0.043      0.455           0.023      pass
=========  ==============  =========  ==============  =========  ======

3. Diagnosis
============

The tree builder puts the 162 clock gates on a tree of their own and adds 17
to 23 delay cells to balance it against the free branches, and six or seven
buffer stages bring core_clk to about 4.5 ns at the registers at the slow
corner. Its root landed at about (1,590, 1,120) um instead of the planned
central band near (800, 1,000) um, and the latest sink is ptr0's clk0, which
sits 1.2 mm from any core_clk register. Balanced levels, larger clusters,
wider buffer spacing, fewer delay cells and a delay-buffer derate did not
help. Design review finding R4 predicted this: the planned hand-built trunk
from the north pin to a root in the central band, with the gated nets listed
for the builder, is the next step. The clock report was also seen to fail on
a tightened limit (``--insertion 2.0``, 4 misses) and on a database without
parasitics.
