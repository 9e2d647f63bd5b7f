.. ----------------------------------------------------------------------------
.. design_review.rst    findings against the plan and their cover
.. ----------------------------------------------------------------------------

=====================
PVCE design review
=====================

1. Findings
===========

The plan was reviewed against the requirements by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
was worked as a concrete case, the plan was fixed, and the fix is covered by
the test or run named in the last column. Bench runs are named by their
``+test`` argument (PVCE specification, section 13). Findings R1 to R14 come
from the first review and N1 to N5 from a second reading of the plan. F1 was
found by reading the frozen RTL and needed no change (section 2). C1 to C6
come from the review of the changed clock plan (hand-built trees with cloned
clock gates, branch nets held on met3 and met4, core_clk pin moved to the
ptr1 to ptr2 gap), made in the same way by a reviewer who had no part in it.
D1 to D4 come from the review, made in the same way, of the next change of
the clock plan (inverters at the top levels and the balance of early
branches, specification section 10.1). E1 to E5 come from the review, made
in the same way, of the delay cells that the ECO puts after early clock
leaves (specification section 10.2). E6 to E11 come from the review, made
in the same way, of the delay window derived from the skew with the
derates and of the second cell in front of heavy leaves, on branch
clock-ocv (run record "delay cells for the skew with OCV, eco-9").

