Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, in three passes: ordinary operation, limits and mode changes, and the
budgets. A second review read the plan and the requirements again and sent five
more cases (S1 to S5). Each row gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. Bench runs are
named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Statistics of raw samples do not change when the corrections change, so
       a lane with +8 ps of skew steps its delay to the limit and stays there.
     - high
     - Closed loop: the estimator passes every snapshot word through its own
       Farrow lane and trim with the corrections in force; a step rests only on
       blocks measured at the settings in force.
     - model ``settle.py``; bench ``test=estimator`` and ``test=statistics``
   * - R2
     - A 1% gain mismatch between lanes 0 and 2 reads as skew of lane 1; lane
       3's product had one term fewer than the others.
     - high
     - Closed loop, lane 0 as the reference for gain and delay, all four
       products over the same 2,045 words.
     - model ``settle.py``; bench ``test=estimator_100mhz``
   * - R3
     - A master copy of a correction in the register block overwrites the
       estimator's value on a resend of settings.
     - medium
     - Corrections are core-owned; a bus write wins over a step in the same
       cycle and the estimator goes on from it; the bus reads live values.
     - bench ``test=estimator`` and ``test=registers``
   * - R4
     - A snapshot dump or a 38-bit total read in two halves tears across a
       refill or an update.
     - medium
     - ``snap_hold`` stops new snapshots; a 64-bit holding register is loaded
       by the low-half read.
     - bench ``test=registers``
   * - R5
     - The second half of an entry leaves the serializer a cycle later, so its
       latency is 16, not 15.
     - low
     - The latency table shows 16 as the worst case.
     - latency simulation (``make latency``), 15 and 16 cycles on every lane
   * - R6
     - A lane reset at write pointer 15 looks like one more write to the core,
       which then reads a stale entry; a core reset alone has the mirror fault.
     - high
     - Each lane reset also resets the lane's read side through a core_clk
       reset synchronizer and drops alignment; read pointers restart from the
       synchronized write pointers.
     - bench ``test=lane_reset``, ``test=core_reset``
   * - R7
     - After a core reset the statistics memory holds old blocks, so the
       totals subtract garbage.
     - high
     - A valid bit for each slot, cleared by the core reset and after each
       step.
     - bench ``test=statistics`` (18 blocks after a core reset: slots of
       blocks 0 to 2, 16 and 17 against the reference, every total against
       the valid slots after each block); four-state run ``make xcheck``
       through one estimator block with a step
   * - R8
     - A reset synchronizer on ``hresetn`` loses a transfer in the first cycle
       after release; a marker in the first edges after a lane reset is lost.
     - high
     - ``hresetn`` is a synchronous reset; the marker must come on the fourth
       rising edge after a lane reset or later.
     - bench ``test=bus_reset`` and ``test=align``
   * - R9
     - After a core reset alone no marker comes, so the output stays dead.
     - medium-high
     - Each entry carries a count since the marker; after a core reset the core
       aligns from the counts.
     - bench ``test=core_reset`` and ``test=fifo``
   * - R10
     - A core reset during a bus write lets the core carry it out while the bus
       answers ERROR; a stopped core_clk hangs the bus.
     - medium
     - Four-phase handshake; ERROR only once the core reset is seen or after a
       timeout, with the request held after a timeout (see S5).
     - bench ``test=core_reset`` (reset pulses across the access, core_clk
       stopped) and ``test=bus_reset``
   * - R11
     - Sizing the outline from the area before the scan swap starts placement
       near 61%.
     - high
     - Starting utilization is measured after the scan swap, taps included,
       over the core less macros and halos.
     - CI floorplan check on the placed design (55.65% in run 05)
   * - R12
     - ``set_max_delay -datapath_only`` is refused by the timer.
     - medium
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - sign-off ``--early`` in CI, and the whole sign-off runs 05 and 06
   * - R13
     - The IR run adds the macro powers to what Liberty gives, up to about
       60 mW against 11.5 mW.
     - medium
     - Kept as a bound; each macro's figure is read from the IR run.
     - whole sign-off runs 05 and 06 (``ir`` passed)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a lane reset and then a core reset before the markers, count
       alignment matches a count that did not start at a marker and puts the
       lane six core cycles out of place.
     - high
     - Each entry carries ``marker_seen``; count alignment is used only if the
       first entry of every lane has it set, and markers are awaited otherwise.
     - bench ``test=core_reset``
   * - S2
     - A forwarded clock that stops for five periods leaves its lane's count
       behind; re-aligning on counts after the underflow puts that lane ten
       core cycles late.
     - high
     - After a FIFO overflow or underflow alignment needs new markers; the
       interface asks for a lane reset after a stopped forwarded clock.
     - bench ``test=fifo``
   * - S3
     - While a lane is not aligned the estimator keeps stepping from a dead or
       misaligned lane and drives the corrections to their limits.
     - high
     - A snapshot starts only while aligned; loss of alignment during capture
       or processing discards the block; no step without a complete block.
     - bench ``test=estimator``
   * - S4
     - Stitching by location puts a rising-edge flop ahead of a falling-edge
       flop of the same clock, so the rising flop's captured value is never
       observed.
     - medium
     - Falling-edge flops stand at the head of their chains, one lane per
       chain, so no chain passes from a rising-edge to a falling-edge flop; the
       scan script checks the order.
     - CI floorplan and scan check, and the scan shift simulation on the
       final netlist
   * - S5
     - A bus timeout while the request sits in the core's synchronizer lets
       the core carry out the write after the ERROR, or a mixture of two
       accesses.
     - medium
     - After a timeout the request and its address and data stay held until
       the core answers or either side resets, and other core accesses get
       ERROR meanwhile. The interface states that a timed-out access may still
       take effect. Release 1.0 also asked for core_clk to run, or to restart
       within two hclk cycles of a bus reset's release, before the first core
       access after it; release 1.1 drops that rule (see the review of the
       release 1.1 patch below).
     - bench ``test=core_reset`` (core_clk stopped during a write, a second
       access while it is pending, the held write after the restart) and
       ``test=bus_reset`` (core_clk stopped in a read across a bus reset and
       restarted within two hclk cycles, the first read after the release)

