.. ----------------------------------------------------------------------------
.. interface.rst    PVCE ports, protocols and registers
.. ----------------------------------------------------------------------------

===============================
PVCE interface and register map
===============================

1. Design
=========

PVCE is the program-and-verify engine of one media channel. It accepts 512-bit
write lines from the fabric, encodes each with a BCH code (t = 8 over
GF(2^10), 80 parity bits), programs the 592-bit codeword into one 600-cell
media row through the PHY, reads the row back, and pulses only the cells that
still differ until the residual count fits a budget. Lines that reach the
pulse limit are remapped to spare cells or reported failed with their
syndromes. Each committed line gets one response on the host link.

This document gives what is seen at the ports and registers. The code, the row
layout and the loop are defined in the PVCE specification, sections 2 and 3.

2. Ports
========

The block has four clock domains. Every output is driven by a register of the
domain named in the table, and every input is sampled in that domain.

=================  =====  =====  ===========  =========================================
Port               Dir    Width  Domain       Function
=================  =====  =====  ===========  =========================================
core_clk           in     1      core         core clock, 12.0 ns, gated at the root
host_clk           in     1      host         fabric clock, 16.0 ns
media_clk          in     1      media        PHY clock, 20.0 ns, stops while parked
apb_clk            in     1      APB          register clock, 40.0 ns
core_rst_n         in     1      async        core reset, active low
host_rst_n         in     1      async        host link reset, active low
media_rst_n        in     1      async        media link reset, active low
apb_rst_n          in     1      async        APB reset, active low
host_req_valid     in     1      host         request beat valid
host_req_ready     out    1      host         request beat accepted
host_req_addr      in     32     host         row address, held for the line
host_req_data      in     64     host         data beat
host_req_last      in     1      host         last beat of the line
host_rsp_valid     out    1      host         response valid
host_rsp_ready     in     1      host         response accepted
host_rsp_addr      out    32     host         row address of the line
host_rsp_status    out    2      host         0 DONE, 1 REMAPPED, 2 FAILED
media_cmd_valid    out    1      media        command valid
media_cmd_ready    in     1      media        command accepted
media_cmd_op       out    2      media        1 PROGRAM, 2 READ
media_cmd_row      out    32     media        row address
media_rd_valid     in     1      media        read beat valid
media_rd_data      in     64     media        read beat
media_wr_valid     out    1      media        write beat valid
media_wr_ready     in     1      media        write beat accepted
media_wr_data      out    64     media        target cell values
media_wr_mask      out    64     media        1 pulses the cell toward its data bit
apb_psel           in     1      APB          APB3 select
apb_penable        in     1      APB          APB3 enable
apb_pwrite         in     1      APB          APB3 write
apb_paddr          in     12     APB          byte address
apb_pwdata         in     32     APB          write data
apb_prdata         out    32     APB          read data
apb_pready         out    1      APB          transfer done
apb_pslverr        out    1      APB          transfer error
apb_irq            out    1      APB          interrupt, level, active high
scan_en            in     1      shift        scan shift enable, 0 in functional mode
scan_mode          in     1      shift        scan mode, bypasses reset synchronizers
scan_in            in     8      shift        chain inputs
scan_out           out    8      shift        chain outputs
=================  =====  =====  ===========  =========================================

3. Host link
============

3.1 Requests
------------

A beat is transferred on a rising edge of host_clk at which host_req_valid and
host_req_ready are both 1. A line is eight beats, beat 0 first, with
host_req_last on the eighth. host_req_addr carries the row address and must be
held for the whole line. The block takes the row from beat 0. Bit k of
the line is bit k mod 64 of beat k/64.

The block counts beats from zero after every reset of the host or core domain
and after every beat that carries host_req_last. A line is committed when its
eighth beat carries host_req_last. The beats are dropped, and no response is
given, in these cases:

* host_req_last arrives on any of the first seven beats (the rest of a line
  that a reset interrupted always ends this way);
* the eighth beat arrives without host_req_last. Beats are then dropped up to
  and including the next beat that carries host_req_last.

