.. ----------------------------------------------------------------------------
.. loop_bound.rst    pulse-loop bound and resume time in simulation
.. ----------------------------------------------------------------------------

===========================================
Run record: loop bound and resume time
===========================================

1. Measurement
==============

``tb/pvce_measure_tb.sv`` instantiates the bench top ``pvce_tb`` unchanged and
watches the engine by hierarchical reference. ``scripts/loop_bound.py`` builds
it with Verilator as the bench is built (``--binary --timing``, 1ns/1ps, the
SRAM and clock gate models of ``tb/pvce_sim_models.sv``) into
``$(BUILD_DIR)/checks/measure`` and runs the bench's own plusargs from
``design.json``. The build takes about 35 s on four jobs and is reused while
its sources and flags are unchanged. The runs take about 5 s for each check.

Every signal is sampled at the bench's strobe 0.1 ns before each rising edge,
so a handshake seen there takes place at that edge. A run counts only if it
ends with BENCH PASS.

2. Loop bound
=============

2.1 Definition
--------------

``make loop-bound`` measures the workload run (seed 1) and the remap run
(seed 5). The READ commands pushed into the command FIFO are kept in posting
order with their slot. Every readback beat popped by the CCS
(``rd_valid & rd_ready``) belongs to the oldest READ still open, and the tenth
beat popped for a READ is its last readback beat. The beat index and slot
that the compare buffer carries with the pop (``cmp_beat``, ``cmp_slot``) must
agree with this count, and a disagreement fails the check.

The edge that pops that tenth beat is cycle 0. The slot's end of verify
(``verify_done``) must follow. The slot's next PROGRAM pushed into the command
FIFO then ends the measurement, and the figure is the number of core cycles
from cycle 0 up to and including the cycle of that push. A push at cycle 5
therefore gives 6, the specification's limit (PVCE specification,
section 3.6). A verify that retires its line closes without a pulse. While
link_up is 0 every open READ and verify is discarded, because the replay
starts again from a verify READ. A PROGRAM with no decided verify of its slot
fails the check.

2.2 Result
----------

Every pulse was pushed at cycle 5, including the remap and spare-only
PROGRAMs. The figures of each run are given below.

====================  ======  =====================  ========  =====
Run                   Pulses  After a remap          Retired   Worst
====================  ======  =====================  ========  =====
test=workload,seed=1  330     0                      110       6
test=remap,seed=5     38      4                      19        6
====================  ======  =====================  ========  =====

::

    FIGURE loop_bound_cycles 6
    FIGURE loop_bound_pulses 368
    LOOP-BOUND PASS: worst 6 core cycles over 368 pulses, limit 6

The stops, resets and minreset runs also gave 6 for each of their 222, 161
and 154 pulses. They are not part of the check, because a clock stop may
legitimately hold a PROGRAM behind a full command FIFO.

3. Resume time
==============

3.1 Definition
--------------

``make resume`` measures the stops (seed 2), resets (seed 3) and minreset
(seed 4) runs. An event is the first rising edge of a domain's clock after a
gap of more than 1.5 periods (a clock restart), or its first rising edge after
its own reset pin rises (a reset release). That edge is cycle 1, and the
figure is the number of the domain's edges up to the first one at which
traffic moves. An event is measured only when work is pending and every other
reset is released and every other clock runs. A watch ends without a figure
if any of them changes before traffic moves, and a watch still open after
64 cycles is recorded as 64. The pending work and the traffic of each domain
are listed below.

======  =======  ==============================  ====================================
Domain  Event    Work pending at cycle 1         Traffic that ends the watch
======  =======  ==============================  ====================================
core    restart  a beat in the host FIFO, a      a host FIFO beat popped by intake, a
                 readback beat, a command or     command or write beat pushed, a
                 write beat or response offered  readback beat popped, a response
                                                 pushed
core    release  host_req_valid at 1             as above, or a host beat accepted at
                                                 the host port
host    restart  host_req_valid at 1, or a       a host beat accepted, a response
                 response queued or held with    taken
                 host_rsp_ready at 1
host    release  host_req_valid at 1             as above
media   restart  a command at the sequencer's    a command or write beat accepted by
                 FIFO head, or a command or      the PHY, a command popped by the
                 write beat offered that the     sequencer, a read beat pushed into
                 PHY is ready to take            the readback FIFO
media   release  a line in the loop              as above
APB     restart  apb_psel at 1                   an access completing
APB     release  apb_psel at 1 by cycle 2        an access completing
======  =======  ==============================  ====================================

3.2 Result
----------

The table gives the number of events measured, the worst figure, and the
events left out for lack of pending work or because another domain was
stopped or in reset. The reset counts include the power-up release of every
run. No watch was cut short.

======  =======  ========  =====  ============  =============
Domain  Event    Measured  Worst  Not pending   Not alone
======  =======  ========  =====  ============  =============
core    restart  9         1      12            0
core    release  8         6      52            0
host    restart  1         1      19            0
host    release  4         4      23            2
media   restart  7         3      10            0
media   release  35        12     3             2
APB     restart  16        6      6             0
APB     release  12        17     5             2
======  =======  ========  =====  ============  =============

The requirements bound the resume time after a clock stop of any domain and
after a reset of the media domain alone (section 6.7 of the specification).
The check holds those events to 16 cycles, and lists the other reset
releases for information::

    FIGURE resume_cycles_max 12
    FIGURE resume_events 68
    RESUME PASS: worst 12 cycles over 68 events, limit 16

Every clock restart resumes within 6 cycles, and every media reset release
within 12. The release of apb_rst_n takes 17 APB cycles in eleven of the
twelve releases measured, and 16 in one, depending on the phase of core_clk::

    resume apb reset release at 312540.5 ns: 17 cycles

The 17 cycles are the two-stage release of the APB reset, the acknowledge
synchronizer that resets to busy, the no-operation exchange with the core
(PVCE specification, section 6.5) with its four handshake edges each through
a two-stage synchronizer, and the access's own request and acknowledge. No
limit binds a release of the APB reset, so this figure is listed and not
judged. A first version of the check also held the core, host and APB reset
releases to 16 cycles, and failed on the APB figure.

4. Seen to fail
===============

Both checks were run on bad inputs: a make variable with the limit below the
figure, a wrapper define that counts the watched event later
(``MEASURE_DEFINES="LOOP_DELAY=N RESUME_DELAY=N"``), and a run list with
nothing to measure. The results are listed below.

==========================================================  ======  ================================
Command                                                     Result  Figure
==========================================================  ======  ================================
``make loop-bound``                                         PASS    6 over 368 pulses
``make loop-bound LOOP_BOUND_LIMIT=5``                      FAIL    6 over 368 pulses, limit 5
``make sim-checks MEASURE_DEFINES="LOOP_DELAY=1 ..."``      FAIL    loop bound 7
``make resume``                                             PASS    12 over 68 events
``make resume RESUME_RUNS=stops``                           PASS    12 over 44 events
``make resume RESUME_RUNS=stops ... RESUME_DELAY=5``        FAIL    17, media reset release
``make resume RESUME_RUNS=workload``                        FAIL    no event measured
==========================================================  ======  ================================

5. Not covered
==============

Only ``LINES`` = 2 is measured, and only the runs of ``pvce_tb``, not the
directed bench. One host clock restart with pending work occurs in the stops
run, so the host figure rests on a single event. The media figures include
the bench PHY's own ready choices, except where the bench forces ready after
a media clock restart. A reset release counts from the first edge after the
pin rises, and the time spent while the reset was asserted is not measured.
