.. ----------------------------------------------------------------------------
.. specification.rst    PVCE design specification
.. ----------------------------------------------------------------------------

==================
PVCE specification
==================

1. Design
=========

PVCE is the program-and-verify ECC convergence engine of a storage-class memory
controller. The controller has two media channels and instantiates one engine
for each. The engine takes 512-bit write lines from the fabric, encodes each
with a BCH code, holds the codeword in a line buffer and programs it into one
600-cell media row through the PHY. It then reads the row back, substitutes
spare cells, compares the row with the codeword and pulses again only the
cells that still differ. A line ends when its residual count is within the
budget. A line that reaches the pulse limit has its failing bits remapped to
free spare cells and is verified once more, or it is reported failed with its
eight odd syndromes.

The level, top module and sign-off name is ``pvce``. It is built flat in
sky130hd as one level of about 36,000 cells and six SRAM macros, with a
12.0 ns (83.3 MHz) core clock. A flat run to GDS takes two to three hours on
eight threads, so a partition would add abstracts, latency matching and a
split of the IR-drop limit without saving a run.

The parameter ``LINES`` is the number of lines interleaved in the loop. It is
planned at 2 and accepted from 1 to 3. The loop slot is the unit that
``LINES`` replicates.

Data flows from west to east. Host beats enter on the west edge, intake
encodes and buffers them, the loop sits at the inside corner of the L-shaped
outline, and the PHY sits in the southeast notch. The ports, protocols and
registers are given in the PVCE interface and register map.

The RTL is frozen at commit 1ddffd3. The first whole sign-off run and the
gate-level simulations called for no RTL change. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and the
benches' coverage is checked on every landing. The one change since is the
READ release of section 3 (commit 6ccf872), whose reason is the bench run
at ``LINES`` = 3 that missed its floor of 2.85 lines per iteration.

2. Code and row format
======================

2.1 BCH code
------------

Each line is protected by a binary BCH code with t = 8 over GF(2^10). The
field is built on the primitive polynomial p(x) = x^10 + x^3 + 1 with
alpha = x (0x002). Field elements are written in the polynomial basis, with
bit 0 the coefficient of alpha^0. The generator g(x) is the least common
multiple of the minimal polynomials of alpha^1, alpha^3 to alpha^15 and has
degree 80. In the value below, bit i is the coefficient of x^i::

    g = 0x1_F0F2_2579_AB84_0012_8CE5

The code is systematic and shortened to 592 bits. Code bits are numbered from
the highest degree, so code bit i (0 to 591) is the coefficient of x^(591-i).
Line bit k, which is bit k mod 64 of host beat k/64, is code bit k. With d(x)
the data polynomial placed at degrees 591 down to 80, the parity is
r(x) = d(x) mod g(x), and parity bit m (m = 0 to 79) is code bit 512 + m,
the coefficient of x^(79-m) of r(x).

2.2 Row layout
--------------

A media row holds 600 cells in ten 64-bit beats, and cell c is bit c mod 64 of
beat c/64. Cells 0 to 7 are the spare cells, and cell 8 + i holds code bit i.
The beats therefore carry the following.

==========  ============================================================
Row beat    Bits
==========  ============================================================
0           bits 63:8 code bits 55 to 0, bits 7:0 spare cells 7 to 0
b = 1 to 8  bits 63:0 code bits 64b + 55 down to 64b - 8
9           bits 23:0 code bits 591 to 568, bits 63:24 unused
==========  ============================================================

Cells 600 to 639 (bits 63:24 of beat 9) are unused. They are sent as 0 with
mask 0 and ignored on readback. Because the codeword is stored highest degree
first, the syndrome Horner step runs in the order in which the beats arrive.

2.3 Spare pointers and substitution
-----------------------------------

Each row has a 96-bit pointer row in the pointer table. Pointer k (k = 0 to 7)
occupies bits 11k+10 to 11k, with bit 10 the valid bit and bits 9:0 a code bit
index. Bits 95:88 are ignored (PVCE interface and register map, section 5.2).
A pointer is in one of the states below.

=======  =============  ====================================================
Valid    Index          Meaning
=======  =============  ====================================================
0        any            free, available to a remap
1        0 to 591       spare cell k replaces code bit index
1        592 to 1023    retired, replaces nothing and is never reused
=======  =============  ====================================================

The engine writes 1023 when it retires a pointer. The substituted value of
code bit i is spare cell k when k is the lowest-numbered valid pointer whose
index is i, and cell 8 + i otherwise. The engine never creates two valid
pointers with one index, but firmware can, and the lowest-numbered pointer
then wins.

2.4 Syndromes
-------------

The syndromes are taken from the row as the engine sees it after
substitution. With r_i the substituted value of code bit i,
S_j = sum over i of r_i alpha^(j(591-i)), for j = 1, 3, 5 to 15. Spare cells
and unused cells contribute nothing directly. Each S_j is 10 bits, and the
eight values are packed into 80 bits with S_(2n+1) in bits 10n+9 to 10n
(n = 0 to 7). A codeword gives zero, and a single error at code bit 591
(degree 0) gives S_j = 1 for every j.

The syndrome unit steps 64 cells per beat over all ten beats. That weights
code bit i with alpha^(j(631-i)), because the 40 unused cells sit at the
low-degree end, and it would see the spare cells at degrees 632 to 639. The
spare cells are therefore forced to 0 at the syndrome input, and each result
is multiplied by alpha^(-40j). Stepping the last beat by 24 cells only gives
the same result. The constants are listed below with the syndromes of a
single error at code bit 0.

===  ============  ===========  ===========================
j    alpha^(-40j)  alpha^(40j)  S_j, single error at bit 0
===  ============  ===========  ===========================
1    0x278         0x025        0x0C6
3    0x3C2         0x378        0x32E
5    0x0D6         0x013        0x15C
7    0x2F3         0x1A8        0x0A9
9    0x34C         0x3ED        0x130
11   0x1DB         0x1F0        0x357
13   0x36F         0x0A4        0x290
15   0x2A1         0x37B        0x076
===  ============  ===========  ===========================

Packed, a single error at code bit 0 gives 80'h1DA9_0D5D_302A_55CC_B8C6, and a
single error at code bit 591 gives 80'h0040_1004_0100_4010_0401. Without the
correction the error at code bit 591 would report S_j = alpha^(40j) (S1 =
0x025).

3. Loop
=======

3.1 Admission
-------------

Committed lines enter an arrival queue of line buffer slots, and the loop
admits them from the head of that queue in arrival order into ``LINES`` loop
slots. Admission needs a free loop slot, CTRL.ENABLE at 1, and a head line
that passes two checks.

* A head line whose row equals the row of a line in the loop waits, and the
  queue waits behind it. Two writes to one row therefore complete in arrival
  order, and the later data stays in the row.
* The pointer table holds one bank. Row bits 8:0 index it and row bits 31:9
  are the bank. A head line whose bank differs from BANK stops admission and
  sets BANK_MISS. Admission resumes when BANK matches (PVCE interface and
  register map, section 5.3).

On admission the slot reads the row address (parity word 3 of its buffer
slot) and the pointer row at row bits 8:0. The slot holds the pointer row,
the row address, the pulse count, the residual count, a residual store of ten
64-bit beats, the syndromes and the spare-cell targets. The target beats are
read from the line buffer and parity store again for every compare and every
PROGRAM, so the slot does not copy the codeword.

3.2 Verify and decision
-----------------------

Every line starts with a verify READ. The PROGRAM beats of a spare cell need
the target of the code bit that it replaces, and that bit can sit in any beat
up to beat 9, while beat 0 leaves first. The first compare stream therefore
captures the spare-cell targets and masks, and the first PROGRAM pulses only
the cells that differ. A line that is already in its row costs one READ.