.. list-table:: Findings, fixes and cover
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A media reset clears PROGRAM 8 before the PHY takes it. The replay READ
       sees the row after seven pulses and the line fails although it would
       have passed. A lost remap pulse leaves spare cells unprogrammed.
     - high
     - The pulse count counts only PROGRAMs that a later completed verify has
       seen, and the replay decides again. In a remap step the replay READ is
       followed by the remap pulse before the final verify.
     - bench ``review_media`` (media reset in every cycle of PROGRAM 8 and of
       the remap pulse), Murphi media link model
   * - R2
     - A core reset in the middle of a PROGRAM burst leaves the PHY waiting
       for beats that it then takes from the next line, and owed read beats
       shift every later compare.
     - high
     - The PHY sequencer is on the media reset alone. After a core reset it
       finishes an accepted PROGRAM with zero-mask beats and drops owed read
       beats by count.
     - bench ``review_core``, Murphi media link model
   * - R3
     - Compare, a 64-bit popcount and failing-position capture in one cycle
       need 12.1 to 13.5 ns at the slow corner against 11.64 ns.
     - high
     - Compare moves into the substitution cycle, four 16-bit popcounts are
       registered, and the sum follows a cycle later. Failing positions are
       captured in two stages during the stream.
     - slow-corner timing of the loop after global route (runs/cts_2.rst), and
       ``make loop-bound``: 6 core cycles worst over 368 pulses of the
       ``workload`` and ``remap`` runs (runs/loop_bound.rst)
   * - R4
     - core_clk entering above the inside corner reaches lb0 after 3.56 mm of
       route, 3.8 ns of insertion against the 3.5 ns cap.
     - high
     - The core_clk pin is placed at the head of the ptr0 to ptr1 channel
       with the root in the central band, and no clock gate sits on the
       farthest leaves.
     - ``make clock-report`` at both corners: on signoff-15, the final
       whole run, core_clk reaches 3.238 ns at ss and 1.237 ns at ff, within
       the 3.5 ns cap, with a skew of 0.550 ns with the derates (run record
       "signoff-15, clean-checkout whole run of 9dd660d", section 5). The
       earlier trees missed the cap at the slow corner (4.50 ns on the
       placement estimate of cts-2, 6.10 ns and skew 2.34 ns after routing
       on eco-3; runs/cts_2.rst, runs/signoff_4.rst). The layer check of the
       same report still fails (signoff/pending)
   * - R5
     - A Gray beat pointer published only at each line's last beat moves by
       eight, so a sample in flight decodes to a wrong count.
     - high
     - The host side publishes a Gray count of committed lines, and each
       side keeps its beat offset.
     - bench ``stops`` (random clock stops and restarts), sign-off crossings
       check
   * - R6
     - With LINES = 3 a shared 16-entry outbound FIFO holds line c's command
       behind the PROGRAM entries of a and b, and it enters in cycle 8 to 12.
     - medium
     - Commands have their own FIFO of at least 2 x LINES entries beside the
       write-beat FIFO.
     - ``make loop-bound`` with LINES = 2 (6 cycles, runs/loop_bound.rst);
       LINES = 3 is not run
   * - R7
     - The 40 unused cells sit at the low-degree end, so a plain 64-bit
       Horner step reports every syndrome multiplied by alpha^(40j).
     - medium
     - Spare cells are zeroed at the syndrome input and each syndrome is
       multiplied by alpha^(-40j) after the stream.
     - model cases in tests/cases (errors at degree 0 and 591), bench
       ``remap`` (failed lines and their syndromes)
   * - R8
     - A new line's first PROGRAM must carry the targets of spare cells whose
       code bits arrive only in beats 8 and 9.
     - medium
     - Every line starts with a verify READ, whose compare captures the
       spare-cell targets.
     - bench ``remap`` (pointers into beats 0, 8 and 9)
   * - R9
     - A partial reset loads surviving state from logic that the reset is
       clearing, or tears a beat in flight.
     - medium
     - Surviving state changes in one-bit steps and is never loaded in the
       cycle in which the other reset clears its source. The loop sees the
       link only through its synchronizer and discards decisions made after
       the link went down.
     - bench ``minreset`` (each reset in each cycle of a transfer between
       clocks), Murphi loop model
   * - R10
     - An APB reset with core_clk stopped leaves a stale acknowledge that
       completes the next access without effect.
     - medium
     - The APB-side acknowledge synchronizer resets to busy (see also N5).
     - bench ``review_host`` (APB reset with core_clk stopped, then an
       access in the first cycle)
   * - R11
     - The region release registers sit on the chains, so shifting a 0
       clears about 1,600 flops.
     - medium
     - A scan_mode bypass follows each region register, and the region
       registers are kept off the chains.
     - ``make scan-shift``: every chain flushed in Icarus, the four region
       registers are the only storage off the chains and no chain is reset
       during shift (runs/scan_shift.rst)
   * - R12
     - Channels of 59.9 um carry the control pins of two macros, and the
       taps were left out of the utilization (46.5%).
     - low
     - Channels of 80 um, outline recomputed with taps, SRAM read budget
       with the 10% derate for typical-only views.
     - scripts/check_floorplan.py in CI on the placed database, and
       ``make check-routed`` on the final one: on signoff-15, channels of
       80 um or more, 45.8% over the L core of 5.230 mm2 with taps
       (target 45 +- 6), no cell within 10 um of a macro; the slack check
       passes on the SRAM read paths with the derate, worst +0.629 ns at ss
       (an estimate on the typical-only model)
   * - R13
     - A host reset clears the host copy of the read pointer while the FIFO
       is full, and the next beat overwrites a committed line. A response
       read pointer reset to 0 brings back stale responses.
     - high
     - Every pointer of the host FIFO is in the core reset domain. The host
       reset only rewinds the write position to the committed count, and
       pending responses are dropped by moving the read pointer up to the
       write pointer.
     - bench ``review_host``, Murphi loop model
   * - R14
     - The region release registers were cleared by the raw core_rst_n, which
       the sign-off crossings check rejects.
     - medium
     - The region registers are cleared by the synchronizer output.
     - sign-off crossings check, passed on every routed database with every
       crossing listed; recovery and removal slack of the whole runs, met in
       both modes at every corner in signoff-3, signoff-4 and signoff-5
       (runs/signoff_1.rst, runs/signoff_3.rst, runs/signoff_4.rst)
   * - N1
     - After a core reset between lines, a complete new line is accepted and
       dropped by the rule that discards beats up to the next last, so it
       never gets a response.
     - high
     - Beats are counted from zero after either reset. A line commits only
       when its eighth beat carries the last flag, and the remainder of an
       interrupted line, always shorter, is dropped.
     - bench ``review_host`` and ``resets`` (a complete line in the first
       cycle after each reset)
   * - N2
     - A core reset alone zeroes the core write pointer of a media FIFO while
       the media read pointer keeps its value, so old commands are sent
       again.
     - high
     - The core reset is synchronized into the media domain, where the
       sequencer stops, finishes its burst, clears the media halves
       synchronously and holds them until the pointer synchronizers have
       flushed.
     - bench ``review_core``, Murphi media link model
   * - N3
     - Read beats owed to a READ from before a media reset are taken as the
       answer to the replay READ.
     - medium
     - A port rule: the PHY abandons every accepted command and burst while
       media_rst_n is asserted and returns no older beat after the release
       (PVCE interface, section 4.3).
     - bench PHY model, which abandons on media reset, and its framing check
   * - N4
     - Remapping a bit whose spare cell failed leaves two valid pointers for
       one code bit.
     - medium
     - The old pointer is rewritten as valid with index 1023, which matches
       no code bit and is never reused, and the bit takes a free pointer.
     - model cases in tests/cases (retire rule), bench ``remap``
   * - N5
     - After an APB reset a low acknowledge does not prove the core side
       idle. A core finishing an old access completes a new write without
       effect.
     - medium
     - After an APB reset the APB side completes one no-operation exchange
       before it takes an access. The core-side request synchronizer also
       resets to busy through the APB reset.
     - bench ``review_host`` (APB reset with core_clk stopped)
   * - F1
     - The core halves of the three media FIFOs reset through an AND of the
       raw media_rst_n pin and the region 2 reset, ahead of their own
       synchronizer. A glitch of that gate, or a media pulse that clears one
       half and not the other, would let the media side read old entries as
       in N2. No sequence was found in which this happens (section 2).
     - none
     - None needed. In functional mode the AND is one gate whose two inputs
       reach it on one path each, so it pulses low only when an input does,
       and a high runt only releases the synchronizer's clear while its
       second stage holds 0. Both halves clear without a clock edge, and no pointer moves until
       link_up rises with every FIFO empty. A runt narrower than the
       flip-flops' minimum pulse width is excluded by the minimum length of
       media_rst_n, as for every reset pin.
     - bench ``pvce_media_reset_tb``: 69 reset steps, seeds 1 to 20 pass in
       Icarus and in Verilator, and the run fails with the AND removed, with
       a pulse that reaches the core halves alone, with one pointer that
       misses the reset and with a late release; the gate traced in the
       synthesized and final netlists of eco-3; sign-off crossings check of
       signoff-5 (structure only)
   * - C1
     - The clock plan of the specification's section 10 measures skew as the
       spread of late arrivals. With OCV the earliest sink takes the early
       derate, and the three pin buffers of core_clk share only the port, so
       the skew seen by a path is (3.64 - 0.06) - (2.84 - 0.06) x 0.905 =
       1.07 ns, not 0.80 ns. A balanced 3.5 ns tree that splits at the pin
       keeps 0.33 ns of such skew.
     - medium
     - Open. The tree is to split below one shared trunk, so that the shared
       path counts as common, and the clock report is to give the spread
       with the early derate on the earliest sink as well.
     - clock report on signoff-15: the skew with the early derate on the
       earliest sink is 0.550 ns on core_clk at ss, within the cap. The
       split below one shared trunk was not made: the extreme sinks still
       share only the port, and the delay cells of the ECO (E1 to E11)
       bring the skew under the cap instead. The clock report of signoff-6
       gave the spread of late arrivals only.
   * - C2
     - A diode beside each branch-net sink more than 150 um from its driver
       does not meet the met3 side-area ratio at a clock gate, whose clock
       pin has 0.41 um2 of gate. Such a sink takes 102 um of met3 bare and
       705 um with one diode_2, against 213 um and 1,477 um at a clkbuf_16.
     - medium
     - Open. The diodes are to be placed by each sink's gate area and the
       length of its met3 run. Meanwhile the ECO's antenna rounds repair the
       branch nets on the detailed wires, since they are held only during
       global routing.
     - antenna check of route-5 (route stage) and of signoff-6
   * - C3
     - Branch nets held as special nets are not routed by the detailed router
       and are not repaired for antennas. A cell on them moved by a later
       legalization would leave an open.
     - medium
     - Every cell on a branch net is locked while the nets are held, and the
       nets are released and their cells unlocked before the global-route
       database is written, so detailed routing and every later stage see
       plain signal nets.
     - route-5: 0 routing violations, clock layers 386 um of met1 and met2
       beyond pin access on 44 of 533 branch nets, against 4,772 um on 91 of
       554 on route-3
   * - C4
     - The pin buffers have no load limit. A trunk of 2.6 mm (0.50 pF) would
       give a 0.75 ns slew at ss, the sign-off's limit.
     - low
     - Open. A load limit of 0.45 pF on each pin buffer, splitting its trunk
       above that. The pin buffers of cts-3 drive at most 0.33 pF.
     - tree stage of cts-3
   * - C5
     - The port stage of core_clk is given 0.020 pF, while three pin buffers
       would load it with 0.022 pF.
     - low
     - cts-3 has two pin buffers on core_clk (0.015 pF of pins and the wire
       between them), which the budget now states.
     - tree stage of cts-3
   * - C6
     - A media_clk gate copy drives 0.061 pF against its limit of 0.06 pF.
     - low
     - None. The limit holds for the builder's estimate (spanning tree at
       0.19 fF/um), and the 0.061 pF is the placement estimate after
       legalization moved the cells.
     - tree stage of cts-3
   * - D1
     - With the early derate on the earliest sink, the skew of the trial
       tree is 3.019 - 2.456 x 0.95 / 1.05 - 0.098 = 0.70 ns, over the
       0.6 ns cap, where the late spread gave 0.56 ns.
     - high
     - Open, with C1. On cts-4 the latest and earliest chains share the
       port, the pin inverter and branch 3 (1.04 ns), and the spread with
       the early derate on the earliest chain's own part is 0.57 ns on the
       estimate. The clock report still gives the late spread only.
     - clock report on signoff-15 (0.550 ns with the derates on core_clk,
       0.517 ns on media_clk, at ss). Specification section 10.2 gives the
       figure of cts-4 on the estimate beside signoff-15's.
   * - D2
     - The balance leaves stepped-down cells on the latest path. In the
       trial, branch 1 (clkinv_8) and the gate copy (sdlclkp_2) of the
       latest chain were stepped down, and putting them back would make
       that path 0.20 ns earlier at ss. The statement that the step never
       moves the latest arrival was wrong, because a weaker cell loads its
       parent less.
     - medium
     - The specification now says that the step never raises the latest
       arrival, can lower it, and can leave a stepped driver on the new
       latest path. Taking the latest again after each pass and restoring
       the cells on the final latest path is open.
     - tree stage of cts-4 (latest chain in specification section 10.2)
   * - D3
     - The branch load limits were derived for clkbuf_16 inputs (7.5 fF).
       A clkinv_16 input takes 38.3 fF, so in the trial branch 3 drove
       0.451 pF against 0.45 pF and branch 2 0.393 pF against 0.35 pF, and
       the port stage rose from 0.057 to 0.193 ns. The output slews stay
       under 0.75 ns (0.475 and 0.437 ns).
     - low
     - Open. The builder still cuts the levels with the buffer's input
       load and turns the top levels into inverters afterwards.
     - tree stage of cts-4
   * - D4
     - Sections 10.1 and 10.2 still gave the figures and budget of the
       buffer-only tree of cts-3, and section 8 sized the media input hold
       repair from an insertion of 1.2 to 3.0 ns.
     - low
     - Sections 10.1 and 10.2 carry the figures and chains of cts-4, and
       section 8 the media_clk insertion of cts-4.
     - specification sections 8, 10.1 and 10.2
   * - E1
     - The 0.48 ns window is measured with the late derate on every sink.
       With the early derate on the own part of the earliest chain of
       eco-8 (sharing 1.04 ns with the latest), the earliest sink moves to
       2.72 ns and the skew is 0.64 ns, and 0.605 ns on media_clk.
     - high
     - The clock report now judges the skew as the late arrival of one
       sink less the early arrival of another, less the derate difference
       on their common path, and prints the late spread beside it. On
       eco-8 that reads 0.742 ns on core_clk, whose extreme sinks share
       only the port, and the report fails. The window that would meet
       the cap is 0.31 ns (specification section 10.2), and the window of
       the current step is derived from the skew with the derates (E6).
     - clock report on eco-8 (``runs/eco_clock.rst``); on signoff-15 it
       reads 0.550 ns on core_clk and 0.517 ns on media_clk at ss and
       passes
   * - E2
     - At 0.18 ns of slew at ss, a fully loaded leaf (0.085 pF) takes only
       clkbuf_16 after it, which raises it by about 0.20 ns. An early leaf
       that far ahead stays outside the window.
     - medium
     - The specification now states that such a leaf takes the cell that
       raises it most within the slew limit and can stay early, which the
       clock report then shows. Splitting heavy early leaves is open. On
       eco-8 every leaf reached the window.
     - clock report on eco-8
   * - E3
     - The second pass was described as choosing again only the cells whose
       sinks lie outside the window, which would keep a first-pass clkbuf_2
       over the slew limit. eco-8's first pass ran an earlier form of the
       step, so no run has made both passes with the step as written.
     - medium
     - The step chooses again every delay cell over the slew limit or
       within the guard of the target, as the specification now says (the
       code did so). On eco-8 the worst clock pin slew at tt is 75.7 ps.
       signoff-15 made both passes with the current step from its route.
     - eco-8 (``runs/eco_clock.rst``); signoff-15, whose clocks check gives
       a worst clock pin slew of 115.28 ps at tt against 150 ps
   * - E4
     - A raised leaf loses hold slack at ff (s18 raises a 0.02 pF leaf by
       0.39 ns at ss and 0.16 ns at ff), and no hold check after the step
       was stated.
     - medium
     - The step runs before the ECO's repairs in each pass, so setup and
       hold (func and shift) are repaired against it, as the specification
       now says. eco-8 ends with +1.239 ns setup at ss and +0.054 ns hold
       at ff.
     - eco-8 stage figures
   * - E5
     - If rerouting lowers the latest sink that no delay cell drives, a
       delayed leaf can become the latest.
     - low
     - The step chooses again a delay cell whose sinks come within the
       guard of the target, so the next pass lowers it. After the last pass
       nothing moves it, and the clock report measures every sink.
     - clock report on eco-8
   * - E6
     - The target is taken from undelayed leaves only, and the fallback keeps
       a cell in place. On eco-9, 35 two-cell leaves route past the latest
       undelayed sink (core_clk_gate_16_leaf_2 at 3.457 ns against 3.366
       ns), no choice brings them back, and the skew stays at 0.631 ns
       with the derates.
     - high
     - A placed cell is chosen again within the target if the guard cannot
       hold, else its fastest choice is kept, and a cell in front that no
       choice keeps short of the target is taken out (branch clock-ocv,
       795be8e). Routed on eco-9 (eco-10): core_clk 3.103 to 3.365 ns,
       0.555 ns.
     - eco-10 (``runs/eco_ocv.rst``); the whole run signoff-15: core_clk
       2.952 to 3.238 ns at ss, 0.550 ns with the derates
   * - E7
     - The cell in front adds at least 0.203 ns, wider than the 0.164 ns
       band between the window's start and the guard, so a leaf short of
       the window by less than 0.04 ns cannot land in the band. The step's
       own log on eco-9 put 49 of 92 two-cell leaves past the guard.
     - high
     - Open. Stepping the leaf itself down to clkbuf_8 or clkbuf_4 (0.02 to
       0.13 ns) would give the finer step, but it changes the branch net's
       pins, so the net is routed again (see E9).
     - not yet covered
   * - E8
     - The trial does not see the new cell's legalized place. Routed
       arrivals came out 0.057 ns later than the trial on average and up to
       0.134 ns, growing with the distance that legalization moved the cell
       (0.085 ns on average beyond 25 um).
     - medium
     - Open. The guard (0.08 ns) and the 0.06 ns kept off the skew cap
       together cover the largest error seen. Placing the new cells before
       the trial is not done.
     - eco-9 (``runs/eco_ocv.rst``)
   * - E9
     - The nets into the new cells count as branch nets, and seven of them
       on eco-9 have met1 or met2 wire beyond 10 um of their pins (47 um,
       worst core_clk_gate_19_leaf_0_delay_in).
     - medium
     - Open with the layer check's pending row. The specification now says
       that the layer check of ``make clock-report`` lists them.
     - layer check on eco-9; on signoff-15 the check fails with 55 branch
       nets and 680 um of met1 and met2 beyond their pins
   * - E10
     - The early ratio was given as 0.905, which widens the window by
       0.9 ps against 0.95 / 1.05.
     - low
     - The ratio is now given as 0.95/1.05 and computed (branch clock-ocv).
     - step log of the prediction on eco-9
   * - E11
     - The clock report's chains stop at the pin cells, so the drive of the
       port, common to every pair, is not credited (0.018 ns at ss).
     - low
     - None. OpenSTA's arrival at the port pin is 0 ns late and early, and
       the driving cell's delay lies on the arcs to each pin cell, which
       is where the timing analysis also places its common point. The
       report therefore matches the analysis.
     - clock report on eco-8 and eco-9

