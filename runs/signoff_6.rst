.. ----------------------------------------------------------------------------
.. signoff_6.rst    sign-off run on the trees cut by load
.. ----------------------------------------------------------------------------

===============================================
Run record: route-5, eco-5 and signoff-6
===============================================

1. Run
======

The tree of cts-3 (``runs/cts_3.rst``) was taken through global routing,
detailed routing (route-5), the two-pass ECO (eco-5), finish, GDS and views
by ``make signoff`` in a stage-built tree at commit d5411d4, then through
``signoff run signoff/pvce.toml`` (signoff-6) and the own checks. It was not
a clean checkout, and the flow has not yet run as one command from one.

The first ECO pass stopped on DRT-1231 at the RESET_B pin of
``apb_prdata[0]$_DFF_PN0_`` with the ECO of that time. After the ECO that
recovers from it was merged, the pass was run again: attempt 0 stopped on the
same pin, attempt 1 resumed from the database written before the detailed
route, rerouted net21768 and finished (818, 833 and 2,713 s). The second pass
took 1,255 s.

2. Results
==========

The verdict was SIGNOFF FAIL, with 25 checks passed, slack, clocks and
record failed, and electrical open::

    FAIL  slack        48 of 49 items passed
            fail pending/*: nothing fails under the pending row pvce:slack: remove the row
    FAIL  clocks       28 of 29 items passed
            fail pending/*: nothing fails under the pending row pvce:clocks: remove the row
    FAIL  record       14 of 16 items passed
            fail excepted_endpoints: 5936, recorded as 5900 (within 0.02)
            fail setup_slack_ns: 1.5679, recorded as -0.9909 (within 0.24)

Slack and clocks failed only because their pending rows had nothing left
under them, and record because ``runs/signoff.csv`` held signoff-5's figures.
The rows were removed and the csv now holds signoff-6's figures, which have
not been checked by a run since. The table compares signoff-6 with signoff-5.

=============================================  ====================  ====================
Figure                                         signoff-5 (eco-3)     signoff-6 (eco-5)
=============================================  ====================  ====================
setup slack, func, ss_100C_1v60                -0.991 ns             +1.568 ns
hold slack, worst corner                       +0.035 ns             +0.057 ns
slew misses at ss (0.75 ns)                    473                   190
capacitance misses at ss                       15                    6
clock pin slew at tt (150 ps)                  281 ps on 82 pins     132 ps worst, met
port-register skew (clocks check)              1.02 ns core_clk      met (0.43 ns)
core_clk at ss, clock report                   3.76 to 6.10 ns       3.05 to 3.89 ns
media_clk at ss, clock report                  2.28 to 3.46 ns       2.79 to 3.31 ns
host_clk and apb_clk at ss                     2.76 and 1.50 ns      2.66 and 1.00 ns
core_clk at ff                                 1.35 to 2.22 ns       1.09 to 1.42 ns
branch-net met1 and met2 beyond pin access     4,772 um (route-3)    386 um (route-5)
power                                          98.8 mW               97.6 mW
static IR drop, worst rail                     0.39%                 0.39%
=============================================  ====================  ====================

Routing added 0.25 ns to core_clk's latest arrival over the estimate of
cts-3 (3.64 to 3.89 ns), against 1.5 to 2 ns for the trees of route-2 and
route-3. The own checks passed but for the clock report, which failed on
core_clk (insertion 3.89 ns, skew 0.84 ns), media_clk (insertion 3.31 ns)
and the branch-net layers (45 nets, at most 49 um each beside their pins).
DRC, LVS, antennas, the grid and IR, the benches on both netlists,
coverage, mutants, equivalence and crossings passed. The layout picture in
the README is still that of eco-3.
