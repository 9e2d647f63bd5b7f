.. ----------------------------------------------------------------------------
.. integration.rst    placing, clocking and powering pvce in the controller
.. ----------------------------------------------------------------------------

=======================
PVCE integration notes
=======================

1. Design
=========

PVCE is one flat hard block, ``pvce``, in sky130hd with six SRAM macros. The
controller places one instance for each media channel. The block is an
L-shaped die whose southeast notch holds the PHY, with the host link on the
west edge, the media link on the two notch edges and every clock, reset, scan
and APB pin on the north edge. It has four asynchronous clocks (core_clk
12.0 ns, host_clk 16.0 ns, media_clk 20.0 ns, apb_clk 40.0 ns), one reset
for each, eight scan chains and one supply domain (VPWR and VGND). Ports,
protocols and registers are given in the PVCE interface and register map.

The block is signed off at ``LINES`` = 2 by signoff-19, a clean-checkout
``make signoff`` of commit 367bd34 whose sign-off run and own checks all
passed (run record "signoff-19, clean-checkout whole run of 367bd34"). The
stress run at ``LINES`` = 1 stays open (section 10). The hand-off views in
``views/`` are signoff-19's. Unless a section names signoff-16 or a later
run, its figures are those of signoff-15, a clean-checkout ``make signoff``
of commit 9dd660d on the RTL before the reset repair (run record "reset
crossings of the host FIFO and the media link"), and they are to be
measured again on the new layout.

2. Outline, pins and keep-outs
==============================

2.1 Outline
-----------

The die is drawn as a rectilinear outline with its origin at the lower-left
corner. Its dimensions are listed below (PVCE specification, section 9.1).

===========================  ==================================
Item                         Value
===========================  ==================================
die bounding box             2,946 x 2,104 um (6,198,384 um2)
notch, southeast             1,031 x 842 um
inside corner                (1,915, 842)
die area of the L            5,330,282 um2
core margin                  10 um from every die edge
LEF                          CLASS BLOCK, SIZE 2946 BY 2104
===========================  ==================================

2.2 Signal pins
---------------

Pins sit just inside the die edge, 1.2 um long, on met3 on the west and
east-facing edges and on met2 on the north and south-facing edges. The
positions below are pin centres read from the final DEF of signoff-9, equal
to those of signoff-7 and signoff-8. Every bus runs bit 0 first, from south
to north or from west to east.

=================================  ===================  =====  ======================
Pins                               Edge                 Layer  Position (um)
=================================  ===================  =====  ======================
host_req_addr[31:0]                west, x = 0          met3   y 563.4 to 774.9
host_req_data[63:0]                west                 met3   y 781.7 to 1,210.7
host_req_last, _ready, _valid      west                 met3   y 1,217.5 to 1,231.1
host_rsp_addr[31:0]                west                 met3   y 1,237.9 to 1,449.4
host_rsp_ready, _status, _valid    west                 met3   y 1,456.2 to 1,476.6
host_clk, host_rst_n               north, y = 2,104     met2   x 40.7, 48.5
scan_en, scan_mode                 north                met2   x 700.8, 703.1
core_clk, core_rst_n               north                met2   x 1,545.4, 1,552.7
apb_p* (81 pins), apb_irq          north                met2   x 1,561.5 to 1,828.3
apb_clk, apb_rst_n                 north                met2   x 1,850.4, 1,858.6
media_clk, media_rst_n             north                met2   x 1,880.7, 1,888.5
scan_in[n], scan_out[n]            north                met2   section 6
media_cmd_* (36 pins)              notch, x = 1,915     met3   y 43.9 to 300.2
media_rd_data[63:0], _valid        notch, x = 1,915     met3   y 307.7 to 776.2
media_wr_data[63:0]                notch, y = 842       met2   x 1,958.5 to 2,419.4
media_wr_mask[63:0]                notch, y = 842       met2   x 2,426.7 to 2,887.7
media_wr_ready, media_wr_valid     notch, y = 842       met2   x 2,895.0, 2,902.4
=================================  ===================  =====  ======================

2.3 Keep-outs and layers
------------------------

Signals inside the block route on met1 to met4 only, and met5 carries only the
block's horizontal supply straps across the whole L. check-routed on the final
database and the sign-off routing check both pass on signoff-15. The abstract
obstructs li1 to met5 over the whole L, so no chip wire crosses the block.
The notch is free of shapes and holds the PHY, which faces the media pins on
both notch edges.

The keep-outs inside need nothing from the controller. They are a 10 um halo
of standard cells around every SRAM, a 2 um halo of the SRAM grid, and soft
blockages in the 80 um channels between lb0 and lb1 and between ptr0 and ptr1.

3. Clocks
=========

Each clock enters at one north pin and drives its own tree, built by the
block's flow. The specification caps the insertion at 3.5 ns (3.0 ns for
media_clk) and the skew at 0.6 ns (PVCE specification, section 6.1). The
skew is judged with the OCV derates, as the late arrival of one sink less
the early arrival of another, less the derate difference on their common
path.