Review of the release 1.1 patch
-------------------------------

The bus-reset patch of release 1.1 was reviewed apart from its writing, from
the requirements, the specification and the patch alone. The review covered resets of each domain alone and
together, resets in the middle of register, memory and settings traffic and
of a timed-out access, the first access after each reset, and the crossing
and its constraints. It found two faults and two risks in the first version
of the patch. Rows P1 to P4 give them, with the change made and the test that
shows it. The monitor is ``make bus-reset-monitor``, whose self-test takes
each change out of a copy of the patched RTL and must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - core_clk stops just before the core takes a settings word, the bus
       resets and core_clk restarts as the bus side loads its reset settings.
       At the first core edge the handshake is reset, but the settings copy
       still loads on the stale request, possibly while the word changes.
     - fault
     - The settings copy is taken only while the bus reset is released.
     - monitor (no settings word taken in reset), self-test ``settings``
   * - P2
     - An abandoned access that had reached its execute step when core_clk
       stopped still writes a correction, starts a capture, clears events or
       starts a memory read at the first core edge after the restart, long
       after the bus reset.
     - fault
     - Every effect of an access is also gated by the synchronized bus reset,
       which clears at once, so nothing of an abandoned access happens after
       the reset is sampled.
     - monitor (no write or memory read of an abandoned access in reset),
       self-test ``effect``; bench ``test=bus_reset`` (an abandoned write
       never lands after the next access)
   * - P3
     - A snapshot read abandoned during a capture, then a snapshot read of the
       next macro in the first cycle after the release, waits for both
       macros: up to 512 core cycles, 127 of the 128 hclk cycles before the
       timeout.
     - risk
     - Not changed. The interface states the bound of 512 core cycles. At
       1228.8 MHz it stays inside the timeout, by one hclk cycle in the
       review's runs; at a slower core_clk the read would get ERROR.
     - interface, "Accesses across resets"; not in the bench
   * - P4
     - A pulse on ``hresetn`` between hclk edges, which the bus side never
       samples, reset only the core side, which then took the held request
       again and carried out one write twice.
     - risk
     - The core side takes the bus reset as the bus side samples it, from a
       flop on hclk (``hresetn_q``), so such a pulse reaches neither side.
     - bench ``test=bus_reset`` (24 pulses during core writes); monitor (no
       request taken twice), self-test ``glitch``

The review also noted two points that need no change: a reset asserted close
to a core edge can leave the access state machine partly reset for one cycle,
as ``core_rst_n`` can in 1.0, and the next edges in reset clear it. It also
saw, with both releases' RTL, ``ddc_valid`` stay high over wrong frames after
core_clk had stopped for about 130 hclk cycles while a write timed out. That
case was outside the patch. Release 1.2 fixes it (rows Q1 to Q6).

