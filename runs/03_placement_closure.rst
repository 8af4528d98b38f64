Run 03: placement timing closure
================================

Placed worst slack by class at SS (ps), each run from the same netlist unless
stated. A is run 02's flow; B and C add setup repair after legalization with a
margin of 25 and 60 ps and give the scan inputs of the lane chains against the
falling edge; D adds a register copy of each correction inside the correction
path; E is D at 8 taps.

======================  =======  =======  =======  =======  =======
Class                   A        B        C        D        E
======================  =======  =======  =======  =======  =======
lane capture (scan in)  -116.4   136.1    136.1    136.2    136.1
lane alignment          8.9      66.5     104.0    99.7     90.5
branch FIRs             -5.5     39.4     75.6     74.7     76.8
Horner                  11.2     43.1     83.0     75.0     78.8
trim                    23.8     42.9     80.6     77.9     79.0
estimator, all          -83.1    48.7     88.0     84.9     79.3
snapshot buffer         -5.3     111.3    147.3    169.7    148.1
outputs                 142.8    149.0    142.3    124.5    153.5
======================  =======  =======  =======  =======  =======

The 60 ps margin is kept for the clock tree and the routed wires, which
placement does not see. Before repair, D needed fixes at 613 endpoints against
704 for C, because the corrections' wires no longer reach into the first
multiply. Hold at FF before the tree stays at -4.2 ps into a snapshot SRAM's
address, which belongs to the clock tree stage.

Size and the branch FIR length:

=====  ============  ==========  ==========================  =======
Run    Placed cells  SLVT        Utilization, start (after)  Worst
=====  ============  ==========  ==========================  =======
D, 6   48,770        13.7%       55.75% (56.59%)             +74.7
E, 8   52,315        21.1%       55.98% (57.63%)             +76.8
=====  ============  ==========  ==========================  =======

Both lengths close at placement. Six taps come nearest 50,000 placed cells
(1,230 under, against 2,315 over for eight), so ``FIR_TAPS`` stays at 6.

The placement stages now also stop on an SDC query that matches nothing, an
unconstrained endpoint, an illegal macro and an unconnected supply pin. That
check found the five lockup latches without supply connections, which the
stitching now connects. ``make flow-selftest`` shows each check fail on a
broken copy.
