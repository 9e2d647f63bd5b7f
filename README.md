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

![Final layout of signoff-14, each unit in its own colour, macros in dark grey](runs/layout.png)

The picture shows the final database of signoff-14, the latest whole run that reached a final database: the
L-shaped core (2,946 x 2,104 um less the 1,031 x 842 um southeast notch where
the PHY sits), the line buffer macros at the bottom, the parity store in the
middle and the pointer table along the top. The loop (red) and the media
link (blue) sit around the inside corner. `scripts/layout_picture.py` draws
it from a final database.

The design is **not signed off**. The table gives each target against its
newest measured figure and the run that made it. signoff-14 is the latest
whole run measured by the sign-off command. It was built from a clean
checkout of b85e1e1 and moved to f814316, which changes only the ECO
script, when its first ECO pass started, so it is not a clean-checkout run
of one commit (run record "signoff-14, whole run with the ECO sizing on the
extraction"). Its sign-off run ended SIGNOFF FAIL on the rebuilt views and
the record file, with electrical open. signoff-9 is the latest
clean-checkout whole run of one commit with a sign-off run.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk period, setup at ss_100C_1v60 with 5% OCV | 12.0 ns, slack >= 0 | met, +0.314 ns in func at ss, on the pointer table's read data (typical-only SRAM model, an estimate on SRAM paths); +0.611 ns on signoff-13 | signoff-14; signoff-13 |
| host_clk, media_clk, apb_clk setup | 16.0, 20.0, 40.0 ns | met in both modes at ss, tt and ff | signoff-14 |
| hold at every corner, both modes | slack >= 0 | met in func and shift at every corner, worst +0.050 ns at ff; -0.001 ns at ff on eco-11 (**miss** then, on a one-pass ECO) | signoff-14; eco-11 |
| port budgets (media 8.0/20 at the pin, host 8.8/16, APB 18/40) | as the specification's limits | met; port registers within 0.18 ns of their mean arrival | signoff-9 |
| skew per domain, with the OCV derates | <= 0.6 ns | met on the current flow: core_clk 0.546, media_clk 0.536, host_clk 0.413, apb_clk 0.080 ns at ss (0.250, 0.224, 0.147 and 0.037 ns at ff); earlier: core_clk 0.694 and media_clk 0.676 ns (**miss**) on signoff-9, core_clk 0.950 ns (**miss**) after signoff-10's first ECO pass | clock report on signoff-14's ECO database; signoff-9; signoff-10 |
| insertion | <= 3.5 ns, media_clk <= 3.0 ns | met: core_clk 3.229, media_clk 2.836, host_clk 2.205, apb_clk 1.032 ns at ss on the current flow; 3.178, 2.784, 2.193 and 1.035 ns on signoff-9; core_clk 3.616 ns (**miss**) after the first ECO pass of signoff-10 | clock report on signoff-14's ECO database; signoff-9; signoff-10 |
| clock branch nets on met3 and met4 | no met1 or met2 wire more than 10 um from their pins | 54 nets with 701 um (**miss**) after signoff-14's ECO, 63 nets with 514 um after signoff-13's, 30 nets with 310 um after the route stage (route-14); 56 nets with 1,731 um on signoff-9 (**miss**) | clock report on signoff-14's ECO database; signoff-13; signoff-9 |
| recovery and removal on every reset tree | slack >= 0 | met in both modes at every corner | signoff-14 |
| pulse loop bound | <= 6 core cycles | 6 cycles over 368 pulses | loop-bound on the current RTL, run beside signoff-14 |
| resume after a clock stop or media reset | <= 16 cycles of that domain | 12 cycles over 68 events | resume on the current RTL, run beside signoff-14 |
| utilization over the L | 45% | 45.8% | check-routed on signoff-14 |
| outline and notch | 1.4:1, notch 35% x 40% | 2,946 x 2,104 um, notch 1,031 x 842 um, 6,198,384 um2 | check-routed on signoff-14; die area goal on signoff-8 |
| pin sides, macro orientation, keep-outs, chains | as the floorplan | pass | check-routed on signoff-14 |
| signal layers | met1 to met4 | met1 to met4 only, no routing violation, DRC and LVS pass | signoff-14 |
| slew, capacitance | Liberty's and the SDC's limits | 8 slew pins over at ss (**miss**), worst 1.128 ns, none at tt or ff; no capacitance pin over; 23 slew pins at ss on signoff-13, 110 slew and 2 capacitance pins on signoff-9 | signoff-14; signoff-13; signoff-9 |
| antennas | no violation | none | signoff-14 |
| static IR drop at 6 mW per SRAM | <= 3% per rail, of which 1% for the block's grid | 0.39% worst rail (7.06 mV on VGND; VPWR 0.37%, 6.62 mV), fed at the met5 strap ends | ir-figures on signoff-14's sign-off report |
| lines per media iteration | >= 1.9 | 2.649 | signoff-14 bench |
| scan chains | eight, each in one domain | 1,557/1,553/1,568/1,551/1,551 core, 1,157 host, 2,355 media, 91 apb, 11,383 flops, flushed | scan-shift on signoff-14's final netlist |
| no control output unknown after reset | none | 0 of 4,621 samples, on the current RTL | reset-x, run beside signoff-14 |
| coverage | 90% lines and branches | 99.632% and 99.393% on the current RTL; the coverage check passes on signoff-14 | `make bench` (run record "bench runs at LINES 1 and 3", section 10.3); signoff-9 |
| cell count | about 36,000 | 51,519 synthesized for delay; 33,717 area-mapped (LINES = 2) | synthesis of signoff-9; run record "cell count and LINES" |

## Releases

The table gives each release with its commit, the run that proved it and the
views that went with it. The placement, clocking, budgets, resets, scan,
power and views of the block are given in the PVCE integration notes.

| Release | Content | Commit | Proof | Views |
|---|---|---|---|---|
| 1 | RTL, reference model and a passing testbench | 1ddffd3 | `signoff run --only lock,design,bench`, nine runs pass, lines_per_iteration 1.995 (run record "bench and mutants", section 1) | none |
| 2 | floorplan, clock and reset plan, func and shift constraints | 4e0fce6 | place-1, `signoff run --early` passes lock, exceptions, constrained, sdc and taps in both modes (run record "place-1", section 2) | none |
| 3 | routed design, both modes closed at both corners | 490d028 | signoff-7, a clean-checkout `make signoff`: slack and corners pass in func and shift at ss, tt and ff (setup +1.568 ns, hold +0.057 ns), with slew and load open and the clock caps missed | `views/` of 490d028 (LEF, func SDC, func Liberty at slow and fast), equal to the rebuilt ones; shift and typical views of the same database added later |
| 4 | sign-off, release 1.0 | not reached | none; no clean-checkout `make signoff` has passed | none |

No views went with releases 1 and 2, because the view step did not exist
then. Release 2's proof was made on the RTL of commit f67ca16, before the
bench of release 1 passed. Its sdc, constrained, exceptions and placement
checks passed again in every whole run since, and in signoff-9 on the
current RTL. Release 3 closes timing in both modes at every corner, but not
the electrical limits or the clock caps, which stay listed.

Release 4 needs a clean-checkout `make signoff` of the release commit that
passes. The latest are given below.

| Run | Commit | Verdict | Duration |
|---|---|---|---|
| signoff-7 | 490d028 | SIGNOFF OPEN, 29 checks passed, electrical open; every own check passed but the clock report | 5 h 30 min |
| signoff-8 | b2e3359 | SIGNOFF FAIL, 27 passed, rebuilt and record failed, electrical open; own checks stopped by the landing | about 5 h 40 min, stopped |
| signoff-9 | 0cbe6f8 | no verdict: 25 checks passed, rebuilt failed and electrical open before its DRC check was stopped by the landing; no own checks | about 5 h 30 min, stopped |
| signoff-10 | aef4c7c | no verdict: stopped by the landing in the antenna rounds of its second ECO pass, before its sign-off run | over 5 h 30 min, stopped |
| signoff-11 | 4f3b4bd | no verdict: started from signoff-10's stages up to the route (equal stamps), so not a clean-checkout run; stopped by the landing in its first ECO pass, whose route started from 49,464 violations | about 5 h 40 min, stopped |
| signoff-12 | e8bae5e, then 19cde8f from the ECO on | no verdict: built from a clean checkout, its route byte-identical to route-11; stopped by the landing in the route of its first ECO pass | about 5 h 40 min, stopped |
| signoff-13 | b0fd37f, d358bb7 from the first ECO pass and b6b4eaa from its antenna rounds | SIGNOFF FAIL, 26 passed (DRC and LVS among them); failed slack (only on the obsolete pending row pvce:slack, now removed), rebuilt (the old views, now replaced by its own) and record (runs/signoff.csv of signoff-7); electrical open. Not a clean-checkout run: signoff-12's stages up to the tree, route-13's global stage, one stage finished by a scratch resume | 5 h 6 min from the clock route to the verdict |
| signoff-14 | b85e1e1, then f814316 from the first ECO pass (only the ECO script differs) | SIGNOFF FAIL, 27 passed (DRC, LVS, slack, corners, antennas among them); failed rebuilt (the views of signoff-13, now replaced by its own) and record (runs/signoff.csv of signoff-7); electrical open with 8 slew pins at ss. Stages up to the route byte-identical to signoff-13's | 5 h 3 min to the verdict, with the sign-off run on every core (46 min) |

`signoff run --release` allows no open item, so it cannot pass while three
misses stand in `signoff/pending`: electrical (8 slew pins at ss on
signoff-14), clock_report (the clock branch nets off met3 and met4; the
skew and insertion caps pass on signoff-14) and lines_stress (the stress
run at LINES = 1).

## Closed and open

Closed, each on signoff-14 (not a clean-checkout run of one commit): setup and hold in
both modes at every corner, recovery and removal, the clock skew with the
derates and the insertion in every domain, antennas, capacitance, DRC,
LVS, routing, IR drop, power, the port budgets' constraints, the benches on
RTL and netlists, coverage, mutants, equivalence, crossings, the floorplan
rules and the scan chains, and the loop bound and resume time on the
current RTL. The port registers' spread from their mean arrival was last
given on signoff-9.

Open, with the three rows of `signoff/pending` first:

- Slew: 8 pins over the 0.75 ns limit at ss on signoff-14 and none at tt
  or ff, against 23, 8 and 2 on signoff-13 and 110 at ss on signoff-9.
  Seven of them are on one net, whose last ECO cut buffer (a buf_8)
  drives all five of its loads over 1,690 um of wire, because the cut
  hands every load to the buffer nearest the farthest one. The eighth is
  a nor3_1 at 0.761 ns. The ECO now sizes drivers on the extracted wire
  before repair_design, which drops that wire from the timer at a
  resize, and again after the repairs. It keeps buffers of drive 1 and 2
  out of repair_design and routes a detoured net again in its pins' box
  (run records "signoff-14, whole run with the ECO sizing on the
  extraction" and "eco-17, ECO sizing on the extracted wire").
- Clock branch nets: 54 nets keep 701 um of met1 and met2 beyond their
  pins after signoff-14's ECO (signoff-13: 63 nets, 514 um), and 30 nets
  with 310 um after its route stage. The detailed router rips up a branch
  net in a violation and routes it again on any layer, and the antenna
  rounds and the delay cells' new nets add more. Three approaches have
  missed it, the last a route of the failing nets alone on met3 and met4
  after the ECO, which met3 wires of the held signal nets blocked (run
  record "eco-17, ECO sizing on the extracted wire", section 5). The skew
  and insertion caps pass all the same (core_clk 0.546 ns and 3.229 ns at
  ss).
- The stress run at LINES = 1 misses its quiet point outside CI
  (lines_stress). LINES = 1, 2 and 3 reach their floors in the workload
  since the READ release change (1.329, 2.649 and 3.961).
- signoff-14 is not a clean-checkout run of one commit: it was built from
  a clean checkout of b85e1e1 and moved to f814316 when its first ECO pass
  started. Its stages up to the route are byte-identical to signoff-13's.
  Release 1.0 needs a clean-checkout `make signoff` of the release
  commit, which takes about five and a half hours on this machine.
- runs/signoff.csv still holds signoff-7's figures, so the record check
  fails until a release run renews it with `--record`.

## Source of the figures

The figures above come from the runs below. Every run record is in `runs/`,
and `runs/runs.csv` lists every run.

| Run | Commit | RTL | Flow | Figures |
|---|---|---|---|---|
| signoff-14 | b85e1e1, f814316 from the ECO | 6ccf872 | ECO sizing on the extracted wire | timing, electrical, antennas, DRC, LVS, IR drop, power, benches, coverage, clock skew and insertion, branch-net layers, floorplan, scan chains, reset-x, loop bound, resume, views, layout picture (run record "signoff-14, whole run with the ECO sizing on the extraction") |
| eco-17 | f814316 | 6ccf872 | second ECO pass run again on signoff-13's first pass | causes of signoff-13's slew pins, the clock branch nets routed again alone (run record "eco-17, ECO sizing on the extracted wire") |
| signoff-13 | b0fd37f, d358bb7, b6b4eaa | 6ccf872 | repair at global route, ECO from the guides of a full global route | earlier setup, slew and branch-net figures (run record "signoff-13, whole run of route-repair-2 and the full ECO guides") |
| signoff-9 | 0cbe6f8 | 6ccf872 | delay cells at a window of 0.48 ns on the late arrivals | port registers' spread from their mean arrival, cell count (run record "signoff-9, whole run of 0cbe6f8") |
| signoff-8 | b2e3359 | 1ddffd3 | trees of cts-5, no delay cells | die area goal (run record "signoff-8, whole run of b2e3359") |
| signoff-7 | 490d028 | 1ddffd3 | trees cut by load | release 3 (run record "signoff-7, the release run") |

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
`signoff run signoff/pvce.toml -j` with every core (`SIGNOFF_JOBS`) and then
the own checks below, and fails if either fails.

| Target | Own check |
|---|---|
| `make clock-report` | skew and insertion of every domain at both corners, and the layers of the clock branch nets, routed database |
| `make check-routed` | floorplan rules, utilization over the L and chains on the final database |
| `make reset-x` | four-state Icarus simulation, no control output unknown after reset |
| `make loop-bound` | core cycles from the last readback beat to the next PROGRAM, at most 6 |
| `make resume` | cycles until traffic moves after a clock restart or media reset, at most 16 |
| `make scan-shift` | a pattern flushed through every chain of the final netlist |
| `make ir-figures` | the static drop of each rail from the sign-off report, against the block's 1% share |

`make model` runs the Murphi models, outside CI.
