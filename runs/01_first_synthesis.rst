Run 01: first synthesis and the branch FIR length
=================================================

The first synthesis of the whole RTL at SS and 813.8 ps, with registers kept
by name and polarity, the scan-less flops barred and the three threshold
flavours allowed. The specification sets ``FIR_TAPS`` to come nearest 50,000
placed cells, so the same synthesis ran for every length from 4 to 8 on a copy
of the RTL (``make fir-sweep``).

=====  ======  =========  ===========  ==================
Taps   Cells   Registers  Area (um2)   Worst slack (ps)
=====  ======  =========  ===========  ==================
4      42,283  10,209     12,668       -102
5      45,819  10,293     13,108       -165
6      45,916  10,305     13,124       -152
7      45,673  10,341     13,126       -155
8      48,003  10,353     13,427       -204
=====  ======  =========  ===========  ==================

Cells and area include the ten macros. The slack is the synthesis timer's,
with wires estimated from fanout, and it moved by 40 to 60 ps from run to run,
so only its order was used. The worst paths by class at 6 taps were:

======================================  ==========  =================================================
Class                                   Worst       Path
======================================  ==========  =================================================
correction path, branch FIRs            -152        ``u_window.current_q`` to ``u_branches.row_q``
correction path, Horner                 -125        ``u_corrections.delay_q`` into the first multiply
lane alignment                          -91         synchronized core reset to ``target_count_q``
estimator, Horner                       -76
correction path, trim                   -66         ``u_corrections.gain`` to ``part_q``
estimator, other units                  -57..-16
lane capture                            +97
outputs                                 +265
crossings                               +283..+629
======================================  ==========  =================================================

The register count (10,305) is twice the plan's first estimate of 4,500,
mostly from the estimator's accumulators and the pipelined datapaths. The
length was decided at placement (run 03), where cell counts are real.
