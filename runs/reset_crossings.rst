.. ----------------------------------------------------------------------------
.. reset_crossings.rst    host and media reset crossings repaired
.. ----------------------------------------------------------------------------

=================================================================
Run record: reset crossings of the host FIFO and the media link
=================================================================

1. Faults
=========

The PVCE specification, section 6.5, requires that state which must survive
the reset of another domain changes only in one-bit steps and is never
loaded in the cycle in which that reset clears its source. Two places broke
the rule, and each lost accepted lines with no response.

* Host FIFO. The eighth beat of a line set commit_pending (host reset) at
  edge E, and commit_pending advanced the line count wr_lines_gray (core
  reset) at edge E+1. A host reset between E and E+1 cleared the commit
  before the count published it. The line was never programmed, at every
  reset time from 1 to 15 ns after E and at LINES 1, 2 and 3.
* Media link. The core halves of the command, write-beat and readback FIFOs
  and the link_up synchronizer were reset by a reset synchronizer of
  media_rst_n AND the core region 2 reset, which asserts asynchronously.
  The loop, which media_rst_n does not reset, reads link_up and those FIFO
  outputs in many registers. An edge between the arrivals of link_up's fall
  through two cones of a slot's next state could leave the slot in a mixed
  state (for example IDLE), and its line was neither retired nor replayed.

2. Repairs
==========

The repairs are in commits 6c087be, a7fa6c2 and 9e8a3cf (PVCE design
review, section 2, and specification, sections 6.3 and 6.5).

* Host FIFO. Each slot's bit of the Gray line count is a register in the
  core reset domain, clocked by the clock gate of that slot's eighth word,
  so the word and the commit are taken by one pulse at E. The host reset
  clears only wr_ready at once. wr_beat and dropping are cleared at each
  host_clk edge until the release (host_up), so a reset between edges can
  withdraw the write enables but never steer the eighth beat to another
  word.
* Media link. The core halves and the link_up synchronizer are reset by the
  region 2 reset only. A media reset passes u_core_reset (asynchronous
  assert, so it is held while core_clk is stopped) and the two-stage
  synchronizer u_clear_sync, whose output clears the core halves
  synchronously and gates link_up. core_clean reports the clear to the media
  side through a media_clk synchronizer, and the sequencer keeps the link
  down until it has seen it.

3. Checks before and after
==========================

Each check below was run on the RTL before commit 6c087be and on commit
9e8a3cf.

====================================  ==============================  ==============================
Check                                 Before                          After
====================================  ==============================  ==============================
bench ``review_host``, host reset in  fails at 1 to 15 ns after E     passes (LINES 1, 2 and 3)
1 ns steps after the eighth beat      (15 errors, no media command)
``make media-reset``, loop-facing     141 to 170 changes between      none, 20 of 20 seeds pass,
outputs change only at core_clk       edges a seed, seeds 1 to 20     6 of 6 faults caught
edges
``make reset-crossings``              53 registers, 87 crossings      10 registers, every crossing
                                      without an entry (46 in the     under one of 8 entries
                                      loop, and wr_lines_gray)
delayed copy of the host FIFO, reset  f468b0e: 40 torn lines a run    0 torn lines in 1,296 runs
skews (section 4)                     at 0.3/0.2 ns skews, 6,660 in
                                      162 of 648 runs
====================================  ==============================  ==============================

The first line of the media bench's edge check on the old RTL, seed 1::

    BENCH FAIL 3223.065 ns: link_up changed 1.065 ns after the last core_clk rising edge

and of the host sweep::

    BENCH FAIL 208270.310 ns [review_host]: host_rst_n at E + 1.0 ns: line 22 row 0x00000133 got no media command within 20 us

The whole bench passes on 9e8a3cf (17 of 17 runs, 2.649 lines per
iteration), and coverage and mutants pass on f468b0e with the survivors
listed in the README.

4. Review of the repair
=======================

The repair of 6c087be was reviewed by a reviewer who had no part in it
(PVCE design review, findings G1 to G4). Two findings changed the RTL.

* G1. With wr_beat on the host reset's asynchronous clear, a reset 0.01 to
  0.20 ns before E, with wr_beat cleared 0.3 ns before wr_ready and the
  eighth word's enable path 0.2 ns slower, wrote the eighth beat into word 0
  of its slot while the count bit toggled. Commit 9e8a3cf moves wr_beat and
  dropping off that clear.
* G2. core_ready's synchronizer was reset by the core reset too, while the
  sequencer's hold register (media reset only) was loaded from it. Commit
  a7fa6c2 resets it with the media reset alone.

To check G1, copies of the host FIFO of f468b0e and of 9e8a3cf were given
transport delays on the reset's arrival at wr_ready, host_up and the beat
position, on the eighth word's enable path, on the other words' enables and
on host_req_ready towards the host (0 to 0.6 ns), and a host reset was
swept from 0.6 ns before E to 16 ns after it in 0.01 ns steps, in both
slots, with the core side reading, holding and starting to read. These
copies and their bench are scratch files, not kept in the repository. On
9e8a3cf no line was torn or duplicated in 1,296 runs, and a reset after E
never lost a line. The one effect left is the usual ambiguity of an
asynchronously cleared ready at the reset edge: a beat that the host sees
taken and the block does not, or the reverse, in a window as wide as the
skew between host_req_ready at the pin and the eighth word's clock gate
(at most 0.5 ns in that grid). The PVCE interface, section 3.1, states it.

G3 (scan_mode at 1 with core_clk stopped) and G4 (resume after a media
reset inside a core_clk stop, 13 to 17 core_clk cycles) need no change and
are stated in the specification, sections 6.3 and 6.5.

5. Not checked
==============

* Every bench is zero-delay RTL simulation, and the skew copy uses transport
  delays only. Metastability, including a runt pulse from the eighth word's
  clock gate, rests on the reasoning of the design review, section 2.2.
* A stale readback beat popped in the cycle before link_up falls, when
  u_clear_sync resolves one edge later than the readback pointer
  synchronizer, is shown harmless by reading pvce_loop, pvce_ccs and
  pvce_fetch (design review, section 2.2), not by a run of the whole block.
* ``pvce_media_reset_tb`` runs at LINES = 2 only and is not part of the
  sign-off bench.
* The response FIFO's flush moves its read pointer by several Gray bits in
  one host_clk cycle, which the one-bit rule of section 6.5 does not allow.
  The core side's synchronizer can then take a mix of the old and new
  pointer for a cycle, which can read as more free space than there is. An
  overwrite of a response that the flush does not drop has not been ruled
  out. This was found by reading, has no failing case and is unchanged.
