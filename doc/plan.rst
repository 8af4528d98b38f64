tiadc_corrector specification
=============================

``tiadc_corrector`` sits beside a 4.9152 GS/s four-way time-interleaved RF-sampling
converter. It takes the converter's four sub-ADC lanes, aligns them to the
1228.8 MHz core clock, removes the lanes' timing, gain and offset mismatch, and
sends four corrected 16-bit samples per core cycle to the digital down-converter.
A background estimator measures the remaining mismatch from snapshots of the raw
samples and steps the corrections. The block is built flat in ASAP7 as one level
with ten SRAM macros and is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).

What is seen at the ports and registers is given in the interface description,
"tiadc_corrector interface". This document gives the structure, the arithmetic, the
clocking and the physical plan.

Units
-----

============================  =============  ===============================================
Unit                          Clock          Contents
============================  =============  ===============================================
lane capture (four copies)    fwd_clk0..3    13 rising-edge and 13 falling-edge capture
                                             flops, marker detection, entry count, 8-entry
                                             FIFO storage of 31-bit entries, Gray write
                                             pointer
lane alignment                core_clk       FIFO read sides, pointer synchronizers,
                                             marker and count search, lane lock, 2:1
                                             serializer
correction path               core_clk       sample window, lane 0 delay, Farrow filters
                                             on lanes 1 to 3, gain and offset trim, output
                                             register
snapshot buffer               core_clk,      write pipeline, eight ``fakeram_256x64``,
                              gated          read port for the estimator and the bus
estimator                     core_clk,      time-shared Farrow lane and trim,
                              gated          accumulators, two ``fakeram7_128x64``,
                                             running totals, correction steps
register block                hclk           AHB-Lite slave, static settings, holding
                                             register, interrupt, crossings to core_clk
============================  =============  ===============================================

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only
through wrappers (``tiadc_sram_snapshot``, ``tiadc_sram_stats``,
``tiadc_clock_gate``, ``tiadc_sync``, ``tiadc_reset_sync``).

Sample order and data flow
--------------------------

The converter samples at 4.9152 GS/s. Full-rate sample ``x[n]`` comes from lane
``n mod 4``, so within one core cycle ``m`` the samples in time order are
``x[4m]`` (lane 0), ``x[4m+1]``, ``x[4m+2]`` and ``x[4m+3]``.

Each lane sends a 12-bit two's complement sample and an over-range bit on both
edges of its forwarded 614.4 MHz clock, so one forwarded-clock period carries
two consecutive samples of one lane. The rising-edge sample is the earlier one.

Lane capture
~~~~~~~~~~~~

The 13 rising-edge flops take ``{ovr, data}`` on the rising edge, the 13
falling-edge flops on the falling edge. On every rising edge one FIFO entry is
written from the previous rising-edge sample and the falling-edge sample that
followed it. The entry is 31 bits:

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
12:0       first           rising-edge sample ``{ovr, data[11:0]}``
25:13      second          falling-edge sample ``{ovr, data[11:0]}``
29:26      count           entries since the lane's last marker, mod 16
30         marker_seen     a marker has been seen since the lane reset
=========  ==============  ==============================================

The marker is the first-half sample ``{ovr = 1, data = 12'h000}``: the over-range
bit with the mid-scale code, which conversion cannot produce. The marker is
recognised only in the first half of an entry. An entry holding a marker has
count 0 and sets ``marker_seen``; every later entry counts up by one, wrapping
at 16. After a lane reset the count restarts at 0 and ``marker_seen`` is 0 until
the next marker.

The write pointer is a 4-bit Gray count (3 address bits and a wrap bit),
registered in the forwarded-clock domain. The FIFO storage is a flop array read
by the core side through a multiplexer. A read is safe because the core reads
only entries that the synchronized write pointer shows as written.

Lane alignment
~~~~~~~~~~~~~~

Each lane's read side synchronizes the write pointer through two flops and keeps
a binary read pointer. The level seen by the reader is the difference of the
two. Reading starts from the synchronized write pointer after a core reset or a
lane reset, so the reader never reads an entry that was written before it.

Alignment runs in one of two ways.

* Marker alignment. Each lane drops entries until an entry whose first half is a
  marker is at the head, then holds.
* Count alignment, used only directly after a core reset, and only if the first
  entry read on every lane has ``marker_seen`` set. The head counts are compared
  modulo 16, the latest of them becomes the target, and every other lane drops
  entries until its head count equals the target. Counts 8 apart have no
  latest one, and alignment then waits for markers.

Once every lane holds and the lowest lane level has reached the start level of
2 entries, all four read pointers advance together by one entry every second
core cycle. The serializer sends the first half of the entries in one cycle and
the second half in the next, so the correction path gets one sample of every
lane in every core cycle. Equal counts mean equal sampling instants, because the
four markers mark one sampling instant.

Alignment is lost when any lane underflows (level 0 when a read is due) or
overflows (level 7 or more), and when any lane reset is asserted. Loss of
alignment stops the sample stream at once, sets a status event and can raise
``irq``. From release 1.2 a FIFO error also drops the frames still in the
correction path (see Core clock watch). After a FIFO error or a lane reset, alignment needs new markers on all
four lanes, because a lost forwarded-clock edge leaves the counts of the
affected lane behind the others. Count alignment is used only after a core
reset, when the lane write sides kept running.

Figures of the alignment:

================================================  ==============================
Figure                                            Value
================================================  ==============================
start level (lowest lane, seen by the reader)     2 entries
overflow flag (any lane, seen by the reader)      7 entries or more
tolerated marker skew between lanes               2 entries (2 forwarded-clock periods, 3.26 ns)
tolerated drift of each lane after alignment      +/- 1 entry (1.63 ns)
marker after lane reset release                   4 or more forwarded-clock rising edges
================================================  ==============================

The margins follow from the depth of 8. The pointer synchronizer lags by up to
two entries, so a seen level of 7 can be a true level of 8, at which the writer
overwrites the head. The start compare is registered and the first read comes a
cycle after the start, when the last lane's next entry is already visible, so
the lane whose marker came last is read at a seen level of 3. Between two reads
a write shows one entry more. A lane whose marker came 2 entries earlier is read
at up to 5, because the pointer synchronizer rounds its lead up to whole core
cycles, and less than one entry of early drift takes its seen level to 6 at
most, below the overflow flag. The last lane may drift one entry late and is
then read at 2, with one entry left before the underflow at a read. In the
bench's drift test (``test=lane_drift``, 17 cases at the skew limit with one
entry of drift either way) the seen levels of an aligned run stay between 1 and
6.

Core clock watch
~~~~~~~~~~~~~~~~

The level cannot show a core_clk stop while the lanes run. The writers go on,
and after the restart the reader sees the true level modulo 16. A stop of
exactly 16 entries leaves the level as it was, and one a little shorter leaves
it low, while the reader goes on over overwritten entries. From release 1.2
each lane's write side therefore watches core_clk.

A core flop (``u_align.beat_q[2]``) changes every four core cycles, so every
second forwarded-clock cycle. Each lane samples it through a two-flop
synchronizer on its own clock. A sample taken near a change may resolve either
way, so up to three equal samples in a row are normal. After five equal
samples the lane raises its stall flag, and the next change clears it. The
core takes each flag through a two-flop synchronizer and counts its rise as
an overflow of that lane, with the FIFO error that follows.