Each verify compares the substituted row with the codeword. The residual
count is the number of code bits (0 to 591) whose substituted value differs
from the target. After each verify the slot takes the first decision in the
table below whose condition holds. The pulse count is the number of PROGRAMs
that a later completed verify has seen.

=====================================  ========================================
Condition                              Decision
=====================================  ========================================
count <= BUDGET                        retire DONE, or REMAPPED if this line
                                       was remapped
line already remapped                  retire FAILED
pulse count < LIMIT                    PROGRAM the residual bits, then verify
count <= free pointers                 remap, remap PROGRAM, final verify
otherwise                              retire FAILED
=====================================  ========================================

A FAILED line pushes its row and the syndromes of the verify that decided it
into the fail log. With LIMIT at 0 the first verify is the last one. Because a
PROGRAM lost to a media reset has not been seen by a verify, it is not
counted, and the replay sends it again (section 6.5).

3.3 PROGRAM beats
-----------------

A PROGRAM is followed by ten write beats. The data of every beat is the target
row: the codeword in the code cells, and in each spare cell the target of the
code bit that it replaces (0 for a free or retired pointer). The mask selects
the cells to pulse.

* A residual code bit that no valid pointer replaces sets the mask bit of its
  own cell.
* A code bit replaced by a valid pointer k whose spare cell differs from the
  target sets bit k of beat 0 instead. The code cell is left alone.
* Unused cells and every other cell have mask 0.

The data and mask of the spare cell of a valid pointer that a lower-numbered
pointer with the same index shadows are free.

3.4 Remap
---------

A remap is taken after the verify at the pulse limit, with at most eight
failing code bits. Each failing bit gets the lowest-numbered free pointer. A
failing bit that is already replaced by pointer k has a failed spare cell, so
pointer k is first retired (valid, index 1023) and the bit then takes a free
pointer. Every failing bit therefore consumes one free pointer, and a remap
needs a count no larger than the number of free pointers.

The new pointer row is written to all three pointer table words and into the
slot. The remap PROGRAM then pulses spare cells only. Its data is the target
row, its mask has bit k of beat 0 set for every valid, unretired pointer k
whose spare cell differs from the target of its code bit, and beats 1 to 9
have mask 0. One final verify follows, and a count above BUDGET there retires
the line FAILED with the syndromes of that verify.

Every verify writes its failing code bits (including those that a spare cell
replaces) into the slot's residual store. After a remap decision the remap
unit scans that store, 64 code bits per word and one failing bit per cycle in
ascending code-bit order, assigns the pointers and reads each new pointer's
target bit from the line buffer or the parity store. The decision is made in
cycle 4 and the remap PROGRAM command is pushed in cycle 5, so the remap also
meets the loop bound, while its write beats follow up to about 22 cycles
later. Only one remap runs at a time. A separate capture pipeline during the
stream, as first planned, would have cost about 6,700 cells for beats that are
not needed before then. The slot posts its final READ only once the new
pointer row is loaded.

3.5 Scheduling and READ credits
-------------------------------

With several slots the commands of one iteration go out as PROGRAM a,
PROGRAM b, READ a, READ b. PROGRAMs take priority, lowest slot first. A slot
that starts to wait for its READ notes the other slots that are busy, that is
in verify or waiting to push a PROGRAM. It posts its READ once each of them
has pushed its PROGRAM or gone on to retire, so the READs of an iteration
leave as one batch at the decision of the last slot.

A slot also posts its READ when the last command pushed was a READ, because no
PROGRAM can then come between it and the batch before it. This matters for a
line admitted at a retire. When the last decision of an iteration retires its
line, the batch leaves at that decision. The next line is admitted one cycle
after the retire and can post its READ five cycles later, while the other
slots are still in verify, so its READ follows the batch. Without this rule it
would wait for those slots and leave with part of the next batch, and their
PROGRAMs would split that iteration into two runs of READs.

A READ is posted only when the readback FIFO has room for its ten beats and
for the beats still owed to READs already posted. The loop keeps a credit of
ten beats per posted READ and returns one per beat popped. The readback path
therefore needs no back-pressure, and a stopped core clock with READs posted
is safe. The media FIFO depths follow from this rule and from the loop bound.

============  ==================  ==========================================
FIFO          Depth               Reason
============  ==================  ==========================================
command       2 x LINES or more   one PROGRAM and one READ per slot in flight
write beat    16 beats            ten beats of one PROGRAM, with room for the
                                  start of the next
readback      32 beats            10 x LINES beats at LINES = 3
============  ==================  ==========================================

Commands have a FIFO of their own, apart from the write beats. With
``LINES`` = 3, a shared 16-entry FIFO would hold line c's command behind 17
entries of a and b (two PROGRAMs of 11 entries each, less what has drained)
and push it to cycle 8 to 12, beyond the bound.

Two lines are planned because a READ and a PROGRAM each hold the PHY for ten
media beats (200 ns). At the nominal clocks, with the PHY always ready, the
PROGRAM is offered about 360 ns after the last read beat of the verify, made
up as below.

==========================================================  ===========
Step                                                        Time
==========================================================  ===========
last read beat leaves the readback FIFO                     about 55 ns
PROGRAM command pushed in cycle 5 (section 3.6)             60 ns
tenth write beat enters its FIFO, the first about six       about 180 ns
cycles after the push
write-beat crossing and command register                    about 65 ns
==========================================================  ===========

With one line the PHY therefore waits about 360 ns of a 760 ns iteration.
With two lines READ b holds the PHY for 200 ns of the 360 ns before PROGRAM a
is offered, so the PHY waits about 160 ns of a 960 ns iteration.

The testbench measures ``lines_per_iteration``, the number of READ commands
divided by the number of maximal runs of consecutive READ commands, over the
steady part of the sustained workload. The figure of the design is ``LINES``.
At ``LINES`` = 2 it must be at least 1.9. Note that a run ends only at a
PROGRAM, so the measured figure can exceed ``LINES``. When lines of a batch
retire before any PROGRAM is pushed, the first READs of the lines admitted in
their place extend the same run.

3.6 Loop bound
--------------

At most six core cycles pass from the last readback beat leaving the inbound
FIFO (cycle 0) to the next PROGRAM command entering the command FIFO
(cycle 5 at the latest). The stages are given in section 3.7.

No stage is deeper than about 8 ns at the slow corner, against 11.64 ns of
register-to-register budget (section 8). A 64-bit popcount is about nine
full-adder levels at 1.1 to 1.3 ns each at ss, that is 9.9 to 11.7 ns of logic
and 12.1 to 13.5 ns with its register overhead, so it cannot share a stage with
anything. It is split into four 16-bit popcounts and a sum in the next cycle.
The compare moves into cycle 1 with the substitution, whose pointers are
predecoded per beat before the row arrives.

Syndromes finish after the decision, because only a failed line needs them.

3.7 Pipeline detail
-------------------

The implemented stages of the loop bound are listed below. Cycle 0 is the
edge at which the last readback beat is popped. A beat is popped only when its
prefetched target beat is at the head of the compare buffer.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
0      readback beat, target beat, pointer predecode and (beat 0) spare cells
       registered
1      substitution and compare over the code bits
2      four 16-bit popcounts registered, failing bits written to the residual
       store, syndrome beat weights registered
3      sum into the line's residual count, one Horner step of the syndromes
4      decision registered in the slot, syndromes multiplied by alpha^(-40j)
5      PROGRAM command pushed into the command FIFO, fail log pushed
=====  ========================================================================

The syndromes are computed from the failing-bit word (substituted readback
XOR target) instead of the substituted readback. The two are equal because the
target is a codeword.

