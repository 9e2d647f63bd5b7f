.. ----------------------------------------------------------------------------
.. signoff_1.rst    first whole sign-off run on the routed design
.. ----------------------------------------------------------------------------

==============================
Run record: signoff-1
==============================

1. Run
======

``signoff run signoff/pvce.toml --record`` ran on the final database, GDS
and netlist of route-1 (``runs/route_1.rst``), RTL of commit 1ddffd3, in the
modes func and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with
DRC and LVS. It took 24 minutes, most of it in DRC (1,411 s from the start).
The verdict::

    SIGNOFF FAIL pvce (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

2. Results by check
===================

The table gives every check and its result.

===========  ======  =========================================================
Check        Result  Figure or first miss
===========  ======  =========================================================
lock         pass    the locked limits are included unchanged
design       pass    14 of 14
bench        pass    11 runs, lines_per_iteration 1.995
coverage     pass    lines 99.63%, branches 99.39%
mutants      pass    26 of 30 (86.7%), control 17 of 20 (85%)
gatesim      pass    22 of 22 on the synthesized and final netlists
size         pass    51,654 synthesized cells (limit 1.5 x 72,000)
equiv        pass    final netlist equal to the synthesized one
rtl          pass    final netlist matches the RTL
structure    pass    6 of 6
crossings    pass    10,223 crossings, all under a listed scheme
placement    pass    67,342 cells placed legally with taps
macros       pass    11 of 11
grid         pass    7 of 7
routing      pass    no open or short, 3.78 m of wire, 529,863 vias
antenna      FAIL    49 nets, worst ratio 550 against 400 (met3)
power        pass    94.3 mW on the workload run (macros 62.3 mW)
ir           pass    VGND 0.37%, VPWR 0.35% (6.7 mV), limit 3%
drc          pass    no violation in the kit's deck
lvs          pass    11 of 11
corners      pass    12 of 12
parasitics   pass    every loaded net annotated
slack        FAIL    setup -0.361 ns (func, ss, 19 endpoints, TNS -4.63 ns);
                     hold -0.070 ns (func and shift, tt and ff, 4 endpoints);
                     output hold -0.015 ns (shift, ff, 27 media outputs)
clocks       FAIL    media_clk port registers 0.82 ns from the mean (limit
                     0.6); clock pin slew 176 ps at tt on 115 pins (limit 150)
electrical   FAIL    slew over 0.75 ns on 1,532 pins at ss (worst 3.22 ns);
                     capacitance over the limit on 70 pins (worst
                     ps.u_macro/dout1[22], 251 fF against 27.6 fF)
sdc          pass    25 of 25
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    bench_lines_per_iteration 1.995 (at least 1.9)
===========  ======  =========================================================

Recovery and removal were met on every reset tree in both modes: recovery
+7.13 ns (func, ss) and removal +0.043 ns (func, ff) at worst, both on the
region release registers of the core reset.

3. Report excerpts
==================

::

    fail setup/func/ss_100C_1v60: -0.36089 ns (at least 0), u_media_link.u_beat_fifo.rd_bin_at_wr[4]$_DFF_PN0_/Q to u_loop.u_pulse_builder.a_pos[0]$_DFFE_PP_/D; 19 of 23244 endpoints miss, by 4.632 ns in all
    fail hold/func/ff_n40C_1v95: -0.070338 ns (at least 0), fail_syndromes[6]$_DFFE_PP_/Q to u_regs.u_core.u_fail_log.syndromes[167]$_DFFE_PP_/SCD; 4 of 23185 endpoints miss, by 0.1884 ns in all
    fail output_hold/shift/ff_n40C_1v95: -0.015137 ns (at least 0), media_wr_data[49]$_SDFFCE_PP0P_/Q to media_wr_data[49]; 27 of 243 endpoints miss, by 0.2251 ns in all
    fail port_skew/func/ss_100C_1v60/media_clk: 0.8217 ns (at most 0.6), u_media_link.back_data[31]$_DFF_P_/CLK at 2.613, mean 3.435; 188 of 253 port registers over
    fail slew/func/tt_025C_1v80: 176.18 ps (at most 150), u_loop.u_pulse_builder.wr_data[63]$_DFFE_PP_/CLK; 115 of 11384 pins over
    fail slew/func/ss_100C_1v60: 1532 pins over; worst _49650_/A2 3.221 ns (at most 0.75), _62917_/A1 3.221 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 70 pins over; worst ps.u_macro/dout1[22] 250.9 fF (at most 27.56), place23294/X 570.6 fF (at most 353.4)
    fail nets: 49 nets break an antenna rule: _03081_ on met3 at u_loop.g_slot[0].u_slot.code_valid[5]$_SDFF_PP0_/D (ratio 414.14, at most 400.00), ...

4. Diagnosis
============

Slew, capacitance and antennas have one main cause. The SRAM LEF gives its
output pins no diffusion area, so every net driven by a macro's read data
looked undriven to the antenna repair, which added diodes in each of its
rounds without clearing the fault. Up to 20 diodes stood on one read data
net (``reports/grt_electrical.txt`` lists ``ps.p1_rdata[26]`` with them),
and their load and the long wires gave the worst slews and the capacitance
misses at the macro outputs. The run-time LEF copy now gives each output
pin the diffusion area of a buf_2 output.

The setup miss is a path from the beat FIFO's read pointer copy to the
pulse builder through a chain of seven placement buffers (4.3 ns), launched
0.70 ns later than it is captured. The hold misses are scan paths inside the
fail log, and the output hold misses are media outputs in shift mode, which
counts from the mean clock arrival while func counts from the pin. The flow
repaired neither, because its hold repair reads only the functional
constraints and the stage figures of route-1 did not read the extracted
parasitics correctly (``runs/route_1.rst``). A timing ECO stage on the
routed database (``flow/eco.tcl``) now repairs setup by sizing, and hold in
func and then in shift.

The clock pin slew comes from leaf clusters of 30 sinks within 120 um, and
the media port skew from the media_clk tree (skew 1.06 ns at ss after
routing, ``make clock-report``). The leaf clusters are now at most 24 sinks
within 60 um.

No miss called for an RTL change, so the RTL stays frozen at 1ddffd3.

5. Own checks on the same database
==================================

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
clock-report    FAIL    core_clk 3.84 - 5.56 ns, skew 1.72 ns (ss);
                        1.37 - 2.06 ns, skew 0.68 ns (ff); media_clk
                        2.74 - 3.81 ns, skew 1.06 ns (ss); host_clk 2.95 ns,
                        0.57 ns; apb_clk 1.46 ns, 0.02 ns
check-routed    pass    48.1% over the L, signals on met1 to met4
scan-shift      pass    eight chains, 11,380 scan flops, on final.v
reset-x         pass    0 unknown of 4,621 samples
loop-bound      pass    6 core cycles over 368 pulses
resume          pass    12 cycles over 68 events
ir-figures      pass    0.37% worst rail
==============  ======  ====================================================
