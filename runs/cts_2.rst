.. ----------------------------------------------------------------------------
.. cts_2.rst    clock trunks against the stock tree
.. ----------------------------------------------------------------------------

==============================
Run record: cts-2, clock trunks
==============================

1. Runs
=======

The placed database of run place-2 (RTL of commit 1ddffd3, 59,000 cells after
placement) was taken through ``flow/cts.tcl`` five times: once with the stock
tree builder, as in cts-1, and four times with the hand-built trunks of
``flow/clock_trunk.tcl``. Each run ended with setup and hold repair at both
corners. ``scripts/clock_report.tcl`` then read every database with the
placement estimate (wires of met3 and met4 for clock nets), late derate, at
each corner.

2. Figures
==========

The table gives the earliest and latest arrival at a register or SRAM clock
pin of core_clk and media_clk at the slow corner (ns), and the functional
setup slack that the stage reported without scan_en paths.

=====================================  ============  ==============  ========  =============
Tree                                   core_clk      media_clk       core      Setup, slow
                                       (skew)        (skew)          fast
=====================================  ============  ==============  ========  =============
stock builder, root buffer at the pin  3.55 - 4.88   2.34 - 2.94     1.96      -0.053
                                       (1.33)        (0.60)
trunk 1: binary tree over 16 register  3.68 - 5.62   2.88 - 4.57     2.23      +1.092
taps, 600 um repeaters                 (1.95)        (1.69)
trunk 2: quarters, 8 register and 4    2.64 - 4.47   2.74 - 3.25     1.79      +1.092
gate taps, 1,500 um repeaters          (1.82)        (0.52)
trunk 3: quarters, 12 register and 4   3.02 - 4.69   2.53 - 3.47     1.91      +0.744
gate taps, 800 um repeaters            (1.67)        (0.94)
trunk 4: as trunk 3, 1,200 um          3.05 - 4.50   2.53 - 3.47     1.79      +0.744
repeaters (kept)                       (1.45)        (0.94)
=====================================  ============  ==============  ========  =============

host_clk stayed within its limits in every run (at most 3.00 ns, skew 0.40 ns
with the trunks), and apb_clk arrives at 1.45 ns with 0.02 ns of skew.

3. Diagnosis
============

The first trunk joined its taps to the wrong clusters (the list of tap nets
came back in the order of the split, not of the clusters), which placed some
registers 1 mm from their tap, and its binary tree took eight buffer levels
before the first local tree. After that was fixed, the taps were split in
quarters and the clock gates moved to taps of their own at the same depth as
the register taps, so that a gate stands in place of a local tree's first
level. A tree of 12 and 4 taps has every tap two levels below the root.

A clkbuf_16 takes 0.34 to 0.77 ns a stage at ss_100C_1v60 with the 5% derate,
depending on its load (0.02 to 0.36 pF). The latest register of trunk 4 sees
ten stages::

    core_clk_pin_buffer       0.339
    core_clk_trunk_repeater_1 0.434
    core_clk_root             0.691   load 0.359 pF, fanout 4
    core_clk_tap_a_repeater_1 0.557
    core_clk_tap_a            0.635   load 0.332 pF, fanout 4
    core_clk_tap_aa           0.513
    clkbuf_regs_0_            0.249   registers split from an SRAM pin
    clkbuf_0_..._regs         0.289
    clkbuf_1_0__f_..._regs    0.474
    clkbuf_leaf_0_..._regs    0.452   total 4.67 ns

The register sinks of core_clk span 2,450 x 1,900 um, and the pin sits 900 um
above their centre. The root and each quarter buffer drive about 3 mm of
wire, and the local trees below 300 to 600 registers take three levels, four
where a tap holds an SRAM clock pin. Even without the repeaters and the SRAM
split, nine stages at about 0.4 ns remain, so the 3.5 ns cap is not reachable
with this floorplan and cell library at the slow corner. The fast corner is
within the cap (1.79 ns) and within the skew limit (0.57 ns).

media_clk met its limits with the stock builder (2.94 ns, skew 0.60 ns), and
the gate tap of its 32 FIFO word gates arrives later than the register taps
with the trunk. Trunk 4 was kept for core_clk because it gives 0.80 ns more
setup slack and 0.38 ns less insertion. The miss of core_clk insertion and
skew and of media_clk skew stays listed with these figures and causes after
three different trees. Moving the core_clk pin to the head of the ptr1 to
ptr2 channel would save one repeater stage, and is left for the next
floorplan, since the pin plan is the specification's.
