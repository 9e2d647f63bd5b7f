.. ----------------------------------------------------------------------------
.. lines_range.rst    bench runs at LINES = 1 and 3
.. ----------------------------------------------------------------------------

=======================================
Run record: bench runs at LINES 1 and 3
=======================================

1. Build
========

``LINES`` is a parameter of ``pvce`` with the default 2, and the bench of
``design.json`` instantiates the engine without overriding it. A build with
the define ``BENCH_LINES`` sets the engine's ``LINES`` from the bench
(``defparam dut.LINES``) and the bench's own ``LINES`` to the same value.
Without the define the bench is unchanged, and the sign-off bench run still
gives ``bench_lines_per_iteration=1.995``.

``tb/pvce_lines_tb.sv`` instantiates ``pvce_tb`` and reports the width of
the loop's slot vector, which is the value that was elaborated, and the peak
number of slots that held a line at once. ``scripts/lines_range.py`` builds
it with Verilator as the bench is built, once for each size, into
``$(BUILD_DIR)/checks/lines_range/lines_N``, and runs the bench's own
plusargs from ``design.json``. ``make lines-range`` runs the workload
(``+test=workload +seed=1``) at ``LINES`` = 1 and 3, and CI runs it after the
flow checks.

A run passes when the bench ends with BENCH PASS and no BENCH FAIL, the
elaborated slot count equals the requested ``LINES``, and in the workload
all slots held a line at once and lines_per_iteration reaches the floor.
The script checks the floor again from the READ count that the bench
prints.

2. Floor
========

The PVCE specification (section 3.5) gives ``LINES`` as the figure of the
design and requires at least 1.9 at ``LINES`` = 2, that is 95% of ``LINES``.
The same ratio gives the floors below. The bench compares in integers
(READs x 100 against runs x ``LINES`` x 95), so the floor at ``LINES`` = 2
is exactly the specification's 1.9.

=====  =====
LINES  Floor
=====  =====
1      0.950
2      1.900
3      2.850
=====  =====

Note that the figure can never be below 1.0, because every run of READs
holds at least one READ. At ``LINES`` = 1 the floor therefore only shows that
the workload ran and was measured.

3. Result
=========

``make lines-range`` in a clean build folder took 45 s on four threads: the
two builds took 42 s and 39 s side by side on two jobs each, and each run
2 s. The table gives the workload at each size. The row for ``LINES`` = 2
comes from the same script with ``LINES_RANGE_SIZES="1 2 3"``.

=====  ======  ======  =====  ====  ====  ======
LINES  Floor   Figure  READs  Runs  Peak  Result
=====  ======  ======  =====  ====  ====  ======
1      0.950   1.329   408    307   1     pass
2      1.900   1.995   409    205   2     pass
3      2.850   2.738   408    149   3     FAIL
=====  ======  ======  =====  ====  ====  ======

::

        3  test=workload,seed=1          2.850   2.738    408   149     3     2s  FAIL
           BENCH FAIL 330261.600 ns [workload]: lines_per_iteration 2.738 is below 2.850 (95% of LINES = 3)
           lines_per_iteration 2.738 (408 READs in 149 runs) is below 2.850, 95% of LINES = 3
    LINES-RANGE FAIL

Apart from the floor, every check of the workload held at both sizes. All
110 lines were answered DONE exactly once, the whole run had 770 commands
(440 READ, 330 PROGRAM) at both sizes, and the scoreboard, the PHY model
and the start-up checks against the model's cases raised no error. The miss
stands in ``signoff/pending`` as ``lines_range``. The RTL is frozen, so it
is not changed here.

4. Cause of the miss at LINES = 3
=================================

The READs were counted by run length with a temporary monitor of the
command pushes on the same sources. The monitor is not part of the project.

=====  ===============================================
LINES  Runs of READs by length
=====  ===============================================
2      204 of 2, 1 of 1
3      96 of 3, 46 of 2, 7 of 4
=====  ===============================================

A slot that enters READ_WAIT records which other slots are busy (in VERIFY
or PROG_WAIT) and posts its READ once all of them have left that state. The
batch of READs therefore leaves at the decision of the last slot to verify.
When that decision retires the line, the slot is freed at that edge and the
next line is admitted one core cycle after the batch has left. That line
waits for the slots now in VERIFY and posts its READ with part of the next
batch, while the other lines' PROGRAMs split the iteration into two runs.
The trace below (core edges in ns) shows three retirements in a row. Two
iterations go out as runs of two before the batch of three forms again.

