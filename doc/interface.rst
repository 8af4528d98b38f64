tiadc_corrector interface
=========================

This is what is seen at the ports and registers of ``tiadc_corrector``, in
enough detail to verify the block from. The arithmetic of the correction path
and the estimator is given in the specification, "tiadc_corrector
specification".

Ports
-----

============================  ====  =====  ===========  ===============================================
Port                          Dir   Width  Clock        Function
============================  ====  =====  ===========  ===============================================
core_clk                      in    1                   core clock, 1228.8 MHz
core_rst_n                    in    1      async        core reset, active low
fwd_clk{k}, k = 0..3          in    1                   forwarded lane clock, 614.4 MHz
lane{k}_rst_n                 in    1      async        lane reset, active low
lane{k}_data                  in    12     fwd_clk{k}   sample, two's complement, both edges
lane{k}_ovr                   in    1      fwd_clk{k}   over-range bit, both edges
ddc_data                      out   64     core_clk     lane k on bits 16k+15 to 16k
ddc_valid                     out   1      core_clk     ddc_data holds an aligned frame
hclk                          in    1                   bus clock, 300 MHz
hresetn                       in    1      hclk         bus reset, active low, synchronous; sampled
                                                        on hclk for both sides of the crossings
hsel, haddr[15:0], htrans,    in           hclk         AHB-Lite address phase
hwrite, hsize, hready
hwdata                        in    32     hclk         AHB-Lite write data
hreadyout, hresp, hrdata      out          hclk         AHB-Lite response
irq                           out   1      hclk         interrupt, active high level
scan_en                       in    1                   scan shift enable
test_mode                     in    1                   test mode, bypasses reset synchronizers
scan_in                       in    8      scan clock   scan chain inputs
scan_out                      out   8      scan clock   scan chain outputs
============================  ====  =====  ===========  ===============================================

Converter lanes
~~~~~~~~~~~~~~~

Each lane is double data rate, centre aligned on both edges of its forwarded
clock. The rising-edge sample is the earlier one in time. Lane ``k`` carries
full-rate samples ``x[4m+k]``.

