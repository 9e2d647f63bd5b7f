.. ----------------------------------------------------------------------------
.. bench.rst    bench runs and mutant draws
.. ----------------------------------------------------------------------------

==================================
Run record: bench and mutants
==================================

1. First bench run on the whole design
======================================

``signoff run signoff/pvce.toml --only lock,design,bench`` on the RTL of
commit f67ca16 with the nine runs of the bench passed five runs and failed
four, all after a core reset alone::

    fail run/test=resets,seed=3: BENCH FAIL 205592.200 ns [resets]: traffic stalled: no response and no media command for 100 us, 7 lines in the engine
    fail run/test=minreset,seed=4: BENCH FAIL 65730.300 ns [minreset]: PROGRAM for row 0x0000019a (line 7) does not match the expected beats
    fail run/test=review_core,seed=8: BENCH FAIL 4930.300 ns [review_core]: beat 5 of a PROGRAM accepted before the core reset carries mask 0x6c36195f7ed4bb2d
    fail run/test=review_host,seed=9: BENCH FAIL 135250.300 ns [review_host]: PROGRAM for row 0x00000055, which has no line in the engine

The four failures had one cause. The media link built its link reset as an
AND of the raw media_rst_n and core_rst_n pins in front of its reset
synchronizer. Verilator never updated that net after time zero, so a core
reset cleared the core halves of the media FIFOs while the media halves kept
their pointers. The media side then saw old entries, sent commands again
(review_host), stopped on a PROGRAM whose beats never came (resets), and
pulsed stale masks (review_core, minreset). This is the design review's case
N2 as seen in simulation. The fix synchronizes each pin apart and combines
the two synchronizer outputs, which behaves the same in silicon and adds no
flip-flop. After it all nine runs passed in 26 s, with
``FIGURE lines_per_iteration 1.995``.

=====================  ======  =====
Run                    Before  After
=====================  ======  =====
test=workload,seed=1   pass    pass
test=stops,seed=2      pass    pass
test=resets,seed=3     FAIL    pass
test=minreset,seed=4   FAIL    pass
test=remap,seed=5      pass    pass
test=order,seed=6      pass    pass
test=review_media,s=7  pass    pass
test=review_core,s=8   FAIL    pass
test=review_host,s=9   FAIL    pass
=====================  ======  =====


Note that the AND of media_rst_n and the core region reset that clears the
core halves of the media FIFOs is still a gate on a raw pin. It follows the pin
in simulation, and no run fails from it, but it is listed here as a weakness
found by reading.

The stops run checks that a transfer follows within 16 cycles of the
restarted domain whenever work is pending, and passed.

2. First mutant draw
====================

``signoff run signoff/pvce.toml --only mutants`` took 210 s and caught 23 of
the 30 mutants drawn over all modules (26 needed) and passed the control
draw. The survivors are listed below and stand in signoff/pending until
better tests catch them.

==============================================  ===================================================
Place                                           Change
==============================================  ===================================================
rtl/pvce_remap.sv:158                           pointer 7 never taken as the lowest free pointer
rtl/pvce_core_reset.sv:42                       core_rst_n stuck at 0 in the scan_mode bypass
rtl/pvce_async_fifo.sv:134                      command FIFO read Gray bit 0 stuck at 1
rtl/pvce_loop_queue.sv:44                       one bit of the PROGRAM target buffer stuck at 1
rtl/pvce_host_link.sv:111                       '~host_rsp_valid' inverted in the response stage
rtl/pvce_reset_sync.sv:27                       scan_mode stuck at 1 in the APB reset synchronizer
rtl/pvce_pulse_builder.sv:110                   a constant bit of a spare-pointer position compare
==============================================  ===================================================

The control draw's survivors were the spare-cell value update condition
(pvce_loop_slot.sv:288), the port-1 clash term of the pointer port
(pvce_ptr_port.sv:49), the remap start condition (pvce_remap.sv:141) and a
compare-buffer register without reset (pvce_fetch.sv:183).

3. Directed bench
=================

A second bench, ``tb/pvce_directed_tb.sv`` (runs pointers, remap and
responses, about 0.6 s together), checks every PROGRAM's data and mask
exactly, spare pointers on every position class of a beat, a remap that must
use pointer 7 with pointer rows read back by APB, and responses held behind
long host_rsp_ready stalls. With it the draw over all modules caught 25 of 30
(26 needed), and the control draw passed. It caught the pulse builder's
position compare (pvce_pulse_builder.sv:110) and the response stage
(pvce_host_link.sv:111). The mutant run was made before a last tidy of the
bench (one unused variable removed), and was not repeated on the final file.

