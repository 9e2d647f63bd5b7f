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
models, two testbenches, the constraints of both modes and the flow scripts
through GDS exist. The flow has run through detailed placement (place-1) and,
on that database, through the clock tree and global route (cts-1/grt-1).
Detailed routing, GDS and the whole sign-off run are still open, so several
targets below have no measured figure yet. The clock tree misses its
insertion cap, as design review finding R4 foresaw, and needs the planned
trunk. The bench passes all ten runs, and the mutant draw over all modules
catches 25 of 30 (26 needed), which stands in `signoff/pending`. Figures of
place-1 and cts-1/grt-1 come from the RTL of commit f67ca16, before the media
link reset fix, which changed one gate after the synchronizers.

The table gives each target against its measured figure and the run that
made it.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk period, setup at ss_100C_1v60 with OCV | 12.0 ns, slack >= 0 | +0.089 ns (propagated clocks, global route) | cts-1/grt-1 |
| host_clk, media_clk, apb_clk setup | 16.0, 20.0, 40.0 ns | +2.79, +5.80, +16.27 ns (ideal clocks, placed) | place-1 |
| hold at ff_n40C_1v95 | slack >= 0 | +0.160 ns (global route) | cts-1/grt-1 |
| port budgets (media 8.0/20 at the pin, host 8.8/16, APB 18/40) | as the lock | constraints pass `signoff --early` | place-1 |
| skew per domain | <= 0.6 ns | core_clk 1.380, media_clk 0.683, host_clk 0.226, apb_clk 0.043 ns (slow, global route): **miss** | cts-1/grt-1 |
| insertion | <= 3.5 ns, media_clk <= 3.0 ns | core_clk 5.134 ns **miss**, media_clk 2.987, host_clk 2.696, apb_clk 1.105 ns (slow, global route) | cts-1/grt-1 |
| recovery and removal on every reset tree | slack >= 0 | recovery +1.08 ns (ideal clocks, placed) | place-1 |
| pulse loop bound | <= 6 core cycles | not yet measured by a project script | |
| utilization over the L | 45% | 46.7% | place-1 |
| outline and notch | 1.4:1, notch 35% x 40% | 2,850 x 2,036 um, notch 998 x 814 um | place-1 |
| pin sides, macro orientation, keep-outs | as the floorplan | `scripts/check_floorplan.py` passes | place-1 |
| signal layers | met1 to met4 | global route on met1 to met4, no overflow; detailed route not finished | cts-1/grt-1 |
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
targets: `make place`, `make cts`, `make grt`, `make route`, `make finish`,
`make gds` and `make views` (the flow stage by stage and the hand-off views),
`make clock-report`, `make model` (Murphi models, outside CI) and
`make signoff` (the whole sign-off run).

## Open items

- Mutant survivors: 25 of 30 caught, 26 needed (runs/bench.rst).
- Clock tree: core_clk insertion and skew, media_clk skew (runs/cts_grt_1.rst).
- Detailed routing, GDS, DRC, LVS, IR drop and the whole sign-off run.
- Own scripts not written yet: scan shift simulation through every chain,
  four-state reset simulation, loop-bound and resume measurement in
  simulation, utilization from the routed database, IR figures.
- Coverage joins CI at RTL freeze, and the outline is recomputed then.
- Found by reading: the core halves of the media FIFOs still reset through an
  AND of the raw media_rst_n pin and the core region reset in front of their
  synchronizer, the pattern that hid the core reset from the media side in
  simulation. It follows the pin in every run so far.