Review of the release 1.2 patch
-------------------------------

The core clock watch of release 1.2 was reviewed apart from its writing, from
the specification and the patch. The review ran stops of 1 to 40 core cycles
at every phase of the beat and of the read against the forwarded clocks, with
matched, spread and skewed lanes, long stops and multiples of 32 cycles,
stops in the marker search and around a core reset, a slow drift of the
forwarded clocks with no stop, and the bench at other core periods. It read
the crossings and their constraints without a timing run. The patch changed
once while it was under review (Q3). Rows Q1 to Q6 give what it found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A 30-cycle stop timed so that the read at the first edge after the
       restart becomes snapshot word 2047. The capture completes and SNAP_CTRL
       reads valid, with an overwritten frame as the last word.
     - fault
     - The registered drop also aborts a busy capture, up to the cycles in
       which the last word goes into its macro.
     - bench ``test=core_clk_stop`` (snapshot cases) and ``test=fifo``
   * - Q2
     - The first version ignored the stall flags for 32 cycles after a core
       reset, while count alignment streams from about cycle 11. Stops of 30
       to 96 cycles that start 13 to 27 cycles after the release sent wrong
       frames with ``ddc_valid`` high.
     - risk
     - No window. A second synchronized flag tells the lanes that the core is
       out of reset, and a lane stops watching while it is low, so no flag
       rises because of a reset.
     - bench ``test=core_clk_stop`` (stops after a core reset) and
       ``test=fifo``
   * - Q3
     - A stop of about 5 cycles raises the flags after the restart. With a
       drop of only the last three frames, frames read after the restart left
       with ``ddc_valid`` high, their data correct. The bench showed it at
       the same time.
     - fault
     - Fixed while under review: a FIFO error drops every frame in the
       correction path.
     - bench ``test=core_clk_stop`` (10 of 3,575 cases failed before)
   * - Q4
     - The plan said that a stop under 16 cycles raises no flag and that a
       late flag shows up to 15 cycles after the restart. Flags rise from 5
       cycles, and the latest was seen 9 cycles after the restart, in 2,048
       cases of a single-lane probe.
     - note
     - The plan's figures are corrected.
     - plan, "Core clock watch"
   * - Q5
     - The drop drove the clear of the 14 valid flops and the 64-bit output
       register at the north edge straight from the level compare near the
       read sides.
     - risk
     - The drop is registered. The margin of Q4 leaves room for the cycle.
     - sign-off ``slack`` on the 1.2 layout
   * - Q6
     - The ECO's scan stitching does not check clock-edge polarity, so a new
       rising-edge lane flop could land between two falling-edge capture
       flops. In this layout every new lane flop went ahead of a rising-edge
       flop.
     - note
     - Not changed. The scan shift simulation checks every chain of the
       layout.
     - ``make eco-eco-scan-shift``

The review found no false flag in normal operation, no dropped frame that
the specification keeps, and no fault in the stops with lane or core resets
that the bench covers.

Review of the release 2.0 layout
--------------------------------