2. Reset of the media FIFO halves
=================================

2.1 Structure
-------------

The core half of each media FIFO (the write sides of the command and
write-beat FIFOs, the read side of the readback FIFO, their pointer
synchronizers and the link_up synchronizer) is reset by core_side_rst_n in
pvce_media_link. That net is the output of a pvce_reset_sync on core_clk
whose input is media_rst_n AND the reset of core region 2. The media halves
are reset by a second pvce_reset_sync on media_clk, fed by media_rst_n alone.
The AND is what makes a media reset clear both halves. Without it a media
reset would zero the media read pointers while the core write pointers kept
their values.

The gate as built in the synthesized and final netlists of eco-3 is listed
below. Both netlists have the same gates. The final one adds buffers, scan
flip-flops and some larger sizes.

==================  ==========================================  ==========================================
Net                 Driver                                      Loads
==================  ==========================================  ==========================================
core_side_rst_in_n  a21oi_1 ``_75959_``. A1 is nand2 of         RESET_B of u_core_reset.meta and .held
                    not scan_mode and region_q[2], A2 is        (through one buf_2 in the final netlist),
                    nand2 of scan_mode and core_rst_n, B1 is    and the nand2 of the scan bypass
                    media_rst_n inverted
region_q[2]         dfrtp_1, region release register            A1's nand2 only
media_rst_n         inv_1                                       B1, and the bypass o21ai_4 of the media
inverted                                                        side, where scan_mode at 0 masks it
core_side_rst_n     nand2 of the scan bypass, from held         RESET_B of 55 flip-flops and nothing else
                                                                (five buffers in the final netlist)