The line buffer and parity store read ports are shared by all slots. Their
priority is: remap target-bit reads, the admission read of the row word,
PROGRAM target beats, then the compare prefetch. Both target buffers hold four
beats counted with reads in flight, so each stream runs at one beat per cycle,
and what waits is the pop from the readback FIFO, which has room for every
posted beat.

A media reset is seen by the loop as link_up falling. While link_up is 0 the
loop pushes and pops nothing and flushes its media-side queues and pipelines.
Every slot that waited on a READ, a verify or a PROGRAM push returns to wait
for a READ, and a PROGRAM not yet seen by a completed verify stops counting.
A remapped slot replays as verify READ, spare-only PROGRAM built from that
compare, and final verify. The replay verify always leads to that PROGRAM,
even when its count is within BUDGET. Slots that are loading, retiring or
scanning for a remap carry on.

3.8 Retire
----------

A retiring slot pushes its row and status to the response FIFO, and the
retire stalls while that FIFO is full. The slot is then freed, its line
buffer slot returns to intake, and the matching counter (DONE, REMAPPED or
FAILED) is incremented. A FAILED line also pushes the fail log, which never
stalls the loop. Responses leave in retire order.

4. Units
========

The units are listed below in data-flow order with their clocks and RTL
modules. Each module is one file of the same name in ``rtl/``.

=========================  ===========  ==================================  ====================
Unit                       Clock        Function                            Modules
=========================  ===========  ==================================  ====================
host link                  host, core   valid/ready receive, two-line beat  pvce_host_link,
                                        FIFO, whole-line commit, response   pvce_host_fifo
                                        FIFO to the host
intake                     core         64-bit parallel BCH encoder, slot   pvce_intake,
                                        allocation, line buffer and parity  pvce_bch_encoder
                                        writes, arrival queue
loop controller            core         loop slots, schedule, same-row      pvce_loop,
                                        hold, decisions, remap, replay      pvce_loop_slot,
                                                                            pvce_remap,
                                                                            pvce_loop_queue
target and pointer fetch   core         line buffer and parity reads, row   pvce_fetch
                                        alignment, pointer predecode
CCS                        core         substitution, compare, popcount,    pvce_ccs,
                                        residual store, failing-position    pvce_syndrome
                                        capture, syndromes
pulse builder              core         PROGRAM beats, spare-cell targets   pvce_pulse_builder
                                        and masks
media link                 core, media  command, write-beat and readback    pvce_media_link,
                                        FIFOs, PHY sequencer, link          pvce_media_sequencer
                                        bring-up
registers                  APB, core    APB3 slave, handshake, register     pvce_regs,
                                        file, fail log, pointer table port  pvce_apb_bridge,
                                                                            pvce_regs_core,
                                                                            pvce_fail_log,
                                                                            pvce_ptr_port
resets                     all          core reset release pipeline         pvce_core_reset
=========================  ===========  ==================================  ====================

The top module ``pvce`` instantiates the units, the six SRAM wrappers and the
core reset logic. The following wrappers are the only way that the RTL
reaches macros, clock gates and synchronizers.

====================  ==========================================================
Wrapper               Contents
====================  ==========================================================
pvce_sram_512x32      sky130_sram_2kbyte_1rw1r_32x512_8 with registered reads
pvce_sram_256x32      sky130_sram_1kbyte_1rw1r_32x256_8 with registered reads
pvce_clock_gate       sky130_fd_sc_hd__sdlclkp_4, test enable from scan_en
pvce_sync             two-stage bit synchronizer with a reset value
pvce_reset_sync       asynchronous assert, two-stage release, scan bypass
pvce_async_fifo       Gray-pointer FIFO with its words behind clock gates
====================  ==========================================================

5. Memories
===========

5.1 Instances and port use
--------------------------

Every macro runs both ports on core_clk. lb0, lb1, ptr0, ptr1 and ptr2 are
sky130_sram_2kbyte_1rw1r_32x512_8, and ps is sky130_sram_1kbyte_1rw1r_32x256_8.
Port 0 reads and writes, and port 1 reads. The instances and their use are
listed below.

========  =================================  ==========================  ======================
Instance  Contents                           Port 0                      Port 1
========  =================================  ==========================  ======================
lb0       line buffer, beat bits 31:0        intake writes               target reads
lb1       line buffer, beat bits 63:32       intake writes               target reads
ps        parity and row address             intake writes               parity and row reads
ptr0      pointer rows, bits 31:0            remap writes, then APB      pointer fetch
ptr1      pointer rows, bits 63:32           remap writes, then APB      pointer fetch
ptr2      pointer rows, bits 95:64           remap writes, then APB      pointer fetch
========  =================================  ==========================  ======================

A read and a write of one address on the two ports in one cycle are never
issued. The pointer port holds an APB write for one cycle when port 1 reads
the same row, and a remap write delays an APB access by one cycle.

5.2 Word maps
-------------

The line buffer holds 64 slots of eight beats. The address of a beat is
slot x 8 + beat (slot 0 to 63, beat 0 to 7), and lb0 and lb1 hold its low and
high halves. The parity store holds four words a slot at address slot x 4 + w,
as listed below, where parity bit m is code bit 512 + m.

====  ===========================
w     Contents
====  ===========================
0     parity bits 31:0
1     parity bits 63:32
2     bits 15:0 parity bits 79:64
3     row address
====  ===========================

The pointer table holds the 512 pointer rows of one bank at address row[8:0].

5.3 Read timing
---------------

The macros have typical-corner Liberty views only and give read data about
0.5 ns after the falling edge that follows the read edge. The wrapper
registers the data at the macro edge with no logic in front of the register,
and the logic uses it from the next rising edge on. A read issued with the
enable high at edge E1 therefore has its data at the wrapper output from edge
E2 on, held until the next read of that port. The budget of this path is in
section 8.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The four clocks are asynchronous to each other. Their plan is given below.
Setup uncertainty is 3% of the period and hold uncertainty is 50 ps.

=========  =======  ================================  ====================  =========  ======
Clock      Period   Source                            Registers (estimate)  Insertion  Skew
=========  =======  ================================  ====================  =========  ======
core_clk   12.0 ns  chip PLL, gated at the block      6,500 and 12 SRAM     3.5 ns     0.6 ns
                    root by the power manager         clock pins
host_clk   16.0 ns  fabric, gated likewise            1,300                 3.5 ns     0.6 ns
media_clk  20.0 ns  forwarded by the PHY, stops       1,500                 3.0 ns     0.6 ns
                    while the array is parked
apb_clk    40.0 ns  register clock                    600                   3.5 ns     0.6 ns
=========  =======  ================================  ====================  =========  ======

The insertion and skew columns are caps. media_clk has the lower cap because
its insertion is spent in the media interface budget (section 8).

6.2 Modes
---------

There are two modes. In ``func`` every clock runs at its period and scan_en
and scan_mode are 0. In ``shift`` all four clock ports carry the 25 MHz
(40 ns) scan clock and scan_en and scan_mode are 1.

6.3 Reset synchronizers
-----------------------

Each domain has one reset input, active low. Each reset asserts
asynchronously, except media_rst_n in the core half of the media link
(section 6.5), and is released through a two-stage synchronizer in every
domain that it reaches. In scan_mode the synchronizer is bypassed and the
reset pin drives the tree. A media reset then reaches the core half of the
media link only while core_clk runs. The table lists the synchronizers of each input.

===========  ========================================================
Reset        Synchronized into
===========  ========================================================
core_rst_n   core (release pipeline, section 6.4), host, media, APB
host_rst_n   host
media_rst_n  media, and the core half of the media link
apb_rst_n    APB, and the core side of the APB handshake
===========  ========================================================

6.4 Core reset release pipeline
-------------------------------

