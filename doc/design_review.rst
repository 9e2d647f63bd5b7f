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
from the first review and N1 to N5 from a second reading of the plan. F1 and
F2 were found by reading the RTL against the reset rule of the PVCE
specification, section 6.5, and were fixed in the RTL (section 2). G1 to G4
come from the review of those fixes, made in the same way by a reviewer who
had no part in them. C1 to C6 come from the review of the changed clock plan
(hand-built trees with cloned clock gates, branch nets held on met3 and
met4, core_clk pin moved to the ptr1 to ptr2 gap), made in the same way by a
reviewer who had no part in it. D1 to D4 come from the review, made in the
same way, of the next change of the clock plan (inverters at the top levels
and the balance of early branches, specification section 10.1). E1 to E5
come from the review, made in the same way, of the delay cells that the ECO
puts after early clock leaves (specification section 10.2). E6 to E11 come
from the review, made in the same way, of the delay window derived from the
skew with the derates and of the second cell in front of heavy leaves, on
branch clock-ocv (run record "delay cells for the skew with OCV, eco-9").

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
     - A media reset reached the core halves of the media FIFOs and the
       link_up synchronizer asynchronously, so the loop's registers, which
       the media reset does not clear, could each see link_up fall at a
       different time and a slot could take a mix of two next states.
     - high
     - The core halves are cleared synchronously after a second
       synchronizer, link_up is gated by it, and the media side waits for
       the core half to report itself clear (section 2).
     - ``make media-reset`` (edge check and fault ``async``),
       ``make reset-crossings``
   * - F2
     - A host reset in the cycle after a line's eighth beat cleared the
       commit before the line count published it, and the committed line was
       never programmed.
     - high
     - Each slot's line count bit toggles on the clock of its eighth word,
       in the core reset domain (section 2).
     - bench ``review_host`` (host reset in 1 ns steps after the eighth
       beat), ``make reset-crossings``
   * - G1
     - With the beat position on the host reset's asynchronous clear, a
       reset a few hundred picoseconds before the eighth beat's edge can
       clear the position while host_req_ready is still 1. The eighth beat
       is then written to word 0 of its slot while the count bit toggles,
       and a torn line is published.
     - medium
     - Only host_req_ready falls at once with the host reset. The beat
       position is cleared at host_clk edges until the release (section 2).
     - delayed copy of the host FIFO with reset skews (run record "reset
       crossings of the host FIFO and the media link", section 4), ``make
       reset-crossings``
   * - G2
     - The media_clk synchronizer of core_clean was reset by the core reset
       too, and the sequencer's hold register, which only the media reset
       clears, was loaded from it.
     - low
     - The synchronizer resets with the media reset alone. The core reset
       holds the link down through core_hold.
     - ``make reset-crossings``
   * - G3
     - With scan_mode at 1 the reset synchronizers pass the pin, so a media
       reset that begins and ends while core_clk is stopped never reaches
       the core half, and the link comes up with old core pointers.
     - low
     - None. scan_mode at 1 is not a functional mode. The PVCE
       specification, section 6.3, states that a media reset then reaches
       the core half only while core_clk runs.
     - ``pvce_media_reset_tb`` step ``scan mode, media reset`` (clocks
       running)
   * - G4
     - A media reset inside a core_clk stop must clear the core half and
       report it to the media side before the link comes up, which delays
       the first command after the restart beyond 16 core_clk cycles at the
       PHY port (PVCE specification, section 6.5).
     - low
     - None. The 16-cycle resume rule applies to one stop or one media
       reset. The PVCE specification, section 6.5, gives this case's
       figure.
     - ``pvce_media_reset_tb`` step ``media reset with core_clk stopped``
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
     - Fixed. The patch stage routes every branch net with such wire
       again, with the signal nets beside it from its second route on.
     - layer check on eco-9 (fails); on signoff-19 the check passes on
       1,074 branch nets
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

2. Resets that reach another domain's state
===========================================

2.1 Structure
-------------

The core half of each media FIFO (the write sides of the command and
write-beat FIFOs and the read side of the readback FIFO), the link_up
synchronizer and the synchronizer of the unexpected-beat toggle are reset by
the reset of core region 2 alone. A media reset reaches them as follows, in
pvce_media_link.

* u_core_reset, a pvce_reset_sync on core_clk, takes media_rst_n AND the
  region 2 reset. It asserts asynchronously, so it records a media reset
  even while core_clk is stopped, and holds it until two core_clk edges
  after the input rises.
* u_clear_sync, a two-stage synchronizer of that output, gives core_live.
  core_clear (its inverse) clears the pointers of the core halves
  synchronously, and link_up is the link_up synchronizer's output AND
  core_live. Every output that the loop reads therefore changes only at a
  core_clk edge. The core halves clear on the second or third core_clk edge
  after the pin falls and stay clear until the fourth edge after it rises.
* core_clean, cleared at once by the output of u_core_reset and loaded with
  core_live, is synchronized into media_clk (core_ready, reset by the media
  reset alone). The sequencer keeps the link down until core_ready is 1, so
  after a media reset the media side never runs against core pointers from
  before it.

The media halves are reset asynchronously by u_media_reset on media_clk. In
the host FIFO, each slot's bit of the Gray line count is a register in the
core reset domain clocked by the clock gate of that slot's eighth word, so
the eighth word and the commit are taken by one clock pulse. The host reset
clears only wr_ready (host_req_ready) at once. The beat position is cleared
at each host_clk edge until the release, so a reset between edges can only
withdraw the write enables, never steer a write to another word.

2.2 Cases
---------

Each way in which a reset can meet the traffic is listed below with its
outcome.

=============================  ==============================================  ==============================================
Case                           Behaviour                                       Outcome
=============================  ==============================================  ==============================================
media_rst_n asserted alone,    The media halves clear at once. link_up falls   The loop sees one value of link_up and of
core_clk running               and the core halves clear on the second or      every FIFO output in each cycle, and replays
                               third core_clk edge after the pin falls.        every line once link_up rises again.
media_rst_n asserted and       u_core_reset holds the reset. When core_clk     The reset takes effect when core_clk
released with core_clk         restarts, link_up falls and the core halves     restarts. The media side has waited, since
stopped                        clear on the third edge.                        core_ready fell with the reset.
media_rst_n with media_clk     The media halves clear at once and leave        Traffic resumes once media_clk runs.
stopped                        reset on media_clk edges. The core side
                               clears on core_clk.
core reset alone               The core halves clear asynchronously with the   As before the change. core_clean falls too,
                               loop. The sequencer holds the link down         so the media side also waits for core_ready.
                               (core_hold) and clears the media halves.
media pointer seen before      At a media reset the media pointers jump to     No effect on a line. Every loop register that
link_up falls                  zero at once, and the readback FIFO's pointer   a stale beat can reach (the readback credit,
                               synchronizer shows the jump on the second       the compare stages before stage 4, the fetch
                               core_clk edge, the same edge as u_clear_sync.   levels and the slot states) is cleared or
                               If u_clear_sync resolves one edge later, the    flushed when link_up is 0 at the next edge,
                               core side sees a wrong readback level for one   and a decision (verify_done) needs stage 4
                               cycle while link_up is 1 and pops a stale       and link_up at 1. rd_unexpected is not used
                               beat, which is a whole word of the FIFO.        at the top level.
