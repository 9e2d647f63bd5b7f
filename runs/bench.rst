.. ----------------------------------------------------------------------------
.. bench.rst    first passing bench and the first mutant draw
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