The core reset tree spans both arms of the L. Its release is a pipeline: the
synchronizer sits at the inside corner and feeds one release register per
region. Each region register is cleared asynchronously by the synchronizer
output and never by the pin, so the raw reset reaches only the synchronizer
chain, as the sign-off crossing check requires. Assertion stays asynchronous
through the synchronizer's own clear, every region leaves reset in the same
cycle, and recovery is met at 12 ns without a longer clock tree. The regions
are listed below.

======  ==================================  ===================================
Region  Place                               Logic
======  ==================================  ===================================
0       west arm, south                     host link core side, intake
1       west arm, north                     registers, pointer port
2       northeast arm                       media link core side
3       inside corner                       loop, fetch, CCS, pulse builder
======  ==================================  ===================================

The scan_mode bypass mux sits after each region register, and the region
registers are kept off the scan chains, so a shifted 0 never clears a region.
A region leaves reset three core cycles after the pin rises (two synchronizer
stages and the region register).

6.5 Each reset alone
--------------------

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset asserted alone is given below. State that must survive the reset
of another domain (the committed line count, the link state seen by the loop)
changes only in one-bit steps and is never loaded in the cycle in which that
reset clears its source.

**core_rst_n** clears the whole engine except the pointer table (PVCE
interface and register map, section 5.2), and the core halves of every link.
Lines held in the engine are lost without a response. The effects outside the
core domain are these.

* Media. The core reset is synchronized into media_clk. The PHY sequencer
  belongs to the media reset alone, so it keeps the PHY's burst framing. It
  finishes the PROGRAMs of cleared lines as given in the PVCE interface and
  register map, section 6. It clears the media halves of the three media FIFOs
  synchronously and holds them clear, with link_up at 0, until the core reset
  has ended, its pointer synchronizers have flushed for three media cycles and
  no command or write burst is in progress on the PHY port. Read beats still
  owed to READs from before the reset are dropped by count ahead of the beats
  of later READs.
* Host. host_req_ready is 0. The host FIFO pointers, which are in the core
  reset domain, are cleared, and the beat count starts from zero after the
  release. The rest of a line interrupted by the reset is dropped, because it
  ends with host_req_last at a count other than 8.
* APB. Accesses complete as given in the PVCE interface and register map,
  section 5.1. After the release the APB side completes one no-operation
  exchange with the core before it takes the next access.

**host_rst_n** drops the line being received. Every pointer and pointer
synchronizer of the host FIFO, on both sides, belongs to the core reset
domain, and the host reset only rewinds the host write position to the
committed line count. It clears host_req_ready at once, and the beat position
at each host_clk edge until the release, so a reset between edges can hold
off a beat's write but never steer it to another word. Each slot's bit of the
line count is clocked by the clock gate of that slot's eighth word, so a line
is committed at the edge that takes its eighth beat, whole or not at all.
Committed lines survive and are never overwritten.
Pending responses are dropped by moving the response read pointer up to the
synchronized write pointer, never by resetting it. The move can change
several bits of the Gray pointer at once, against the one-bit rule above, so
the core side can take a mix of the old and new pointer for one core_clk
cycle. That cannot overfill the FIFO. The pointer only moves forward and the
core pushes at most one response a cycle, so the write pointer is never more
than eight ahead of the old pointer, and after one more push never more than
eight ahead of the new one (``make flush-mix`` searches every state of an
abstract model of the core side). The flush lasts until four
host_clk cycles after the release, and a response that reaches the host side
before it ends is dropped too.

**media_rst_n** clears both halves of the three media FIFOs. The media halves
clear asynchronously and are released in the media domain. The core halves
clear at a core_clk edge two or three cycles after media_rst_n falls and stay
clear until four core_clk edges after it rises, and the media side keeps the
link down until it has seen them clear. link_up falls, and every active slot
discards its step in flight. Its pulse count is set back to the PROGRAMs that
a completed verify has seen, and it replays from a verify READ once link_up is
1 again. The replay READ decides again, so a lost pulse is sent again. A slot
in a remap step sends its remap PROGRAM (the spare cells that differ) after
the replay READ and then its final verify. The loop acts on the link state
only through its synchronizer, and a decision made after the link went down is
discarded by the replay. No accepted line is lost, duplicated or corrupted.
The PHY must keep its port rule (PVCE interface and register map, section
4.3): while media_rst_n is asserted it abandons every accepted command and
burst and returns no beat of a command accepted before the reset. A media
reset that begins and ends while core_clk is stopped takes effect when
core_clk restarts, and every line replays as after any media reset. The first
command then enters the command FIFO about 14 core_clk cycles after the
restart, up to 17 when two synchronizers resolve late, and is offered at the
PHY port two to three media_clk cycles later.

**apb_rst_n** abandons the APB side and any access in flight. The request and
acknowledge synchronizers reset to busy in both domains, so a stale
acknowledge cannot complete a later access. After the release the APB side
completes one no-operation exchange with the core, which absorbs any stale
acknowledge, and accesses wait with apb_pready at 0 meanwhile. Configuration
lives in the core domain and keeps its values.

6.6 Minimum reset lengths
-------------------------

Each reset must stay asserted until every domain that it reaches has taken it
through its synchronizer and finished the clears and handshakes that depend
on it. Each chain counts one cycle for the phase of the assertion, the
synchronizer stages and the flush or handshake steps, in the clock of each
domain. The minimum is the longest chain rounded up to the next 100 ns. The
chains are given below.

===========  ==============================================================  ======  =======
Reset        Longest chain                                                   Chain   Minimum
===========  ==============================================================  ======  =======
core_rst_n   APB side, 1 phase + 2 stages + 1 edge that ends the access and  316 ns  400 ns
             drops the request (4 x 40 ns). Core side, 2 stages and the
             acknowledge falling (3 x 12 ns). APB side, 1 phase + 2 stages
             that see the acknowledge low (3 x 40 ns)
host_rst_n   1 phase + 2 flush synchronizer stages + 1 edge that moves the   96 ns   100 ns
             read pointer + 2 stages for a response pushed as the reset
             fell (6 x 16 ns)
media_rst_n  core side, 1 phase + 2 link_up stages + 6 cycles of the loop    108 ns  200 ns
             pipeline, discarded by the replay (9 x 12 ns)
apb_rst_n    APB side, 1 phase + 2 stages that load the reset values of the  120 ns  200 ns
             acknowledge and interrupt synchronizers (3 x 40 ns)
===========  ==============================================================  ======  =======

The shorter chains of each reset run in parallel with the longest one. For
core_rst_n the media chain is 1 phase, 1 edge that samples the link reset,
1 edge that sets the hold and 1 edge that clears the FIFO halves
(4 x 20 ns = 80 ns), and the host side drops host_req_ready at once. For
media_rst_n the media side needs 1 phase and 2 stages (60 ns). For apb_rst_n a
register command already issued in the core must answer while the core holds
its acknowledge at busy. It answers within six core cycles, one of them for
the phase (72 ns).

The minimum lengths hold with core_clk, host_clk and apb_clk running. media_clk
may be stopped during any reset. The media side clears asynchronously, and the
synchronized core reset in the media domain stays asserted until two media_clk
edges after the release, so the sequencer takes it when the clock restarts.

6.7 Clock stops
---------------

A stopped clock needs no action. The other domains stall on full or empty
FIFOs and resume within the bound of the PVCE interface and register map,
section 6. A stopped core clock with READs posted is safe, because the
readback FIFO has room for every posted beat.

7. Crossings
============

The crossings are listed below. Each is bounded by a set_max_delay with
-ignore_clock_latency of 12.0 ns, one core period, and has a hold false path.
The bound keeps the skew between the bits of a Gray pointer or a held word
below the period of the fastest clock, so a sample never sees two steps of
one pointer.

