Runs
====

One row per run that decided something. Slack is the worst setup slack at SS
over all path groups, with 5% OCV, the clock uncertainties and ideal clocks
before the clock tree; hold is the worst at FF. Area is the standard-cell area
without macros. A dash means the run did not reach or did not measure it.

=====  ==========================  ===========  ========  ========  =========  ========  =====  ===========  ======
Run    Purpose                     Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Cells
=====  ==========================  ===========  ========  ========  =========  ========  =====  ===========  ======
01     first synthesis, FIR_TAPS   synthesis    -152      --        --         --        --     6,930        45,916
       4 to 8
02     first placement             placement    -116      --        -5         6 (a)     --     --           47,814
03     placement timing closure    placement    +74.7     0         -4.2       --        --     --           48,770
04     committed flow, 6 taps      placement    +78.9     0         -5.3       --        --     7,804 (b)    48,802
05     routing, first sign-off     sign-off     +40.7     0         +3.0       0         0      8,504        55,024
06     whole sign-off, PASS        sign-off     +40.7     0         +3.0       0         0      8,504        55,024
07     hold repair at its cause    sign-off     +37.4     0         +2.7       0         0      8,353        53,293
                                   (c)
08     run 06 rebuilt from empty   sign-off     +40.7     0         +3.0       0         0      8,504        55,024
09     closed design, recorded     sign-off     +33.3     0         +6.5       0         0      8,352        53,232
10     clean rebuild of run 09     sign-off     +33.3     0         +6.5       0         0      8,352        53,232
11     release 1.0, --release      sign-off     +33.3     0         +6.5       0         0      8,352        53,232
12     release 1.1, ECO on 1.0,    sign-off     +33.1     0         +8.9       0         0      8,352        53,287
       --release (d)
13     release 1.2, ECO on 1.1,    sign-off     +33.0     0         +7.5       0         0      8,474        54,335
       --release (e)
14     release 1.2 measured: hold  sign-off     +33.0     0         +7.5       0         0      8,474        54,335
       buffers, power (f)          power (f)
15     release 2.0, new layout of  sign-off     +29.1     0         +3.8       0         0      8,216        51,745
       1.2's design, --release
       (g)
16     lane reset cause, 2.1's     crossings    --        --        --         --        --     --           44,809
       trial netlist (h)           (h)
17     release 2.1, cell swap ECO  sign-off     +29.1     0         +3.8       0         0      8,216        51,745
       on 2.0, development (i)
18     release 2.1, with 1.0 to    sign-off     +29.1     0         +3.8       0         0      8,216        51,745
       2.0, --release (j)
19     release 2.1 alone, make     sign-off     +29.1     0         +3.8       0         0      8,216        51,745
       signoff, --release (k)
20     CI in lanes, step times     placement    --        --        --         --        --     --           --
       (l)                         (l)
21     releases 1.0 to 2.1, make   sign-off     +29.1     0         +3.8       0         0      8,216        51,745
       signoff-all, --release (m)
22     release 2.2 as an ECO on    ECO routed   -107.2    --        +4.4       --        0      --           --
       2.1, stopped (n)            (n)
23     release 2.2, new layout     sign-off     +34.5     0         +2.1       0         0      8,245        51,492
       behind 2.1's abstract,
       development (o)
24     release 2.2 with its        sign-off     +27.5     0         +5.2       0         0      8,191        51,541
       second patch, new layout,
       development (p)
25     release 2.2, make signoff,  sign-off     +27.5     0         +5.2       0         0      8,191        51,541
       --release (q)
26     releases 1.0 to 2.2, make   sign-off     +27.5     0         +5.2       0         0      8,191        51,541
       signoff-all, --release (r)
27     release 2.2 with the        sign-off     +27.5     0         +5.2       0         0      8,191        51,541
       storage flops' hold
       uncertainty, development
       (s)
28     release 2.2 with its third  sign-off     +27.5     0         +5.2       0         0      8,191        51,541
       patch, make signoff,
       --release (t)
=====  ==========================  ===========  ========  ========  =========  ========  =====  ===========  ======

(a) Global route of run 02's placement, as a trial of routing capacity.
(b) Standard cells and taps after the scan swap, before placement repair.
(c) Sign-off's slack and electrical checks only.
(d) The same build signed off release 1.0 again, with run 11's figures; the
    row gives release 1.1's.
