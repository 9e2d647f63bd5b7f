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

![Final layout of the release run signoff-7, each unit in its own colour, macros in dark grey](runs/layout.png)

The picture shows the release run signoff-7: the L-shaped core (2,946 x 2,104 um less the
1,031 x 842 um southeast notch where the PHY sits), the line buffer macros at
the bottom, the parity store in the middle and the pointer table along the
top. The loop (red) and the media link (blue) sit around the inside corner.

## Status

The design is **not signed off**. The RTL was frozen at commit 1ddffd3 and
changed once since, at commit 6ccf872, in the loop's READ release, because
the bench run at `LINES` = 3 missed its floor (`runs/lines_range.rst`). `make
signoff` builds from a clean checkout to GDS and views, then runs the
sign-off command and the project's own checks. Its last whole run, the
release run signoff-7, was made from a clean checkout of commit 490d028 and
took 5 h 30 min (`runs/signoff_7.rst`). It ended SIGNOFF OPEN, with 29
checks passed and electrical open, and every own check but the clock report
passed. Setup and hold
are met in both modes at every corner (+1.566 ns setup at ss, +0.057 ns hold
at ff after the ECO), and DRC, LVS, antennas, IR drop, the benches on RTL and
netlists, coverage, mutants, equivalence and crossings pass. Slew and load
stay open, and the clock report fails on core_clk (3.89 ns, skew 0.84 ns)
and media_clk (3.31 ns).

The flow has changed since the release. The clock trees now have inverting
top levels and a balance of early branches on the global route of the trees
(specification, section 10.1), and the ECO ends the balance on the routed
tree with delay cells after early leaves (section 10.2). On the routed
database of cts-5 (route-8: core_clk 2.60 to 3.38 ns at ss, skew 0.78 ns)
the ECO run eco-8 gives core_clk 2.90 to 3.36 ns (late spread 0.47 ns)
and media_clk 2.30 to 2.77 ns (`runs/eco_clock.rst`). The clock report now
judges the skew with the OCV derates, and core_clk then reads 0.742 ns on
eco-8 and fails. Its layer check fails too. No whole run of the
current flow or RTL has been made. The whole run signoff-8, of commit
b2e3359 (the cts-5 flow without delay cells), ended SIGNOFF FAIL: 27 checks passed (DRC and LVS
among them), electrical is open (147 slew and 8 capacitance pins at ss),
rebuilt fails on the committed views, which are signoff-7's, and record
fails on setup slack (+1.322 ns against +1.568 ns recorded). Its own checks
were stopped by the landing (`runs/signoff_8.rst`). The whole run
signoff-9, a clean `make signoff` of commit 0cbe6f8 (the new RTL, delay
cells at the earlier window), routed clean and ended its ECO at +1.421 ns
setup at ss and +0.076 ns hold at ff, with every insertion within its cap.
Its skew with the OCV derates misses on core_clk (0.694 ns) and media_clk
(0.676 ns). The sign-off command, run beside it on its database, passes
slack and corners and lists 110 slew and 2 capacitance pins at ss. The run
was stopped by the landing in its sign-off run
(`runs/signoff_9.rst`). The ECO's delay step has since been changed to
derive its window from the skew with the derates.