=========================  ===================================================
Crossing                   Scheme
=========================  ===================================================
host to core, line beats   asynchronous FIFO of two lines. The host side
                           publishes a 2-bit Gray line count, whose upper bit
                           is the wrap bit, at the edge that writes each
                           line's last beat, and each side keeps its beat
                           offset locally
core to host, responses    asynchronous FIFO of 8 entries, Gray pointers
core to media, commands    asynchronous FIFO (section 3.5)
core to media, write       asynchronous FIFO of data and mask (section 3.5)
beats
media to core, readback    asynchronous FIFO under READ credits, no
                           back-pressure (section 3.5)
media to core, link state  two-stage synchronizer of the link-up bit
APB to core and back       four-phase request and acknowledge with held data
core to APB, interrupt     two-stage synchronizer of the interrupt level
each reset input           reset synchronizer in each domain that it reaches
=========================  ===================================================

The host FIFO publishes lines, not beats, because a beat pointer published
only at a last beat would move by 8 and change two Gray bits at once.

8. Timing budgets
=================

The budgets are worked at the slow corner (ss, 1.60 V, 100 C) with 5%
derates. Media ports are budgeted against media_clk at the pin, because the
PHY is adjacent and forwards the clock. Host and APB ports are budgeted
against the mean arrival of their clock at the port registers, because the
fabric crosses the die.

==========================  ==================================================
Path                        Budget
==========================  ==================================================
media output                20.0 - 8.0 external - 0.6 uncertainty - 3.0
                            insertion - 0.6 clock to Q - 1.0 buffer and wire
                            = 6.8 ns of slack
media input setup           20.0 - 8.0 = 12.0 ns plus the insertion of the
                            capture clock
media input hold            the minimum input delay is 0 at the pin, and the
                            capture clock is late by its insertion, so each
                            input needs that much delay
host input and output       16.0 - 8.8 - 0.48 = 6.7 ns
APB input and output        40.0 - 18.0 - 1.2 = 20.8 ns
core register to register   12.0 - 0.36 = 11.64 ns before derates
SRAM read to register       6.0 - 0.55 - 0.36 = 5.1 ns, for wire only
==========================  ==================================================

Every output comes straight from a register. Media outputs sit near the notch
edges and host ports are registered next to the west edge.

The media input hold repair is sized from the insertion, which is at most
the 3.0 ns cap at ss (2.08 to 2.46 ns on the estimate of run cts-4) and less
at the fast corner. The 67 media inputs (media_cmd_ready,
media_wr_ready, media_rd_valid and media_rd_data) are budgeted at about
300 delay cells. This repair and the 3.0 ns media_clk cap pull against each
other, since a later clock needs more input delay.

The SRAM read has half a cycle, 6.0 ns, from the falling edge to the wrapper
register. The macro's 0.5 ns at typical is taken with a 10% derate for a
typical-only view (0.55 ns), and the uncertainty is 0.36 ns. About 5.1 ns
remain for wire, which is why the register sits at the macro edge with no
logic in front of it. Every figure that rests on the typical-only SRAM views is
an estimate.

9. Floorplan
============

9.1 Outline
-----------

The utilization is the area of standard cells, taps and macros over the area
of the L-shaped core, and the target is 45%. The die is a 1.4:1 rectangle of
width W and height H less a southeast notch of 0.35 W by 0.40 H, drawn as a
rectilinear die and core with a 10 um margin, so the core area is

    (W - 20)(H - 20) - 0.35 W x 0.40 H = 1.204 H^2 - 48 H + 400 um2

with W = 1.4 H. The first outline was derived from the estimates of the
plan. At RTL freeze it was derived again from the area of run route-1 after
routing, given below.

=============================================  ==========  ==========
Item                                           Plan        route-1
=============================================  ==========  ==========
standard cells and taps after tree and repair  0.58 mm2    0.738 mm2
5 x 2 kbyte macros (683.1 x 416.54 um each)    1.42 mm2    1.423 mm2
1 x 1 kbyte macro (479.78 x 397.5 um)          0.19 mm2    0.191 mm2
total                                          2.19 mm2    2.351 mm2
=============================================  ==========  ==========

The routed area needs a core of 2.351 / 0.45 = 5.224 mm2, which gives
H = 2,103 um. Rounded to whole microns the outline is given below.

=============================  ====================  ====================
Item                           First outline         Outline at freeze
=============================  ====================  ====================
die width x height             2,850 x 2,036 um      2,946 x 2,104 um
notch width x height           998 x 814 um          1,031 x 842 um
inside corner                  (1,852, 814)          (1,915, 842)
core area                      4.893 mm2             5.230 mm2
bounding-box area              5,802,600 um2         6,198,384 um2
utilization of route-1's area  48.1%                 45.0%
=============================  ====================  ====================

The bounding-box area of 6,198,384 um2 is the outline's figure for the
die_area_um2 goal. The macros keep their places, so the die grows to the
east and the north, and the notch and its pins move with the die's edges.

9.2 Macro placement
-------------------

In R0 the macros have port 0 data on the south face and port 0 control
(addr0, csb0, web0, clk0) on the west face and the west end of the south
face. Port 1 data and clk1 are on the north face, and addr1 and csb1 on the
east face and the east ends of the north and south faces. The macros sit in
two rows with the port that each side uses facing it. The first placement is
given below (lower-left corner, um).

=========  ============  ===========  ==============================================
Macro      Place         Orientation  Faces
=========  ============  ===========  ==============================================
lb0        (100, 100)    R0           port 0 data south to the intake write stage,
                                      port 1 data north to target fetch
lb1        (863, 100)    R0           as lb0
ps         (1100, 900)   R0           port 0 west and south toward intake, port 1
                                      north and east toward the loop
ptr0       (80, 1530)    MX           port 1 data south to pointer fetch, port 0
                                      data north to the APB channel
ptr1       (843, 1530)   MX           as ptr0
ptr2       (1950, 1530)  MX           as ptr0
=========  ============  ===========  ==============================================

The channels between lb0 and lb1 and between ptr0 and ptr1 are 80 um
(79.9 um with the macro width of 683.1 um). Each carries the control pins of
two macros, addr0 on the west face of one and addr1 on the east face of the
other, and the rows beside a macro are tapped. Soft blockages keep logic out of
the channel mouths. Signals route on met1 to met4 only, so no signal crosses
a macro.

9.3 Logic regions and pins
--------------------------

The logic regions follow the data flow. The host link and intake lie along the
west edge between the macro rows. The loop, CCS and pulse builder lie around
the inside corner, and core logic in the northeast arm stays west of
x = 2,300. Media logic lies along both notch edges near their inner ends. The
APB logic lies in the north channel between ptr1 and ptr2.

The pins are placed on the edges below.

==============================================  =================================
Pins                                            Edge
==============================================  =================================
host request and response                       west
media command and read                          notch, east-facing edge
media write                                     notch, south-facing edge
APB, clocks, resets and scan                    north
==============================================  =================================

10. Clock, reset and power distribution
=======================================

10.1 Clock and reset trees
--------------------------

Clock and reset pins sit on the north edge. core_clk enters at x = 1,545,
the west end of the gap between ptr1 and ptr2, where the trunks to both
halves of its tree are shortest together, and core_rst_n beside it at
x = 1,552. media_clk enters at x = 1,880 above the notch, host_clk near the
northwest corner at x = 40 and apb_clk beside the APB logic at x = 1,850.
The core reset tree follows the core_clk trunk, with the release register of
each region in that region (section 6.4).