::

    111126  slot 0 retires
    111138  row 0x057 admitted
    111318  PROGRAM 0x00d
    111582  READ 0x057, slot 2 retires
    111594  READ 0x00d, row 0x09d admitted
    112266  PROGRAM 0x057
    112554  READ 0x057, slot 1 retires
    112566  READ 0x09d, row 0x04d admitted
    113118  PROGRAM 0x057
    113406  PROGRAM 0x09d
    113418  READ 0x057
    113430  READ 0x04d
    113442  READ 0x09d

The same happens at ``LINES`` = 2, but there the new line's READ follows the
previous batch with no PROGRAM in between, so the definition counts both in
one run although they leave apart (0.53 us apart at 103.7 us of the
``LINES`` = 2 workload, seen with the same monitor). The 1.995 at
``LINES`` = 2 therefore does not show that the READs of an iteration leave
together after a retirement.

A fix would change the loop's READ release or admission timing, which is an
RTL change, or the specification's figure at ``LINES`` = 3. Neither is made
here.

5. Other bench runs at each size
================================

The ten other runs of ``design.json`` were run once at each size with
``LINES_RANGE_TESTS`` set to all eleven tests. They are not part of CI. The
peak of active slots is judged in the workload only, because the remap,
review_media and review_core runs hold one line at a time.

=====  ===========================================================
LINES  Result
=====  ===========================================================
1      ten of eleven pass, stress (seed 10) fails
2      eleven pass
3      ten of eleven pass, the workload fails on the floor (above)
=====  ===========================================================

::

    1  test=stress,seed=10  FAIL
       BENCH FAIL 119830.400 ns [stress]: no quiet point within 100000 ns: 5 lines unanswered, 0 beats queued, PHY queue 1 phase 3
       BENCH FAIL 257110.400 ns [stress]: no quiet point within 100000 ns: 1 lines unanswered, 0 beats queued, PHY queue 1 phase 3

The engine did not stop. With one slot and the stress run's back-pressure it
answered one line every 3.7 to 4.4 us. The first phase's 30 lines were
committed by 20.1 us, and the wait for a quiet point began at 19.8 us, but
the last answer came at 136.9 us, 117 us later, against the bench's 100 us
limit. The five lines still open at 119.8 us were answered between 120.6 and
136.9 us. A STATUS error at 133.6 us (lines still stored at the supposed
quiet point) follows from the same delay, the second phase missed the limit
in the same way, and all 54 lines of the run were answered by its end. The
same run passes within the limit at ``LINES`` = 2 and 3.
Raising the limit would relax a check, so it is left as it is, and the miss
stands in ``signoff/pending`` as ``lines_stress``.

6. Check seen to fail
=====================

``make lines-range LINES_RANGE_SIZES=1 LINES_RANGE_FLOOR_PCT=140`` sets the
floor at ``LINES`` = 1 to 1.400, above the 1.329 reached. The bench and the
script both failed::

    1  test=workload,seed=1          1.400   1.329    408   307     1     2s  FAIL
       BENCH FAIL 461021.600 ns [workload]: lines_per_iteration 1.329 is below 1.400 (140% of LINES = 1)
       lines_per_iteration 1.329 (408 READs in 307 runs) is below 1.400, 140% of LINES = 1
    LINES-RANGE FAIL