The table gives each target against its measured figure and the run that
made it.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk period, setup at ss_100C_1v60 with 5% OCV | 12.0 ns, slack >= 0 | met, +1.568 ns (typical-only SRAM model, an estimate on SRAM paths) | signoff-7 |
| host_clk, media_clk, apb_clk setup | 16.0, 20.0, 40.0 ns | met in both modes at ss, tt and ff (worst func slack of all clocks +1.568 ns at ss) | signoff-7 |
| hold at every corner, both modes | slack >= 0 | met at every corner in func and shift (worst +0.057 ns at ff) | signoff-7 |
| port budgets (media 8.0/20 at the pin, host 8.8/16, APB 18/40) | as the specification's limits | met; port registers within 0.43 ns of their mean arrival | signoff-7 |
| skew per domain, with the OCV derates | <= 0.6 ns | signoff-9 (new RTL, window of 0.48 ns): core_clk 0.694 (**miss**), media_clk 0.676 (**miss**), host_clk 0.409, apb_clk 0.076 ns at ss (late spread 0.46, 0.47, 0.29, 0.04); current step, two passes on eco-8 (eco-9, eco-10): core_clk 0.555, media_clk 0.434, host_clk 0.461 (not yet a whole run); late spread only on signoff-7: core_clk 0.84 (**miss**) | clock-report on signoff-9's ECO database and on eco-10 (`runs/signoff_9.rst`, `runs/eco_ocv.rst`); signoff-7 |
| insertion | <= 3.5 ns, media_clk <= 3.0 ns | signoff-9: core_clk 3.18, media_clk 2.78, host_clk 2.19, apb_clk 1.04 ns at ss; signoff-7: core_clk 3.89 (**miss**), media_clk 3.31 (**miss**) | clock-report on signoff-9's ECO database; signoff-7 |
| recovery and removal on every reset tree | slack >= 0 | met in both modes at every corner | signoff-7 |
| pulse loop bound | <= 6 core cycles | 6 cycles over 368 pulses | loop-bound, runs/loop_bound.rst |
| resume after a clock stop or media reset | <= 16 cycles of that domain | 12 cycles over 68 events | resume, runs/loop_bound.rst |
| utilization over the L | 45% | 45.3% | check-routed on signoff-7 |
| outline and notch | 1.4:1, notch 35% x 40% | 2,946 x 2,104 um, notch 1,031 x 842 um, 6,198,384 um2 | specification 9.1 |
| pin sides, macro orientation, keep-outs, chains | as the floorplan | pass | check-routed on signoff-7 |
| signal layers | met1 to met4 | met1 to met4 only, no routing violation, DRC and LVS pass | check-routed, signoff-7 |
| slew, capacitance | Liberty's and the SDC's limits | 110 slew and 2 capacitance pins over at ss (**miss**), worst 1.484 ns; clock pin slew 132 ps at tt on signoff-7, met | signoff-9 electrical check; signoff-7 |
| antennas | no violation | none | signoff-7 |
| static IR drop at 6 mW per SRAM | <= 3% per rail | 0.39% worst rail (6.94 mV), fed at the met5 strap ends; the block's share is 1% | signoff-7, ir-figures |
| lines per media iteration | >= 1.9 | 1.995 on the RTL of 1ddffd3; 2.649 since the READ release change (`make bench`, not yet a whole run) | signoff-7 (bench); runs/lines_range.rst |
| scan chains | eight, each in one domain | 1,557/1,553/1,568/1,551/1,548 core, 1,157 host, 2,355 media, 91 apb, flushed | scan-shift on final.v |
| no control output unknown after reset | none | 0 of 4,621 samples | reset-x |
| coverage | 90% lines and branches | 99.63% and 99.39% | signoff-7 |
| cell count | about 36,000 | 51,654 synthesized for delay; 33,717 area-mapped (LINES = 2) | signoff-7; runs/lines_choice.rst |

## Releases

The table gives each release with its commit, the run that proved it and the
views that went with it. The placement, clocking, budgets, resets, scan,
power and views of the block are given in the PVCE integration notes.

| Release | Content | Commit | Proof | Views |
|---|---|---|---|---|
| 1 | RTL, reference model and a passing testbench | 1ddffd3 | `signoff run --only lock,design,bench`, nine runs pass, lines_per_iteration 1.995 (run record "bench and mutants", section 1) | none |
| 2 | floorplan, clock and reset plan, func and shift constraints | 4e0fce6 | place-1, `signoff run --early` passes lock, exceptions, constrained, sdc and taps in both modes (run record "place-1", section 2) | none |
| 3 | routed design, both modes closed at both corners | 490d028 | signoff-7, a clean-checkout `make signoff`: slack and corners pass in func and shift at ss, tt and ff (setup +1.568 ns, hold +0.057 ns), with slew and load open and the clock caps missed (`runs/signoff_7.rst`) | `views/` of 490d028 (LEF, func SDC, func Liberty at slow and fast), equal to the rebuilt ones; shift and typical views of the same database added later |
| 4 | sign-off, release 1.0 | not reached | signoff-7 ends SIGNOFF OPEN, with electrical open, and the clock report fails; `signoff run --release` cannot pass while electrical, clock_report and lines_stress stand in the pending list | none |

No views went with releases 1 and 2, because the view step did not exist
then. Release 2's proof was made on the RTL of commit f67ca16, before the
bench of release 1 passed. Its sdc, constrained, exceptions and placement
checks passed again on the frozen RTL in every whole run since. Release 3
closes timing in both modes at every corner, but not the electrical limits
or the clock caps, which stay listed. Release 4 waits on the misses of the
pending list and under "Open items" below.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench with its PHY model, and the benches of the own checks |
| `model/` | Python reference model and case generator; `model/murphi/` the protocol models |
| `tests/cases/` | test inputs written by the model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and register map, design review |
| `runs/` | run table, run records, sign-off figures and the layout picture |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with
pytest, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in
`$PDK_ROOT`, the OpenROAD flow's sky130hd platform in `$FLOW_HOME`, and, for
`make model` only, rumur (Debian package `rumur`). `build/` holds every result
and may be a link to a cache folder.