host_req_ready is 0 while the host or the core domain is in reset, and while
the request FIFO holds two lines. A beat at the rising edge of host_clk at
which host_rst_n falls may or may not be taken, and the line that it ends is
then committed whole or not at all. A beat offered in the first host_clk cycle
after both resets have ended, with room in the FIFO, is taken at the latest on
the fourth rising edge of host_clk after the release.

3.2 Responses
-------------

Each committed line gets exactly one response, unless a core reset clears the
engine before the line retires or a host reset drops it (section 6). A
response is transferred when host_rsp_valid and host_rsp_ready are both 1.
While host_rsp_valid is 1 and host_rsp_ready is 0, host_rsp_addr and
host_rsp_status hold their values. The response status is given in the table
below.

=====  =========  ===============================================================
Code   Status     Meaning
=====  =========  ===============================================================
0      DONE       the residual count fits the budget
1      REMAPPED   spare cells were assigned and the final verify fits the budget
2      FAILED     the line could not be brought within the budget
=====  =========  ===============================================================

Code 3 is never sent. Responses come in retire order. With more than one line
in the loop this can differ from the commit order, except that two lines to
one row always retire in commit order.

4. Media link
=============

4.1 Commands
------------

A command is transferred on a rising edge of media_clk at which
media_cmd_valid and media_cmd_ready are both 1. The PHY executes commands in
order. The command codes are listed below.

=====  =========  ==============================================================
Code   Command    Data phase
=====  =========  ==============================================================
1      PROGRAM    exactly ten write beats follow on media_wr, beat 0 first
2      READ       the PHY returns exactly ten read beats on media_rd, beat 0 first
=====  =========  ==============================================================

The block sends a PROGRAM command only when all ten of its write beats are
ready inside the block, so the write beats of one PROGRAM follow with no gap
caused by the block. A write beat is transferred when media_wr_valid and
media_wr_ready are both 1. media_wr_mask bit i set to 1 pulses cell 64b + i of
beat b toward media_wr_data bit i; a 0 leaves the cell untouched. While
media_cmd_valid or media_wr_valid is 1 and its ready is 0, the command or beat
holds its value, also through a core reset.

Read beats have no back-pressure. The block posts a READ only when it has room
for every beat of all READs already posted, so the PHY may return beats at any
rate, each beat on a rising edge of media_clk with media_rd_valid at 1.

4.2 Row layout
--------------

A row has 600 cells in ten beats of 64 bits. Cell c is bit c mod 64 of beat
c/64. The cells hold the following.

===========  ==============================================================
Cells        Contents
===========  ==============================================================
0 to 7       spare cells 0 to 7
8 to 599     code bits 0 to 591 (cell 8 + i holds code bit i)
600 to 639   not present. The block sends them with mask 0 and ignores them
===========  ==============================================================

4.3 PHY rules
-------------

The PHY must keep to these rules, which the block relies on:

* while media_rst_n is asserted, the PHY abandons every accepted command and
  burst; after the release it returns no beat of a command accepted before the
  reset;
* media_clk may stop at any clock boundary and restart later (section 6);
* the PHY takes exactly ten write beats for each PROGRAM and returns exactly
  ten read beats for each READ.

After a core reset alone, the block keeps the PHY's framing as given in
section 6.

5. Registers
============

5.1 Access
----------

The register block is an APB3 slave. Every access takes wait states while it
crosses into the core domain, and apb_pready rises when the core has answered.
An access to an unmapped offset completes with apb_pslverr = 1, reads 0 and
has no effect. Every access made while the core domain is in reset completes
with apb_pslverr = 1, reads 0 and has no effect. An access that starts within
four apb_clk cycles after core_rst_n rises may still complete with PSLVERR. An
access in flight when core_rst_n falls completes normally or with PSLVERR, and
a write of it may have taken effect either way. While core_clk is stopped, an
access waits until the clock runs again.

5.2 Register map
----------------

The registers are listed below at their byte offsets. Reserved bits read 0
and ignore writes. A write to an RO register and a read of FAIL_POP complete
without error, have no effect and read 0.

