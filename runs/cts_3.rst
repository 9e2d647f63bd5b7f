.. ----------------------------------------------------------------------------
.. cts_3.rst    hand-built trees with levels cut by load
.. ----------------------------------------------------------------------------

===========================================
Run record: cts-3, trees cut by load
===========================================

1. Runs
=======

The six trees of cts-2 and route-3 shared one cause of their miss: the
routed trunk nets ran partly on met1 and met2. They also shared one
structure, a trunk down to a root, two levels of quarter buffers, and three
or four levels of the flow's tree builder below each tap. This record covers
a second approach, in which every level carries distance or fan-out and the
nets above the leaves keep to met3 and met4 through global routing
(``flow/clock_tree.tcl``, PVCE specification, sections 10.1 and 10.2).

The trees were first judged on the placed database of route-3 (``place.odb``
of the RTL of commit 1ddffd3), each with the placement estimate after the
constraints were read with the tree in place, at ss_100C_1v60 with the 5%
late derate. The kept tree was then built in the flow as run cts-3 on a new
placement with the core_clk pin at x = 1,545, judged after global routing,
and routed (route-5).

2. Trees on the estimate
========================

The table gives the arrivals of core_clk and media_clk at their register and
SRAM clock pins (ns) for each tree that was tried, in order.

=====================================================  ==============  ==============
Tree                                                   core_clk        media_clk
                                                       (skew)          (skew)
=====================================================  ==============  ==============
cts-2 trunk 4 (kept before, for reference)             3.05 - 4.50     2.53 - 3.47
                                                       (1.45)          (0.94)
top-down fan-outs 2 x 4 x 4, gates with their own      2.88 - 4.20     2.11 - 3.24
leaves beside the taps                                 (1.33)          (1.14)
top-down 4 x 4 x 2                                     3.04 - 4.15     2.05 - 2.98
                                                       (1.11)          (0.93)
bottom-up, load limits 0.25, 0.35, 0.45 pF by level,   2.92 - 3.75     2.48 - 3.03
gates one level above the taps                         (0.83)          (0.55)
as above, gate taps at the gate, 0.12 pF               2.92 - 3.71     2.47 - 3.04
                                                       (0.79)          (0.57)
gates cloned to leaf size (1,063 copies, not kept)     not timed       not timed
gates cloned in place of taps, 0.06 pF a copy          3.16 - 3.75     2.27 - 2.86
                                                       (0.59)          (0.58)
as above, a pin buffer for each top branch             2.96 - 3.72     2.14 - 2.82
                                                       (0.76)          (0.68)
as above, core_clk pin moved from x = 803 to 1,560     2.87 - 3.50     2.14 - 2.82
(kept)                                                 (0.63)          (0.68)
early taps swapped to weaker cells (not kept)          2.89 - 3.65     2.16 - 2.83
                                                       (0.76)          (0.67)
equal cuts in place of halving, on the placement of    2.65 - 3.59     2.21 - 2.69
cts-3, where halving gave 2.84 - 3.64 (not kept)       (0.94)          (0.48)
=====================================================  ==============  ==============

Four more settings of the kept tree (gate leaf limit 0.02 pF, tap limit
0.25 pF, branch limits of 0.30 to 0.50 pF, leaf limit 0.10 pF) came out
between 3.55 and 3.85 ns at the latest core_clk sink, none better.

The first trees were judged with the estimate made before the constraints
marked the clocks as propagated, which gave the clock nets no wire
(2.22 ns on core_clk). Those figures were discarded and the order fixed in
``flow/cts.tcl``.

The gated branches were the largest single cause of skew. A gate's registers
are placed by bit and spread over the whole FIFO or slot, so a gate that
drives them, or their leaf buffers, carries 0.1 to 0.4 pF, and the weak
sdlclkp_4 took 0.8 to 1.6 ns. Cloning the gate until each copy drives 0.06 pF
of leaf buffers brought the gated registers into line with the free ones
(core_clk skew from 0.79 to 0.59 ns). Cloning down to the registers
themselves took 1,063 copies and was dropped.

3. cts-3 and global routing
===========================

On the placement of cts-3 the tree came out as below, at the tree stage and
after global routing of the clock nets alone (branch nets on met3 and met4).

=========  ======  ====================  ====================
Clock      Copies  Tree stage            Global route
=========  ======  ====================  ====================
core_clk   316     2.84 to 3.64 ns       2.89 to 3.70 ns
media_clk  192     2.52 to 2.96 ns       2.57 to 3.02 ns
host_clk   66      2.31 to 2.78 ns       2.35 to 2.83 ns
apb_clk    0       0.95 to 1.00 ns       0.98 to 1.04 ns
=========  ======  ====================  ====================

Global routing added 0.05 to 0.06 ns, against 1.5 to 2 ns from the tree
estimate to the routed trees of route-2 and route-3. The tree stage reported
a functional setup slack of +1.40 ns at ss (cts-2: +0.74 ns). The copies'
test enables first missed setup in the flow's own view (scan_en left free,
-1.41 ns), since the copies stretched the scan_en and enable nets to 0.14 pF
on a nor2_1. repair_design now runs after the tree, with a 600 um wire
limit, and the stage ended with core_clk at -0.26 ns on scan_en paths only,
which the functional mode holds at 0.

4. Layers after detailed routing
================================

``scripts/clock_layers.py`` states the routed wire of the branch nets on each
layer and fails when one has met1 or met2 wire more than 10 um from its
pins. It failed on route-3 and again on route-5, with a tenth of the wire::

    route-3: 91 branch nets with met1/met2 wire beyond 10 um of their pins, 4772 um in all
         866.2 um  core_clk_root_net  {'met2': 552, 'met3': 1221, 'met4': 763, 'met1': 326}
    route-5: 44 branch nets with met1/met2 wire beyond 10 um of their pins, 386 um in all
          48.6 um  u_media_link.u_back_fifo.g_word\[8\].u_gate.gclk

The remaining pieces are the detailed router's jogs beside pins, at most
49 um on one net.

5. What failed or was not checked
=================================

- The kept tree misses the caps on its own estimate: core_clk reaches
  3.64 ns (cap 3.5 ns) with 0.80 ns of skew (cap 0.6 ns), and media_clk
  3.02 ns after global routing (cap 3.0 ns). It was routed all the same to
  measure how far routing moves a tree whose branch nets are held, since no
  earlier run had shown it, and the routed figures are given in
  ``runs/signoff_6.rst``.
- The skew above is the spread of late arrivals. With the early derate on the
  earliest sink it is larger (design review C1).
- The first ECO pass on route-5 stopped on DRT-1231 with the ECO of that
  time. The ECO that recovers from it then ran in its place.