==================  ==========================================  ==========================================

Synthesis merged the AND with the bypass mux of region 2 into one complex
gate. With scan_mode at 0, A2 is held at 1 (its nand2 also serves the bypass
of the other regions), and the gate computes media_rst_n AND region_q[2],
each reaching it on one path with one polarity. Only scan_mode reconverges,
and it is constant in each mode. meta and held exist once each. The
equivalence check proves function and not freedom from glitches, so this
structure must be traced again after any new synthesis.

2.2 Cases
---------

Each way in which the gate's inputs can move is listed below with its outcome.

=============================  ==============================================  ==============================================
Case                           Behaviour                                       Outcome
=============================  ==============================================  ==============================================
media_rst_n asserted alone,    The gate falls once. meta and held clear        Both halves clear without a clock edge.
at any phase, with either      asynchronously and core_side_rst_n falls on
clock stopped                  one net. u_media_reset clears the media
                               halves in the same way.
media_rst_n released alone     The gate rises once. held releases the core     Each half leaves reset in its own domain. No
                               half on the second core_clk edge, one net       pointer moves before link_up rises, which
                               whose recovery and removal are timed (met at    follows the sequencer's settle count and two
                               every corner in signoff-5). The media half      core_clk stages, and every FIFO is empty
                               leaves reset on the second media_clk edge.      then.