The survivors that remain are listed below with the reason found by
reading. None of them was removed by a change of the design.

==============================  =============================================
Place                           Reason
==============================  =============================================
pvce_remap.sv:158               pointer 7 is always assigned last, so a stale
                                flag for it is never read; looks unobservable
pvce_loop_queue.sv:44           one entry of the PROGRAM target buffer; a
                                deeper backlog with that data bit at 0 is the
                                next test to write
pvce_core_reset.sv:42           acts only with scan_mode = 1
pvce_reset_sync.sv:27           only shortens the APB reset release into the
                                core by two cycles, invisible at the ports in
                                a zero-delay simulation
pvce_async_fifo.sv:134          off-by-one fill count of the command FIFO,
                                which never fills with two slots
==============================  =============================================


4. Main bench alone over the mutant bars
========================================

The tests of the directed bench were moved into ``tb/pvce_tb.sv``, so that
the design's own bench carries the bars at a release. The directed bench and
its ``[[extra_bench]]`` entry were removed. The changes are listed below.

===================  =========================================================
Run                  Added
===================  =========================================================
backpressure         new run (seed 11). With media_wr_ready low for 30 to 89
                     media cycles at a time: spare pointers on every even
                     position of beats 1 to 8 with the spare cell and the odd
                     cell above it wrong, and remaps in both slots that must
                     take pointer 7. Then responses behind host_rsp_ready
                     stalls of 40 to 199 host cycles, and twelve lines with
                     host_rsp_ready held at 0, which must stop retires with
                     STATUS.LOOP_EMPTY at 0 until the host takes a response
order                the scan_mode bypass with scan_en at 0: every reset
                     released with scan_mode at 1, four lines and one core
                     reset, then back to the functional mode
review_core          six core resets after a READ whose beats the PHY holds
                     back for 36 to 50 media cycles, so they arrive after the
                     release and must be dropped by count
all runs             a remap PROGRAM must carry the whole target row as data,
                     not only under its mask (PVCE specification, section 3.4)
===================  =========================================================

The PHY model and the host driver gained the long stall patterns and a
shortest READ delay. They draw no random numbers while they are off, so the
stimulus of the other runs is unchanged. The READ delay of review_core is set
through a task, because Verilator 5.046 lost the two writes when
test_review_core made them directly, and the runs then kept the default delay.

``signoff run signoff/pvce.toml --only mutants`` (162 s) then gave the
figures below.

=====================================  ==============  ==============
Draw                                   Before          After
=====================================  ==============  ==============
all modules, with the directed bench   25 of 30        bench removed
all modules, main bench alone          23 of 30        26 of 30
control logic, main bench alone        17 of 20        17 of 20
=====================================  ==============  ==============

The run backpressure catches the response stage (pvce_host_link.sv:111) and
the position compare of the pulse builder (pvce_pulse_builder.sv:110), and
order catches the scan_mode bypass of the core reset (pvce_core_reset.sv:42).
The bar of 26 is met with no margin.

Each new check was seen to fail on a faulty copy of the RTL in a scratch
folder, or on a bench copy with a changed input.

==========================================  ==============  =====================================
Fault                                       Run             Result
==========================================  ==============  =====================================
stale READ beats pushed as readback         review_core     PROGRAM beats do not match
retire taken with the response FIFO full    backpressure    STATUS shows an empty loop, lines
                                                            unanswered
fresh spare data sent only where masked     backpressure,   remap PROGRAM does not match (the
                                            remap           bench before the change passed)
spare-position neighbour cells needing      backpressure    lines take 2 PROGRAMs, 1 expected
two pulses (bench input)
==========================================  ==============  =====================================

The survivors are listed below. The reason given in section 3 for
pvce_loop_queue.sv:44 was wrong and is corrected here.

==============================  ====================================================
Place                           Reason
==============================  ====================================================
pvce_remap.sv:158               pointer 7 is the last one that a remap can take,
                                because every failing bit takes one free pointer and
                                a remap needs a count no larger than the free
                                pointers, so no later assignment clears its flag
pvce_loop_queue.sv:44           the shift from entry 3 of the PROGRAM target buffer
                                needs four beats in it. With two slots at most two
                                PROGRAMs, 20 beats, are on their way. 16 fit in the
                                beat FIFO and two in the pulse builder, so the
                                buffer holds at most two (the most seen in any run)
