Run 06: whole sign-off, SIGNOFF PASS
====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the RTL frozen at
32fe4ef, with the unread bus inputs listed (run 05's only failure). The
routed design and the hand-off views were current, so make rebuilt nothing,
ran the project's target checks and the scan shift on the final netlist, and
then the whole sign-off (33 minutes at 8 threads).

::

    PASS  structure    7 of 7 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  equiv        6 of 6 items passed, 740 s
    PASS  slack        45 of 45 items passed, 1105 s
    PASS  ir           2 of 2 items passed, 1358 s
    PASS  routing      6 of 6 items passed, 1392 s
    PASS  coverage     3 of 3 items passed, 1489 s
    PASS  gatesim      24 of 24 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 1779 s
            note: 23858 markers lie in 16 rules that stock blocks break too
    PASS  clocks       25 of 25 items passed, 1861 s
    PASS  mutants      2 of 2 items passed, 1954 s
    PASS  rtl          7 of 7 items passed, 1962 s
            note: not a full proof: 2017 of 32649 compare points rest on
            20000 random cycles
    SIGNOFF PASS tiadc_corrector: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Slack by mode and corner (ns):

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      0.0407   0.0171
func    TT      0.1810   0.0131
func    FF      0.1839   0.0080
shift   SS      0.3726   0.0171
shift   TT      0.4558   0.0131
shift   FF      0.5051   0.0030
======  ======  =======  =======

TNS is 0 in every mode and corner.

Other figures of the run:

======================================  ======================================
Figure                                  Value
======================================  ======================================
placed cells (sign-off count)           55,024, of which about 4,900 are hold
                                        buffers; 48,915 before the clock tree
synthesized cells                       46,138
core, die                               21,164 um2, 22,063 um2
power (TT, workload)                    90.1 mW, 53.3 mW of it in the SRAMs
static IR drop                          0.76% on VDD, 0.83% on VSS
clock-pin slew (TT)                     48.0 ps
coverage                                98.7% of lines, 97.6% of branches
mutants                                 29 of 30, and 18 of 20 in control
wire                                    340 mm, 527,871 vias, M2 to M7
======================================  ======================================

Project checks in the same make run:

======================================  ======================================
Check                                   Result
======================================  ======================================
lane spread, SS and FF                  3.9 to 7.0 ps (limit 50)
core_clk insertion delay, skew (SS)     281.2 ps, 39.9 ps (limits 350, 80)
SLVT share                              7.8% (limit 35%)
starting utilization                    55.65% (limit 56%)
latency                                 15 and 16 cycles (limit 18)
four-state run                          no unknown control output
scan shift, final netlist               8 chains, 2,803 shift cycles, pass
hand-off views                          agree
======================================  ======================================

The SRAM figures rest on typical-only abstract views and are estimates. The
three surviving mutants (the lane read side's settle count, an idle hold of
the totals' item counter, and the bus side's settle count after a bus reset)
had no effect at the ports in any test that was tried; they are listed in the
closing of the bench work and stay open.
