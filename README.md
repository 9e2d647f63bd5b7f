# PVCE

PVCE is the program-and-verify ECC convergence engine of one media channel of
a storage-class memory controller. It BCH-encodes 512-bit write lines from the
fabric (t = 8 over GF(2^10), 80 parity bits), programs each 592-bit codeword
into a 600-cell media row through the PHY, reads the row back, and pulses only
the cells that still differ until the residual count fits a budget. Lines that
reach the pulse limit are remapped to spare cells or reported failed with
their syndromes. It is one flat level, `pvce`, in sky130hd at 83.3 MHz
(core_clk 12.0 ns), with six SRAM macros and `LINES` = 2 lines interleaved in
the loop.

![Placement of run place-1, each unit in its own colour, macros in dark grey](runs/place.png)

The picture shows run place-1: the L-shaped core (2,850 x 2,036 um less the
998 x 814 um southeast notch where the PHY sits), the line buffer macros at
the bottom, the parity store in the middle and the pointer table along the
top. The loop (red) and the media link (blue) sit around the inside corner.

## Status

The design is **not signed off**. The RTL, the reference model, the Murphi
models, the testbench, the constraints of both modes and the flow through
detailed placement exist. The clock tree, routing, GDS and the whole sign-off
run are still open, so most targets below have no measured figure yet. The
figures come from the commit that adds this table, with the RTL of commit
f67ca16 for the placement figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk period, setup at ss_100C_1v60 with OCV | 12.0 ns, slack >= 0 | +0.84 ns (ideal clocks, placed) | place-1 |
| host_clk, media_clk, apb_clk setup | 16.0, 20.0, 40.0 ns | +2.79, +5.80, +16.27 ns (ideal clocks, placed) | place-1 |
| hold at ff_n40C_1v95 | slack >= 0 | +0.05 ns (ideal clocks, placed) | place-1 |
| port budgets (media 8.0/20 at the pin, host 8.8/16, APB 18/40) | as the lock | constraints pass `signoff --early` | place-1 |
| skew per domain | <= 0.6 ns | not yet (no clock tree) | |
| insertion | <= 3.5 ns, media_clk <= 3.0 ns | not yet (no clock tree) | |
| recovery and removal on every reset tree | slack >= 0 | recovery +1.08 ns (ideal clocks, placed) | place-1 |
| pulse loop bound | <= 6 core cycles | not yet measured by a project script | |
| utilization over the L | 45% | 46.7% | place-1 |
| outline and notch | 1.4:1, notch 35% x 40% | 2,850 x 2,036 um, notch 998 x 814 um | place-1 |
| pin sides, macro orientation, keep-outs | as the floorplan | `scripts/check_floorplan.py` passes | place-1 |
| signal layers | met1 to met4 | not yet (not routed) | |
| static IR drop at 6 mW per SRAM | <= 3% per rail | not yet | |
| lines per media iteration | >= 1.9 | 1.995 | runs/bench.rst |
| resume after a clock restart | <= 16 cycles | met in every checked restart of the stops run | runs/bench.rst |
| cell count | about 36,000 | 33,717 (area mapping, LINES = 2) | runs/lines_choice.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench with its PHY model |
| `model/` | Python reference model and case generator; `model/murphi/` the protocol models |
| `tests/cases/` | test inputs written by the model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and register map, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Python 3 with pytest, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, and, for `make model`
only, rumur (Debian package `rumur`). `build/` holds every result and may be a
link to a cache folder.

## Commands

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/pvce.toml --only
lock,design,bench,mutants`, and the flow through detailed placement with the
floorplan check and `signoff run --early` on the placed database. Other
targets: `make place` (flow to detailed placement), `make model` (Murphi
models, outside CI), `make signoff` (the whole sign-off run).