core reset alone               region_q[2] falls and the core half clears      The core half leaves reset five core cycles
                               asynchronously. The sequencer clears the        after core_rst_n rises, two after the other
                               media halves synchronously (N2). region_q[2]    regions, although the PVCE specification,
                               rises on a core_clk edge, so the synchronizer   section 6.4, gives three for every region.
                               adds two cycles and no metastability.           Meanwhile its outputs are those of a link that
                                                                               is down, and the loop waits.
both resets asserted or        The gate moves once, at the first assertion     As the two cases above.
released together              and at the last release.
media_rst_n rising as region   The gate can pulse high for the skew between    held samples meta, which is 0, so
2 falls, or falling as region  its inputs, which releases the synchronizer's   core_side_rst_n stays low. A low pulse needs
2 rises                        clear for that instant.                         an input to fall and rise again, which neither
                                                                               a register output nor a pin within its rules
                                                                               does.
media_rst_n shorter than the   Any pulse wider than the RESET_B minimum pulse  As the first two cases. A narrower runt can
specification's 200 ns         width of sdfrtp_1 (under 0.4 ns at              leave either synchronizer metastable and clear
                               ss_100C_1v60 for a sharp edge) clears both      one half, or part of one. That holds for any
                               halves completely.                              pin that feeds two synchronizers, with or
                                                                               without the AND, and is excluded by the
                                                                               minimum length of media_rst_n (PVCE
                                                                               specification, section 6.6).