Each clock is built by ``flow/clock_tree.tcl`` from its sinks up, and the
tree builder of the flow is not used. Registers and SRAM clock pins are cut
into leaf groups across the longer side of their spread until each group
fits the leaf limits below, with a clkbuf_16 at its centre. The leaves are
cut into tap groups in the same way. A clock gate whose registers fit a leaf
drives them in place of a leaf buffer. A larger gate drives leaf buffers in
place of a tap. Its registers are placed by bit and not by word, so they
spread over the whole FIFO or slot, and the gate is cloned until each copy's
load is that of a tap. Every copy takes the gate's enable and test enable.
The levels above are cut by the load that one clkbuf_16 drives, until at
most three branches remain, and each of those gets a pin buffer of its own
at the pin. Every sink of a clock therefore sees the same number of stages,
and every stage carries distance or fan-out.

The pin buffers and the branch levels next below them are clkinv_16
inverters, in an even number of levels so that every sink keeps the sense of
the pin. These levels carry the longest wires, and a clkbuf_16 spends 0.17 to
0.26 ns at ss in its own two stages where a clkinv_16 spends 0.03 to 0.10 ns.
core_clk has four inverting levels (the pin level and branch levels 3 to 1),
media_clk and host_clk two (the pin level and their top branch level), and
apb_clk none. A clock gate therefore always sees the pin's sense at its CLK
pin. The limits are given below.

=====================================  =====================  ======================
Level                                  Load limit             Other limit
=====================================  =====================  ======================
leaf buffer                            0.085 pF               28 pins
clock gate driving registers           0.04 pF                28 pins
tap buffer                             0.20 pF
clock gate copy driving leaf buffers   0.06 pF
branch levels 1, 2, 3 and above        0.25, 0.35, 0.45 pF
pin buffers                            the trunk to one       at most three
                                       top branch             branches
=====================================  =====================  ======================

The loads are estimated from a rectilinear spanning tree at 0.19 fF/um, the
mean of met3 and met4, plus the pins. The leaf limit keeps the clock pin slew
under 150 ps at the typical corner, and the gate limit does the same for the
weaker sdlclkp_4. The nets above the leaves (the branch nets) are routed
alone first, on met3 and met4 only, and are held as special nets while the
rest of the design is routed and repaired, so that no later pass of global
routing moves them. Each sink of a branch net more than 150 um from its
driver has a diode beside it, which meets the antenna ratio of the met3 and
met4 runs without a later repair. The clock report states the wire of the
branch nets on each layer and fails when one has met1 or met2 wire more than
10 um from its pins (on route-3, 91 of 554 nets had 4,772 um of such wire,
866 um on the core_clk root net).

Once the tree is built and placed, the trees' nets alone are routed
globally on met3 and met4, and the early branches are slowed toward the
clock's latest arrival on that route's parasitics at ss. At the second, third
and fourth levels above the registers, every driver whose registers are all
reached at least 50 ps before the latest arrival is stepped down to the next
weaker cell of its kind (clkbuf_16, 8, 4, 2, clkinv_16, 8, 4, 2, and
sdlclkp_4, 2, 1). A step is kept while the driver's registers stay at least
20 ps ahead of the latest arrival and its output slew stays under 0.5 ns.
All drivers of one level are stepped at once and the estimate is made again,
and a step that is undone loads its parent again, so the others are checked
again until none is undone. The leaf buffers and the gates that drive
registers keep their size, which the clock pin slew needs. The step never
raises the latest arrival. It can lower it by a few tens of ps, since a
weaker cell loads its parent less, and a stepped driver can then lie on the
new latest path.

The trees of run cts-4 are given below at the tree stage (placement
estimate, after the balance) and with every net of the trees routed alone on
met3 and met4 by the global router, at ss_100C_1v60 with the 5% late derate.
The figures of cts-3, with buffers only and no balance, are given beside
them.

=========  =====  ======  ================  ================  ================  ===========
Clock      Gates  Copies  cts-3 tree stage  cts-4 tree stage  cts-4 routed       Caps
                                                              globally
=========  =====  ======  ================  ================  ================  ===========
core_clk   112    316     2.84 to 3.64 ns   2.58 to 3.02 ns   2.65 to 3.26 ns   3.5, 0.6 ns
media_clk  32     192     2.52 to 2.96 ns   2.08 to 2.46 ns   2.16 to 2.56 ns   3.0, 0.6 ns
host_clk   18     66      2.31 to 2.78 ns   1.95 to 2.30 ns   2.03 to 2.40 ns   3.5, 0.6 ns
apb_clk    0      0       0.95 to 1.00 ns   0.95 to 1.00 ns   0.98 to 1.04 ns   3.5, 0.6 ns
=========  =====  ======  ================  ================  ================  ===========

10.2 Stage budget
-----------------

The budget of core_clk is the chain of stages to its latest and earliest
sinks in run cts-4, each stage with its cell, the load that it drives and its
delay at ss_100C_1v60 with the late derate on the placement estimate. The
delay of each stage includes the wire to the next, and the port stage is the
driving cell of the constraints.

=====  ==============  =========  ========  ========  ==============  =========  ========
Stage  Latest: cell    Load (pF)  Delay     Total     Earliest: cell  Load (pF)  Delay
=====  ==============  =========  ========  ========  ==============  =========  ========
port   clkbuf_8 drive  0.077      0.193     0.193     clkbuf_8 drive  0.077      0.193
1      clkinv_16 pin   0.240      0.355     0.549     clkinv_16 pin   0.240      0.355
2      clkinv_16 br 3  0.435      0.497     1.046     clkinv_16 br 3  0.435      0.490
3      clkinv_16 br 2  0.268      0.458     1.504     clkinv_16 br 2  0.348      0.521
4      clkinv_2 br 1   0.061      0.434     1.938     clkinv_16 br 1  0.150      0.327
5      sdlclkp_1 copy  0.026      0.630     2.568     sdlclkp_1 copy  0.010      0.384
6      clkbuf_16 leaf  0.060      0.450     3.018     clkbuf_16 leaf  0.038      0.313
=====  ==============  =========  ========  ========  ==============  =========  ========

The latest chain sums to 3.02 ns and the earliest to 2.58 ns, which leaves
0.48 ns to the insertion cap and 0.16 ns to the skew cap on the estimate.
With every net of the tree routed globally on met3 and met4 the latest
arrival rises to 3.26 ns and the spread to 0.61 ns, so the insertion keeps
0.24 ns for detailed routing and the skew misses its cap by 0.01 ns. Both
chains share the port, the pin inverter and branch 3, 1.04 ns in all. With
the early derate on the earliest chain's own part, the spread on the
estimate is 1.972 - 1.545 x 0.95 / 1.05 = 0.57 ns. The inverters took
0.60 ns off the latest arrival of cts-3, and the balance raised the
earliest by 0.28 ns. Branch 1 of the latest chain and both gate copies were
stepped down by the balance, and the weak cells are the ones whose delay
grows most from the estimate to the routed wire.

Run route-6 routed cts-4 in detail. The clock report on its extraction
gives core_clk 2.60 to 3.56 ns at ss (skew 0.96 ns), media_clk 2.28 to
2.78 ns and host_clk 1.91 to 2.35 ns. The latest core_clk sink is reached
through a tap that the balance stepped down to clkbuf_8 on the placement
estimate, and which drives 0.239 pF of routed load in 0.84 ns. The balance
was therefore moved onto the global route of the trees' nets. On the same
placement (run cts-5) it gives core_clk 2.67 to 3.09 ns (skew 0.42 ns) on
that route and 2.59 to 3.01 ns on the placement estimate, media_clk 2.16 to
2.55 ns and host_clk 2.02 to 2.36 ns. Routed in detail (run route-8), cts-5 gives
core_clk 2.60 to 3.38 ns at ss (skew 0.78 ns), media_clk 2.28 to 2.78 ns and
host_clk 1.90 to 2.33 ns, so core_clk meets the insertion cap and misses the
skew cap by 0.18 ns.