## Commands

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/pvce.toml --only
lock,design,bench,mutants,coverage`, and the flow through detailed placement
with the floorplan check and `signoff run --early` on the placed database
(14 minutes on a clean clone). The flow stage by stage: `make synth`,
`floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds`
and `views` (the hand-off LEF, netlist, SDC, and Liberty and SPEF of each
corner). `make signoff` builds everything to GDS and views, runs
`signoff run signoff/pvce.toml` and then the own checks below, and fails if
either fails.

| Target | Own check |
|---|---|
| `make clock-report` | skew and insertion of every domain at both corners, and the layers of the clock branch nets, routed database |
| `make check-routed` | floorplan rules, utilization over the L and chains on the final database |
| `make reset-x` | four-state Icarus simulation, no control output unknown after reset |
| `make loop-bound` | core cycles from the last readback beat to the next PROGRAM, at most 6 |
| `make resume` | cycles until traffic moves after a clock restart or media reset, at most 16 |
| `make scan-shift` | a pattern flushed through every chain of the final netlist |
| `make ir-figures` | the static drop of each rail from the sign-off report |

`make model` runs the Murphi models, outside CI.

## Open items

- Clock trees: the clock report now judges the skew with the OCV derates,
  the late arrival of one sink less the early arrival of another, less the
  derate difference on their common path (design review E1). On eco-8,
  whose late spread is 0.47 ns, core_clk reads 0.742 ns that way and
  fails, because its extreme sinks share only the port. Three earlier
  approaches missed core_clk's caps: the flow's tree builder under a
  hand-built trunk (route-3, up to 6.10 ns), the hand-built tree cut by load
  (route-5 and the release run, up to 3.89 ns, skew 0.84 ns), and inverting
  top levels with a balance of early branches, which met the insertion cap
  but left 0.78 ns of late spread after detailed routing (route-8,
  `runs/cts_4.rst`). The fourth, delay cells after early leaves in the ECO,
  used a window of 0.48 ns on the late arrivals, and the whole run
  signoff-9 ends with it at 0.694 ns on core_clk and 0.676 ns on media_clk
  (`runs/signoff_9.rst`). The flow now derives the window from the skew
  with the derates and puts a second cell in front of heavy leaves: one
  pass on eco-8 (eco-9) gives 0.634 ns, and a second routed pass with the
  reviewed rules (eco-10) gives core_clk 3.10 to 3.37 ns, 0.555 ns with the
  derates, media_clk 0.434 ns and host_clk 0.461 ns, so both caps are met
  in every domain. No whole run has carried this step yet
  (`runs/eco_ocv.rst`, design review E6 to E11).
- Clock branch nets: 43 keep 700 um of met1 and met2 beyond their pins on
  eco-8, which the layer check fails. The detailed router moves short
  gate-to-leaf nets off their met3 and met4 guides (route-8, 39 nets), and
  the ECO's incremental global route destroys the wire of unchanged tap
  nets when a leaf below them is resized, then routes them on met1 and met2
  (`runs/clock_hold.rst`). Holding the branch nets through the incremental
  global route is on branch clock-hold and has not finished a pass. Holding
  them through the detailed route crashed the router on write-back.
- Slew and load: the ECO repairs on the extraction but places its buffers on
  Steiner trees priced by the flow's wire RC, while the router gives long
  nets 2.2 times their pins' half perimeter, so detoured long nets are only
  sized. Pricing with the extraction's RC (eco-6) left more misses behind
  new small buffers. Pricing each net at its routed length with no drive-1
  or drive-2 buffer (eco-7) buffered 182 of 183 long nets and every SRAM
  output and left 101 slew pins before its first antenna round, against
  259, but its pass did not finish and is not measured. Repairing slew
  and load at global route on the router's own estimate, before the
  antenna diodes, takes the global-route count from 806 to 95 slew pins,
  but costs setup margin that is not understood, and its detailed route did
  not finish (branch route-repair, `runs/route_repair.rst`). None of these
  changes is in the flow (`runs/eco_electrical.rst`, `runs/eco_slew.rst`).
- The ECO recovers from DRT-1231 by routing again from the database written
  before the stopped route (`runs/eco_recovery.rst`); the cause was not
  found. The release run needed it on its first pass (1,591 s lost).
- The stress run at LINES = 1 misses its quiet point outside CI, and is
  listed in `signoff/pending`. LINES = 1, 2 and 3 reach their floors in
  the workload since the READ release change (1.329, 2.649 and 3.961).
- The loop bound has no margin (every PROGRAM at cycle 5), and the release
  of apb_rst_n takes 17 APB cycles to the first access, which no limit
  binds.
- The committed hand-off views are those of signoff-9's database (commit
  0cbe6f8), whose sign-off run did not finish. The ECO's delay step changed
  after it, so the next whole run builds them again, and the rebuilt check
  will fail until a whole run's views are committed.
- The duplicates tool shows repeated port lists between the benches. The
  bench build of the check scripts is now shared (`scripts/bench_build.py`).
