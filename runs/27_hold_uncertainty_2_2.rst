Run 27: release 2.2 with the storage flops' hold uncertainty, development sign-off
==================================================================================

The functional SDC of every release sets the uncertainty of the clock pins
of the lanes' FIFO storage flops (``u_lane*.storage_q*/CLK``, 992 pins) with
``-setup`` alone, for the duty-cycle error of the half-cycle path into them.
Release 2.2 now takes a third patch, ``eco/hold_uncertainty.patch``, which
gives those pins ``-hold`` with the 8 ps of every clock as well.

Timers on the routed layouts
----------------------------

A scratch timing session (not committed) read each routed DEF and SPEF
with the SDC of its release, and again with the ``-hold`` line added, and
reported the hold checks at the storage flops' data pins at FF. OpenROAD's
timer, which sign-off uses, takes a pin's uncertainty in place of the
clock's: with ``-setup`` alone it shows no uncertainty in those hold checks.
The router's timer shows 8 ps with either SDC.

==============================  =====================  =====================
Layout                          worst hold slack at    the same with
                                the storage flops,     ``-hold 8.0`` on
                                SDC as it was          the pins
==============================  =====================  =====================
2.0 (final DEF 53bfcc38...)     +43.26 ps              +35.26 ps
2.1 (final DEF 68690f63...)     +43.26 ps              +35.26 ps
2.2 (final DEF df8346c0...)     +44.32 ps              +36.32 ps
==============================  =====================  =====================

The worst of each is a storage flop's own hold path (Q through its enable
mux back to D). Releases 1.0 to 1.2 were not built in this run and were not
timed again. The release history lists the missing ``-hold`` of 1.0 to 2.1
among the known weaknesses, under the name ``sdc:uncertainty/func``.

Layout
------

In the development build folder, at 8 threads: ``make eco-eco-new-final``
and ``make eco-eco-new-eco-final`` (2.0 and 2.1, both final DEFs byte for
byte run 18's), then ``make -j 4 eco-eco-new-eco-eco-layout`` with the
patch. Synthesis and the whole layout of 2.2 ran again on the patched SDC,
and the final DEF is byte for byte run 24's (df8346c0...), because the
router's timer had the 8 ps there already. Every project check of the layout
passed as in run 24 (floorplan and scan, latency, the four-state run, both
equivalence proofs, the reset check and its self-test, the abstract against
2.1's, the targets and ``SCAN PASS: 8 chains, 2821 shift cycles``). ``make
eco-eco-new-eco-eco-release-views`` left ``views/2.2/`` as it was. The
hand-off SDCs, which are built, carry the new line. The layout picture is
run 24's.

Sign-off
--------

``make eco-eco-new-eco-eco-signoff-layout THREADS=8``, without
``--record``, 37.5 minutes (a scratch timing session shared the machine in
its first minutes)::

    PASS  slack        45 of 45 items passed, 340 s
    PASS  sdc          25 of 25 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 2149 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=89.542 period_ns=0.8138 setup_slack_ns=0.027507 hold_slack_ns=0.005171 ...
    SIGNOFF PASS tiadc_corrector_22: 31 passed; not applicable: antenna, levels, faults

Every figure equals run 24's, since the worst hold ends (removal in shift
at FF, +5.2 ps, and hold +5.8 ps) are not at the storage flops, so
``runs/signoff.csv`` is not written again. The mutant survivors are run
24's three over all modules and two in control.

Not run
-------

This is a development build. The release run follows in run 28.

.. image:: images/run24_layout_2_2.png