The beat also stands still while the core is in reset, which is no stop. A
second core flop (``u_align.beat_live_q``), low in reset, goes to the lanes
through the same synchronizers, and while it is low a lane clears its flag and
stops watching. A lane starts watching at the first change of the beat after
that or after its own reset, because its synchronizer shows zeros until then.
So no flag rises because of a reset, and the core counts every rise from the
moment that its readers take their pointers.

=====================================================  ==============================
Figure                                                 Value
=====================================================  ==============================
beat period                                            8 core cycles
equal samples that raise the stall flag                5
stop that can raise a flag                             5 core cycles or more
stop that always ends alignment                        16 core cycles or more
latest flag seen by the core after the restart         9 core cycles
=====================================================  ==============================

The synchronized pointers show a stop two core cycles after the restart, and
the reader may read once in between, from a slot that the writer has
overwritten. A stall flag raised late, by a stop of 5 to 12 cycles, shows up
to 9 cycles after the restart, while the first frame read after the restart is
still several cycles from the port. A FIFO error therefore drops every frame in
the correction path, as a core reset does, one cycle after the error (the
drop is registered to keep the long wires to the output off the level
compare). The frames read after the restart and the frames whose taps reach
into them never reach ``ddc_valid``, and ``ddc_data`` falls with it. The same
drop aborts a snapshot capture that is busy, up to the cycles in which its
last word goes into the macro, so a snapshot never holds such a frame.

A stop that raises no flag and leaves every level below 7 goes on. Nothing has
been overwritten, and all four readers stopped at the same entry, so the
stream goes on in order and in step, only later, and the FIFO levels and the
latency grow by the stop. Stops of fewer than 16 cycles can go either way,
depending on the phase of the beat and the levels.

Correction path
~~~~~~~~~~~~~~~

The correction path works on whole frames (the four samples of one core cycle).
Lane ``k`` of frame ``m`` is ``x[4m+k]``. A sample window holds frames ``m-1``,
``m`` and ``m+1``, so that every tap that a branch FIR needs is present.

Lanes 1 to 3 pass through third-order Farrow filters. With ``N = FIR_TAPS``
taps, tap ``j`` runs from ``-floor((N-1)/2)`` to ``ceil((N-1)/2)`` (for ``N = 6``
that is ``-2`` to ``3``). The four branch FIRs are

::

    S_b = sum_j c_b[j] * x[n+j]                 b = 0..3
    v_b = (S_b + 32) >>> 6                      21-bit signed, 4 fraction bits

where ``c_b[j]`` are 12-bit signed coefficients with 10 fraction bits. The
branches are combined by Horner evaluation in the lane's 10-bit signed delay
code ``dc`` (``d = dc / 2048``, from -0.25 to +0.25 sample):

::

    a3 = v3
    a2 = ((a3 * dc + 1024) >>> 11) + v2
    a1 = ((a2 * dc + 1024) >>> 11) + v1
    y  = ((a1 * dc + 1024) >>> 11) + v0         22-bit signed, 4 fraction bits

The filter interpolates the lane's signal at time ``n + d``, so a positive delay
code moves the output sample later. A lane that samples ``tau`` late is
corrected by ``d = -tau``. Lane 0 is the reference: ``y = x * 16``, delayed by
the same number of register stages.

Every lane is then trimmed with its gain ``g`` (16-bit unsigned, 1.0 = 32768)
and its offset ``o`` (12-bit signed, in output LSBs):

::

    z   = (y * g + 16384) >>> 15
    out = saturate16(z + o)

``out`` is 16-bit signed and saturates at -32768 and 32767. With unit gain the
output is the input times 16.

Each correction is sampled once per sample, where it is first used (the delay at
the start of the Horner stages, gain and offset at the start of the trim), and
travels with the sample. The correction path keeps a register copy of every
correction beside those stages, so a new value is used one cycle after it is
written. A change of a correction reaches the port within 14 cycles; samples in
flight may still carry the old value.

Coefficients
~~~~~~~~~~~~

The coefficients follow the Farrow structure of "FPGA Implementation of Farrow
Structure for Time Interleaved Analog to Digital Converter Clock Skew
Compensation", sections II and III: a family of Lagrange fractional-delay FIRs
over the delay range is fitted tap by tap with a third-order polynomial in the
delay by least squares, and the polynomial coefficients become the branch FIRs.
``model/fit_coefficients.py`` computes them for every ``FIR_TAPS`` from 4 to 8
and writes ``rtl/tiadc_coeff_pkg.sv``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Cycles from the FIFO read to the ``ddc_data`` port:

========================================================  ======
Stage                                                      Cycles
========================================================  ======
FIFO read multiplexer and register                         1
serializer and lane lock                                   1
sample window (one frame of look-ahead)                    1
branch FIRs (constant multiplies and adder tree)           2
Horner, three multiply-adds of two cycles each             6
gain multiply                                              2
offset, rounding and saturation                            1
output register                                            1
total, first half of an entry                              15
total, second half (leaves the serializer a cycle later)   16
========================================================  ======

The limit is 18 cycles, so two cycles are left for stages that placed timing
shows to be too long. ``ddc_data`` is 0 in every cycle in which ``ddc_valid`` is
low. A frame is sent only if the frames before and after it are aligned too,
because its taps reach into both, so the first and the last frame of every
aligned run are dropped. After marker alignment the first frame of the run
holds the marker, so the first frame sent is the one that follows it.

Snapshot buffer
~~~~~~~~~~~~~~~