The current flow builds the trees with inverting top levels and a balance of
early branches, and its ECO puts delay cells after early leaves within a
window derived from the skew with the derates (PVCE specification, sections
10.1 and 10.2). The table gives the clock report on signoff-19's routed
database after its patch stage: the earliest and latest arrival at a
register or SRAM clock pin, and the skew with the derates. Every figure
meets its cap.

=========  =====  ======================  =====  ======================  =====
Clock      Sinks  ss_100C_1v60,           Skew   ff_n40C_1v95,           Skew
                  earliest to latest      (ns)   earliest to latest      (ns)
                  (ns)                           (ns)
=========  =====  ======================  =====  ======================  =====
core_clk   7,811  2.988 to 3.264          0.552  1.108 to 1.247          0.245
host_clk   1,156  1.967 to 2.309          0.465  0.723 to 0.833          0.152
media_clk  2,357  2.598 to 2.896          0.446  0.935 to 1.080          0.195
apb_clk       91  1.019 to 1.085          0.098  0.391 to 0.423          0.044
=========  =====  ======================  =====  ======================  =====

signoff-9, with the earlier form of the step, missed the skew cap on
core_clk (0.694 ns) and media_clk (0.676 ns) at ss. The clock branch nets
of signoff-19 run on met3 and met4 away from their pins, which the
project's layer check passes.

The clock report covers the slow and fast corners only, so the insertion and
skew at tt_025C_1v80 were not measured. At tt, signoff-19 gives only the mean
arrival at the port registers (section 4) and a worst clock pin slew of
118.85 ps against the 150 ps limit. The chip tree takes each clock pin as one
sink with the insertion above. Host and APB ports are timed from the mean
arrival at their port registers, so the fabric registers that face them must
be balanced to the block's clock pin plus that mean. The PHY times the media
ports from media_clk at the pin, so the insertion of media_clk is spent
inside the block's budget. core_clk times no functional port, only the scan
ports of chains 0 to 4, scan_en and scan_mode. media_clk comes from the PHY
and may stop while the array is parked, and core_clk and host_clk are gated
at the block's root by the power manager (PVCE specification, section 6.1).

4. Port budgets
===============

The budgets are the specification's locked limits. Each figure is the time
that the outside takes, from the reference edge to the pin for an input and
from the pin to the next edge for an output. The minimum is 0 ns for every
port. Setup uncertainty is 3% of the period in func and 1.20 ns in shift, and
hold uncertainty is 50 ps in both.

========================  =========  ==============================  ==========  ==========
Ports                     Clock      Reference                       func (ns)   shift (ns)
========================  =========  ==============================  ==========  ==========
host_req_*, host_rsp_*    host_clk   mean arrival, port registers    8.8 of 16   20 of 40
media_cmd_*, media_rd_*,  media_clk  func: clock at the pin,         8.0 of 20   20 of 40
media_wr_*                           shift: mean arrival
apb_p*, apb_irq           apb_clk    mean arrival, port registers    18.0 of 40  20 of 40
scan_in[n], scan_out[n]   the        mean arrival, port registers    half the    20 of 40
                          chain's                                    period
scan_en, scan_mode        core_clk   mean arrival, port registers    6.0 of 12   20 of 40
core_rst_n, host_rst_n,   none       set_max_delay 12.0 ns to the    no budget   no budget
media_rst_n, apb_rst_n               synchronizers, no hold check
========================  =========  ==============================  ==========  ==========

Half the period is 6.0 ns for chains 0 to 4, 8.0 ns for chain 5, 10.0 ns for
chain 6 and 20.0 ns for chain 7. scan_en and scan_mode are held by case
analysis in both modes, 0 in func and 1 in shift. Clock ports are driven by
clkbuf_8, resets and the host, APB and scan inputs by buf_2, and media inputs
by buf_4. Media outputs drive 10 fF and every other output 20 fF.