pvce_async_fifo.sv:134          the command FIFO of four entries never fills, as
                                each slot has at most one PROGRAM and one READ in
                                it, so only an off-by-one full flag changes
pvce_reset_sync.sv:27           the bypassed synchronizer releases the core side of
                                the APB handshake two core cycles early, which the
                                APB side, on its own slower synchronizer, never sees
==============================  ====================================================

The control draw keeps its three survivors (pvce_loop_slot.sv:288,
pvce_ptr_port.sv:49, pvce_fetch.sv:183). The bench was not run at gate level,
as no final netlist exists yet.

The eleven runs took 26 s in the bench check, and the workload run still
prints ``FIGURE lines_per_iteration 1.995``.

5. Gate-level simulation
========================

``signoff run signoff/pvce.toml -D stage=place --only gatesim`` ran every
bench run on the synthesized and the placed netlist from three random starts
and from all ones. One run failed on both netlists from every start, and
passed on the RTL::

    fail synth/test=order,seed=6: BENCH FAIL 305380.500 ns [order]: APB access to 0x014 waits more than 400 cycles with core_clk running

The run releases the resets with scan_mode at 1. Synthesis shares one gate
between the bypass muxes of the two APB reset synchronizers
(``~scan_mode | ~apb_rst_n``), a gate fed by bench pins alone. The bench
wrote those pins from a method of its steps class, and Verilator 5.046 does
not schedule logic behind a write made inside a class method, so that gate
kept its start-up value and held the core side of the APB link in reset. In
the RTL the mux is one expression with a register in it, and it was
evaluated again at that register's edges. This is the same simulator
behaviour that hid the media link fault in section 1. A small example of a
class task writing two inputs of a NAND gave the wrong output, and the right
one once a module-level process copied the levels to the pins.

The bench now drives the reset and scan pins from module-level processes
that follow the levels the class sets. Nothing else changed, and the RTL
trace of the order run is identical with and without the change. With it,
the gatesim check passed 22 of 22 items on the synthesized and placed
netlists (11 runs, four starts each), and the bench check passed 17 of 17.

6. Control survivors
====================

The mutant check of commit f468b0e (``--only
lock,design,bench,mutants,coverage``, 428 s) passed its bars and left four
control survivors. Each was worked through against the ports, as listed
below.

==============================  ====================================================
Place                           Outcome
==============================  ====================================================
pvce_ptr_port.sv:49, clash      now caught by ``pointer_write_hold`` in the remap
term stuck at 0                 run. A PTR_WORD0 write whose row is read for
                                admission in the same cycle is held one core
                                cycle, which the 40 ns APB cycle hides, and the
                                memory model returns the old word to the read
                                either way. The step places 15 writes beside the
                                admission read of their row while a remap writes
                                another row in the next cycle, so the two holds
                                cost one APB cycle. With the mutant no write is
                                held (all 261.6 ns); on the RTL 2 of 15 are
pvce_loop_slot.sv:294, slot 1   equivalent at LINES = 2. Slot 1's spare value is
spare value condition inverted  read only when its remap starts. The compare
                                stage's value moves only when the last beat of a
                                verify passes stage 1, three cycles before slot 1's
                                verify ends, and no beat pops before slot 1's remap
                                starts, because the only earlier remap is slot 0's,
                                which holds slot 0's READs until it is done. A
                                shadow register in a scratch copy agreed at all 30
                                remap starts of the 11 runs. With three slots the
                                mutant would show
pvce_fetch.sv:183, f1_prog and  equivalent. Without its reset each flop loads its
f2_cmp without reset            input at every core_clk edge in reset, and both
                                inputs are 0 then (the stream queue and f1_cmp are
                                reset). The region reset lasts at least three edges
                                after core_rst_n rises, and before the first of them
                                the stale bit reaches only terms that are masked by
                                empty queues or overwritten before they are read. A
                                shadow copy matched at every edge out of reset in
                                the 11 runs
==============================  ====================================================

The step's offsets were measured on the current RTL. A change of intake,
admission, remap or bridge latency can move the coincidence out of its 15
trials, and the step then fails with "no PTR_WORD0 write was held". The
mutant check of commit c22f5ba reported the clash mutant caught (test=remap,
seed=5), 26 of 30 with 2 proved equivalent and 18 of 20 in control logic.
The two equivalence arguments rest on reading and on the shadow registers,
not on a proof.