host_rst_n on the edge that    wr_ready falls, and the clock gate of the       The line is committed whole or not at all.
takes the eighth beat          eighth word decides once. The word and the      A reset from 1 ns after that edge keeps the
                               count bit are clocked by its pulse, or          line.
                               neither is. The beat position does not move
                               until the next edge.
scan_mode at 1                 The reset synchronizers pass the pins           Both pins are held high while shifting
                               unsynchronized, as every bypassed tree does.    (``make scan-shift``).
=============================  ==============================================  ==============================================

2.3 Checks
----------

The directed bench ``pvce_media_reset_tb`` (``make media-reset``, in CI)
drives pvce_core_reset and pvce_media_link with a traffic source of PROGRAMs
and READs and a PHY model that keeps the PHY's reset rule (PVCE interface,
section 4.3). Each run applies 69 steps: media pulses at the minimum length
and of 0.3 to 120 ns at random phases, assertion and release next to a
clock edge, both resets together and one inside the other, either clock
stopped across a media reset, and media resets with scan_mode at 1. It
checks that the loop-facing outputs (link_up, cmd_ready, wr_ready, rd_valid,
rd_unexpected, and rd_data while rd_valid is 1) change only at a core_clk
edge, that the core half clears on the third core_clk edge after the pin
falls and leaves the clear on the fourth after it rises, that the media side
raises the link only after the core half has been cleared, that every FIFO
is empty when link_up rises, and that the PHY and the core side see no
command lost, repeated, out of order or older than the last reset, and
every readback beat in order. The results of commit 56f8618 are listed
below. Counts are sums over the 20 seeds.

===================================  ======================
Run                                  Icarus 13.0
===================================  ======================
seeds 1 to 20                        20 pass
commands taken by the PHY            17,374
PROGRAM beats, of them mask 0        99,446, 258
readback beats                       60,536
seed 1, ``+inject=no_and``           fail
seed 1, ``+inject=core_only``        fail
seed 1, ``+inject=split``            fail
seed 1, ``+inject=async``            fail
seed 1, ``+inject=late``             fail
seed 1, ``+inject=no_wait``          fail
===================================  ======================

``async`` is the asynchronous clear that the link had before commit 6c087be.
It fails the edge check at the first media reset (link_up changed 4.639 ns
after the last core_clk edge), and the bench built with that commit's parent
fails the same way. ``no_wait`` lets the sequencer ignore core_ready. With
core_clk stopped across a media reset, the link then rose with the command
pointers five apart and the PHY took a command pushed before the reset.

The host reset is swept in 1 ns steps across the cycle after a line's eighth
beat in the bench run ``review_host``. Every line from 1 to 16 ns must be
programmed and retire, and a line kept from a reset on the edge itself must
be its exact codeword. The run fails at 1 to 15 ns with the host FIFO before
commit 6c087be.

``make reset-crossings`` lists every register that survives a reset but is
loaded, in its own clock domain and without a synchronizer, from one that
the reset clears. Before commit 6c087be it lists 53 registers, 46 of them in
the loop (from link_up's synchronizer and the core-half pointers) and the
host line count. Now it lists 8, each under an entry with its reason.

The benches are zero-delay RTL simulation, so they show neither glitches nor
metastability. The one-edge spread of the synchronizers rests on the case
above. ``pvce_media_reset_tb`` runs with LINES = 2 only and is not part of
the sign-off bench.