The mean arrival is taken over the port registers of each clock. The sign-off
clocks check of signoff-19 measured it as below, together with the register
furthest from the mean at the slow corner and the check's bar for it. The
chip's registers that face host, APB and scan ports (and media ports in
shift) are balanced against these means.

=========  ==============  ========  ========  ========  ====================
Clock      Port registers  ss (ns)   tt (ns)   ff (ns)   Furthest from the
                                                         mean at ss (ns)
=========  ==============  ========  ========  ========  ====================
core_clk   10              2.956     1.677     1.116     0.098 (at most 0.5)
host_clk   1,138           2.049     1.134     0.756     0.174 (at most 0.5)
media_clk  253             2.598     1.451     0.955     0.096 (at most 0.6)
apb_clk    78              1.000     0.568     0.386     0.034 (at most 1.2)
=========  ==============  ========  ========  ========  ====================

Every port meets its budget in both modes at every corner in signoff-15. The
worst output setup slack is +2.049 ns (scan_out[0] in func at ss) and the
worst output hold slack +0.222 ns (apb_prdata[23] in func and shift at ff).

5. Resets
=========

Every reset is active low, asserts asynchronously (media_rst_n reaches the
core half of the media link only at a core_clk edge, PVCE specification,
section 6.5) and is released through a two-stage synchronizer in each domain
that it reaches, so the pins need no timing relation to any clock. The minimum lengths hold with core_clk,
host_clk and apb_clk running, and media_clk may be stopped during any reset
(PVCE specification, section 6.6). The behaviour of each reset asserted alone
is summarized below (PVCE specification, section 6.5).

===========  =======  ==================  ======================================
Reset        Minimum  Synchronized into   Effect when asserted alone
===========  =======  ==================  ======================================
core_rst_n   400 ns   core, host, media,  clears the engine, and lines in it get
                      APB                 no response (PVCE interface and
                                          register map, sections 5.1 and 6)
host_rst_n   100 ns   host                drops the line being received and the
                                          responses not yet taken. Committed
                                          lines are kept
media_rst_n  200 ns   media, core half    clears the media FIFOs. Every line in
                      of the media link   the loop replays from a verify READ,
                                          and none is lost or duplicated
apb_rst_n    200 ns   APB, core side of   abandons the access in flight.
                      the handshake       Configuration keeps its values
===========  =======  ==================  ======================================

The PHY must keep the port rules of the PVCE interface and register map,
section 4.3. While media_rst_n is asserted, the PHY abandons every accepted
command and burst, and after the release it returns no beat of a command
accepted before the reset. The PHY must therefore see the same media_rst_n
as the block.

The bench run minreset asserts each reset at its minimum length, alone and
together, from random starts (PVCE specification, section 13.3). It passed
in the bench and gate-level checks of signoff-15's sign-off run, on the
current RTL and on its synthesized and final netlists. Recovery and removal
are met on every reset tree in both modes at every corner in signoff-15,
with the least removal slack +0.104 ns at ff_n40C_1v95 (the release register
of core region 1 to cfg_bank[9]). The four-state check that no control
output is unknown after reset (reset-x) passed in signoff-15 on the
current RTL, with 0 of 4,621 samples unknown.

6. Scan
=======

The eight chains are each within one clock domain, so no lockup latch is
needed. The lengths below come from the scan-shift check on the final
netlist of signoff-15, and the pin positions from the final DEF of
signoff-9 (the floorplan scripts are unchanged since, and signoff-15's LEF
equals signoff-9's). The chains hold 11,383 scan flops (core_clk
7,780, host_clk 1,157, media_clk 2,355, apb_clk 91), and the four core region
release registers are the only storage off the chains. The check traced every
chain and flushed a pattern through each, and check-routed found the same
lengths on the final database.

=====  =========  ======  ======================
Chain  Clock      Flops   scan_in, scan_out x
                          (um)
=====  =========  ======  ======================
0      core_clk   1,557   284.1, 285.9
1      core_clk   1,553   860.9, 863.2
2      core_clk   1,568   1,416.1, 1,418.0
3      core_clk   1,551   1,981.9, 1,984.2
4      core_clk   1,551   2,548.2, 2,550.0
5      host_clk   1,157   61.0, 62.8
6      media_clk  2,355   1,901.0, 1,902.8
7      apb_clk       91   1,838.9, 1,841.2
=====  =========  ======  ======================

