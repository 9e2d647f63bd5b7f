.. ----------------------------------------------------------------------------
.. rc_correlation.rst    flow wire RC per layer against extraction
.. ----------------------------------------------------------------------------

===============================================
Run record: wire RC of the flow against route-5
===============================================

1. Method
=========

The flow estimates wire parasitics with one capacitance and one resistance
per routing layer and one resistance per via layer (``set_layer_rc``), and
with ``set_wire_rc`` before routing, which uses the mean of met2 and met3 on
signal nets and of met3 and met4 on clock nets. These values are those of
the sky130hd platform. They were compared with the extraction of route-5 by
``scripts/rc_correlation.py``::

    openroad -python -exit scripts/rc_correlation.py route.odb \
        --spef slow route_slow.spef --spef fast route_fast.spef

For every routed signal and clock net, the script sums the detailed wire
length per layer and counts the cuts per via layer from the database. It
takes the net's total capacitance and the sum of its resistors from each
SPEF. Both SPEF files are written with ``PIN_CAP NONE``, so the totals hold
ground and coupling capacitance and no pin capacitance. Nets shorter than
20 um and nets with met5 wire are left out, which leaves 25,235 of 63,201
nets. Per-layer values are fitted by least squares over all these nets
(capacitance on the four lengths, resistance on the four lengths and four
cut counts, with no term allowed below zero). As a check of the fit, the
per-length value of nets with at least 80% of their wire on one layer is
also given, with its 10th to 90th percentile as the spread. The vias are
taken out of these nets' resistance at their fitted values.

2. Capacitance per layer
========================

The table gives the capacitance per layer of the flow and as fitted on
route-5 at the slow (maximum RC) and fast (minimum RC) extraction. The
ratio is fitted over flow. The spread is that of the nets dominated by the
layer at the slow extraction.

=====  ==========  ==========  =====  ==========  =====  =====================  ======
Layer  Flow        Slow fit    Ratio  Fast fit    Ratio  Slow spread            Nets
       (pF/um)     (pF/um)            (pF/um)
=====  ==========  ==========  =====  ==========  =====  =====================  ======
met1   1.724e-04   1.833e-04   1.063  1.542e-04   0.895  1.53e-04 to 2.09e-04   2,777
met2   1.362e-04   1.753e-04   1.286  1.386e-04   1.018  1.45e-04 to 1.99e-04   2,357
met3   2.150e-04   2.222e-04   1.034  1.837e-04   0.855  1.88e-04 to 2.46e-04   1,632
met4   1.481e-04   1.975e-04   1.333  1.647e-04   1.112  1.85e-04 to 2.23e-04     554
=====  ==========  ==========  =====  ==========  =====  =====================  ======

Coupling capacitance is 45.8% of the extracted total at the slow corner and
49.5% at the fast one. The fitted values hold it as grounded capacitance, as
the flow's values do. The fast fit is 0.79 to 0.84 times the slow fit on
every layer. The flow's met2 and met4 values are 22% and 25% below the slow
extraction, and its met3 value is close. The flow's values lie between the
two corners on met1 and met3 and below both on met2 and met4.

3. Resistance per layer and via
===============================

The table gives the resistance per layer and per cut in the same way. The
extracted resistance is exactly linear in length and cuts, so the fitted
values reproduce every net to within 1% (5th to 95th percentile 0.994 to
1.010).

=====  ==========  ==========  =====  ==========  =====  ========
Layer  Flow        Slow fit    Ratio  Fast fit    Ratio  Cuts
=====  ==========  ==========  =====  ==========  =====  ========
met1   0.893       1.666       1.866  0.937       1.050
met2   0.893       1.665       1.864  0.937       1.049
met3   0.157       0.232       1.479  0.127       0.809
met4   0.157       0.231       1.474  0.126       0.806
mcon   9.249       9.435       1.020  9.354       1.011  138,317
via    4.500       4.868       1.082  4.707       1.046  182,759
via2   3.369       3.514       1.043  3.449       1.024   43,773
via3   0.377       0.336       0.892  0.352       0.935   11,573
=====  ==========  ==========  =====  ==========  =====  ========

Wire resistance is in ohm/um and cut resistance in ohm. The flow's metal
resistance matches the fast extraction and is 1.9 times low on met1 and
met2 and 1.5 times low on met3 and met4 against the slow extraction.

