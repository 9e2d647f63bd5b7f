.. ----------------------------------------------------------------------------
.. reset_x.rst    four-state reset simulation of the outputs
.. ----------------------------------------------------------------------------

========================================
Run record: four-state reset simulation
========================================

1. Set-up
=========

``make reset-x`` (``scripts/reset_x.py`` with ``tb/pvce_reset_x_tb.sv``)
simulates the top ``pvce`` in Icarus Verilog 13 with four-state values and
checks that no output is unknown after reset. It takes about 2 s and builds
into ``$(BUILD_DIR)/checks/reset_x``.

Icarus Verilog 13 does not elaborate the RTL as written. It rejects the
packed-array constants of ``pvce_syndrome`` and the variable selects of packed
arrays in ``pvce_ccs`` and ``pvce_loop``. Yosys (``read_slang``, ``proc``,
``opt_clean``, no optimization) therefore elaborates the RTL first and writes
it back as Verilog processes and expressions, and Icarus simulates that file.
The clock gates use the kit's cell model (``sky130_fd_sc_hd.v`` with
``FUNCTIONAL``). The kit's SRAM model does not elaborate in Icarus either (its
array is declared after its first use), so ``tb/pvce_sim_models.sv`` models
both macros with the same port timing. Its array starts unknown, and an
unknown enable, write enable, mask bit or address spoils the data it could
touch.

Every input is known from time 0 and the four clocks run at 12, 16, 20 and
40 ns. The outputs are first left unknown for 100 ns, and the bench fails if
none of them is. All four resets are then asserted for 600 ns and released in
the order APB, media, host, core, 20 ns apart. The checks start 200 ns after
the last release, past every synchronizer and the core region registers, and
run for 12 us. In that window the bench writes the pointer row of one row by
APB, reads ID and an unmapped offset, sends one line, serves its READ,
PROGRAM and final READ from a one-row PHY model, takes the DONE response,
reads STATUS and then idles.

2. Outputs checked
==================

Each output is sampled at every falling edge of its own clock in the window.
The data buses are checked only where the PVCE interface and register map
makes them valid, as listed below.

==========================  ====================================  =======
Output                      Checked                               Samples
==========================  ====================================  =======
host_req_ready              every host_clk cycle                  750
host_rsp_valid              every host_clk cycle                  750
host_rsp_addr, _status      while host_rsp_valid is 1             1
media_cmd_valid             every media_clk cycle                 600
media_cmd_op, _row          while media_cmd_valid is 1            3
media_wr_valid              every media_clk cycle                 600
media_wr_data, _mask        while media_wr_valid is 1             10
apb_pready                  every apb_clk cycle                   300
apb_pslverr                 every apb_clk cycle                   300
apb_irq                     every apb_clk cycle                   300
apb_prdata                  in the last cycle of a read           3
scan_out                    every core_clk cycle                  1,000
==========================  ====================================  =======

3. Result
=========

The run passes with no unknown sample::

    window 960.8 ns to 12966.0 ns, 2 READs, 1 PROGRAMs, 1 responses
    FIGURE reset_x_samples 4621
    FIGURE reset_x_unknown 0
    RESET-X PASS

4. Seen to fail
===============

The bench takes two defines for bad inputs, ``SKIP_RESET`` (one reset never
asserted) and ``FORCE_X`` (one output forced unknown for 100 ns), passed as
``make reset-x RESET_X_DEFINES=...``. The results are listed below.

=======================  ======  ================================================
Define                   Result  What the check reported
=======================  ======  ================================================
(none)                   PASS    0 of 4,621 samples unknown
SKIP_RESET=0, core       FAIL    7,984 unknown, host_req_ready at 976.2 ns first
SKIP_RESET=1, host       PASS    0 unknown, see below
SKIP_RESET=2, media      FAIL    1,841 unknown, media_cmd_valid at 980.4 ns first
SKIP_RESET=3, APB        FAIL    APB accesses never end, 10 unknown beat samples
FORCE_X=apb_pready       FAIL    3 unknown, apb_pready at 3,720.6 ns first
=======================  ======  ================================================

Without host_rst_n the outputs are still known, because every host register
is also cleared by core_rst_n through its own synchronizer into host_clk
(PVCE specification, section 6.3). Without apb_rst_n the APB outputs stay
known but no access ever completes, so the pointer row is never written and
the PROGRAM beats built from it are unknown.

5. Not covered
==============

The simulated file is the Yosys elaboration of the RTL, not the source text.
Most of its conditions are conditional operators, which merge unknowns where
an ``if`` statement would take the else branch. Its 40 multi-way selects
(from ``case`` statements) are ``casez`` functions that, like the source,
take the default branch on an unknown selector. Scan mode, clock stops and
resets after the first are not simulated, and only one line passes through
the loop.