Chains are stitched by placement, so their lengths change from run to run
(signoff-7, on the RTL of 1ddffd3, had 1,559 and 1,562 flops on chains 1 and
2 and 1,548 on chain 4).

In shift, all four clock ports carry one 25 MHz (40 ns) test clock, scan_en
and scan_mode are 1, and the four resets are held at 1. scan_en enables
every clock gate, and scan_mode bypasses every reset synchronizer and region
release register, so a reset pin drives its tree directly. Chain 6 sets the
load length at 2,355 cycles, 94.2 us at 40 ns. In functional mode scan_en
and scan_mode must be 0.

scan_out is tied to 0 in the RTL, so the chains exist only in the netlist
and a chip RTL simulation sees 0 on every scan_out. Capture was neither
constrained nor simulated, and no test patterns were generated.

7. Power
========

7.1 Supply entry and grid
-------------------------

The SRAMs' vccd1 and vssd1 are joined to VPWR and VGND. The grid has met1
rails (0.48 um), met4 vertical straps (1.60 um at a 27.14 um pitch) and met5
horizontal straps (1.60 um at a 27.20 um pitch per net, VPWR and VGND
alternating 13.6 um apart), and met5 is tied to the SRAMs' met4 supply pins.
The supply enters only at the met5 strap ends on the die edge, where the chip
grid must meet them at the same height. The pins are listed below, from the
final DEF of signoff-9, equal to those of signoff-8.

=====  ===========================  =====  ==========================
Net    Edge                         Pins   Strap centres, y (um)
=====  ===========================  =====  ==========================
VPWR   west, x = 0                  76     38.08 to 2,078.08
VPWR   east of the northeast arm    46     854.08 to 2,078.08
VGND   west, x = 0                  77     24.48 to 2,091.68
VGND   east of the northeast arm    46     867.68 to 2,091.68
=====  ===========================  =====  ==========================

Each pin is a 1.6 x 1.6 um met5 shape. The straps of the south arm end short
of the notch edge and carry no pin.

7.2 Power and static drop
-------------------------

The sign-off power check of signoff-15 passed on the bench's workload run
(seed 1) in func at tt_025C_1v80, and its drop analysis took the block at
100.9 mW. The six SRAMs take 62.3 mW of it, of which 36 mW is the
specification's 6 mW per SRAM and 26.3 mW what the typical SRAM Liberty
gives. Of the rest, the clock network takes 19.1 mW (the delay cells of the
ECO step among it), sequential cells 14.6 mW, combinational cells 4.8 mW
and leakage 0.1 mW. signoff-8, on the RTL of 1ddffd3 and without clock
delay cells, gave 96.7 mW with 15.4 mW in the clock network.

The specification limits the static drop to 3% of the supply on each rail,
from the chip supply to any cell or macro pin. The drops of the levels add,
so the limit is shared between the block's grid and the controller grid that
feeds the strap ends. The block takes 1%, about 2.6 times its measured drop,
so its share holds for a block current up to 2.6 times the estimate, and it
leaves 2% to the controller. The shares and the drop of signoff-15, with ideal
supplies at the 122 VPWR and 123 VGND strap ends, are given below.

==================================  ===========  ===========
Item                                VPWR         VGND
==================================  ===========  ===========
limit, chip supply to cell pin      3% (54 mV)   3% (54 mV)
controller grid, to the strap ends  2% (36 mV)   2% (36 mV)
block grid, from the strap ends     1% (18 mV)   1% (18 mV)
measured in signoff-15              0.37%        0.39%
                                    (6.61 mV)    (7.05 mV)
==================================  ===========  ===========

The worst point of both rails lies at lb1, near (1,205, 310), as in
signoff-8 and signoff-9 (6.46 and 6.90 mV). The sign-off's ir check holds
the block to the whole 3%, the locked limit. The own check ``make
ir-figures`` holds the sign-off figures to the block's 1% share, and it
passed on signoff-15 (0.39%). Dynamic drop and current density were not
analysed.

8. Estimates
============

The following figures are estimates, for the reasons given.

