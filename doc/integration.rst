Integration notes
=================

``tiadc_corrector`` is one flat hard block with ten SRAM macros inside. The
chip places one copy beside each 4.9152 GS/s converter, between the converter's
lane outputs to the south and the digital down-converter, which abuts the north
edge. This page lists what the chip must provide and what it gets. The ports
and registers are specified in the interface description, "tiadc_corrector
interface".

Clocks
------

==========  ==========  ===============================================================
Clock       Frequency   Source and requirement
==========  ==========  ===============================================================
core_clk    1228.8 MHz  chip clock generator, the sample clock divided by 4; the
                        down-converter must be clocked from the same root, because
                        its input budget assumes the block's mean clock arrival
fwd_clk0-3  614.4 MHz   forwarded by the converter lanes, duty cycle 50 +/- 3%;
                        phase to core_clk unknown and drifting within +/- 1 entry
                        (1.63 ns) after alignment
hclk        300 MHz     fabric clock, asynchronous to all others
==========  ==========  ===============================================================

A stopped or glitched forwarded clock must be followed by a lane reset and a
new marker from the converter, because the lane's entry count falls behind.

Resets and start-up
-------------------

All four kinds of reset are independent. A typical start-up is:

1. Hold ``core_rst_n``, ``hresetn`` and ``lane{k}_rst_n`` low with all clocks
   running.
2. Release ``hresetn`` and program the settings (``EST_STEP``,
   ``EST_DEADBAND``, ``IRQ_ENABLE``). The slave takes a transfer in the first
   cycle after release.
3. Release ``core_rst_n`` and the lane resets. The converter sends its marker
   on all four lanes at one sampling instant, on the fourth rising edge of each
   forwarded clock after its lane reset is released or later, with the four
   lanes within two forwarded-clock periods of each other.
4. ``STATUS[0]`` (aligned) rises and ``ddc_valid`` follows 16 core cycles
   later. Set ``CTRL[0]`` to start the estimator.

After a core reset alone the block re-aligns from the lane entry counts with no
new marker. After a lane reset or a FIFO overflow or underflow it needs new
markers on all four lanes, so the converter must be reset (or must resend its
marker) and software sees ``EVENTS[0]`` and, when enabled, ``irq``.

Pins
----

The pin order below is the team's order for the abutting blocks. Pins are on
M5 on the north and south edges, M4 on the east edge and M6 on the west edge.

==========  ===================================================================
Edge        Order
==========  ===================================================================
south       per lane, west to east: ``lane{k}_rst_n``, ``lane{k}_data[0..5]``,
            ``fwd_clk{k}``, ``lane{k}_data[6..11]``, ``lane{k}_ovr``; lane 0 at
            the west end, each group centred in its quarter of the edge
north       ``ddc_data[0]`` to ``ddc_data[63]`` from west to east, then
            ``ddc_valid``
east        ``core_clk`` at the middle; above it, going north, ``core_rst_n``,
            ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``htrans``,
            ``hwrite``, ``hsize``, ``haddr[0..15]``, ``hreadyout``, ``hresp``,
            ``irq``, ``hrdata[0..15]``; below it, going south,
            ``hrdata[16..31]``, ``hwdata[0..31]``
west        ``scan_en``, ``test_mode``, then ``scan_in[k]`` beside
            ``scan_out[k]`` for chains 0 to 7
==========  ===================================================================

Port timing
-----------

==========================  ==========================================================
Ports                       Budget
==========================  ==========================================================
lane{k}_data, lane{k}_ovr   valid 230 ps before to 230 ps after each edge of
                            ``fwd_clk{k}`` at the pin
ddc_data, ddc_valid         launched from the block's output registers; 55% of the
                            core period is left to the down-converter, counted
                            from the mean clock arrival inside the block
bus inputs and outputs      1.5 ns against hclk
every input                 driven by a cell no stronger than BUFx4_ASAP7_75t_R
every output                at least 4 fF (10 fF on the bus outputs)
==========================  ==========================================================

Power
-----

The supplies VDD and VSS are the M7 straps, which the chip's M8 and M9 grid
must cross. The static drop allowed inside the block is 3% of the supply per
rail, and the chip's own grid adds to it.

Scan
----

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz
with ``scan_en`` and ``test_mode`` high and one scan clock on all six clock
ports. The scan flops drive only QN, so every chain inverts: a bit shifted in
comes out inverted if the chain holds an odd number of inversions. The chain
lengths and inversions of a build are in its scan report
(``build/pnr/scan_chains.txt``).

Hand-off views
--------------

``make handoff`` writes the hand-off set to ``build/handoff/``: the GDS with
the standard cells merged (the SRAMs are the kit's abstracts and have no
layout of their own), an abstract LEF, Liberty timing models at SS and FF, the
final netlist, the SPEF and the SDC of both modes. Each Liberty model is
written in a session with only its own corner loaded, from a copy of the
functional SDC without the driving cells. A check holds the views to each
other (pins, directions, die size). ASAP7 has one set of extraction rules, so
one SPEF serves both corners.

Some things the chip top must take over:

* The abstract LEF blocks M1 to M7 over the whole die, so the top routes over
  the block on M8 and M9 only.
* The timing models leave out the exceptions that use ``-to`` or
  ``-through``, so the resets' false paths and bounds must be repeated in the
  top's SDC.
* At FF without a driving cell, ``scan_in[5]`` misses hold by 0.6 ps in the
  model; with the BUFx4 driver of the constraints it meets it by 7.5 ps.
* Both SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``.