The marker is the sample ``{ovr = 1, data = 12'h000}`` on a rising edge. After a
lane reset the converter sends it on all four lanes at the same sampling instant,
on the fourth rising edge of the lane's forwarded clock after the release of
``lane{k}_rst_n`` or later. It sends no marker while any lane reset is
asserted, and after several lane resets it sends one set, after the release of
the last. From release 2.2 a lane reset drops whatever the four readers hold,
so the lanes align on that last set, and it must stay asserted for at least
one period of the lane's forwarded clock. The markers of the four lanes must arrive within 2
forwarded-clock periods of each other. A stopped or glitched forwarded clock must
be followed by a lane reset and a new marker.

Down-converter output
~~~~~~~~~~~~~~~~~~~~~

``ddc_valid`` is high for every frame that the block sends after alignment. While
the lanes stay aligned it stays high in every cycle. The first and the last
frame of an aligned run are not sent, because the taps of their filters reach
outside the run. ``ddc_data`` is 0 in every cycle in which ``ddc_valid`` is low.

Bus
~~~

The slave is AHB-Lite with 32-bit data. Only word transfers (``hsize`` = 2) to
word-aligned addresses are supported; any other size gets an ERROR response.
``hreadyout`` is held low while an access waits for the core. Unmapped
addresses read 0 and ignore writes, with an OKAY response.

Register map
------------

Offsets are in bytes. Registers below 0x100 are in the hclk domain and answer
without the core. Registers from 0x100 are in the core and are reached through
the bus crossing. Bits above a field read 0.

Bus-side registers
~~~~~~~~~~~~~~~~~~

==========  ============  ======  ======================================================  ===========
Offset      Name          Access  Fields                                                  Reset
==========  ============  ======  ======================================================  ===========
0x000       ID            RO      block identifier                                        0x54414443
0x004       CTRL          RW      [0] est_enable, [1] snap_hold                           0x00000000
0x008       EST_STEP      RW      [3:0] delay_step_max, [7:4] delay_step_min,             0x00040606
                                  [11:8] gain_step_max, [15:12] gain_step_min,
                                  [19:16] offset_step_max, [23:20] offset_step_min,
                                  [27:24] blocks_per_step - 1
0x00C       EST_DEADBAND  RW      [4:0] gain_shift, [12:8] delay_shift                    0x0000100C
0x010       IRQ_ENABLE    RW      [15:0] one enable for each bit of EVENTS                0x00000000
0x014       BUS_STATUS    RO      [0] core in reset, [1] a timed-out access is pending    0x00000000
==========  ============  ======  ======================================================  ===========

Core registers
~~~~~~~~~~~~~~

==========  ============  ======  ======================================================  ===========
Offset      Name          Access  Fields                                                  Reset
==========  ============  ======  ======================================================  ===========
0x100       STATUS        RO      [0] aligned, [4:1] lane k holds its marker,             0
                                  [5] estimator busy, [6] capture busy,
                                  [7] snapshot valid
0x104       EVENTS        W1C     [0] alignment lost, [4:1] FIFO overflow lane k,         0
                                  [8:5] FIFO underflow lane k, [12:9] over-range seen
                                  on lane k (a sample with its over-range bit that
                                  leaves the FIFO in an aligned run, the marker not
                                  counted), [13] block done, [14] snapshot done (the
                                  end of every capture, the estimator's too),
                                  [15] block discarded
0x108       SNAP_CTRL     RW      write [0] = 1 starts a capture; read [0] capture        0
                                  busy, [1] snapshot valid, [2] last capture aborted
0x10C       BLOCKS        RO      [15:0] blocks done, [20:16] valid slots n               0
0x140+4k    DELAY_k       RW      [9:0] signed delay code of lane k. DELAY_0 reads 0      0
                                  and ignores writes, and a write to it is no correction
                                  write (it discards no block and cancels no decision)
0x150+4k    GAIN_k        RW      [15:0] gain of lane k, 1.0 = 0x8000                     0x00008000
0x160+4k    OFFSET_k      RW      [11:0] signed offset of lane k in output LSBs           0
0x200+8i    TOTAL_i       RO      running total i = 0..11, 64-bit, sign-extended          0
0x2000      STATS         RO      statistics memory, 256 words of 64 bits; M and P        undefined
                                  sign-extended to 64 bits, Q zero-extended
0x4000      SNAPSHOT      RO      snapshot memory, 2,048 words of 64 bits                 undefined
==========  ============  ======  ======================================================  ===========

``irq`` is high while an EVENTS bit and its IRQ_ENABLE bit are both set.
The EVENTS bits reach the hclk domain through two-flop synchronizers, so a new
event raises ``irq`` two or three hclk cycles after it is set in the core,
and a clear lowers it as late. A write of IRQ_ENABLE acts on ``irq`` on the
hclk edge at which the register takes the new value.

Total ``i`` is ``M_i`` for ``i`` = 0 to 3, ``Q_(i-4)`` for 4 to 7 and ``P_(i-8)``
for 8 to 11. Statistics word ``16 s + i`` holds statistic ``i`` of slot ``s``.
Snapshot word ``w`` holds frame ``w`` of the last capture.

Reads of 64-bit items
~~~~~~~~~~~~~~~~~~~~~

A 64-bit item (a total, a statistics word or a snapshot word) is read as two
words. A read of the low half (offset ``+0``) fetches the whole item from the
core, returns its bits 31:0 and loads bits 63:32 into the holding register. A
read of the high half (offset ``+4``) returns the holding register without
reaching the core. The two halves are therefore always from one item, whatever
the core does between the reads. The holding register is shared by all items
and is cleared by ``hresetn``.

Collisions and ordering
-----------------------

============================================  ==========================================================
Case                                          Outcome
============================================  ==========================================================
bus write to a correction and an              the bus value is stored; the estimator's other steps of
estimator step in the same cycle              that cycle still apply; the estimator goes on from the
                                              written value
bus write to a correction while a block is    the block is discarded. GAIN_0 counts as a correction
captured or processed                         here, also when the value written equals the old one
bus write to a correction at any time         the valid slots and the totals are cleared, also when no
                                              block is in progress
new capture while a block is processed        the block is discarded. The valid slots and the totals stay
                                              as they were
bus write to a correction during a decision   the decision is cancelled and none of its steps apply
bus write to a step size, dead band or        the corrections are unchanged; the new setting applies
enable                                        from the next decision. A decision uses the settings in
                                              force in the core when it begins, until it commits, so
                                              ``est_enable`` falling during a decision does not cancel it
``est_enable`` falls or the lanes lose        the block is discarded: EVENTS[15] is set and EVENTS[13]
alignment during a block's capture or         is not, and BLOCKS does not count it. The valid slots and
processing, before its store                  the totals stay as they were
``est_enable`` falls or the lanes lose        the block is discarded as above, and the whole statistics
alignment during a block's store, before its  state is cleared (valid slots 0, every total 0), because
last write                                    the slot and the totals already hold part of the block
``est_enable`` falls after a store's last     the block counts
write
bus read of a correction                      the live value
bus read of the snapshot during a capture     the memory word as it is; the order against the capture
                                              is free. A read of the macro being written waits until
                                              the capture moves on, at most 256 core cycles. Set
                                              ``snap_hold`` and wait for capture busy to clear to read
                                              a whole snapshot
bus read of the snapshot against the          the estimator reads first; the bus read waits at most
estimator                                     four core cycles
capture request while a capture is busy       a bus request is ignored. A request of the estimator waits
                                              for that capture and processes its snapshot
bus capture request while the lanes are not   kept. SNAP_CTRL[0] reads 1 from the request, SNAP_CTRL[1]
aligned                                       keeps its value, and the capture starts at the first aligned
                                              frame. A second request while it waits is ignored. The
                                              estimator's own request is not kept
EVENTS clear of a bit in the same core cycle  the bit stays set
as a new event of that bit
============================================  ==========================================================

Accesses across resets
~~~~~~~~~~~~~~~~~~~~~~

============================================  ==========================================================
Case                                          Outcome
============================================  ==========================================================
core access while the core is in reset        ERROR, once the core reset is seen in the hclk domain
core access that gets no answer               ERROR after 128 hclk cycles; the request and its address
                                              and data stay held until the core answers or either side
                                              resets, and the access may still take effect. Further
                                              core accesses get ERROR meanwhile
first hclk cycle after hresetn rises          a transfer is accepted and carried out
first core cycle after core_rst_n is          the core takes a fresh copy of the settings; a bus
released                                      access waits for the core and is carried out
hresetn during a core access                  the access is abandoned. From the hclk edge that samples
                                              the reset the core side takes no further step of it,
                                              even with core_clk stopped. A write that the core had
                                              carried out keeps its effect, any other abandoned access
                                              is dropped, and no later access gets its answer
hresetn during a core access with core_clk    the same, whenever core_clk restarts. The next core
stopped                                       access waits for core_clk like any other and gets ERROR
                                              after 128 hclk cycles if it does not come back
snapshot read abandoned by hresetn during a   the first snapshot read after the reset waits for the
capture                                       abandoned read as well as for its own macro, up to 512
                                              core cycles (417 ns, 125 hclk cycles at 1228.8 MHz)
pulse on hresetn between hclk edges           none
lane reset                                    alignment is lost, EVENTS[0] is set, ``ddc_valid`` falls.
                                              Frames read before the core sees the reset may still be
                                              sent, in order, and none read after it is sent
lane reset while the lanes are not aligned    no EVENTS bit is set
lane reset during the marker search of an     every reader drops what it holds, so the lanes align on the
earlier lane reset (before, on or after its   markers sent after the last lane reset. A marker that
markers)                                      reaches a FIFO while any lane reset is asserted, or within
                                              two core cycles after the core sees the last release, is
                                              dropped
overflow of a lane while it waits in the      no EVENTS bit; that lane drops its head entry and searches
search that a lane reset started              on
core_clk stop during that search              as in the table of core clock stops, row "such a stop
                                              during the marker search or count alignment"
core reset during that search                 no count alignment. The lanes align on markers that reach
                                              the FIFOs after the core reset, and otherwise on the next
                                              lane reset's markers
``core_rst_n`` with a capture request         the request is dropped, SNAP_CTRL reads 0
waiting
``hresetn`` or a lane reset with a capture    the request keeps waiting, SNAP_CTRL[0] reads 1
request waiting
loss of alignment during a capture that a     the capture is aborted as any other: SNAP_CTRL[0] and [1]
waiting request started                       read 0, SNAP_CTRL[2] reads 1, EVENTS[14] is not set
``hresetn``                                   ``irq`` is low from the first hclk edge that samples the
                                              reset until, after the release, an EVENTS bit and its
                                              IRQ_ENABLE bit are both set. EVENTS keeps its bits, so an
                                              enable written for a bit still set raises ``irq`` at once
============================================  ==========================================================

Releases up to 2.1 differ from these tables in eight rows. A lane reset during
the marker search of another could leave the lanes unaligned until a core
reset, and a core reset during such a search could align the lanes on the
counts of two marker sets. A write of GAIN_0 neither discarded a block nor
cancelled a decision, a decision read its settings live, a store counted
whatever happened to ``est_enable`` and alignment after it began, a capture
request before alignment was dropped, and ``irq`` could stay high for a
settings round trip after ``hresetn`` or a write of IRQ_ENABLE. Their lane and
bus resets could also reach some flops of one function at a clock edge and the
rest at the next, so a lane reset could end alignment without setting
EVENTS[0], and the core could run on a settings word that software never
wrote. Their FIFOs can overflow within the stated skew and drift
(specification, "Lane alignment").

Release 1.0 (commit d75eda3) left the core side of the handshakes to the core
reset alone. It asked for core_clk to run, or to restart within two hclk
cycles of the release of ``hresetn``, before the first core access after a bus
reset, because after a later restart that access could take the abandoned
access's answer. Release 1.1 drops that rule.

Core clock stops
~~~~~~~~~~~~~~~~

core_clk may stop while the forwarded clocks run, for example around a bus
reset. From release 1.2 each lane's write side watches the core's beat and
flags a stop, and the core treats the flag as an overflow of that lane.

============================================  ==========================================================
Case                                          Outcome
============================================  ==========================================================
core_clk stops for 16 core cycles or more     alignment is lost at the restart. EVENTS[0] is set, and
while the lanes are aligned                   the overflow bit of every lane; an underflow bit may be
                                              set too when the seen level wraps to 0. ``ddc_valid``
                                              falls, and the frames still in the correction path are
                                              not sent either, so no frame read after the restart and
                                              none whose taps reach into one is sent. The stream stays
                                              off until new markers or a core reset
core_clk stops for fewer than 16 core         either the same, when a stall flag or a lane's level
cycles while the lanes are aligned            shows the stop, or alignment goes on. Then nothing was
                                              overwritten and the readers stopped together, so every
                                              sample is sent in order, later by the length of the
                                              stop, and no EVENTS bit is set
such a stop, then a lane reset of all four    marker alignment on the new markers
lanes
such a stop, then a core reset                count alignment from the entry counts when every lane
                                              has seen a marker since its lane reset, so no lane reset
                                              is needed; marker alignment otherwise
such a stop during the marker search or       the search starts again from the write pointers, so a
count alignment                               marker already written is lost and the lanes must be
                                              reset. Each lane watches core_clk again at most 8
                                              forwarded-clock periods after the release of its lane
                                              reset, and at most 6 after the release of ``core_rst_n``
                                              (specification, "Core clock watch"). A stop that begins
                                              before every lane watches again may set no overflow bit,
                                              since a lane that does not watch raises no stall flag and
                                              a reader counts a flag only when it rises after the reader
                                              has taken its pointer. Where it sets none, the search goes
                                              on and the stop sets no EVENTS bit: after a lane reset the
                                              lanes may align on markers written during the stop, or
                                              stay unaligned until the next lane reset where those
                                              markers were overwritten, and after a core reset the count
                                              alignment may go on, on entries written during the stop
such a stop during a snapshot capture         the capture is aborted (SNAP_CTRL[2]) unless its last
                                              word was written before the error
core reset with the lanes running             no stall flag; the write sides stop watching until the
                                              core is out of reset
============================================  ==========================================================

Releases 1.0 and 1.1 have no such watch. After a stop they may go on over
overwritten entries with ``ddc_valid`` high, and with the lanes out of step.