A floor below 95% is refused (``LINES-RANGE FAIL: a floor of 90% is below
the specification's 95%``).

7. CI time
==========

The bench part of CI was run in this tree on four CPUs while other flows ran
on the machine. The times are given below.

=====================================  ======  ======
Step                                   Result  Time
=====================================  ======  ======
make model-test                        pass    1 s
make bench                             pass    413 s
make lines-range, clean build folder   FAIL    45 s
=====================================  ======  ======

In ``make bench`` the sign-off command passed design, bench, mutants and
coverage, found lock not applicable, and ended SIGNOFF PARTIAL, as every
partial run does. The flow part (``ci-flow``) was not run. The two runs add
about 45 s to CI.

8. Not checked
==============

* Only seed 1 of the workload runs in CI. Seeds 1 to 6 gave the same READ
  count and figure at both sizes, and only the timing moved, so the seed
  does not vary the workload's pulse counts. The reason was not looked into.
* The loop bound and resume time were not measured at ``LINES`` = 1 or 3,
  because the measurement wrapper follows two slots. The specification puts
  the command FIFO's effect on the bound at ``LINES`` = 3.
* No gate-level simulation, coverage, mutant draw or synthesis was run at
  ``LINES`` = 1 or 3.

9. Listed miss in CI
====================

CI runs ``make lines-range`` on every landing. A size whose only miss is its
lines-per-iteration floor ends as OPEN, and the target passes, while
``signoff/pending`` lists that size under ``lines_range`` (``LINES = 3``
today). Any other miss, or a floor miss at a size that the row does not
name, fails the target. Both outcomes were seen on this tree: with the row in
place the run ended ``LINES-RANGE OPEN: a floor miss is listed in
signoff/pending``, and with the row renamed it ended ``LINES-RANGE FAIL``.

10. Change of the READ release
==============================

10.1 Change
-----------

The failing ``lines_range`` test is the reason for this RTL change after the
freeze. The loop now keeps one register, ``read_open``, that is set when the
command pushed into the command FIFO is a READ and cleared when it is a
PROGRAM. A slot in READ_WAIT posts its READ when the slots it waits for have
left VERIFY and PROG_WAIT, as before, or when ``read_open`` is set. The
change adds one flip-flop in ``pvce_loop`` and one OR term, fed by that
flip-flop, to ``read_req`` in ``pvce_loop_slot``. The PVCE specification,
section 3.5, gives the rule.

A READ that follows a READ cannot start a new run, so the rule can only
extend the current run. The other rules are untouched, as listed below.

============================  ===============================================
Rule                          Why it still holds
============================  ===============================================
admission, same-row hold,     admission logic not changed
bank miss
loop bound                    PROGRAMs keep their priority over every READ,
                              so a READ never delays a PROGRAM push
READ credit                   ``read_allowed`` still needs the credit, and
                              each slot still posts one READ at a time
command FIFO depth            each slot still has at most one PROGRAM and one
                              READ in flight
media-reset replay            every busy slot returns to READ_WAIT with an
                              empty wait mask, and no slot is busy again
                              before a READ push has set ``read_open``, so
                              the register needs no clear on link_up
============================  ===============================================

The case traced in section 4 was worked through by hand. Row 0x057 enters
slot 0 at 111138, while slots 1 and 2 are in VERIFY and READ 0x001 was the
last command. With the change it posts its READ five cycles later behind that
batch, before PROGRAM 0x00d. Slot 1 pushes PROGRAM 0x00d and waits for slots
0 and 2, and slot 2 then retires. Row 0x09d, admitted after that PROGRAM,
waits for slot 0 as well, and all three READs leave after slot 0's PROGRAM.
The run after the change takes other timing. The excerpt below (core edges
in ns) shows three retirements in a row, where each new line reads at once
and the next iteration leaves as one batch of three.

::

    67206  slot 0 retires
    67218  row 0x041 admitted
    67278  READ 0x041
    67458  slot 1 retires
    67470  row 0x0b4 admitted
    67530  READ 0x0b4
    67662  slot 2 retires
    67674  row 0x0e5 admitted
    67734  READ 0x0e5
    67926  PROGRAM 0x041
    68214  PROGRAM 0x0b4
    68466  PROGRAM 0x0e5
    68478  READ 0x041
    68490  READ 0x0b4
    68502  READ 0x0e5

10.2 Result
-----------

``make lines-range LINES_RANGE_SIZES="1 2 3"`` was run in a clean build
folder before and after the change. Every size passes after it. The figures
of the workload are given below.

=====  ======  ================  ================  ======
LINES  Floor   Before            After             Result
=====  ======  ================  ================  ======
1      0.950   1.329 (408/307)   1.329 (408/307)   pass
2      1.900   1.995 (409/205)   2.649 (408/154)   pass
3      2.850   2.738 (408/149)   3.961 (408/103)   pass
=====  ======  ================  ================  ======

::

        3  test=workload,seed=1          2.850   3.961    408   103     3     3s  pass
    LINES-RANGE PASS

All 110 lines were answered at each size, with 770 commands (440 READ,
330 PROGRAM) as before. At ``LINES`` = 1 the wait mask is always empty, so
nothing changes there.

The figures after the change lie above ``LINES``, because a run ends only at
a PROGRAM. When lines of a batch retire before any PROGRAM, the first READs
of the lines admitted in their place extend the same run, which gives runs of
four at ``LINES`` = 2 and of six at ``LINES`` = 3. A temporary monitor, not
part of the project, therefore also counted a run as ended when two READs
reach the PHY more than 300 ns apart (one READ holds the PHY for 200 ns).
That count shows the READs of each iteration leaving together after the
change. The steady window of the workload is also shorter.

=====  ==================  ==================  ====================
LINES  300 ns runs before  300 ns runs after   Window before, after
=====  ==================  ==================  ====================
2      1.604               1.990               225.4 us, 199.2 us
3      2.615               3.000 (all of 3)    189.9 us, 174.4 us
=====  ==================  ==================  ====================

10.3 Other checks
-----------------

The checks below were run on the change. The figures before it come from a
scratch copy of the parent commit, run in the same way.

==============================================  ======================================
Check                                           Result
==============================================  ======================================
``make bench`` (lock, design, bench, mutants,   lock N/A (no lock file), the other
coverage)                                       four pass, 15 min, SIGNOFF PARTIAL
bench_lines_per_iteration                       1.995 before, 2.649 after
coverage, lines                                 99.631% (1079 of 1083) before,
                                                99.632% (1084 of 1088) after
coverage, branches                              99.389% (488 of 491) before,
                                                99.393% (491 of 494) after
mutants, all modules                            26 of 30 before and after
mutants, control logic                          17 of 20 before and after
``make loop-bound``                             worst 6 cycles over 368 pulses,
                                                before and after
``make resume``                                 worst 12 cycles over 68 events,
                                                before and after
``make model``                                  no error, loop model 59,337 states
                                                (67,081 before), link model
                                                15,885,128 states
``make model-test``                             16 passed
all eleven bench runs at ``LINES`` 1, 2, 3      all pass but stress at ``LINES`` = 1
==============================================  ======================================

The mutant draws were the same before and after, and so were the seven
survivors (pvce_remap.sv:158, pvce_async_fifo.sv:134, pvce_loop_queue.sv:44,
pvce_reset_sync.sv:27, and in control logic the spare-value update of
pvce_loop_slot.sv, pvce_ptr_port.sv:49 and pvce_fetch.sv:183). A first
version of the change let only a line's first READ join
(``(pulses == 0) & ~remapped``), and two mutants of that term survived its
draw. At ``LINES`` = 2 the term makes no difference, because a slot that has
pushed a PROGRAM sees a later READ push only after the slots it waits for
have left VERIFY and PROG_WAIT. The workload at ``LINES`` = 3 gave the same
figures without it, so the smaller rule was kept.

The order run gained a READ release check. Two lines that take one PROGRAM
each are sent with every READ held by the PHY for about 2 us, the second
line once the first one's READ has been accepted. The media commands must be
READ a, READ b, PROGRAM a, PROGRAM b, READ a, READ b (with one slot READ a,
PROGRAM a, READ a, READ b, PROGRAM b, READ b). It was seen to fail on four
faulty copies of the RTL, as listed below.

=========================================  ===================================
Fault                                      Result
=========================================  ===================================
``read_open`` term removed (the RTL        order fails at command 1 (PROGRAM a
before the change)                         for READ b), workload passes 1.995
``read_open`` term stuck at 1              order fails at command 3, workload
                                           fails at 1.329
``read_open`` loaded on every cycle        order fails at command 3, workload
                                           fails at 1.329
``read_open`` loaded inverted              order fails at command 1, workload
                                           fails at 1.332
=========================================  ===================================

The Murphi loop model now holds a READ as the RTL does, with the busy slots
noted when the wait starts and the ``read_open`` release, in place of a READ
held only by PROGRAMs still to post. A variant that stops on a READ released
ahead of a busy slot reached that state, so the new release is explored.

The stress run at ``LINES`` = 1 fails as in section 5, at the same times
(119830.4 ns and 257110.4 ns), and stays listed as ``lines_stress``. The row
``lines_range`` of ``signoff/pending`` has no miss left under it and is not
removed in this change.

10.4 Not checked
----------------

* No synthesis or static timing was run on the change. The new term of
  ``read_req`` is an OR with one flip-flop output beside the wait-mask term,
  ahead of the same arbitration into the command FIFO's push.
* No gate-level simulation was run.
* The 300 ns count and the traces come from the temporary monitor. The bench
  figure itself is unchanged in definition.