scan_mode at 1                 The gate passes media_rst_n AND core_rst_n to   Both pins are held high while shifting
                               the tree unsynchronized, as every bypassed      (``make scan-shift``). A change of scan_mode
                               tree does.                                      can glitch every bypass mux, so a functional
                                                                               reset must follow it.
sign-off crossings check       In func mode, with scan_mode at 0, media_rst_n  It passes the reset scheme. The check judges
                               reaches only meta and held of u_core_reset      structure, not glitches, pulse widths or
                               (core_clk) and of u_media_reset (media_clk),    reset-domain crossings, and shift mode is not
                               4 of the 18 reset crossings of signoff-5.       searched.
=============================  ==============================================  ==============================================

2.3 Bench run
-------------

The directed bench ``pvce_media_reset_tb`` drives pvce_core_reset and
pvce_media_link with a traffic source of PROGRAMs and READs and a PHY model
that keeps the PHY's reset rule (PVCE interface, section 4.3). Each run
applies 69 steps: media pulses at the minimum length and of 0.3 to 120 ns at
random phases, assertion and release 0.01 and 0.5 ns either side of a clock
edge, both resets together, media_rst_n rising as core_rst_n falls and
falling on the edge that releases region 2, one reset inside the other,
either clock stopped across a media reset, and media resets with scan_mode
at 1. It checks that each half is clear while its reset is asserted, that a
media reset reaches both halves without a clock edge, that the core half
leaves reset on the second core_clk edge after its synchronizer input rises,
that every FIFO is empty when link_up rises, that the pointers of each FIFO
are never more than its depth apart while link_up is 1, and that the PHY and
the core side see no command lost within a reset epoch, repeated, out of
order or older than the last media reset, and every readback beat in order
from a READ of the current epoch. It was built from the RTL of commit
1ddffd3 with::

    iverilog -g2012 -s pvce_media_reset_tb -o build/media_reset.vvp \
        tb/pvce_media_reset_tb.sv tb/pvce_sim_models.sv rtl/pvce_core_reset.sv \
        rtl/pvce_media_link.sv rtl/pvce_async_fifo.sv rtl/pvce_reset_sync.sv \
        rtl/pvce_sync.sv rtl/pvce_media_sequencer.sv rtl/pvce_clock_gate.sv
    vvp -n build/media_reset.vvp +seed=N