======  ===========  ======  ==========  ========================================
Offset  Name         Access  Reset       Fields
======  ===========  ======  ==========  ========================================
0x000   ID           RO      0x50564345  block identifier
0x004   CTRL         RW      0x00000001  bit 0 ENABLE, admission of new lines
0x008   BUDGET       RW      0x00000004  bits 9:0, residual budget in code bits
0x00C   LIMIT        RW      0x00000008  bits 3:0, pulse limit
0x010   BANK         RW      0x00000000  bits 22:0, bank in the pointer table
0x014   STATUS       RO      see below   bit 0 LOOP_EMPTY, bit 1 BANK_WAIT,
                                         bit 2 LINK_UP, bits 14:8 LINES_STORED
0x018   IRQ_STATUS   W1C     0x00000000  bit 0 BANK_MISS, bit 1 FAILED,
                                         bit 2 FAIL_OVERFLOW
0x01C   IRQ_ENABLE   RW      0x00000000  bits 2:0, one per IRQ_STATUS bit
0x020   DONE_COUNT   RO      0x00000000  lines retired DONE
0x024   REMAP_COUNT  RO      0x00000000  lines retired REMAPPED
0x028   FAIL_COUNT   RO      0x00000000  lines retired FAILED
0x030   FAIL_ROW     RO      0x00000000  row of the oldest fail log entry
0x034   FAIL_SYN0    RO      0x00000000  syndromes 31:0 of that entry
0x038   FAIL_SYN1    RO      0x00000000  syndromes 63:32
0x03C   FAIL_SYN2    RO      0x00000000  bits 15:0 syndromes 79:64,
                                         bit 16 VALID
0x040   FAIL_POP     WO      none        any write removes the oldest entry
0x080   PTR_ROW      RW      0x00000000  bits 8:0, pointer table row
0x084   PTR_WORD0    RW      none        bits 31:0 of pointer row PTR_ROW
0x088   PTR_WORD1    RW      none        bits 63:32 of pointer row PTR_ROW
0x08C   PTR_WORD2    RW      none        bits 95:64 of pointer row PTR_ROW
======  ===========  ======  ==========  ========================================

The fields behave as follows.

* ENABLE at 0 stops the admission of new lines into the loop. Lines already in
  the loop finish, and the host link keeps accepting lines until the line
  buffer is full.
* BUDGET is compared with the residual count. A line retires when the count is
  at most BUDGET.
* LIMIT is the number of PROGRAM pulses after which a line is remapped or
  fails. With 0, the first verify is the last one.
* BANK holds row bits 31:9 of the rows whose pointers are loaded. A line whose
  bank differs waits at the head of the queue, and admission stops.
* STATUS.LOOP_EMPTY is 1 when no line is in the loop. BANK_WAIT is 1 while the
  head line's bank differs from BANK, whether or not a slot is free and ENABLE
  is 1. LINK_UP is 1 while the media link is up.
  LINES_STORED counts the lines held in the line buffer, 0 to 64.
* IRQ_STATUS.BANK_MISS is set when BANK_WAIT rises. FAILED is 1 while the fail
  log holds an entry; writing 1 to it has no effect. FAIL_OVERFLOW is set when
  a failed line finds the fail log full; its entry is then lost, but the line's
  response is still sent. apb_irq is 1 while any enabled IRQ_STATUS bit is 1.
* The counters count retires and wrap at 2^32.
* The fail log holds four entries in retire order. FAIL_SYN2.VALID is 1 when
  the log is not empty. Syndromes are packed with S(2n+1) in bits
  10n+9 to 10n, n = 0 to 7.
* PTR_WORD0 to PTR_WORD2 access the pointer table directly. A read returns the
  table word. A write stores the word at once. Pointer k of a row occupies
  bits 11k+10 to 11k: bit 10 is valid and bits 9:0 the code bit index. The
  index 1023 marks a retired spare cell. PTR_WORD2 bits 31:24 are stored and
  read back. The engine ignores them, and a remap writes them 0.
* The pointer table keeps its contents through every reset and holds no
  defined value after power-up, so firmware writes the 512 rows of BANK before
  the first line is sent.

