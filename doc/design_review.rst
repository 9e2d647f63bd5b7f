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
from the first review and N1 to N5 from a second reading of the plan.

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
     - ``make clock-report`` at both corners (runs/cts_2.rst,
       runs/signoff_4.rst): core_clk misses the cap at the slow corner after
       six different trees (4.50 ns on the placement estimate, 6.10 ns and
       skew 2.34 ns after routing on eco-3) and meets it at the fast corner
       (2.22 ns); listed as a miss in signoff/pending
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
       ``make check-routed`` on the final one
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
