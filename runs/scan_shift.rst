.. ----------------------------------------------------------------------------
.. scan_shift.rst    scan chain trace and shift simulation
.. ----------------------------------------------------------------------------

====================================
Run record: scan shift
====================================

1. Set-up
=========

``make scan-shift`` (``scripts/scan_shift.py``, rules in
``scripts/scan_checks.mk``) checks the eight chains of a gate netlist, by
default ``$(BUILD_DIR)/final.v``, and writes its bench, logs and report
``scan_shift.rpt`` into ``$(BUILD_DIR)/checks/scan``. Another netlist is
given as ``NETLIST=...``.

The chains are first traced in the netlist. Each chain is walked back from
scan_out[n] through buffers and inverters to a scan flop's Q, then on from
its SCD, until scan_in[n] is reached. Each scan flop's clock is traced through
the clock tree and the clock gates to its clock port. The check fails if a
chain does not reach its scan_in, holds a flop of another domain, or visits a
flop twice, if the chain lengths of a domain do not add up to its scan flops,
if a storage cell other than a region release register is not a scan flop, if
a region release register is a scan flop, if any SCE pin of a scan flop or
clock gate is not driven by scan_en, or if a chain ends on a synchronizer
first stage (flops named ``meta`` or ``sync_meta``).

The netlist is then simulated in the shift mode with Icarus Verilog 13, on
the kit's cell models (``primitives.v`` and ``sky130_fd_sc_hd.v`` with
``FUNCTIONAL`` and ``UNIT_DELAY=#1``, read in place). Only the sequential
cells carry the 1 ns delay, so the clock tree adds no skew and no shift path
races. The SRAM macros are generated shells whose outputs are 0, because
shift never reads them. All four clock ports carry one 40 ns clock, scan_en
and scan_mode are 1, the four resets are held at 1 and every other input is
0. Every chain receives its own PRBS-23 sequence, 256 bits longer than the
longest chain. The check searches every delay at which scan_out repeats the
sequence sent, and fails unless that delay is exactly the traced length, or
if scan_out is X or Z in any cycle after the flush.

Verilator 5.046 was also tried on the same bench. It built in 6 minutes and
ran in 1.2 s, but it has two states, so it cannot show an unknown chain
output, and Icarus was kept.

2. Result
=========

``build/pvce/final.v`` did not yet exist. The check was run on netlists
written by ``write_verilog`` from ``place.odb`` and ``cts.odb`` of the flow
run on the RTL of commit 09946d6. Both pass with the same chains, listed
below.

=====  =========  =====  ===============  =================================================
Chain  Clock      Flops  Flushed after    Last flop
=====  =========  =====  ===============  =================================================
0      core_clk   1,557  1,557 cycles     ptr0.p1_rdata[13]
1      core_clk   1,561  1,561 cycles     ptr1.p0_rdata[4]
2      core_clk   1,560  1,560 cycles     u_regs.u_bridge.core_rdata[12]
3      core_clk   1,551  1,551 cycles     u_regs.u_core.u_fail_log.syndromes[20]
4      core_clk   1,548  1,548 cycles     u_loop.u_remap.work[40]
5      host_clk   1,157  1,157 cycles     u_host_rst_sync.held
6      media_clk  2,355  2,355 cycles     u_media_link.u_media_reset.held
7      apb_clk       91     91 cycles     u_regs.cmd_wdata[15]
=====  =========  =====  ===============  =================================================

The chains hold 11,380 flops, exactly the scan flops of the netlist (core_clk
7,777, host_clk 1,157, media_clk 2,355, apb_clk 91). The only storage cells
off the chains are the four region release registers
``u_core_reset.g_region[0..3].region_q`` (dfrtp_1). All 55 synchronizer first
stages shift straight into the flop they feed, and none ends a chain. Chains
5 and 6 end on the second stage of a reset synchronizer. All 11,380 scan
flops and 162 clock gates take SCE from scan_en. No fault of the chains was
found. Chain 6 sets the shift length of one load, 2,355 cycles or 94.2 us at
40 ns.

The run times of the final runs are given below. The simulation runs on one
thread, and repeated runs took between 100 and 155 s as the machine load
varied.

=========  =========  =======  =====  =============
Netlist    Instances  Compile  Run    Whole check
=========  =========  =======  =====  =============
place.odb  104,816    4 s      93 s   102 s, 670 MB
cts.odb    108,368    4 s      130 s  139 s, 690 MB
=========  =========  =======  =====  =============

3. Seen to fail
===============

``--break cut``, ``--break open`` and ``--break swap`` check a copy of the
netlist in which one link of chain 3 is tied to 0, left floating, or swapped
with another link. A hand-edited copy of the ``cts.odb`` netlist in which
scan_out[5] is taken from ``u_host_rst_sync.meta`` instead of
``u_host_rst_sync.held`` was checked as well. Every bad input exits with
status 1 and prints SCAN FAIL, as listed below.

=========================  ================================================================
Bad input                  What the check reported
=========================  ================================================================
cut, flop 775 of chain 3   chain 3 reaches a constant after 776 flops, 775 scan flops on no
                           chain, the pattern arrives at no delay (946 of 1,835 bits differ)
open, same flop            as cut, and 1,835 X or Z at scan_out[3] from cycle 776
swap, flops 517 and 1,034  chain 3 has 1,034 flops and flushes after 1,034 cycles, the
                           other 517 form a loop off the chains, so the counts differ
scan_out[5] from meta      chain 5 ends on the synchronizer first stage
                           u_host_rst_sync.meta, u_host_rst_sync.held on no chain
netlist cut short          ``line 87075: expected a name``
stray ``reg`` line         ``line 5001: expected '(', found ';'``
missing netlist            ``... does not exist``
PDK_ROOT unset             ``.../primitives.v does not exist``
=========================  ================================================================

4. Not covered
==============

The final netlist after routing was not checked yet, because it did not
exist. The simulation uses functional models with unit delays, so it proves
connectivity and the scan_en, scan_mode and clock gate control in shift, not
the shift timing, which the sign-off covers in the mode ``shift``. Capture
cycles are not simulated. First stages and region registers are recognised by
their RTL names (``meta``, ``sync_meta``, ``region_q``), so a renamed
register would escape those two rules, though not the counts.