and from the same files with ``verilator --binary --timing`` (5.046). The
option ``+inject=`` adds a fault: ``no_and`` removes the AND, ``core_only``
lets a media pulse reach the core halves alone, ``split`` keeps the command
write pointer through a media reset that the rest of its half takes, and
``late`` releases the core half one core_clk edge late. ``late_part``
releases the command FIFO's write side one edge after the rest of the core
half. The results are listed below. Counts are sums over the 20 seeds.

===================================  ======================  ======================
Run                                  Icarus 13.0             Verilator 5.046
===================================  ======================  ======================
seeds 1 to 20                        20 pass                 20 pass
commands taken by the PHY            17,478                  17,586
PROGRAM beats, of them mask 0        98,820, 278             99,460, 311
readback beats                       61,455                  61,578
commands taken after a core reset    33                      29
seed 1, ``+inject=no_and``           fail                    fail
seed 1, ``+inject=core_only``        fail                    fail
seed 1, ``+inject=split``            fail                    fail
seed 1, ``+inject=late``             fail                    fail
seed 1, ``+inject=late_part``        pass                    pass
===================================  ======================  ======================

With the AND removed, the first media reset zeroed the media read pointers
while the core write pointers kept theirs. After the release the PHY took
command 13, pushed before the reset, then command 10 again, PROGRAM 10
carried the beats of PROGRAM 14, and the core received readback beats of no
READ (Icarus, seed 1, ``+max_errors=400``). A pulse that reached the core
halves alone gave the same kinds of failure. A write pointer that missed the
reset brought the link up with the command pointers five apart, and traffic
did not resume after the next media reset. The ``late_part`` run passes with
figures equal to those of seed 1, because until link_up rises the next state
of every flip-flop of the core half is its reset value. A release spread
over the half therefore shows nothing unless it lasts until link_up rises.

Across the fault runs, seven checks never fired: a media half not clear while
its reset is asserted, a release in scan mode with a pin low, a command that
was never pushed, a command with the wrong code, a zero-mask beat with no
reset, a masked beat after a zero-mask beat, and a command inside a burst.
These checks have not been seen to fail.

The bench is zero-delay RTL simulation, so it shows neither glitches nor
metastability, and a 0.3 ns pulse acts as a clean one. The glitch and
pulse-width cases rest on the netlist trace and the Liberty figure above. The
bench was not run on a netlist, runs with LINES = 2 only, and is not part of
``make ci``, ``make signoff`` or the sign-off bench.