Note that the flow's extraction and the sign-off's differ in via3. The same
script on eco-3's final database with the flow's ``final_slow.spef`` and
with the sign-off's slow SPEF of signoff-5 gives identical capacitance fits
on every layer, but a via3 cut of 0.332 ohm in the flow's file against
3.366 ohm in the sign-off's, because the sign-off sets the cut resistances
itself. Every other via agrees within 1.2%.

4. Net-level error
==================

The table gives the distribution over nets of the estimate divided by the
extracted value on route-5.

==================================  ======  ======  ======  ======  ======
Estimate over extraction            p5      p25     p50     p75     p95
==================================  ======  ======  ======  ======  ======
C, flow per layer, slow             0.723   0.794   0.849   0.912   1.067
C, fitted per layer, slow           0.856   0.921   0.973   1.033   1.199
C, flow per layer, fast             0.913   0.996   1.055   1.121   1.275
C, fitted per layer, fast           0.883   0.942   0.990   1.044   1.180
R, flow per layer and via, slow     0.605   0.682   0.728   0.768   0.820
R, flow per layer and via, fast     0.958   0.965   0.971   0.979   1.044
==================================  ======  ======  ======  ======  ======

Summed over all nets, the flow's per-layer estimate is 0.872 of the slow
extracted capacitance and 0.702 of its resistance, and 1.070 and 0.976 of
the fast one. The capacitance spread that remains after the fit (about
plus or minus 15% at p5 and p95) comes from neighbour density, which a
per-length value cannot follow.

5. The set_wire_rc estimate
===========================

Before routing, the flow applies one value per um to every net. The table
compares it with the extracted total over routed length of the nets of each
kind on route-5. The extracted resistance per um includes the vias.

=======================  ==========  ==========  =====  ==========  =====
Net kind, layers         Estimate    Slow        Ratio  Fast        Ratio
=======================  ==========  ==========  =====  ==========  =====
signal, met2 and met3    1.756e-04   1.947e-04   0.902  1.588e-04   1.106
clock, met3 and met4     1.815e-04   1.978e-04   0.918  1.594e-04   1.139
signal R (ohm/um)        0.525       1.810       0.290  1.300       0.404
clock R (ohm/um)         0.157       1.680       0.093  1.227       0.128
=======================  ==========  ==========  =====  ==========  =====

Capacitance is in pF/um. The signal estimate's capacitance is 10% low at
the slow corner, with a median net ratio of 0.924, and the clock estimate's
is 8% low. The resistance per um of either is 3.4 to 11 times below the
slow extraction, because the mean leaves out vias and met1 and met2 access
wiring, and for clock nets assumes met3 and met4 only. On route-5, 54% of the clock
wire (393 mm in all) is on met1 and met2.

6. Proposed values
==================

Setup, slew and load are judged at the slow corner with the maximum RC
extraction, so the slow fit of route-5 is proposed for the estimate that
the repairs use. It was not applied, and ``flow/common.tcl`` is unchanged.

=====  =============  ==================
Layer  Capacitance    Resistance
       (pF/um)        (kohm/um or kohm)
=====  =============  ==================
met1   1.83e-04       1.666e-03
met2   1.75e-04       1.665e-03
met3   2.22e-04       2.32e-04
met4   1.98e-04       2.31e-04
mcon                  9.44e-03
via                   4.87e-03
via2                  3.51e-03
via3                  3.37e-03
=====  =============  ==================

The via3 value is the sign-off's cut resistance, since the sign-off
extraction uses it. With these values the estimate would overstate the
fast corner's capacitance by about 20%, which makes hold repair
conservative. A per-corner ``set_layer_rc -corner`` with the fast fit would
avoid that and was not tried.

7. Not covered
==============

- Coupling capacitance is counted as grounded with a factor of one. No
  Miller factor and no crosstalk delay were studied.
- li1 and met5 were not fitted. No signal net of route-5 is routed on them
  beyond pin access, and nets with met5 wire were left out.
- Nets shorter than 20 um or with met5 wire (37,966 of them) were not
  compared.
- Only route-5 was fitted. The capacitance fit on eco-3 agrees within 2.5%
  on every layer, and eco-5 was not fitted.
- The effect of the proposed values on the repairs, on slack and on the
  electrical misses was not run.
