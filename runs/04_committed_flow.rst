Run 04: the committed flow at 6 taps
====================================

``make place THREADS=4`` from the committed files: synthesis, floorplan, power
grid, scan swap and stitching after a first global placement, timing-driven
placement with design and setup repair.

.. image:: images/run04_place.png

======================================  ================================
Figure                                  Value
======================================  ================================
core, die                               205.20 x 102.60 um, 209.52 x 104.76 um
starting utilization                    55.94% (7,804 um2 of cells and taps over 13,950 um2 of rows)
scan                                    10,429 flops in 8 chains of 1,301 to 1,304, 5 lockup latches
placed cells                            48,802, SLVT 6,908 (14.2%)
worst setup slack at SS                 +78.9 ps, ``u_corr.g_farrow[3].u_branches``
TNS                                     0
worst hold at FF, before the tree       -5.3 ps, ``u_snapshot.g_macro[2]`` ``addr_in[5]``
floorplan and scan targets              all passed (``make check-floorplan``)
======================================  ================================

Worst setup slack by class at SS (ps):

=========================  ======  =========================  ======
Class                      Slack   Class                      Slack
=========================  ======  =========================  ======
lane capture               136.3   estimator branches         80.1
lane alignment             106.6   estimator Horner           88.9
branch FIRs                78.9    estimator accumulate       102.3
Horner                     79.0    snapshot buffer            192.9
trim                       79.4    lane crossings             206.3
ddc outputs                320.6   bus to core crossings      587.9
=========================  ======  =========================  ======

Before the RTL freeze the specification's trial target for placed timing was a
worst setup slack at SS no worse than -41 ps, about 5% of the 813.8 ps period,
with scan flops, clock gates, OCV and the uncertainties in. The placed design
meets that with a positive slack, and 79 ps are left for the clock tree. Not run here: clock trees, routing,
extraction and the whole sign-off.