* Every path that touches an SRAM, at every corner. The SRAMs have
  typical-corner Liberty views only, taken with a 10% derate on their own
  delays. This includes the worst setup path of signoff-15 at ss
  (+0.629 ns, from ptr0's dout0[24] to its read register) and the SRAM arcs inside the
  block's own Liberty views.
* Power and static drop. Each SRAM is taken at the specification's 6 mW on
  top of what its typical Liberty gives, and the activity comes from a
  zero-delay run, so glitch power is left out. The sign-off power check says
  so in its notes. The block's 1% share of the drop rests on the same
  estimate.

Some figures were not measured at all. The insertion and skew at
tt_025C_1v80, the clock power of the current delay step, dynamic drop and
current density have no run.

9. Hand-off views
=================

The constraints of both modes, ``constraints/func.sdc`` and
``constraints/shift.sdc``, are the flow's own. They source the sign-off
installation's ``sdc.tcl`` for the mean-arrival references and cannot be
read without it. ``make views`` builds the views below from the final
database into ``build/pvce/views``, and ``make update-views`` copies the
LEF, SDC and Liberty views into ``views/``, where the sign-off's rebuilt
check compares them with the ones just built. The committed views are those
of eco-20, whose database signoff-19 built again byte for byte, and
signoff-19 passed the rebuilt check with them (9 of 9 items). The views of
release 3 are those of commit 490d028.

* ``pvce.lef``. The abstract, with its obstructions cut to the L, signal
  pins on met2 and met3 and supply pins on the met5 strap ends.
* ``pvce.v``. The netlist without fill, tap and end cap cells (built only).
* ``pvce.sdc`` and ``pvce_shift.sdc``. The func and shift constraints with
  propagated clocks, written after the tree. Their port delays name
  port-register clock pins as reference pins, so they are read with the
  netlist.
* ``pvce_slow.lib``, ``pvce_fast.lib`` and ``pvce_typical.lib``. The
  func-mode timing models at ss_100C_1v60 (max RC), ff_n40C_1v95 (min RC)
  and tt_025C_1v80 (nominal RC), and ``pvce_shift_slow.lib``,
  ``pvce_shift_fast.lib`` and ``pvce_shift_typical.lib`` those of the shift
  mode. Each is written in a session with its own corner alone and from
  constraints without any driving cell, so that no arc holds another
  corner's delays or a driver's delay.
* ``pvce_slow.spef``, ``pvce_fast.spef`` and ``pvce_typical.spef``. The
  parasitics at each corner (built only).
* ``make gds``, ``final.gds``. The layout with the cell and SRAM layouts
  merged (built only).

Arcs through the SRAMs rest on their typical model at every corner and are
estimates.

10. Releases
============

The table gives each release with its commit, the run that proved it and the
views that went with it.

=======  ===============================  ============  ================================  ==========
Release  Content                          Commit        Proof                             Views
=======  ===============================  ============  ================================  ==========
1        RTL, reference model and a       1ddffd3       ``signoff run --only              none
         passing testbench                              lock,design,bench``, nine runs
                                                        pass, lines_per_iteration 1.995
                                                        (run record "bench and mutants",
                                                        section 1)
2        floorplan, clock and reset       4e0fce6       place-1, ``signoff run --early``  none
         plan, func and shift                           passes lock, exceptions,
         constraints                                    constrained, sdc and taps in
                                                        both modes (run record
                                                        "place-1", section 2)
3        routed design, both modes        490d028       signoff-7, clean-checkout         views/ of
         closed at both corners                         ``make signoff``: slack and       490d028
                                                        corners pass in func and shift
                                                        at ss, tt and ff
4        sign-off, release 1.0, at        367bd34       signoff-19, clean-checkout        views/ of
         ``LINES`` = 2                                  ``make signoff``: SIGNOFF PASS    367bd34
                                                        with 31 passed, every own check
                                                        passing
=======  ===============================  ============  ================================  ==========

No views went with releases 1 and 2, because the view step did not exist
then. Release 2's proof was made on the RTL of commit f67ca16, before the
bench of release 1 passed. Its sdc, constrained, exceptions and placement
checks passed again in every whole run since, and in signoff-19 on the
current RTL.

Release 3 went with the LEF, the func SDC and the func Liberty at slow and
fast of commit 490d028, which signoff-7 rebuilt equal. The shift-mode and
typical-corner views of the same database were added by a later commit.
Release 3 closes timing in both modes at every corner, but not the
electrical limits or the clock caps, which were closed later (signoff-15).

Release 4 rests on signoff-19, whose sign-off run and own checks all
passed on a clean checkout of 367bd34. ``signoff run --release`` allows no
open item, and it ended SIGNOFF PASS with 31 passed on signoff-19's
build. One miss stays in the pending list:

* lines_stress. The stress run at ``LINES`` = 1 finds no quiet point within
  the bench's 100 us.