5.3 Bank change
---------------

Firmware changes the bank in this order: it sees BANK_MISS, waits until
STATUS.LOOP_EMPTY is 1, writes the 512 pointer rows of the new bank, writes
BANK, and clears BANK_MISS. Admission resumes in the cycle after BANK matches
the head line's bank. A miss of the next line can arrive as soon as BANK is
written, so firmware reads STATUS.BANK_WAIT again after clearing BANK_MISS.

6. Resets and clock stops
=========================

Each reset input asserts asynchronously and is released through a
synchronizer in every domain that it reaches. The minimum asserted length of
each reset is given below, together with what it does when asserted alone.
The minimum lengths hold with every clock of the affected domains running.

===========  ==========  ====================================================
Reset        Minimum     Effect when asserted alone
===========  ==========  ====================================================
core_rst_n   400 ns      clears the whole engine except the pointer table
                         (section 5.2): line buffer contents, the loop, the
                         registers and the core halves of every link. Lines
                         in the engine are lost and get no response. The
                         host link counts beats from zero after the release
                         (section 3.1).
host_rst_n   100 ns      drops the line being received and the responses
                         not yet taken, including those of lines that retire
                         before 4 host_clk cycles after the release.
                         Committed lines are kept and programmed.
media_rst_n  200 ns      clears the three media FIFOs. Each line in the
                         loop repeats its step from a verify READ, so no
                         line is lost, duplicated or corrupted.
apb_rst_n    200 ns      abandons the access in flight. Configuration in the
                         core domain keeps its values. The first access after
                         the release waits until the core side has completed
                         a no-operation exchange. An access offered in the
                         first apb_clk cycle after the release completes at
                         most 17 apb_clk cycles after the release, with
                         core_clk running.
===========  ==========  ====================================================

During a core reset the engine's outputs behave as follows. host_rsp_valid
may fall without the response being taken, because the response is cleared
with the engine. A command first offered up to the sixth rising edge of
media_clk after core_rst_n falls may belong to a cleared line, and a command
or write beat that the PHY has not taken is held unchanged until it does
(section 4.1). A PROGRAM of a cleared line is finished with write beats of
mask 0 from the first beat offered at or after that edge, media_wr_valid stays
1 until its tenth beat, and the beats of a READ of a cleared line are dropped.
The edges are counted on media_clk, so with media_clk stopped they can come
after the release.

Any clock may be stopped at any time and restarted later. The other domains
stall on full or empty FIFOs and resume, and a transfer that waits on the
restarted domain moves at its ports or into or out of one of its crossings
within 16 of its cycles for a stop with no media reset inside it. A media
reset inside a core_clk stop is given in the PVCE specification, section 6.5.

7. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given
below.

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
two lines to one row                        the later line waits outside the loop
                                            until the earlier one retires, so
                                            they retire in commit order and the
                                            later data stays in the row
APB write of a pointer row while a line     the order is free. Each word holds
of that row remaps                          either the APB value or the remap's
                                            value. Firmware avoids this by
                                            writing rows only while LOOP_EMPTY
APB access and a remap write in one cycle   the remap write goes first, the APB
                                            access one cycle later
APB access during a core reset              as given in section 5.1
APB access with core_clk stopped            waits until core_clk runs
bank change with lines in flight            lines in the loop finish with the
                                            rows already loaded. BANK takes
                                            effect for the next admission
FAIL_POP and a new failed line together     both take effect. The new entry is
                                            kept
W1C of IRQ_STATUS and a new event together  the bit stays set
BUDGET or LIMIT write and a decision        the write applies to every decision
                                            after its access completes, and a
                                            decision during the access uses
                                            either value
==========================================  =====================================

8. Scan
=======

In the shift mode all four clock ports carry the 25 MHz scan clock, and
scan_en and scan_mode are 1. There are eight chains, each within one clock
domain: chains 0 to 4 on core_clk, chain 5 on host_clk, chain 6 on media_clk
and chain 7 on apb_clk. scan_in[n] feeds chain n and scan_out[n] ends it. In
functional mode scan_en and scan_mode must be 0.