The last step of the balance is therefore made in the ECO, on the routed
tree and its extraction. The skew cap holds with the OCV derates, as every
target at ss does, so the clock report takes the late arrival of one sink
less the early arrival of another, less the late and early difference on
their common path. The extreme sinks of core_clk hang under different pin
inverters and share only the port, so nothing is removed there. An early
leaf must therefore bring its sinks to a late arrival no sooner than
(T - S) x 1.05 / 0.95, where T is the clock's latest sink and S the skew
budget of 0.54 ns (the cap less 0.06 ns for the wire of the leaf nets that
are routed again). At T = 3.364 ns this is a window of 0.243 ns on the late
arrivals. The window of 0.48 ns that an earlier form of the step used was
set on the late spread alone, and on eco-8 it left core_clk at 0.742 ns with
the derates.

In each pass, every leaf whose sinks arrive before the window gets a delay
cell between it and its sinks, at its own place, so that the branch net
above it and its wires stay as they are. The latest sink that no delay cell
drives is the target, and a delayed leaf must stay 0.08 ns short of it. The
cell is the first of clkbuf_16, clkbuf_8, clkbuf_4 and clkdlybuf4s15, s18,
s25 and s50 (each of drive 2) that brings the leaf inside the window with
an output slew of at most 0.18 ns at ss, which keeps the clock pin slew
under the 150 ps limit at the typical corner. The cells are tried in the
leaf's own place on its net's parasitics, and the leaf's delay into the new
cell is added. Where no cell brings a heavy leaf inside the window within
the slew limit, the leaf keeps the cell that raises it most and gets a
second cell of the same list in front of it, which drives only the first
cell's input. The second pass chooses a delay cell again, from the first
pass's extraction, when its sinks lie outside the window or within the
guard of the target, or its slew is over the limit. The cell in front is
chosen first, and taken out if no choice keeps the sinks short of the
target. The delay cell is then chosen within the guard, else within the
target, and else its fastest choice is kept, since a placed cell is
measured on its own wire. The step runs before each pass's repairs, so
setup and hold in both modes are repaired against the delayed leaves.

Run eco-8 made both passes on route-8 with the earlier window. It gives
core_clk 2.90 to 3.36 ns at ss (late spread 0.47 ns, 0.742 ns with the
derates), media_clk 2.30 to 2.77 ns and host_clk 1.90 to 2.33 ns. The
whole run signoff-9, with the earlier window on the new RTL, ends at
core_clk 0.694 ns and media_clk 0.676 ns with the derates. Run eco-9
made one more pass on eco-8's database with the step above. It set 407
core_clk delay cells, 92 of them with a cell in front, and predicted core_clk
3.120 to 3.364 ns. Routed and extracted, core_clk reads 3.118 to 3.457 ns,
0.634 ns with the derates (media_clk 0.455 ns, host_clk 0.461 ns), because
a leaf with two cells
(core_clk_gate_16_leaf_2) came out 0.13 ns later than its trial (3.457
against 3.323 ns) and passed the target. Predicted on eco-9 as a second
pass, the step takes out 35 cells in front and gives core_clk 3.101 to
3.366 ns (0.560 ns with the derates) and media_clk 2.480 to 2.773 ns
(0.529 ns). Routed and extracted (run eco-10), that pass gives core_clk
3.103 to 3.365 ns (0.555 ns with the derates), media_clk 0.434 ns and
host_clk 0.461 ns, which meets the caps. The ECO's detailed route can move
branch nets partly onto met1 and met2 (section 10.1), and the nets into the
new cells add short wire there. The patch stage after the ECO routes each
such net again, and from its second route on also the signal nets with
met3 or met4 wire within 2 um of the net's met1 or met2 stretch, until the
layer check of ``make clock-report`` finds none.

The final whole run, signoff-15, built the tree of the budget above and
made both ECO passes with the window and the delay cells described here.
Its clock report on the routed and extracted database gives core_clk 2.952
to 3.238 ns at ss (late spread 0.285 ns, 0.550 ns with the derates) and
1.100 to 1.237 ns at ff (0.240 ns), against the budget's 3.02 ns latest
and 2.58 ns earliest on the placement estimate. The latest arrival is
0.22 ns over the budget's, which the 0.48 ns left to the insertion cap
takes, and the skew keeps 0.05 ns to its cap. The clock branch nets keep
680 um of met1 and met2 on 55 nets after the ECO, which the layer check
fails (section 10.1); the figures include that wire. On signoff-19, after
the patch stage, no branch net has such wire, and core_clk runs from 2.988
to 3.264 ns at ss (0.552 ns with the derates).

The budget of media_clk is given in the same way.

=====  ==============  =========  ========  ========  ==============  =========  ========
Stage  Latest: cell    Load (pF)  Delay     Total     Earliest: cell  Load (pF)  Delay
=====  ==============  =========  ========  ========  ==============  =========  ========
port   clkbuf_8 drive  0.038      0.107     0.107     clkbuf_8 drive  0.038      0.107
1      clkinv_16 pin   0.299      0.364     0.471     clkinv_16 pin   0.299      0.364
2      clkinv_16 br 2  0.286      0.409     0.880     clkinv_16 br 2  0.286      0.409
3      clkbuf_16 br 1  0.149      0.510     1.390     clkbuf_16 br 1  0.149      0.510
4      sdlclkp_2 copy  0.045      0.634     2.023     sdlclkp_1 copy  0.008      0.392
5      clkbuf_16 leaf  0.064      0.438     2.461     clkbuf_16 leaf  0.036      0.302
=====  ==============  =========  ========  ========  ==============  =========  ========

The latest chain sums to 2.46 ns against the 3.0 ns cap, and 2.56 ns with
the tree routed globally. Its spread of 0.38 ns (0.40 ns routed globally)
meets the skew cap.

On signoff-15, routed, extracted and after both ECO passes, media_clk
reaches 2.535 to 2.826 ns at ss (late spread 0.291 ns, 0.517 ns with the
derates) and 0.939 to 1.069 ns at ff (0.220 ns), 0.27 ns over the budget's
latest chain on the global route and 0.17 ns short of the 3.0 ns cap.

10.3 Power grid
---------------

The grid has met1 rails, met4 vertical straps and met5 horizontal straps.
Over the macros met5 runs across and is tied to the macros' met4 supply pins.
The supply enters on the met5 strap ends at the west edge and at the east
edge of the northeast arm, where the controller grid meets the block.

The static drop from the chip supply to any cell or macro pin must stay
within 3% on each rail (VPWR and VGND) with 6 mW per SRAM, an estimate. The
drops of the levels add, so the limit is shared. The block's grid takes 1%
(18 mV at 1.80 V) from its strap ends to its cells and macros, and the
controller grid keeps 2% (36 mV) from the chip supply to the strap ends. The
block's share is about 2.6 times its drop in signoff-9 (0.38% on VGND, 0.36%
on VPWR, fed with ideal supplies at the strap ends), so it holds for a block
current up to 2.6 times the estimate. The sign-off's drop check holds the
block to the whole 3%, so the own check ir-figures holds the same figures to
the 1% share (PVCE integration notes, section 7.2).

11. Scan
========

There are eight chains, each within one clock domain, so no lockup latch is
needed. Chains 0 to 4 are on core_clk, chain 5 on host_clk, chain 6 on
media_clk and chain 7 on apb_clk (PVCE interface and register map,
section 8). Chains are stitched by placement, and scan_out is tied to 0 in
the RTL.

scan_en drives the test enable of every clock gate, so every gated register
shifts. scan_mode bypasses every reset synchronizer and, in the core, the
release register of each region, so the reset pins drive the trees during
shift. The region release registers are kept off the chains, and no chain ends
on the first stage of a synchronizer.

