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

![Final layout of signoff-19, each unit in its own colour, macros in dark grey](runs/layout.png)

The picture shows the final database of signoff-19, the latest run:
the L-shaped core (2,946 x 2,104 um less the 1,031 x 842 um southeast notch
where the PHY sits), the line buffer macros at the bottom, the parity store
in the middle and the pointer table along the top. The loop (red) and the
media link (blue) sit around the inside corner. `scripts/layout_picture.py`
draws it from a final database.

The design is signed off at `LINES` = 2. signoff-19, a `make signoff` from
a clean checkout of commit 367bd34, ended **SIGNOFF PASS** with 31 checks
passed, and every own check passed, the clock report's layer check among
them (run record "signoff-19, clean-checkout whole run of 367bd34").
`signoff run --release` on its build also ended SIGNOFF PASS. One row stays
in `signoff/pending`: the stress run at `LINES` = 1 (lines_stress), which
`make signoff` does not run. The table gives each target against its
newest measured figure and the run that made it.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk period, setup at ss_100C_1v60 with 5% OCV | 12.0 ns, slack >= 0 | met, +0.108 ns in func at ss (SRAM paths on the typical-only model, an estimate); -0.188 ns (**miss**) on signoff-16 before the patch stage, on lb0's read data through 16 repeaters | signoff-19; signoff-16 |
| host_clk, media_clk, apb_clk setup | 16.0, 20.0, 40.0 ns | met in both modes at ss, tt and ff | signoff-19 |
| hold at every corner, both modes | slack >= 0 | met in func and shift at every corner, worst +0.048 ns at ff; -0.001 ns at ff on eco-11 (**miss** then, on a one-pass ECO) | signoff-19; eco-11 |
| port budgets (media 8.0/20 at the pin, host 8.8/16, APB 18/40) | as the specification's limits | met; the clocks check (port registers near their mean arrival) passes, furthest register 0.174 ns from its mean | signoff-19 |
| skew per domain, with the OCV derates | <= 0.6 ns | met: core_clk 0.552, media_clk 0.446, host_clk 0.465, apb_clk 0.098 ns at ss (0.245, 0.195, 0.152 and 0.044 ns at ff); earlier: core_clk 0.694 and media_clk 0.676 ns (**miss**) on signoff-9, core_clk 0.950 ns (**miss**) after signoff-10's first ECO pass | clock report on signoff-19; signoff-9; signoff-10 |
| insertion | <= 3.5 ns, media_clk <= 3.0 ns | met: core_clk 3.264, media_clk 2.896, host_clk 2.309, apb_clk 1.085 ns at ss; core_clk 3.616 ns (**miss**) after the first ECO pass of signoff-10 | clock report on signoff-19; signoff-10 |
| clock branch nets on met3 and met4 | no met1 or met2 wire more than 10 um from their pins | met, no such wire on 1,074 branch nets; 4 nets with 31 um (**miss**) on signoff-18, 50 nets with 680 um on signoff-17 and signoff-16 | clock report on signoff-19; signoff-18; signoff-17 |
| recovery and removal on every reset tree | slack >= 0 | met in both modes at every corner | signoff-19 |
| pulse loop bound | <= 6 core cycles | 6 cycles over 383 pulses | loop-bound on signoff-19 |
| resume after a clock stop or media reset | <= 16 cycles of that domain | 12 cycles over 56 events | resume on signoff-19 |
| utilization over the L | 45% | 45.8% | check-routed on signoff-19 |
| outline and notch | 1.4:1, notch 35% x 40% | 2,946 x 2,104 um, notch 1,031 x 842 um, 6,198,384 um2 | check-routed and the die area goal on signoff-19 |
| pin sides, macro orientation, keep-outs, chains | as the floorplan | pass | check-routed on signoff-19 |
| signal layers | met1 to met4 | met1 to met4 only, no routing violation, DRC and LVS pass | signoff-19 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner; on signoff-16 before the patch stage ps.u_macro/dout1[4] drove 45.5 fF against 27.56 fF and 2 pins reached 0.769 ns (**miss**) | signoff-19; signoff-16 |
| antennas | no violation | met; one net into ps.u_macro/addr1[2] over the side-area ratio (**miss**) on signoff-16 before the patch stage | signoff-19; signoff-16 |
| static IR drop at 6 mW per SRAM | <= 3% per rail, of which 1% for the block's grid | 0.39% worst rail (7.02 mV on VGND), fed at the met5 strap ends | ir-figures on signoff-19's sign-off report |
| power | none | 100.26 mW on the workload at 83.3 MHz (SRAMs at 6 mW each, an estimate) | signoff-19 |
| lines per media iteration | >= 1.9 | 2.649 | signoff-19 bench |
| scan chains | eight, each in one domain | 1,558/1,554/1,570/1,552/1,549 core, 1,156 host, 2,357 media, 91 apb, 11,387 flops, flushed | scan-shift on signoff-19's final netlist |
| no control output unknown after reset | none | 0 of 4,621 samples | reset-x on signoff-19 |
| registers loaded from one that a reset they survive clears | every one with a written reason | 10 registers, all under the 8 entries of the listing; 53 before the reset repair | reset-crossings on signoff-19; run record "reset crossings of the host FIFO and the media link" |
| coverage | 90% lines and branches | 99.636% and 99.399% | coverage check of signoff-19 |
| cell count | about 36,000 | 52,143 synthesized for delay (51,513 before the reset repair); 33,717 area-mapped (LINES = 2, before the repair) | synthesis of signoff-19 (equal to signoff-16's); run record "cell count and LINES" |

## Releases

The table gives each release with its commit, the run that proved it and the
views that went with it. The placement, clocking, budgets, resets, scan,
power and views of the block are given in the PVCE integration notes.

| Release | Content | Commit | Proof | Views |
|---|---|---|---|---|
| 1 | RTL, reference model and a passing testbench | 1ddffd3 | `signoff run --only lock,design,bench`, nine runs pass, lines_per_iteration 1.995 (run record "bench and mutants", section 1) | none |
| 2 | floorplan, clock and reset plan, func and shift constraints | 4e0fce6 | place-1, `signoff run --early` passes lock, exceptions, constrained, sdc and taps in both modes (run record "place-1", section 2) | none |
| 3 | routed design, both modes closed at both corners | 490d028 | signoff-7, a clean-checkout `make signoff`: slack and corners pass in func and shift at ss, tt and ff (setup +1.568 ns, hold +0.057 ns), with slew and load open and the clock caps missed | `views/` of 490d028 (LEF, func SDC, func Liberty at slow and fast), equal to the rebuilt ones; shift and typical views of the same database added later |
| 4 | sign-off, release 1.0, at `LINES` = 2 | 367bd34 | signoff-19, a clean-checkout `make signoff`: SIGNOFF PASS with 31 passed and every own check passing (run record "signoff-19, clean-checkout whole run of 367bd34"); lines_stress, at `LINES` = 1, stays pending | `views/` of 367bd34 (LEF, func and shift SDC, func and shift Liberty at slow, typical and fast), equal to the rebuilt ones |

No views went with releases 1 and 2, because the view step did not exist
then. Release 2's proof was made on the RTL of commit f67ca16, before the
bench of release 1 passed. Its sdc, constrained, exceptions and placement
checks passed again in every whole run since, and in signoff-19 on the
current RTL. Release 3 closes timing in both modes at every corner, but not
the electrical limits or the clock caps, which were closed later.

Release 4 rests on signoff-19. The commits after 367bd34 change only
documents, run records, `runs/signoff.csv` and the CI check `make
flush-mix`. The runs since the reset repair are given below.

| Run | Commit | Verdict | Duration |
|---|---|---|---|
| signoff-7 | 490d028 | SIGNOFF OPEN, 29 checks passed, electrical open; every own check passed but the clock report | 5 h 30 min |
| signoff-8 | b2e3359 | SIGNOFF FAIL, 27 passed, rebuilt and record failed, electrical open; own checks stopped by the landing | about 5 h 40 min, stopped |
| signoff-9 | 0cbe6f8 | no verdict: 25 checks passed, rebuilt failed and electrical open before its DRC check was stopped by the landing; no own checks | about 5 h 30 min, stopped |
| signoff-10 | aef4c7c | no verdict: stopped by the landing in the antenna rounds of its second ECO pass, before its sign-off run | over 5 h 30 min, stopped |
| signoff-11 | 4f3b4bd | no verdict: started from signoff-10's stages up to the route (equal stamps), so not a clean-checkout run; stopped by the landing in its first ECO pass, whose route started from 49,464 violations | about 5 h 40 min, stopped |
| signoff-12 | e8bae5e, then 19cde8f from the ECO on | no verdict: built from a clean checkout, its route byte-identical to route-11; stopped by the landing in the route of its first ECO pass | about 5 h 40 min, stopped |
| signoff-13 | b0fd37f, d358bb7 from the first ECO pass and b6b4eaa from its antenna rounds | SIGNOFF FAIL, 26 passed (DRC and LVS among them); failed slack (only on the obsolete pending row pvce:slack, now removed), rebuilt (the old views, now replaced by its own) and record (runs/signoff.csv of signoff-7); electrical open. Not a clean-checkout run: signoff-12's stages up to the tree, route-13's global stage, one stage finished by a scratch resume | 5 h 6 min from the clock route to the verdict |
| signoff-14 | b85e1e1, then f814316 from the first ECO pass (only the ECO script differs) | SIGNOFF FAIL, 27 passed (DRC, LVS, slack, corners, antennas among them); failed rebuilt (the views of signoff-13) and record (runs/signoff.csv of signoff-7); electrical open with 8 slew pins at ss. Stages up to the route byte-identical to signoff-13's | 5 h 3 min to the verdict, with the sign-off run on every core (46 min) |
| signoff-15 | 9dd660d, clean checkout, not stopped or moved | SIGNOFF FAIL, 27 passed (DRC, LVS, slack, corners, antennas, clocks among them); failed rebuilt (the views of signoff-14) and record (runs/signoff.csv of signoff-7), both now renewed from it, and electrical only on its empty pending row (no pin over any limit), now removed. Own checks: all pass but the clock report's layer check | 3 h 33 min on a new machine, the sign-off run 39 min |
| sign-off run of 7553982 on signoff-15's build | 7553982 (signoff-15's views, record figures and pending list on 9dd660d) | SIGNOFF PASS, 30 passed; lock, frozen, levels and faults not applicable (the clone had no locked limits beside it; `signoff lock` in the project folder passes). Not a clean-checkout run | 38 min, the sign-off run alone |
| signoff-16 | aff1852; its stages up to the clock tree from an attempt on 9e8a3cf with the same files, which stopped in its global route (one overflow) | SIGNOFF FAIL, 25 passed (DRC, LVS, equivalence, gatesim, clocks among them): slack (-0.188 ns on one SRAM read path), electrical (one SRAM output over its capacitance limit, two slew pins), antenna (one net), crossings (an entry that the repair renamed, corrected since and passing on the same build), rebuilt and record (signoff-15's views and figures, replaced since by its own) | first attempt 36 min to its stop; the second 3 h 23 min from the global route to the verdict, the sign-off run 34 min |
| eco-19 | 17545e3 on a copy of signoff-16's build, from the new `eco_patch` stage on | not a whole run: `signoff run --only` of 16 checks ended with 13 passed (DRC, LVS, routing, corners, clocks, parasitics, rebuilt among them) and slack, electrical and antenna failing only on their pending rows, which found nothing left and are now removed | 19 min for the stage at eleven threads, 24 min for the checks at four |
| signoff-17 | 9173744 from a clean checkout up to the ECO, then c2fab41 from the patch stage on (the same files for the earlier stages) | SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable. Every database up to the ECO equal to signoff-16's, and from the patch stage on to eco-19's. Own checks: all pass but the clock report's layer check, so make ended with status 2 | 2 h 2 min to the ECO's end, 41 min from the patch stage to the end of make |
| signoff-18 | b8e7ccf (8db6514 with its views) on a copy of signoff-17's build, from the patch stage on | SIGNOFF PASS, 31 passed, in a second sign-off run after the views were taken from its build; the first ended SIGNOFF FAIL on rebuilt alone. Own checks: all pass but the layer check, at 4 nets and 31 um | 16 min for the patch stage, 24 min for each sign-off run |
| eco-20 | ca81ece on a copy of signoff-18's build, from the patch stage on | not a whole run: the stage's new rule took the clock branch nets with met1 or met2 wire away from their pins from 57 to none; its sign-off run passed 29 checks and failed only DRC and LVS on the GDS of signoff-18, which `make update-views` does not build again; on a GDS streamed from the new DEF both passed | 41 min for the stage at eleven threads on four cores, 29 min and 22 min for the checks |
| signoff-19 | 367bd34, clean checkout, not stopped or moved | SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable. Every own check passes, make ended with status 0. Every database up to the ECO equal to signoff-18's, and from the patch stage on to eco-20's | 2 h 44 min, the sign-off run 24 min |

`signoff run --release`, which allows no open item, ended SIGNOFF PASS with
31 passed on signoff-19's build, from a clone of 367bd34. lines_stress, the
stress run at `LINES` = 1, stays listed in `signoff/pending`.

## Closed and open

Closed on signoff-19: every sign-off check, setup and hold in both modes
at every corner, recovery and removal, slew, capacitance and fanout,
antennas, the port budgets' constraints and the clocks check, DRC, LVS,
routing, IR drop, power, the benches on RTL and netlists, coverage,
mutants, equivalence and crossings, rebuilt on the committed views and
record on the committed figures. Its own checks passed the clock skew,
insertion and branch-net layers, the floorplan rules and scan chains, the
loop bound and resume time, reset-x, the reset-crossing listing and the IR
figures.

Open, with the row of `signoff/pending` first:

- The stress run at LINES = 1 misses its quiet point outside CI
  (lines_stress). LINES = 1, 2 and 3 reach their floors in the workload
  since the READ release change (1.329, 2.649 and 3.961).
- The patch stage's rules were tried only on this layout's three repeater
  chains, one SRAM output, one antenna pin, one slew net and its clock
  branch nets (run records "eco-19, last fixes on the ECO's routed
  database", section 4, and "eco-20, clock branch nets with the signal wire
  beside them").
- The rtl check compares 4 of its 34,790 points (bits of
  u_loop.u_ccs.s3_quarter) by 20,000 random cycles, not by proof (run
  record "signoff-19, clean-checkout whole run of 367bd34", section 2).
- Six mutants survive the mutant draws, which pass their bars. Four
  (pvce_remap.sv:158, pvce_async_fifo.sv:134, pvce_loop_queue.sv:44,
  pvce_reset_sync.sv:27) have a reason found by reading why no port can
  show them (run record "bench and mutants", section 4). The spare-value
  update of pvce_loop_slot.sv:294 at LINES = 2 and the compare registers
  without reset of pvce_fetch.sv:183 are equivalent by the reasoning of
  section 6 of that record, which rests on reading and shadow registers,
  not a proof. The clash term of pvce_ptr_port.sv:49 is now caught by the
  remap run, whose step depends on measured latencies.
- Weaknesses listed without a failing check:
  - the loop bound is met at its limit of 6 cycles with no margin, and the
    release of apb_rst_n takes 17 APB cycles, which no limit binds (run
    record "loop bound and resume time");
  - the response FIFO's flush moves its read pointer by several Gray bits
    at once, an exception to the one-bit rule of the specification, section
    6.5. `make flush-mix` finds no push onto a queued response in any state
    of an abstract model of the core side, but the model's match to the RTL
    rests on reading (run record "flush-mix, response FIFO flush against
    mixed samples");
  - a stale readback beat can be popped in the cycle before link_up falls
    when the media link's clear synchronizer resolves one edge late; it is
    flushed before any decision, by reading (PVCE design review, section
    2.2);
  - with scan_mode at 1, a media reset reaches the core half only while
    core_clk runs, and a media reset inside a core_clk stop delays the
    first command after the restart as the specification, section 6.5,
    gives (design review, G3 and G4);
  - the bench's scoreboard counts a line whose row never got a media
    command as one whose response was lost, so a run that expects any
    status (as sweep_commit does) does not require such a line to be
    programmed; the host reset sweep of review_host checks it directly;
  - repeated code that `duplicates` reports, among it the port lists of the
    benches' instances of `pvce`, the two SRAM wrappers, the list of
    non-branch signal nets that both `flow/route.tcl` and
    `flow/route_clock.tcl` build, the tool-call function of
    `scripts/reset_x.py` and `scripts/reset_crossings.py`, and host_up of
    the host FIFO, which equals rsp_open of the host link.

## Source of the figures

The figures above come from the runs below. Every run record is in `runs/`,
and `runs/runs.csv` lists every run.

| Run | Commit | RTL | Flow | Figures |
|---|---|---|---|---|
| signoff-19 | 367bd34, clean checkout | 9e8a3cf | patch stage routes the signal nets beside the clock branch nets again | timing, electrical, antennas, DRC, LVS, IR drop, power, benches, coverage, mutants, crossings, clock skew and insertion, branch-net layers, floorplan, scan chains, reset-x, reset crossings, loop bound, resume, record figures, layout picture (run record "signoff-19, clean-checkout whole run of 367bd34") |
| eco-20 | ca81ece on signoff-18's build | 9e8a3cf | the same, first run | the cause of the last branch-net misses, views (run record "eco-20, clock branch nets with the signal wire beside them") |
| flush-mix | cf07f5b | 9e8a3cf | none | the response FIFO's flush against mixed pointer samples (run record "flush-mix, response FIFO flush against mixed samples") |
| signoff-18 | b8e7ccf on signoff-17's build | 9e8a3cf | patch stage routes clock branch nets again | the branch-net layers before eco-20 (run record "signoff-18, patch stage with the clock branch nets") |
| signoff-17 | 9173744, then c2fab41 from the patch stage | 9e8a3cf | patch stage after the ECO | the branch-net layers before the patch stage's clock section (run record "signoff-17, whole run with the patch stage") |
| eco-19 | 17545e3 on signoff-16's build | 9e8a3cf | patch stage after the ECO: repeater chains, macro outputs and inputs, slew, diodes | causes of signoff-16's misses, the patch stage's first trials (run record "eco-19, last fixes on the ECO's routed database") |
| signoff-16 | aff1852, with the stages up to the tree from 9e8a3cf | 9e8a3cf | route stage's later global routes allow overflow for the detailed router | timing, electrical, antennas, power, IR drop, benches, coverage, mutants, crossings, clock skew and insertion, branch-net layers, floorplan, scan chains, reset-x, loop bound, resume, views, record figures, layout picture (run record "signoff-16, whole run of the reset repair") |
| reset repair | 6c087be to 9e8a3cf | 9e8a3cf | none | host reset sweep, media reset bench, reset-crossing listing, skew copy of the host FIFO (run record "reset crossings of the host FIFO and the media link") |
| signoff-15 | 9dd660d | 6ccf872 | ECO cut by position along the routed path, sizing of nets with a resized cell | timing, electrical, antennas, DRC, LVS, IR drop, power, benches, coverage, clock skew and insertion, branch-net layers, floorplan, scan chains, reset-x, loop bound, resume, views, record figures, layout picture (run record "signoff-15, clean-checkout whole run of 9dd660d") |
| signoff-14 | b85e1e1, f814316 from the ECO | 6ccf872 | ECO sizing on the extracted wire | earlier slew and branch-net figures (run record "signoff-14, whole run with the ECO sizing on the extraction") |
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
lock,design,bench,mutants,coverage`, the media reset bench (`make
media-reset`), the reset-crossing listing, the search of the response
FIFO's flush (`make flush-mix`), the flow through detailed placement with the
floorplan check and `signoff run --early` on the placed database, and the
LINES 1 and 3 workload runs (`make lines-range`). The flow stage by stage:
`make synth`,
`floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `eco-patch`, `finish`, `gds`
and `views` (the hand-off LEF, netlist, SDC, and Liberty and SPEF of each
corner). `make signoff` builds everything to GDS and views, runs
`signoff run signoff/pvce.toml -j` with every core (`SIGNOFF_JOBS`) and then
the own checks below, and fails if either fails.

| Target | Own check |
|---|---|
| `make clock-report` | skew and insertion of every domain at both corners, and the layers of the clock branch nets, routed database |
| `make check-routed` | floorplan rules, utilization over the L and chains on the final database |
| `make reset-x` | four-state Icarus simulation, no control output unknown after reset |
| `make reset-crossings` | registers that survive a reset but are loaded, in their own clock domain, from one that the reset clears; each must have a written reason |
| `make loop-bound` | core cycles from the last readback beat to the next PROGRAM, at most 6 |
| `make resume` | cycles until traffic moves after a clock restart or media reset, at most 16 |
| `make scan-shift` | a pattern flushed through every chain of the final netlist |
| `make ir-figures` | the static drop of each rail from the sign-off report, against the block's 1% share |

`make model` runs the Murphi models, outside CI.
