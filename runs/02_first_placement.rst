Run 02: first placement
=======================

The first run of the floorplan, power grid, scan swap and stitching, and
placement with design repair only, on the 6-tap netlist.

======================================  ================================
Figure                                  Value
======================================  ================================
core, die                               202.50 x 101.25 um, 206.82 x 103.41 um
starting utilization                    55.55%
scan                                    9,566 flops in 8 chains, 5 lockup latches
placed cells                            47,814, plus 2,918 taps
core_clk worst slack                    -102 ps, ``u_corr.g_farrow[3].u_branches``
fwd_clk2 and fwd_clk3 worst slack       -85 and -108 ps, from ``scan_in``
hold at FF, before the tree             -5 ps, a snapshot SRAM's ``addr_in``
======================================  ================================

Two causes. The correction path's branch FIRs missed by 102 ps because
placement repaired only slew and capacitance, not setup. The scan inputs of
chains 0 to 3 were timed against the rising edge of the lane clock, but those
chains start on a falling-edge capture flop, so the path from the west edge to
lane 3 had half a lane period. Run 03 fixed both.

A global route of this placement, as a trial of capacity, used 24% of the
tracks (M4 the most, 38%) and left an overflow of 6 edges, with 416 mm of wire.
Routing capacity is not a concern at this utilization.