12. Size
========

The first estimate with ``LINES`` = 2 is given below. A loop slot is about
3,000 cells.

=========================================  ================
Unit                                       Cells (estimate)
=========================================  ================
host link and responses                    4,500
intake and queue                           4,000
loop controller and 2 slots                7,000
CCS                                        5,500
fetch, pulse builder, remap capture        4,000
media link                                 7,500
registers and fail log                     3,000
resets, clock gates                        500
total                                      36,000
=========================================  ================

``LINES`` is set at the first synthesis to the value whose cell count comes
nearest 36,000. Every cell serves the function, and nothing is added or
removed to reach the size. The counts below come from a flat Yosys mapping to
the typical Liberty with the default, area-oriented ABC script, before scan
and repair (run record ``runs/lines_choice.rst``).

=======  ======  ==================
LINES    Cells   Distance to 36,000
=======  ======  ==================
1        30,278  -5,722
2        33,717  -2,283
3        38,252  +2,252
=======  ======  ==================

Values 2 and 3 lie equally far from the estimate, within what a change of
synthesis settings moves, so ``LINES`` stays at the planned 2. With ``LINES``
= 1 each media iteration would complete one line, below the required 1.9. The
flow's own synthesis maps for delay at 12.0 ns and gives about 52,000 cells,
of which about a fifth are buffers and inverters added for speed.

13. Verification
================

13.1 Reference model
--------------------

The Python reference model in ``model/`` computes the generator from the
field, encodes lines, builds rows and pointer rows, substitutes, counts
residuals, computes the syndromes directly and as the streamed hardware does,
builds PROGRAM and remap beats, takes the decision of section 3.2 and runs
lines against a PHY model with per-cell pulse thresholds and stuck cells. It
also writes the test cases in ``tests/cases/``.

13.2 Murphi models
------------------

The media link replay and the loop admission rules are model-checked in
Murphi (rumur) before the loop and link RTL is written. ``make model`` runs
them outside CI. Both are cut to the smallest size at which requests collide:
two slots, three lines, and two beats per burst in place of ten. The models
and their checks are listed below.

===============  =========================================  ===================================
Model            Scope                                      Invariants
===============  =========================================  ===================================
media_link       command, write-beat and readback FIFOs,    verify reads only its own burst,
                 PHY, loop replay, media resets and a core  PROGRAM bursts framed, pulse count
                 reset alone, pulse limit 1                 counts only applied pulses, remap
                                                            verified after its remap pulse,
                                                            each line in exactly one slot
loop_pipeline    admission, same-row hold, bank rule,       one row never twice in the loop,
                 command order, READ credits, retire        one row completes in arrival order,
                 stall, per core cycle                      admission in arrival order, each
                                                            line in exactly one slot, readback
                                                            FIFO never overrun, credits match
                                                            posted beats
===============  =========================================  ===================================

Both models also check for deadlock. They leave out the data values, the code
and the residual count, so every decision is a free choice. Bursts are cut to
two beats and the loop pipeline to two cycles. The other clocks are free
interleavings rather than periods, and each reset is assumed longer than the
synchronizers that it must pass (section 6.6). Each counterexample becomes a
testbench run.

The first link model run showed that the loop must pop the readback FIFO only
while it sees link_up. Beats that the sequencer pushed between a core reset
and its own reaction to it can still sit in the FIFO when the core is
released. The rule was added to the model and the RTL. The runs also showed
that the sequencer's zero-mask finish and its count of dropped read beats
must cover every command that it had passed to the PHY before it saw the core
reset, and that without the zero-mask finish the PHY hangs instead of
shifting later bursts. At ``LINES`` = 2 the READ credit never stalls a READ,
because each slot has at most one READ posted, and it is kept as a guard.

The media link model reached 15,885,128 states in 120 s and the loop model
67,081 states in 1 s, both on two threads, with no error. Every invariant was
shown to fail once on a variant with its rule removed. The loop model was
later given the READ release of section 3.5 in place of a READ held only by
PROGRAMs still to post, and reached 59,337 states in under 2 s with no error.

13.3 Testbench runs
-------------------

The self-checking testbench in ``tb/`` is written from this specification and
the interface document alone. Its PHY model holds each cell's value, pulse
threshold and stuck state, abandons accepted commands on a media reset and
checks the burst framing. Its scoreboard checks that every committed line is
answered once, that DONE and REMAPPED rows read back within BUDGET through the
pointer table, and that FAILED lines appear in the fail log with the right
syndromes. At start-up every run checks the bench's own encoder, syndromes,
counts, PROGRAM beats and remap against the model's cases in ``tests/cases``.
The runs are listed below.

=================  ============================================================
Run                Scenario
=================  ============================================================
workload           sustained traffic at the nominal periods, prints
                   lines_per_iteration, gives the power activity
stops              random stops and restarts of every clock and random media
                   resets, with the 16-cycle resume check
resets             each reset alone in mid-traffic, then an access in the first
                   cycle after it
minreset           each reset at its minimum length, alone and together, from a
                   random start, swept over the cycles of host commits,
                   responses, APB handshakes and media transfers
remap              remap with pointers into beats 0, 8 and 9, the retire rule,
                   failures with syndromes at degree 0 and 591, budget 0 and
                   limits 0 and 15
order              same-row ordering, bank miss and pointer load, register map,
                   READ release of two lines (section 3.5)
review_media       media reset in every cycle of PROGRAM 8 and of the remap
                   pulse (R1)
review_core        core reset in every cycle of a PROGRAM burst and a READ
                   return (R2, N2)
review_host        host reset with the FIFO full and responses pending (R13),
                   APB reset with core_clk stopped (R10, N5), the line
                   acceptance rule after each reset (N1)
stress             mixed DONE, REMAPPED and FAILED lines under back-pressure
backpressure       media_wr_ready and host_rsp_ready held low for long spells,
                   pointers on every even position of beats 1 to 8 with the
                   spare cell also wrong, remaps that must take pointer 7,
                   STATUS.LOOP_EMPTY while responses wait
=================  ============================================================

The order run also releases the resets with scan_mode at 1 and scan_en at 0,
and checks that four lines and a core reset pass through the bypassed
synchronizers. The bench does not check the scan shift, the six-cycle loop
bound other than through lines_per_iteration, admission order between
different rows, a bank change with lines in flight, or LINES values other
than 2. The project's own checks in section 13.4 cover the scan shift and the
loop bound. Results are kept in ``runs/bench.rst`` and ``runs/coverage.rst``.

13.4 Sign-off
-------------

The design is signed off with::

    signoff run signoff/pvce.toml

in the modes ``func`` and ``shift`` at the default corners. The project's own
checks cover what that command does not measure. Each is a make target, and
``make signoff`` runs them all after the sign-off run.

=================  ============================================================
Target             Check
=================  ============================================================
clock-report       skew (late less early arrival, common path removed) and
                   insertion of every domain at both corners on the routed
                   database, against 0.6 ns, 3.5 ns and 3.0 ns for
                   media_clk, and the layers of the clock branch nets
check-routed       floorplan rules on the final database: utilization over
                   the L, keep-outs, pin sides, macro orientation, chains,
                   routing layers
reset-x            four-state simulation in Icarus, no control output unknown
                   after reset
loop-bound         core cycles from the last readback beat leaving the inbound
                   FIFO to the next PROGRAM entering the command FIFO, at most 6
resume             cycles of the restarted domain until traffic moves after a
                   clock restart or a media reset, at most 16
scan-shift         a pattern flushed through every chain of the final netlist,
                   with each chain's length and contents checked at scan_out
ir-figures         the static drop of each rail from the sign-off report,
                   against the block's 1% share (section 10.3)
=================  ============================================================