A snapshot is 2,048 consecutive aligned frames of raw samples. Word ``w`` holds
frame ``w`` of the snapshot as ``{12'b0, lane3, lane2, lane1, lane0}``, each
lane ``{ovr, data[11:0]}``. Macro ``j`` holds words ``256j`` to ``256j+255``, so
one macro is written at a time. The raw word is registered at the unit's input
and again beside the macro bank, one copy for each pair of macro columns, so no
net fans out to all eight macros.

A capture starts at the first aligned frame after the request and ends after
2,048 frames. If alignment is lost before the end, the capture is aborted and
the buffer is marked as holding no valid snapshot. From release 1.2 a FIFO
error aborts it as well, until the last word is in its macro (see Core clock
watch). Each macro's clock passes
through its own clock gate, which is open only while that macro is written or
read. The write pipeline has a gate of its own.

The buffer has one read port. The estimator reads in a fixed slot of its
four-cycle schedule, and a bus read is served in the first free cycle, within
four cycles. A bus read of the macro that is being written waits until the
capture has moved on to the next macro, at most 256 cycles.

Estimator
~~~~~~~~~

The estimator works in closed loop on corrected samples, because statistics of
raw samples do not change when the corrections change. When it is enabled, the
lanes are aligned and ``snap_hold`` is clear, it requests a snapshot. It then
reads the snapshot in order, one word every four cycles, and passes each word
through its own time-shared copy of one Farrow lane and the trim, with the
corrections in force. It therefore sees exactly what the correction path would
send for those samples.

Word ``w`` needs words ``w-1`` and ``w+1`` for its taps, so corrected samples
exist for words 1 to 2046. Over words ``w = 1`` to ``2045`` the estimator
accumulates for each lane ``k``:

==========  ===============================================  ===========
Statistic   Definition                                       Width
==========  ===============================================  ===========
M_k         sum of ``y_k[w]``                                28 signed
Q_k         sum of ``y_k[w]^2``                              42 unsigned
P_k         sum of ``y_k[w] * y_(k+1)[w]``, k = 0..2;        43 signed
            P_3 is the sum of ``y_3[w] * y_0[w+1]``
==========  ===============================================  ===========

A block is the processing of one snapshot. A block is discarded, with no slot
written and no step, if alignment is lost during its capture or processing, if
the bus writes a correction (lane 0's gain included) during its processing, if
a new capture starts during its processing, or if ``est_enable`` falls before it
is stored. A bus write to a correction during the decision cancels that
decision's steps, and the block stays counted.

The twelve results of a block go to slot ``s = block mod 16`` of the statistics
memory, word ``16 s + i`` with ``i`` = 0 to 3 for ``M``, 4 to 7 for ``Q`` and 8
to 11 for ``P`` (words 12 to 15 of a slot are written as 0). Slots 0 to 7 are in
the first ``fakeram7_128x64`` and slots 8 to 15 in the second. Running totals
``T_i`` (48-bit signed) over the valid slots are kept by adding the new block and
subtracting the one it replaces, which is read before the write. A valid bit for
each slot, cleared by the core reset and after every step, keeps unwritten and
out-of-date slots out of the totals. ``n`` is the number of valid slots.

After each block, when ``n`` has reached ``blocks_per_step``, the estimator
decides a step for every correction from the totals, all in the same cycle:

* Offset, lanes 0 to 3: with step ``s = 2^e``, if ``T_M,k > n * 2^(e+10)`` the
  offset decreases by ``s``; if ``T_M,k < -n * 2^(e+10)`` it increases by ``s``.
  This steps when the mean error is more than half a step.
* Gain, lanes 1 to 3: with ``D = T_Q,k - T_Q,0`` and ``t = T_Q,0 >>> gain_shift``,
  the gain decreases by ``2^e`` if ``D > t`` and increases by ``2^e`` if
  ``D < -t``.
* Delay, lanes 1 to 3: with ``D = T_P,k - T_P,k-1`` (correlation with the next
  sample minus correlation with the previous one) and
  ``t = T_Q,0 >>> delay_shift``, the delay decreases by ``2^e`` if ``D > t`` and
  increases by ``2^e`` if ``D < -t``. A lane that samples late correlates more
  with the next sample, and a lower delay code moves its output earlier.

Each of the ten quantities keeps its own step exponent ``e``, which starts at
its kind's ``step_max``. When a quantity steps in the direction opposite to its
last step, its exponent first drops by one, but not below ``step_min``. A
quantity with no last direction (after a core reset or a bus write of its
correction) steps with the ``step_max`` in force. Otherwise a change of
EST_STEP keeps its exponent, and a reversal lowers it by one only while it is
above ``step_min``. Results
are clamped to the register ranges (delay -512 to 511, gain 0 to 65535, offset
-2048 to 2047). If any correction changed, every slot valid bit and every total
is cleared, so the next decision rests on blocks measured wholly at the new
settings. A bus write to a correction wins over a step of the same correction
in the same cycle, resets that quantity's exponent to ``step_max`` and its last
direction to none, and the estimator goes on from the written value.

Some details decide the exact sequence of corrections, and the reference model
follows them. A step's direction is decided with the exponent in force, and a
reversal then lowers the exponent before the step is applied. The last
direction is recorded even when clamping leaves the value unchanged. The slot
is the count of blocks done modulo 16, and a discarded block is not counted.

Settling
~~~~~~~~

The reference model (``model/settle.py``) closes the loop over 200 blocks of a
converter model with 0.5 LSB of noise, the mismatches of the design review's
cases (skews 0, +8, -5 and +12 ps, gains 1, 1.01, 0.99 and 1.005, offsets 0, +6,
-4 and +3 input LSB) and one step per block:

=====================================  ================  ========================
Case                                   Blocks to settle  Worst spur before, after
=====================================  ================  ========================
tone at 397 MHz, reset settings        18                -35.5 dBc, -79.7 dBc
tone at 1493 MHz, reset settings       17                -24.6 dBc, -70.7 dBc
tone at 100 MHz, 1% gain error on      24                -52.1 dBc, -85.8 dBc
lane 2 only
=====================================  ================  ========================

Once settled, the corrections stay within 2 to 4 codes peak to peak for delay
and offset and within 9 codes for gain. With one block per step the loop keeps
stepping by one code, because the noise of a single block is larger than the
dead bands. At 1493 MHz the settled gain and delay also absorb the 6-tap
filter's own error, so they lie up to 0.7% and 29 codes from the values that the
injected mismatch alone would give. In the 100 MHz case the delays swing by up
to 255 codes while the gains settle, because a gain error between a lane's
neighbours looks like skew, and return to within 3 codes of zero.

The offset threshold is half the current step, and the step shrinks only on a
reversal, so an offset error of up to half the first step can remain. An
``offset_step_max`` of 4 or less keeps that below 8 output LSBs. A
``gain_shift`` of 11 gave 1 dB less spur than the reset value of 12 in the
100 MHz case but settled far more slowly, so the reset value stays.

Resets
------

Each domain has its own active-low reset.

``core_rst_n`` (asynchronous, released through a reset synchronizer)
  Clears alignment, the correction pipeline's valid bits, the snapshot and
  estimator state, the slot valid bits and totals, the sticky events, and sets
  the corrections to delay 0, gain 1.0, offset 0. The lane write sides keep
  running, so after release the core aligns from the entry counts if every lane
  has seen a marker, and waits for markers otherwise. After a lane reset the
  counts are not used until the lanes have started again. The register block keeps
  its settings, and the core takes a fresh copy of them when its reset ends. A
  bus access that needs the core gets an ERROR response once the core reset is
  seen in the hclk domain.

``hresetn`` (sampled by hclk as a synchronous reset)
  Resets the register block: settings to their reset values, the holding
  register, and the bus side of the crossings. The core keeps running and
  receives the reset settings through the settings crossing. The slave accepts a
  transfer in the first hclk cycle after ``hresetn`` rises. From release 1.1
  the sampled reset (``hresetn_q``) also clears a core_clk reset synchronizer
  (``u_bus_rst_sync``), which resets the core side of both bus handshakes: the
  request synchronizers, the access sequence with its acknowledge, and the
  settings acknowledge. The clear acts at once, and from then on no step of
  an abandoned access takes effect, not even at the first edge of a core_clk
  that was stopped: no write, capture start, event clear, memory read or
  settings transfer. The release comes two core cycles after core_clk runs.
  The core keeps its settings copy until the next transfer brings the reset
  values. A new access also waits until a memory read that the reset
  abandoned has its answer from the unit, so that it cannot take that
  answer. Because both sides take the sampled reset, a pulse on ``hresetn``
  between hclk edges reaches neither.

``lane{k}_rst_n`` (asynchronous, released through a reset synchronizer in each domain)
  Resets lane ``k``'s write side (count, ``marker_seen``, write pointer) while its
  forwarded clock runs, and through a core_clk reset synchronizer holds the
  lane's read side and pointer synchronizer in reset and drops alignment. After
  the release, alignment waits for markers on all four lanes. The converter must
  send its marker on the fourth rising edge of ``fwd_clk{k}`` after the release
  or later. The reset must stay asserted for at least one period of
  ``fwd_clk{k}`` (1.63 ns). The write side takes it on the second rising edge
  after the assertion, at most 4 core cycles later, and a pulse of that width
  makes that edge come at least a core cycle before the reader samples the
  write pointer that it restarts from (release 2.2 below).

All flops other than the reset synchronizers reset synchronously, because ASAP7
has no scan flop with an asynchronous reset, so each reset must reach them at
a clock edge. A reset synchronizer catches its raw reset on the clear pin of
its first flop, which holds a pulse of any width, and its second flop takes
the assertion and the release on the next clock edges. The logic behind it
sees both at one edge, on paths that are timed as any other. On assertion the
second flop alone resolves the first one's fall, with the slack of those
paths as its resolution time. A third flop would delay the release by a
cycle, which the blanking after a lane reset (release 2.2 below) cannot
take.

Two jobs must be done at the first edge of a core_clk that was stopped, so
their synchronizers clear the second flop at once as well:

* A core or bus reset blocks the core side of the bus handshakes
  (``u_handshake_rst_sync``, ``u_bus_rst_sync``), so that no step of an
  abandoned access takes effect when core_clk restarts.
* A lane reset stops the sample stream (``u_stream_rst_sync0`` to ``3``), so
  that no entry read when core_clk restarts is sent.

Such a reset falls between clock edges, so an edge can find only some of the
flops behind it reset. It reaches the handshakes' requests and strobes and
the stream's three valid flops, each of which decides a whole step on its
own, and the handshakes' three state flops, which such an edge can leave in
an odd state, but the next edge resets them all while every strobe stays
blocked. The settings copy is
the one wide load of the handshakes, and it is clocked through its own clock
gate, whose latch takes the enable once a cycle, so a partial reset loads all
56 flops or none. ``make reset-clears`` checks on the netlist that every
clear pin reaches no other logic.

In test mode each reset synchronizer's output is bypassed by its reset port.
The bypass mux is one instantiated OA22 cell, so that with test_mode low the
raw reset reaches the synchronized reset only through an input that test_mode
holds.

Clocks and crossings
--------------------

===========  =====  ===================  =========  =================  ================
Clock        Mode   Source               Period     Setup uncertainty  Hold uncertainty
===========  =====  ===================  =========  =================  ================
core_clk     func   port, east edge      813.8 ps   24.5 ps            8 ps
fwd_clk0..3  func   ports, south edge    1627.6 ps  48.9 ps            8 ps
hclk         func   port, east edge      3333.3 ps  100 ps             8 ps
scan_clk     shift  all six clock ports  10 ns      300 ps             8 ps
===========  =====  ===================  =========  =================  ================

The six functional clocks are asynchronous to each other. The crossings are:

=====================================  ===========================================
Crossing                               Scheme
=====================================  ===========================================
lane FIFO write pointer                Gray pointer through a two-flop synchronizer
lane FIFO entries                      data qualified by the synchronized pointer
core beat into each lane (1.2)         two-flop synchronizer on the lane's clock
lane stall flag into core_clk (1.2)    two-flop synchronizer
lane reset into core_clk               reset synchronizer
bus reset into core_clk (1.1)          reset synchronizer
core reset seen by hclk                two-flop synchronizer
bus access, hclk to core_clk           four-phase request with held address and data
bus access, core_clk to hclk           four-phase acknowledge with held read data
settings, hclk to core_clk             four-phase request with a held settings word
interrupt, core_clk to hclk            two-flop synchronizer
=====================================  ===========================================

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most
the shorter period of its two clocks, with ``set_false_path -hold`` on the same
paths.

Scan
----

Every flop except the reset synchronizers' is swapped for a scan flop
(``SDFHx*`` for rising-edge and ``SDFLx*`` for falling-edge flops) after the
floorplan. ASAP7's scan flops drive only QN, so the chains invert, and a flop
that drove Q gets an inverter behind it. Eight chains are
stitched by location after a first global placement:

* chain ``k`` (k = 0 to 3) starts with lane ``k``'s flops, falling-edge ones
  first, so that no chain passes from a rising-edge flop to a falling-edge
  flop of one clock, where the rising flop's captured bit would be overwritten
  before it is shifted out;
* chain 7 starts with the hclk flops;
* the core_clk flops fill every chain, column by column in serpentine order.

A lockup latch (``DLLx1``) stands wherever a chain passes from one clock tree
to another. No chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` on SE. In test mode each reset synchronizer's output is bypassed by
its reset port.

The tester drives one scan clock, ``scan_clk`` at 100 MHz, into all six clock
ports and pulses them together, in shift and in the capture cycle alike. In
the ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1 and ``scan_clk``
is defined on all six ports. The functional clocks at their own periods are
timed by the ``func`` mode.

In the capture cycle ``scan_en`` is low and every flop takes its D input on
the same scan clock edge, each one late by the insertion delay of its own
tree. The lane and bus trees are short and the core_clk tree is long: in the
routed design of run 06 the mean arrival at SS was 71 ps on the lane trees,
105 ps on the hclk tree and 232 ps on the core_clk tree. A flop on a lane or
bus tree therefore launches its new value more than 100 ps before a core_clk
flop that it feeds has captured the old one. For example, a lane's FIFO
storage flop reaches ``u_align.read_entry_q`` through the read multiplexer in
a few gates, so without delay on that path the read register would capture
the storage flop's new value and the captured response would be wrong. In
the ``func`` mode these paths are crossings between unrelated clocks and have
no hold check, but under the one scan clock launch and capture are the same
edge, so these hold checks are real. The ``shift`` mode holds ``scan_en`` at 1,
yet the timer checks hold at every D pin whatever the scan multiplexer
selects, so its D-pin checks between trees stand for the capture cycle. Hold
repair meets them with delay on the core side. Run 07 counts the hold buffers
that they take.

Floorplan
---------

::

                     north: ddc_data (lane 0 .. lane 3), ddc_valid
     +--------------------------------------------------------------------+
   w | snapshot bank, 2 rows x 4  | stats | estimator, correction path,    | e
   e | columns, pins facing two   | SRAMs | output registers at north      | a
   s | channels                   |       |                                | s
   t |----------------------------+-------+--------------------------------| t
     | lane FIFO read sides, alignment, snapshot write pipeline           | bus,
     | lane 0 capture+FIFO | lane 1 ...     | lane 2 ...    | lane 3 ...   | core_clk
     +--------------------------------------------------------------------+
          south: lane 0, lane 1, lane 2, lane 3 (data, ovr, fwd_clk, rst_n)

The outline is a 2:1 rectangle. The snapshot bank stands against the west edge
as four columns of two ``fakeram_256x64``. All macro pins are on the left edge
on M4, so columns 0 and 1 face each other across one channel and columns 2 and
3 across another, with columns 1 and 2 back to back. Each channel is sized
from the pins that face it: room for five hold buffers on every input and a
cell on every output at half density, or the M3 and M5 tracks that one macro's
pins need, whichever is larger. The two ``fakeram7_128x64`` stand against the
back of column 3, in the middle of the die, with their pins facing east to the
estimator. A soft blockage along every macro's pin edge keeps the global placer
out of the strip that hold repair will need.

Each lane's 26 capture flops are fenced right above the lane's data pins in an
exclusive region, and the rest of the lane's capture unit (FIFO storage and
write pointer) in a box just north of them, so the capture flops sit within a
few microns of their pins and the half-cycle path to the storage stays short.
The correction path and the estimator fill the east part of the die between
the FIFO read sides and the north output pins.

Pins:

==========  ================================================================
Edge        Pins
==========  ================================================================
south       lane groups in order 0 to 3 from west to east, each in the middle
            of its quarter, with ``fwd_clk{k}`` at the centre of its group
north       ``ddc_data`` in lane order from west to east, then ``ddc_valid``
east        ``core_clk`` in the middle, the bus and ``irq`` above and below it
west        ``scan_en``, ``test_mode``, and each chain's input beside its
            output, on M6 over the snapshot bank
==========  ================================================================

Outline
~~~~~~~

Starting utilization is the area of the standard cells after the scan swap,
taps included, over the rows that the macros and their halos leave, before any
placement repair. It is set to 56%. The floorplan script sizes the core from
the synthesized netlist: it adds 0.073 um\ :sup:`2` for every flop that the
swap will change and the taps that the free rows need, and solves for the
height of a 2:1 core whose free rows hold that area at 56%. The bank sets the
least height: two macro rows of 42 um, a 4.32 um strip above them for the
north pins' buffers and at least 8 um below for the lane capture band. The
figures of each run are in the run records, and the outline is fixed at RTL
freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 32fe4ef ("Correction path: local correction
registers, output cleared in reset"), the RTL that the first whole sign-off
runs were made on. From there on an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The outline that the 56%
starting utilization gives on that RTL is fixed with it:

============  ==================  ==============
Outline       Size                Area
============  ==================  ==============
core          205.74 x 102.87 um  21,164.5 um2
die           210.06 x 105.03 um  22,062.6 um2
============  ==================  ==============

The die adds 1.08 um (four rows) at the long edges and 2.16 um at the short
ones, so it stays 2:1 with the core.

One RTL change has been made since the freeze. In ``tiadc_est_totals`` a clear
now also cancels the item update that a store has under way. Before, a
correction write that landed in the cycle before an update left that total
holding its old value plus the new item, with no valid slot, which
``test=statistics`` shows. The outline stays as frozen.

Release 1.1
~~~~~~~~~~~

Release 1.1 changes release 1.0 (commit d75eda3) by one patch, made after
sign-off as a functional ECO on 1.0's routed layout. The patch
(``eco/bus_reset.patch``) adds the bus reset's core_clk reset synchronizer and
its use in ``tiadc_core_regs`` (see Resets), the constraint of the new reset
path, and the bench's cases of a bus reset with core_clk stopped. ``rtl/``,
``tb/`` and ``constraints/`` stay 1.0's, so that make still builds and signs
off 1.0. Make applies the patch to a copy under the build folder and builds
the copy in a build folder of its own.

We find the changed registers with the equivalence checker rather than by
hand. The 1.0 netlist, given the new registers unconnected, is compared
register by register with the netlist synthesized from the patched RTL, in one
sweep that decides every compare point and lists those that differ. For this
patch that is 107 registers:

==========================================  =====  =========================================
Registers                                   Count  Change
==========================================  =====  =========================================
``hresetn_q``, ``u_bus_rst_sync`` stages    3      new: the sampled bus reset and its
                                                   core_clk synchronizer
request synchronizer stages,                6      reset by the bus reset
``acc_req_seen_q``, ``set_req_seen_q``
``state_q``, ``abandoned_q``, ``ack_q``,    6      reset by the bus reset; a new access
``set_ack_q``                                      waits for an abandoned memory read
``addr_q``, ``write_q``, ``wdata_q``        31     taken only when no memory read is
                                                   outstanding
``settings_q``                              56     taken only while the bus reset is
                                                   released
``corr_we``, ``capture_start``,             5      set only while the bus reset is
``clear_events_q``, ``snap_rd_req``,               released
``stats_rd_req``
==========================================  =====  =========================================

The ECO stage copies these registers' fan-in cones from the patched netlist
into the 1.0 database (register names match, gate and net names do not),
removes the 1.0 logic that is left without loads, and places the new cells in
free sites next to their logic with every 1.0 cell locked. It then repairs
slew, setup and hold on the new cells only, with the other 1.0 cells
dont_touch, routes the nets whose pins changed and fills. ``hresetn_q``
becomes a scan flop and joins chain 7, which holds the bus clock's flops,
next to its nearest flop on that tree. The synchronizer's flops are
asynchronous-clear flops like those of the other five reset synchronizers, so
they stay out of the chains. The routed ECO netlist is proved equal to the netlist synthesized from
the patched RTL by a full proof of the equivalence checker, and that netlist
to the patched RTL, as for 1.0. The run record of release 1.1 gives the cells
added, removed and moved, the nets routed again and the timing before and
after.

Release 1.2
~~~~~~~~~~~

Release 1.2 changes release 1.1 by a second patch (``eco/core_clk_stop.patch``),
made the same way as a functional ECO on 1.1's routed layout. It adds the core
clock watch and the drop of the correction path's frames on a FIFO error (see
Core clock watch), the constraints of the two new crossings, and the bench's
core_clk stop case. Make applies it after the 1.1 patch to a copy of 1.1's
copy, and builds that in a build folder inside 1.1's, so ``rtl/``, ``tb/``,
``constraints/`` and the 1.1 patch stay as they are.

The equivalence checker finds 199 changed registers between the netlists
synthesized from 1.1's and 1.2's RTL:

==========================================  =====  =========================================
Registers                                   Count  Change
==========================================  =====  =========================================
``u_align.beat_q``, ``beat_live_q``,        17     new: the beat and its live flag, the
``frame_drop_q``, stall synchronizers,             registered drop, and the four stall
``stall_last_q``                                   flags' inputs
each lane's beat synchronizer,              36     new: the watch on each lane's clock
``beat_last_q``, ``watching_q``,
``quiet_q``, ``stall_q``
``u_align`` read pointers, alignment        49     a stall flag's rise is a FIFO error
state, holds, status and event flags
``u_corr.valid_q``, ``prev_valid_q``        14     cleared by the drop
``u_corr.ddc_data``                         64     cleared with ``ddc_valid``
``u_snapshot`` capture control and          19     a busy capture is aborted by the drop
address count
==========================================  =====  =========================================

The ECO stage is the one of release 1.1, with what differs per release in its
settings (``flow/eco_releases.tcl``): the release it starts from, a name prefix
for the new cells and nets, and the registers whose clock leaves take no new
flop. The lanes' 104 capture flops are such registers, so each new flop of a
lane's watch hangs on a leaf of its lane's tree that clocks no capture flop,
and the capture flops' clock arrival stays 1.1's. A check on the routed DEF
(``make eco-eco-capture-clocks``) compares every capture flop, the cells of
its clock path and their nets' pins with 1.1's. The detailed router may still
move an earlier wire near a pin to make way for a new one, with the net kept
as it was (dont_touch and routing it first did not stop it), so the wires of
those nets are compared apart (``make eco-eco-capture-clock-wires``), and a
change there is listed with the release. The 36 new lane flops become scan
flops in the chain of their own lane, and the 17 new core_clk flops join
chains of the core_clk tree.

Release 2.1
~~~~~~~~~~~

Release 2.0 laid 1.2's design out anew, and its synthesis turned each lane
reset synchronizer's bypass mux into an OA222 with a redundant term in the
raw lane reset, through which the reset reached the lane's 270 write-side
registers in functional mode (run 16). Release 2.1 removes that path with a
third patch (``eco/lane_reset_mux.patch``), which builds the mux of
``tiadc_reset_sync`` from one OA22x2 cell that synthesis keeps:

.. code-block:: text

   reset = (!test_mode | !rst_n_in) & (test_mode | !stage2_q)
   rst_n_out = !reset

With test_mode low the first term is held at 1, so the reset follows the
second stage alone. The patch changes no function: the equivalence checker
proves 2.0's sources and 2.1's equal through 2.1's netlist.

The ECO swaps cells rather than copying register cones. For each of the four
lane synchronizers' kept cells, the swap plan (``flow/eco_swaps.py``) follows
every input back through buffers and inverters to its root and picks the one
gate of 2.0's routed netlist that computes the same function of the same
roots, which is the lane's OA222. The kept cell takes that gate's place and
output net, and each input the gate's net that carries its root at the same
polarity. The six other synchronizers pass no raw reset on in 2.0 and keep
2.0's gates. Repair, routing and fill are the ECO stage's, with the hold
margin held at 2.0's worst hold slack so that no end that 2.0 accepted is
padded again.

Release 2.2
~~~~~~~~~~~

Release 2.2 mends the known faults of 2.1: five ways in which it breaks its own
interface (review rows X1 to X5), two points that the review noted without a
case, FIFO margins that a lane's drift within the stated figures could exceed,
and resets whose assertion reached some flops of one function at an edge and
the rest at the next. It takes 2.1's sources with three patches,
``eco/rulings.patch``, ``eco/alignment_resets.patch`` and
``eco/hold_uncertainty.patch``, and is laid out anew with 2.1's layout
settings behind 2.1's outline, pins and pin order, as 2.0 was. The third
gives the FIFO storage flops' clock pins the hold uncertainty beside their
setup uncertainty (Timing budgets). The rulings below settle what the interface left open, and the
interface's tables give the outcome of each case.

Lane reset during the marker search (X1)
  A lane reset restarts alignment on all four lanes, because the converter
  sends new markers on every lane after any lane reset. Every reader drops
  what it holds and searches again, so a later lane reset at any point of an
  earlier one's search (before, on or after its markers) realigns on the last
  markers. The converter must send one set of markers after the last of
  several lane resets: it sends none while a lane reset is asserted and drops
  the markers of a reset that another lane reset overtakes, because the core
  cannot tell a late marker of the earlier reset from an early one of the
  later reset by its time alone. In ``tiadc_lane_align`` every ready reader
  is flushed to its write pointer while any lane reset is seen and until the
  reset lane's reader has taken its write pointer again. The core sees the
  release on the second core edge after it, the reader takes the pointer on
  the sixth from the sample of the fourth, and the write side has reset its
  pointer by then because the reset lasted at least one forwarded period
  (see Resets). The pointer synchronizers lag by two, so the last flush drops
  what was written up to 3 to 4 core cycles (1.5 to 2 forwarded-clock periods)
  after the release. A new marker comes on the reset lane's fourth rising
  edge or later, at most 2 periods earlier on another lane, so it is written
  at least 4 core cycles after the release and is kept. This adds no flop. A flag (``reset_search_q``) is set by a lane reset and cleared only
  when the lanes start, so it survives a core reset. While it is set, a level
  overflow is no FIFO error and sets no event. The overflowing lane drops its
  head entry and searches on, which keeps a newer marker behind it. A stall
  flag (core_clk stopped) stays a FIFO error with its events, because the
  markers are lost then and software must reset the lanes. Count alignment
  after a core reset is refused while the flag is set, because the lanes'
  counts may then come from two sets of markers. EVENTS[0] and the fall of
  ``ddc_valid`` stay as they were.

GAIN_0 (X2)
  GAIN_0 is a correction register like the other ten in every rule of the
  interface. A bus write to it during a block's processing discards the
  block, and during a decision it cancels that decision, as the others do.
  ``tiadc_corrections`` sends the write strobe of GAIN_0 to the estimator
  beside ``corr_bus_write`` (``gain0_bus_write``, one flop), and the
  estimator's bus change takes it in place of its compare of GAIN_0 with a
  delayed copy, which missed a write of the same value.

Settings during a decision (X3)
  The step sizes, the dead band shifts and ``est_enable`` that a decision
  uses are taken when it begins and hold until it commits. ``tiadc_est_step``
  loads the six step fields, the two shifts and ``est_enable`` on its start
  pulse into registers of its own (35 flops) and decides from those. A loss
  of alignment in any cycle of the decision cancels it at once, also when the
  lanes would realign before the commit.

``est_enable`` or alignment lost during a store (X4)
  A block counts only if its store completes with ``est_enable`` high and the
  lanes aligned in every cycle up to its last write. Otherwise it is
  discarded: EVENTS[15] is set and EVENTS[13] is not, BLOCKS does not count
  it, and the slot that it was writing is left invalid, because its older
  contents are partly overwritten. The running totals already hold part of
  the block by then, so the estimator clears the whole statistics state, as a
  bus write of a correction during a store does. In ``tiadc_estimator`` the
  store state ends on a low ``est_enable`` or ``aligned`` in any cycle before
  ``store_done``, and the same condition drives the clear of
  ``tiadc_est_totals``, which stops the commit of a store in its last cycle.

Capture requested before alignment (X5)
  The request is kept, and the capture starts at the first aligned frame.
  ``tiadc_snapshot`` holds a bus request in ``request_q`` (one flop) until
  the lanes are aligned, and SNAP_CTRL[0] reads busy from the request. The
  estimator's own request is not kept, because its block is lost with the
  alignment anyway, and it asks again once the lanes are aligned. A core
  reset drops a waiting request. A bus reset or a lane reset leaves it
  waiting. A request waits only while the lanes are not aligned, so a loss of
  alignment meets a capture that has started and aborts it as before
  (SNAP_CTRL[2]).

``irq`` after ``hresetn``
  ``irq`` is low from the first hclk edge that samples ``hresetn`` low until,
  after its release, an EVENTS bit and its IRQ_ENABLE bit are both set, with
  no cycle in which it is high while IRQ_ENABLE reads 0. EVENTS keeps its
  bits through a bus reset, so an enable written after the reset for a bit
  that is still set raises ``irq`` at once. Before, the core combined EVENTS with its own copy of IRQ_ENABLE,
  which the bus side refreshes one settings round trip after a write or a
  bus reset. Now the sixteen EVENTS bits cross to hclk through a two-flop
  synchronizer each (``u_ahb.u_irq_sync``, 16 bits wide), and the bus side
  registers ``irq`` from them and the value that IRQ_ENABLE takes on the same
  hclk edge. Each event bit is a level that stays set until it is cleared, so
  bits that cross a cycle apart only delay ``irq`` by that cycle. The core's
  ``irq_core`` register and the core's copy of IRQ_ENABLE go, and the
  crossing bound of the functional constraints names ``events_q`` in place
  of ``irq_core``.

EVENTS clear against a new event in the same cycle
  The new event stays set, as in every release before. Only the interface
  changes.

Start level
  The readers start when every lane holds and the lowest seen level has
  reached 2 entries, one less than before, because a lane whose marker came 2
  entries early could reach the overflow flag with less than one entry of
  drift (see Lane alignment for the margins). The latency from the FIFO read
  to the port does not change.

Reset assertion
  The reset synchronizers of the core reset and of the lane resets take the
  assertion on a clock edge, and only the handshakes and the sample stream
  keep a reset that acts at once (see Resets). Before, a reset fell between
  edges into every flop behind it, so a lane reset could move the reader's
  state without setting EVENTS[0], and a bus reset could leave the core a
  settings word that software never wrote.

2.2's own goals (placed cells and power against 2.1's) are derived from the
trial netlist's difference to 2.1's and stand with the derivation in its
sign-off configuration, ``signoff/tiadc_corrector_22.toml``. The lanes' capture
flops are placed and clocked anew with the rest, so they are held to the lane
spread target rather than to 2.1's cells.

The sign-off bench takes twelve runs at most, and 2.1's tests fill them. 2.2's
ten tests run apart (``make release-tests-22``, in CI) and are compiled only
for those runs, so the sign-off's coverage and mutants do not count them.

Power grid
~~~~~~~~~~

The grid runs from M1 to M7. Followpins on M1 carry the rails of the rows, M5
straps every 5.4 um cross each 16.72 um macro three times a net and reach the
macros' M4 supply pins, M6 straps every 5.4 um carry the current north and
south, and M7 straps every 10.8 um are the block's supply pins.

Timing budgets
--------------

Every path is timed at SS with maximum RC and at FF with minimum RC, with 5%
OCV derates on cells and nets, 10% on the SRAMs (typical-only views), and the
uncertainties of the clock table.

The lane inputs are timed against ``fwd_clk{k}`` at its pin on both edges. The
data is valid from 230 ps before to 230 ps after each edge of the 814 ps UI, so
the input delay is 584 ps (max) and 230 ps (min) against the launching edge.
The capture flops' clock latency counts against that window, which is why the
capture flops are fenced at the pins and each lane's tree is balanced over its
26 flops. The spread of data arrival minus clock arrival over the 26 flops must
stay under 50 ps. The duty-cycle error of 3% (48.8 ps) shortens the half-cycle
path from the falling-edge flops to the FIFO storage and is added to that
path's setup uncertainty, set on the storage flops' clock pins (100 ps). A
pin's uncertainty takes the place of the clock's in sign-off's timer for
setup and hold alike, so from release 2.2 those pins carry the 8 ps hold
uncertainty as well. In releases 1.0 to 2.1 they carry the setup figure
alone, and sign-off timed their hold checks with no uncertainty (known
weaknesses in the release history).

``ddc_data`` and ``ddc_valid`` have an output delay of 45% of the core period
(366.2 ps) against the mean clock arrival, because the down-converter abuts the
block. The bus ports have 1.5 ns in and out against hclk.

Before the RTL freeze, long paths were fixed in the RTL until placed timing at
SS, with scan flops, clock gates, OCV and uncertainty in, came within about 5%
of the period, a worst setup slack no worse than -41 ps. From the freeze on,
the routed design must meet every path.

The SRAM read path is the longest fixed path: clock to ``rd_out`` of the
``fakeram_256x64`` view, derated by 10%, leaves about 140 ps at SS to the read
register, which therefore stands right at the macro output.

Implementation units
--------------------

One module per file under ``rtl/``.

===========================  ==================================================
Module                       Function
===========================  ==================================================
tiadc_corrector              top level
tiadc_pkg                    widths, FIR_TAPS, reset values
tiadc_coeff_pkg              generated branch coefficients for 4 to 8 taps
tiadc_lane_capture           one lane's capture flops, marker, count, FIFO storage
tiadc_lane_align             read sides, alignment, serializer (four lanes)
tiadc_corr_path              correction path of four lanes
tiadc_window                 sample window
tiadc_farrow_branches        four branch FIRs of one lane
tiadc_farrow_horner          Horner evaluation
tiadc_trim                   gain, offset, rounding and saturation
tiadc_snapshot               snapshot buffer
tiadc_estimator              estimator
tiadc_corrections            core-owned delay, gain and offset registers
tiadc_core_regs              core side of the bus crossing, events, status
tiadc_ahb_slave              AHB-Lite slave, settings, holding register
tiadc_sync                   two-flop synchronizer
tiadc_reset_sync             reset synchronizer with test bypass
tiadc_clock_gate             integrated clock gate with scan enable
tiadc_sram_snapshot          wrapper of fakeram_256x64
tiadc_sram_stats             wrapper of fakeram7_128x64
===========================  ==================================================

Verification
------------

The top-level testbench (``tb/``) drives the four lanes from a converter model
with its own gain, offset and skew on each lane, runs the clocks at their
nominal periods and reaches the registers through a bus master. Every valid
output frame is compared with a bit-exact model of the correction path, using
whichever corrections could be in force when the frame left. The bench runs in
Verilator through the sign-off ``bench`` check, once for each plusargs entry of
``design.json``:

=========================  =========================================================
Run                        Checks
=========================  =========================================================
``test=workload``          sustained traffic with the estimator running, throughput
``test=align``             marker alignment at lane skews of 0 to 4 entries, marker
                           on the fourth edge after a lane reset
``test=lane_reset``        each lane reset for 1 to 3 periods at every write-pointer
                           phase, events and ``irq``
``test=core_reset``        core resets at every read-pointer phase, count alignment,
                           resets across core accesses, core_clk stopped during a
                           write
``test=bus_reset``         ``hresetn`` alone and during core accesses, core_clk
                           stopped across a bus reset
``test=fifo``              wander within the tolerance, stopped forwarded clock,
                           drift into underflow and overflow
``test=estimator``         closed-loop convergence, a bus write against the steps,
                           no step while the lanes are not aligned
``test=estimator_100mhz``  100 MHz tone with 1% gain error on lane 2
``test=registers``         register map, unmapped addresses, holding register,
                           snapshot dump, accesses while the core is in reset
``test=statistics``        a clear against a store, statistics memory and totals
                           over 18 blocks after a core reset
``test=limits``            full scale, over-range, the ends of every correction
                           range, estimator steps past the range ends
``test=vectors``           the reference model's vectors replayed through the ports
=========================  =========================================================

A few checks need more than the comparison of frames:

* Clear against a store. ``test=statistics`` first writes a correction at
  eight times that sweep the last item updates of a block's store. Once
  ``BLOCKS`` shows no valid slot, every total must read 0.
* Statistics ring. After a core reset mid-estimation, ``test=statistics`` runs
  18 blocks with steps off. The slot words of blocks 0 to 2, 16 and 17 are
  compared with statistics computed from the held snapshot, so blocks 16 and
  17 are seen to replace blocks 0 and 1. The totals must read 0 after the
  reset, and after every block each total must equal the 48-bit sum of its
  statistic over the valid slots as read back. ``BLOCKS`` must show the
  number of blocks done and of valid slots, which stays at 16 from block 15
  on.
* Clamped steps. ``test=limits`` gives lane 3 an offset of +140 input LSB,
  lane 1 one of -140 and lane 2 a gain of 0.45, so the estimator wants values
  beyond the register ranges. From OFFSET_3 = -2040, OFFSET_1 = 2047 and
  GAIN_2 = 65500 the first decision must give exactly -2048, 2047 and 65535.
  Lane 1 is then corrected in the converter model, and the next decision must
  lower OFFSET_1 by 8: the clamped step recorded direction up, so the reversal
  drops the exponent from 4 to 3 first.
* Unmapped addresses. ``test=registers`` writes all ones to fifteen unmapped
  addresses in the bus-side and core ranges, then reads 0 from each and
  finds every setting and correction unchanged and no capture started. The
  high halves of unmapped items read 0 while the holding register holds data.
  While the core is in reset, a core register answers ERROR and the unmapped
  addresses still answer OKAY with 0, as an unmapped read does while a
  timed-out access is pending (``test=core_reset``).
* Bus reset with core_clk stopped. ``test=bus_reset`` stops core_clk during a
  read of GAIN_1, at times that sweep the core's last cycles before its
  acknowledge, pulses ``hresetn`` and restarts core_clk within two hclk cycles
  of the release. The read of DELAY_3 in the first cycle after the release
  must still return DELAY_3. In release 1.1 the same test then runs 120 more
  abandoned accesses (``stopped_cases``, also run alone as
  ``test=bus_reset_stopped``). The abandoned access is a read of GAIN_1, then a
  write of it, with the stop times swept from 3.3 to 5.3 ns after the request
  in steps of 0.4 ns. core_clk comes back 0, 1, 2, 3, 5, 20 or 200 hclk cycles
  after the release, and the read of DELAY_3, a write and its read-back follow.
  In a third set the read is issued in the first cycle after the release and
  core_clk comes back 1 to 100 cycles later, while it waits. Every read must
  return its own register with OKAY. An abandoned write must leave GAIN_1 at
  its old value or at the written one, and a read 24 core cycles after the
  next write must still show that write. On 1.0's RTL, 49 of the 120 fail,
  every one a read of DELAY_3 that returns GAIN_1 with OKAY (``make
  bus-reset-case``).

Four-state run
~~~~~~~~~~~~~~

``make xcheck`` runs the RTL in the simulator in four states, with every
register starting unknown. It releases all resets together, aligns the lanes on
a marker, reads registers local and in the core, and then runs one whole
estimator block: a snapshot of 2,048 frames, the estimator pass, the store and
a decision whose zero dead bands make every correction step. Any unknown on
``ddc_valid``, ``ddc_data``, ``scan_out``, ``hreadyout``, ``hresp`` or ``irq``
after the release, or on ``hrdata`` of a read, fails the run, and so does a run
in which no block ends in a step. ``make xcheck-selftest`` leaves the core
reset out and must fail.

Mutants
~~~~~~~

The sign-off ``mutants`` check must catch 26 of 30 mutants drawn over all
modules and 14 of 20 drawn in control logic. Two of the drawn mutants survive.
Neither changes anything at the ports that the interface fixes, for any input
that it allows, so no bench check can catch them.

``tiadc_lane_align``, lane 2's read side takes the pointer a cycle early
  Each read side takes the synchronized write pointer on the fourth core cycle
  after its reset ends. The mutant takes it on the third. The synchronizer
  restarts with its reset and already shows live values on the third cycle,
  so in simulation both load a current pointer, and the reader can only start
  one entry earlier, at an entry written after the reset. Marker alignment
  drops every entry ahead of the marker. Count alignment after a core reset
  may pick a target one count lower and start the aligned run one entry
  earlier, and the interface does not fix that entry, because it follows the
  phases of the clocks. An earlier start only widens the margin for an early
  marker, which the interface forbids anyway. The fourth cycle leaves the
  first synchronizer stage a cycle to settle after reset, which a zero-delay
  simulation cannot show.

``tiadc_est_totals``, bit 3 of the item counter inverts between stores
  The item counter steps through the twelve statistics and the four zero words
  while a store runs, and a store always starts by loading it with 0. Every use
  of it (the memory address, the selection of a total, the zero words, the end
  of the store) is qualified by a store in progress, so its value between
  stores never reaches a port. The mutant is equivalent to the design, but the
  check's proof does not finish within its time limit.

Release 1.1 adds a third survivor in the same draw, which its patch made
equivalent:

``tiadc_ahb_slave``, bit 0 of the settle count stuck at 0
  After a bus reset the bus side waits until the acknowledge has read low for
  four cycles in a row before it launches a request. The mutant counts 4, 2,
  0, a wait of two cycles. The acknowledge synchronizer shows a level that the
  core held through the reset two cycles after the release, so even the
  shorter wait sees it before a launch. In release 1.0 the core could still
  finish an abandoned access after the release and raise a new acknowledge
  later than that, which the bench's ``test=bus_reset`` caught. In release
  1.1 the bus reset resets the core side and blocks every step of an
  abandoned access, so no acknowledge can rise after the release and no port
  shows the difference. The four cycles stay as a settling margin for the
  synchronizer, which a zero-delay simulation cannot show.

Equivalence
~~~~~~~~~~~

Equivalence is established in steps, from the RTL to the netlist that is
handed over. Each step of the equivalence checker is a full proof whose
certificate is checked independently, and only a clean verdict passes.

=================================  ==========================  =====================================
Step                               Run by                      Kind
=================================  ==========================  =====================================
RTL to synthesized netlist         ``make equivalence`` (CI)   full proof, registers matched freely
synthesized to placed netlist      ``make equivalence-place``  full proof, ``scan_en`` held at 0
                                   (CI)
synthesized to routed netlist      ``make equivalence-final``  full proof, ``scan_en`` held at 0
                                   (``make signoff``)
synthesized to routed netlist      sign-off ``equiv``          full proof, ``scan_en`` held at 0
RTL to synthesized netlist         sign-off ``rtl``            not a full proof (see below)
=================================  ==========================  =====================================

Sign-off's own ``rtl`` check proves every output, clock, reset and macro input,
but leaves 2,005 of its 32,649 compare points in run 11 (the first that it
names lie in the branch FIRs) to 64 random runs of 20,000 cycles. The number
moves a little from run to run with the random start. The first step of the table
proves those points, so the chain from the RTL to the routed netlist is closed
by proofs.

What these proofs do not cover:

* the scan path. The steps after synthesis, where the scan flops stand, hold
  ``scan_en`` at 0 and leave out ``scan_out``, which the RTL ties low. The
  chains are checked by the scan shift simulation of the routed netlist.
* the SRAM macros, which are compared at their pins only. Their behaviour
  rests on the behavioural models of the two macros.
* the state at power-up. Registers are matched freely, with the RTL taken to
  start in any state, so the reset sequence itself is checked by the
  testbench, by the four-state simulation and by the gate-level runs of
  sign-off.
* glitches on clocks and resets, and the clock-domain crossings. Those are
  sign-off's ``crossings`` check and the testbench's.
* an unknown value in the RTL, which the first step may take as either value.
  The four-state simulation shows that no control output is unknown after
  reset.

Not covered
~~~~~~~~~~~

The bench cannot tell from the ports whether an abandoned write was carried
out before core_clk stopped, so it accepts either value of the register. Nor
does it abandon a memory read, or an access other than one to GAIN_1, with
core_clk stopped, and no access in it waits out the 128-cycle timeout after a
bus reset.

The ``else`` branch of the core's address decode (``tiadc_core_regs``, the
default target) cannot be reached from the ports, because the bus side sends
only mapped addresses to the core. It is the one uncovered branch of that
module.