Release 2.0's measurement (run 14), its flow settings, the constraints and
the first 2.0 layout were reviewed apart from their writing. The review
compared the lane and bus trees of 1.0, 1.2 and 2.0 cell by cell, ran
sign-off's crossings, frozen, slack and power checks on the first layout,
timed the delay cells' ends under sign-off's extraction, and rebuilt 1.0, 1.1
and 1.2 with the new scripts. Rows V1 to V7 give what it found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With the reset synchronizers' outputs kept as nets in synthesis, each
       lane's bypass mux became an OA222 ahead of the kept net, with a
       redundant term of the raw lane reset, so the raw reset reached all 270
       registers of each lane. Sign-off's crossings failed on the first
       layout (12 of 14 items).
     - fault
     - The kept nets are gone. No synthesis setting that was tried keeps the
       term out, so 1.2's func-mode entry for the lane resets returns with
       every lane register behind the synchronizer, listed as a missed
       target in ``signoff/pending``.
     - sign-off ``crossings`` on the 2.0 layout (run 15)
   * - V2
     - The chains of lanes 0 and 1 left the lane's tree on the first stage of
       the beat synchronizer, which then also fed the lockup latch. Sign-off's
       crossings failed on it.
     - fault
     - Stitching ends no tree's part of a chain on a synchronizer's first
       stage. 1.0's chains had no such end and stay as they were.
     - sign-off ``crossings``; 1.0's routed DEF byte for byte as before
   * - V3
     - The clock tree, routing and final stages read 1.0's shift-mode
       constraints for every release, while 2.0's come from the patched
       sources. The two files are equal today.
     - risk
     - A release laid out anew passes its own shift constraints to the
       stages.
     - ``flow/flow.mk``
   * - V4
     - The first 2.0 layout met the 70 ps core_clk skew target with 1.5 ps to
       spare, and the settings' comment quoted 71 ps from the tree stage. The
       shorter SLVT lane trees moved data minus clock at the capture flops by
       10 to 17 ps, and lane setup at SS from about 190 to 175 ps.
     - note
     - The comment gives the routed figures. The second layout has 63.6 ps of
       skew, and the lane spread stays under 9 ps.
     - ``make eco-eco-new-clock-tree``, ``make eco-eco-new-lane-spread``
   * - V5
     - ``[frozen]`` holds the abstract, while the clock latencies that the
       top sees change (core_clk latest 319 to 265 ps, hclk mean 106.5 to
       92.2 ps at SS). Its start file is 1.2's routed DEF, a build result.
     - note
     - The integration notes give 2.0's insertion delays, and the top must
       take 2.0's timing views. ``make signoff-all`` builds 1.2 before it
       signs off 2.0.
     - integration notes, "Release 2.0"
   * - V6
     - The delay cells that hold repair may now use are about 2.7 times as
       sensitive to load as BUFx2, and the hold margins of run 07 were set
       with buffers. At the ends that they serve, sign-off's extraction gave
       up to 5.4 ps less hold slack than the flow's (median 1.3 ps).
     - risk
     - Not changed: the 10 ps margin on the global routes covers the
       difference, and sign-off's hold passes at FF.
     - sign-off ``slack``
   * - V7
     - ``scripts/lane_spread.tcl`` follows only buffers from a lane pin to its
       capture flops, and the ECO stage never frees the delay cells, so an
       ECO on 2.0 would add buffers beside them.
     - note
     - Fixed for release 2.1: the lane spread check times through delay
       cells and buffers and fails naming any other cell; the ECO stage may
       use the delay cells in its hold repair, and its hold check fails an
       ECO hold cell put beside an earlier hold cell. The earlier lane spread
       script stopped on an empty pin on both broken copies, and the earlier
       hold check passed with a buffer after an earlier delay cell.
     - ``make eco-eco-new-eco-lane-spread-selftest``,
       ``make eco-eco-new-eco-holds-selftest``

Review of release 2.1
---------------------

The cause record (run 16), the third patch, the swap plan and the ECO stage,
and 2.1's sign-off configuration were reviewed apart from their writing, on
2.0's and 2.1's routed layouts of the development build. The review walked
the raw resets through 2.1's routed netlist, ran sign-off's crossings and
frozen checks, timed every lane's reset paths through the kept cell in both
modes at SS and FF (worst setup 712.5 ps, hold 55.4 ps, shift hold 124.1 ps,
59 ps of slew at the kept cell), compared the capture clocks, and read the
changes for their effect on 1.0 to 2.0. Rows W1 to W7 give what it found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The ECO placed each kept cell at the old cell's origin, which for a
       flipped cell is its top edge, so three of the four cells landed a row
       up and legalization moved them (lane 1 from 97632 7290 to
       97524 7830). Sign-off's frozen placement follows only 2.0's cells and
       could not see it.
     - fault
     - The kept cell takes the old cell's lower-left corner, must fit its
       footprint, stays fixed through placement, and the stage fails if it
       has moved at the end. With the origin put back in a copy of the
       stage, it stops with "u_lane0.u_reset_sync.u_bypass_mux does not fit
       the place of _067680_".
     - ECO stage, run 17
   * - W2
     - Only the four lane synchronizers' muxes are swapped; the other six of
       the ten kept cells of 2.1's netlist are not in the layout, where
       2.0's clean AO32 and AO221 gates stay. Texts said every synchronizer.
     - note
     - Texts corrected; the README says that a new layout of 2.1's sources
       differs from the ECO's in those six places.
     - equivalence proofs, ``make eco-eco-new-eco-reset-reach-final``
   * - W3
     - The reset listing was in no build although CI's comment said
       ``make signoff`` ran it.
     - note
     - 2.1's layout checks run it on the routed netlist.
     - ``make eco-eco-new-eco-layout``
   * - W4
     - With a tied input on a kept cell the swap plan compared against no
       truth table and named any gate of other signals as a match (it still
       stopped, with a misleading message).
     - note
     - The plan stops at once on a tied input.
     - ``flow/eco_swaps.py``
   * - W5
     - The swap plan was made by file dates and ignored the kept-cell pattern
       and the libraries.
     - risk
     - It has a content stamp over its inputs and command.
     - ``flow/backend.mk``
   * - W6
     - A swap release's hold margin is the earlier layout's worst hold slack
       (3.7 ps in 2.0), which also applies to the swap's own new paths.
     - risk
     - Not changed: the new reset paths have at least 55.5 ps of hold at FF
       in the final layout (run 17).
     - sign-off ``slack``
   * - W7
     - The specification had no release 2.1 section, and run 16 had no row in
       the table of runs.
     - note
     - Both added.
     - ``doc/plan.rst``, ``runs/index.rst``