(e) The same build signed off releases 1.0 and 1.1 again, with run 12's
    figures; the row gives release 1.2's.
(f) Release 1.2's layout rebuilt, its hold buffers taken apart and its power
    broken down by group; only sign-off's power check ran, and the other
    figures are run 13's for the same layout.
(g) The same build signed off releases 1.0, 1.1 and 1.2 again, with run 13's
    figures; the row gives release 2.0's.
(h) Sign-off's crossings alone, on an unplaced DEF of the netlist
    synthesized from 2.1's sources; cells of that netlist.
(i) A whole development sign-off of the ECO layout, which recorded 2.1's
    figures in ``signoff.csv``.
(j) The same build signed off releases 1.0 to 2.0 again, with run 15's
    figures; the row gives release 2.1's.
(k) Release 2.1 built from 1.2's patched sources through 2.0's layout and
    signed off alone; its final DEF is run 18's.
(l) CI's steps timed before and after they run in lanes; the flow stops
    after placement, and its figures were not taken.
(m) Every release built and signed off again, each final DEF run 18's; the
    row gives release 2.1's.
(n) The ECO stage's own timing on its extracted wires after five repair
    rounds; 3,860 cells added and 3,046 removed. No layout check or
    sign-off ran on it.
(o) Recorded with ``--record``; not yet a release run.
(p) Recorded with ``--record``; the sign-off before it, of the same layout,
    timed out on its bench compile.
(q) Release 2.2 built from 1.2's patched sources through 2.0's layout and
    2.1's ECO, and signed off alone; its final DEF is run 24's.
(r) Every release built and signed off again, each final DEF the recorded
    one; the row gives release 2.2's.
(s) 2.2's third patch changes only the functional SDC; the layout came out
    byte for byte run 24's and every sign-off figure equal to it, so
    ``signoff.csv`` was not written again.
(t) Release 2.2 with its three patches built from 1.2's patched sources
    through 2.0's layout and 2.1's ECO, and signed off alone; its final DEF
    is run 24's.

Records: ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_placement_closure.rst``, ``04_committed_flow.rst``,
``05_routed_first_signoff.rst``, ``06_signoff_pass.rst``,
``07_hold_repair.rst``, ``08_rebuild_run06.rst``, ``09_closure_record.rst``,
``10_clean_rebuild.rst``, ``11_release.rst``, ``12_release_1_1.rst``,
``13_release_1_2.rst``, ``14_measurement_1_2.rst``,
``15_release_2_0.rst``, ``16_lane_reset_cause.rst``,
``17_release_2_1_eco.rst``, ``18_release_2_1.rst``,
``19_signoff_2_1.rst``, ``20_ci_lanes.rst``, ``21_signoff_all.rst``,
``22_release_2_2_eco.rst``, ``23_release_2_2_layout.rst``,
``24_release_2_2_resets.rst``, ``25_release_2_2.rst``,
``26_signoff_all_2_2.rst``, ``27_hold_uncertainty_2_2.rst``,
``28_release_2_2_hold_uncertainty.rst``. Runs 05
to 13, 15, 17 to 19, 21 and 23 to 28 give
sign-off's figures with extracted parasitics. The DRC column of runs 05, 06 and 08 to 13
counts judged markers (about
24,000 more lie in rules that stock blocks break too), and that of run 07
the router's own rule violations.
``signoff.csv`` holds the main figures of run 09 for release 1.0, and those of
release 1.1's layout (``tiadc_corrector_eco``), recorded before run 12 on the
same ECO layout, and those of release 1.2's layout (``tiadc_corrector_eco12``),
recorded before run 13 by a development sign-off of the same ECO layout, which
failed only on crossings that the configuration did not yet list (the core's
live flag and the lane resets' redundant term, both listed since), and those
of release 2.0's layout (``tiadc_corrector_20``), recorded before run 15 by a
whole development sign-off of the same layout, and those of release 2.1's
layout (``tiadc_corrector_21``), recorded by run 17, and those of release 2.2's
new layout (``tiadc_corrector_22``), recorded by run 24 (over run 23's, which had the
rulings patch alone).