Functional review of release 2.1
--------------------------------

Release 2.1's patched sources were reviewed for function from the
requirements, the specification and the interface alone, by reading for
about half an hour and then running short case benches that drive only the
ports. The review began with each reset alone in mid-traffic and the first
access after it, and went on to clock stops, ``test_mode`` and ``scan_en``,
requests that meet on one resource, and the bus slave's error answers and
timeout. It stopped at five faults, rows X1 to X5. None is fixed in 2.1,
since a fix is a release of its own. Each case stays in ``tests/cases/``
and runs with ``make review-case-<name>`` (``make -k review-cases`` for all
five), outside CI, and each stands in ``signoff/pending`` with its figure.
Every case fails on the sources of 2.1 and of 1.1 and 1.2 (so 2.0). On
1.0's RTL X1, X2 and X5 fail, and X3 and X4 do not build, because they
watch a settings signal that the 1.1 patch added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Lane 1 is reset and its markers come at entry 112. Lane 2 is reset
       at entry 113, and new markers come on all four lanes at entry 118,
       as the converter must send them. A lane reset clears only its own
       reader, so lanes 0, 1 and 3 hold the old markers and overflow while
       they wait, and the overflow flush moves the readers past the new
       markers. 1,000 core cycles after the second markers STATUS[0] reads
       0, ``ddc_valid`` never rose, and EVENTS[8:1] holds FIFO errors on
       lanes 0 to 3. The specification (Lane alignment, Resets) says that
       alignment needs new markers on all four lanes after a lane reset,
       and the interface (Accesses across resets) names no FIFO error for
       a lane reset. With lane 2's reset 1 entry before to 1 entry after
       the first markers the lanes never realign; at 2 to 5 entries after,
       they realign with spurious overflow events on lanes 0 and 1.
     - fault
     - Not fixed in 2.1.
     - ``make review-case-lane_reset_during_marker_search``
   * - X2
     - GAIN_0 is rewritten with its own value while a block is processed.
       The block is not discarded (EVENTS[15] 0, EVENTS[13] 1, BLOCKS 1),
       where the same write to GAIN_1 discards it. The estimator sees a bus
       write through ``corr_bus_write``, which leaves out GAIN_0, or through
       a change of ``gain[0]``. The interface (Collisions and ordering) and
       the specification (Estimator, lane 0's gain included) say that the
       block is discarded. By reading, such a write during a decision does
       not cancel that decision's steps either.
     - fault
     - Not fixed in 2.1.
     - ``make review-case-gain0_write_keeps_block``
   * - X3
     - An offset step size of 4 is changed to 0 by a bus write that reaches
       the core while a decision runs. The decision commits steps of the
       new size (offsets -1, 1, 1, -1 instead of steps of 16), because
       ``tiadc_est_step`` reads the settings live through its 35-cycle
       decision. The interface (Collisions and ordering) says that a new
       step size, dead band or enable applies from the next decision. By
       reading, the same holds for the gain and delay shifts and for
       ``est_enable``, whose fall at the commit cancels a decision that
       began enabled.
     - fault
     - Not fixed in 2.1.
     - ``make review-case-step_size_mid_decision``
   * - X4
     - ``est_enable`` falls 43 ns before a block's store completes. The
       slot is written, the block is counted and block done is raised
       (EVENTS[13] 1, BLOCKS 1, one valid slot). The specification
       (Estimator) discards a block if ``est_enable`` falls before it is
       stored, and the case reads that as before the store completes. The
       RTL checks only for a bus write in its store state, and its comment
       reads the rule as before the store starts, so the rule needs a
       ruling first. By reading, a loss of alignment during the store is
       not caught either.
     - fault
     - Not fixed in 2.1.
     - ``make review-case-enable_fall_during_store``
   * - X5
     - A capture requested before the lanes align leaves no trace: SNAP_CTRL
       reads 0 (not busy, no snapshot) 1.9 us after alignment, and no
       event is set. ``tiadc_snapshot`` starts only if ``aligned`` is high
       when the request arrives. The specification (Snapshot buffer) starts
       a capture at the first aligned frame after the request, and the
       interface (SNAP_CTRL) gives no case in which a request is dropped,
       other than one while a capture is busy.
     - fault
     - Not fixed in 2.1. If the intent is to ignore such a request, the
       interface must say so.
     - ``make review-case-capture_request_before_alignment``

The review found no fault in what else it ran on scratch benches that are
not kept: transfer sizes 0, 1 and 3 to 7 and misaligned addresses get a
two-cycle ERROR; eight unmapped addresses read 0 with OKAY and ignore
writes; writes to the read-only registers get OKAY with no effect; a core
write in the first cycle after a one-cycle ``hresetn`` pulse is carried
out; with ``core_rst_n`` held a core access gets ERROR and BUS_STATUS[0] is
set, and a write in the first cycle after the release is carried out; with
core_clk stopped a core access gets ERROR after 128 waiting cycles and the
next one at once, and BUS_STATUS[1] clears after the restart; a snapshot
read of the macro being written waited about 62 hclk cycles, one of another
macro was prompt, and a request while busy was ignored; the project's
four-state run was clean. By reading it found no fault in the 512-cycle
bound of an abandoned snapshot read against the timeout, an ``hresetn``
pulse between hclk edges, the bus reset's gating of every core-side effect,
a correction write against a step in the same or the previous cycle, a
statistics clear or bus read against a store, and the truth table of 2.1's
bypass mux against 2.0's. ``test_mode`` and ``scan_en`` are held at 0 in
functional operation by the integration notes, so no functional outcome of
their change is specified. Stops of hclk and the forwarded clocks were not
simulated. Two points were noted without a case: after ``hresetn``,
``irq`` can stay high for about one settings round trip while IRQ_ENABLE
already reads 0, and the interface does not list an EVENTS clear against a
new event in the same cycle (the RTL lets the new event win).

Review of the release 2.2 fix plan
----------------------------------

The release 2.2 section of the specification, with its rulings, planned RTL
changes and ECO plan, was reviewed before the patch was written, from the
requirements, the specification, the interface and 2.1's sources, by working
cases through the plan cycle by cycle and running two of them on 2.1's RTL.
Rows Y1 to Y7 give what it found and what the patch does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Lane 1 is reset and its markers are sent on entry 59. Lane 2's reset
       ends 100 ps before its own entry-59 edge, so lane 2 loses that marker,
       and new markers follow on entry 62. The planned blanking of two core
       cycles after the release keeps the entry-59 markers of lanes 0, 1 and
       3, which are written after it. The lanes then never align, or start
       three entries apart with ``ddc_valid`` high. Time alone cannot tell a
       late marker of the earlier reset from an early one of the later reset.
     - fault
     - The interface makes the converter send one set of markers after the
       last of several lane resets and none while a lane reset is asserted.
       The core blanks until every reader has taken its write pointer again
       (1.5 to 2 forwarded-clock periods after the release), and a lane that
       overflows in the search drops its head entry only, so a newer marker
       behind it is kept.
     - bench ``test=lane_reset_search``
   * - Y2
     - core_clk stops for 20 cycles between the markers and the start of a
       lane-reset search. Every stall flag rises, and under the planned
       quiet-overflow rule each reader is flushed past its marker with no
       event, so nothing tells software to reset the lanes.
     - fault
     - Only a level overflow is quiet during that search, as the ruling
       asks. A stall flag stays a FIFO error with its overflow events.
     - bench ``test=lane_reset_search``
   * - Y3
     - A short lane reset early in a 35-cycle decision realigns before the
       commit, and the plan's check of alignment at the commit lets the
       decision step (offsets -16, 16, 16, -16 on 2.1's RTL).
     - fault
     - A loss of alignment in any cycle of the decision cancels it.
     - bench ``test=settings_decision``
   * - Y4
     - The estimator's own capture request meets a loss of alignment and
       waits. Software then sets ``snap_hold`` and clears ``est_enable``, and
       after realignment a capture that nobody owns overwrites the snapshot
       that ``snap_hold`` was to keep.
     - risk
     - Only a bus request waits. The estimator asks again once the lanes
       are aligned.
     - bench ``test=early_capture``
   * - Y5
     - The interrupt's crossing bound in the functional constraints names
       ``irq_core``, which the patch removes, so it matches nothing and the
       new paths from ``events_q`` are timed as ordinary paths.
     - fault
     - The patch changes the bound to ``events_q``.
     - CI's flow through placement (a constraint that matches nothing
       fails); sign-off ``crossings``
   * - Y6
     - A core reset released in the marker skew window after a lane reset
       lets count alignment pair one lane's count from the new marker with
       another's from the old one.
     - risk
     - The lane-reset search flag survives the core reset, and count
       alignment is refused while it is set. The lanes then align on the
       next lane reset's markers.
     - bench ``test=lane_reset_search``
   * - Y7
     - ``irq`` falls at the first hclk edge that samples ``hresetn``, not at
       its assertion, and EVENTS keeps its bits through a bus reset, so an
       enable written after the reset raises ``irq`` at once from an old
       event. The plan and the interface worded this differently.
     - note
     - Both now say so.
     - bench ``test=irq_bus_reset``

The review found no fault in the GAIN_0 strobe, the settings taken at a
decision's start against a correction write in its first cycle, the clear of
the whole statistics state at a cut-off store against the statistics bus reads
and the commit cycle, or the removal of IRQ_ENABLE from the settings word. It
did not check the scan side of the ECO plan.

Review of the release 2.2 alignment and reset change
----------------------------------------------------

The start level of 2 and the two kinds of reset synchronizer were reviewed
before release 2.2's layout was signed off, from the requirements, the
specification, the interface and the sources before and after the change,
by working cases through the RTL cycle by cycle and running directed cases
on both. Rows Z1 to Z4 give what it found. It found no case in which the
start level of 2 underflows after a late drift of one entry, in which the
stream sends an entry read after a lane reset, or in which a lane, core or
bus reset during a core_clk stop goes wrong at the restart.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - A lane reset of 0.05 to 0.45 forwarded periods ends before the lane's
       next rising edge. The write side then takes it only on the edge after
       that, up to 4 core cycles after the assertion, and the core's reader
       can sample its restart pointer 3 core cycles after the release, so in
       9 of 164 resets it restarts from the pointer of before the reset. With
       0.05 periods the lanes then do not realign.
     - fault
     - A lane reset must stay asserted for at least one forwarded period
       (interface, specification). The pulse then covers a rising edge, and
       the write pointer is reset at least a core cycle before the reader's
       sample, the margin that the write side's reset at once gave before.
     - bench ``test=lane_reset_width`` (96 resets of 1.0 to 1.5 periods pass;
       with ``+short_reset`` it fails)
   * - Z2
     - The core or bus reset falls within the aperture of the settings clock
       gate's latch at a rising edge. A late resolving latch can then give a
       runt pulse that loads some of the 56 settings flops and not others.
     - risk
     - None. The latch is the one point that decides, as a synchronizer's
       first flop does, with the high phase of core_clk to resolve. A
       registered take would instead let a take that was pending across a
       stopped core_clk load a settings word that the bus side is changing.
     - not covered; a zero-delay simulation cannot show it
   * - Z3
     - The paths from the clear pins of the immediate synchronizers to the
       flops they reach are not timed, because the timer leaves the
       clear-to-output arcs off, and "the next edge resets them all" needs
       them below one core period.
     - risk
     - None in the flow. With the arcs switched on in a timing session on
       run 24's routed layout at SS, the longest such path takes about 500
       ps from the clear pin (the sampled bus reset into the handshake
       request synchronizers) and about 340 ps for the others, against 813.8
       ps.
     - measured once on run 24's layout; no flow check
   * - Z4
     - The handshake state is three flops, not one as the comment and the
       plan said, so an edge that finds it partly reset can leave a state
       that is not the next one (for example DECODE where ACK was due).
     - note
     - The outcome stays legal because the next edge resets the state and
       every strobe is blocked by the reset. The comment says so.
     - ``make reset-clears`` (which flops the reset reaches)
