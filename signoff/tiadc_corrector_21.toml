# tiadc_corrector release 2.1 sign-off configuration: the reset
# synchronizers' bypass muxes as kept cells, by an ECO on the routed 2.0
# layout
#
# The design is the copy of 2.0's sources with the third patch applied, which
# make writes under build/eco/eco/new/eco/src, and the layout the ECO stage's
# in build/eco/eco/new/eco. The 2.0 cells that the ECO removes stand in the
# second include, which the ECO stage writes and make
# eco-eco-new-eco-release-views copies in. The variable layout names the
# routed DEF, so that crossings can be run on another netlist's DEF with -D.

include = ["signoff/tiadc_corrector.limits.toml", "signoff/tiadc_corrector_21.removed.toml"]
design = "build/eco/eco/new/eco/design.json"

[vars]
layout = "build/eco/eco/new/eco/final/tiadc_corrector.def"

[files]
synth = "build/eco/eco/new/eco/synth/tiadc_corrector.v"
def = "$layout"
gds = "build/eco/eco/new/eco/final/tiadc_corrector.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco/new/eco/src/constraints/tiadc_corrector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco/new/eco/src/constraints/tiadc_corrector_shift.sdc"]

# The ECO starts from the routed 2.0 layout. No 2.0 cell moves, the clock
# trees keep their cells, places and sinks, and the ports, their shapes and
# order and the outline stay. The only 2.0 cells that go are the four OA222
# cells that synthesis made of the lane reset synchronizers' bypass muxes,
# each replaced by the kept cell in its place. The other six synchronizers'
# muxes pass no raw reset to data logic in 2.0 and stay as 2.0 placed them.
[frozen]
start = "build/eco/eco/new/final/tiadc_corrector.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.1 changes 2.0 by an ECO that swaps the bypass muxes for kept cells; the removed cells are listed with their reason in the second include"

# The patch's own count, from the swap plan that comes before the layout
# (flow/eco_swaps.py): four gates give way to four kept cells, which read
# and drive 16 nets. Repair may add up to five buffers on each kept cell's
# output, which bounds the cells added at 4 + 5 x 4 = 24 and the cells
# removed at the four gates. The nets that the new cells drive or read are
# at most 16 + 2 x 20 = 56, and the router may move as many neighbours out
# of their way again, so the nets routed anew are bounded at 112.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 112

# Release 2.0 drew 89.4307 mW on the workload (its row in runs/signoff.csv,
# 89.43 mW as the README rounds it), and the swap must not draw more. The
# goal was first written as the rounded 89.43, which the first 2.1 layout's
# 89.4305 mW failed (run 17).
[[goal]]
figure = "power_mw"
max = 89.4307

# Both SRAMs have a typical view only. The kit's fakeram7_128x64 ships no
# usable model, so both take the project's own.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan is swapped in and stitched after the floorplan, so equivalence holds
# the enable off and leaves the chain ports alone.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# Lockup latches join the scan chains where they pass from one clock tree to
# the next.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low"

# AHB-Lite inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[0] only tells a sequential transfer from a non-sequential one, which the slave handles alike, and no register has bits 31 to 28"

# Crossings, scan shift
# In shift every register runs on the scan clock and test_mode passes the
# reset ports straight to the registers.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets during shift"

# Crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb.u_core_rst_seen.sync_stage1_q*"]
reason = "the bus side follows the raw core reset through a two-flop synchronizer to answer ERROR while the core is in reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
reason = "asynchronous resets, asserted at any time and released through reset synchronizers in each domain they reach"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn_q"]
to = ["u_bus_rst_sync.stage*"]
reason = "the bus reset as the bus side samples it also resets the core side of the bus handshakes, asserted at once and released through a reset synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.wr_ptr_gray_q*", "u_lane1.wr_ptr_gray_q*", "u_lane2.wr_ptr_gray_q*", "u_lane3.wr_ptr_gray_q*"]
reason = "Gray write pointer of a lane FIFO, one bit changes per write"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.storage_q*", "u_lane1.storage_q*", "u_lane2.storage_q*", "u_lane3.storage_q*"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_align.beat_q*", "u_align.beat_live_q"]
to = ["u_lane0.u_beat_sync.sync_stage1_q*", "u_lane1.u_beat_sync.sync_stage1_q*", "u_lane2.u_beat_sync.sync_stage1_q*", "u_lane3.u_beat_sync.sync_stage1_q*"]
reason = "core beat, one flop that changes every four core cycles, and the core's live flag, a level that falls in core reset, each into a two-flop synchronizer in each lane; the lane flags a stopped core_clk after five equal samples of the beat, and only while the flag is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.stall_q*", "u_lane1.stall_q*", "u_lane2.stall_q*", "u_lane3.stall_q*"]
reason = "stall flag of each lane's core clock watch, a level held until the beat changes again, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.acc_req_q", "u_ahb.set_req_q"]
reason = "four-phase requests of the bus access and settings handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.acc_addr*", "u_ahb.acc_write*", "u_ahb.acc_wdata*", "u_ahb.set_word_q*"]
to = ["u_core_regs.addr_q*", "u_core_regs.write_q*", "u_core_regs.wdata_q*", "u_core_regs.settings_q*"]
reason = "access address, data and settings word, held until the acknowledge and taken after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ack_q", "u_core_regs.set_ack_q", "u_core_regs.irq_core"]
reason = "four-phase acknowledges and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata_q*"]
reason = "read data, held with the acknowledge and taken after the synchronized acknowledge"

# Hand-off views of release 2.1 kept in views/2.1/: make
# eco-eco-new-eco-handoff writes them and make eco-eco-new-eco-release-views
# copies them in.
[[rebuilt]]
committed = "views/2.1/tiadc_corrector.lef"
built = "build/eco/eco/new/eco/handoff/tiadc_corrector.lef"

[[rebuilt]]
committed = "views/2.1/tiadc_corrector_*.lib"
built = "build/eco/eco/new/eco/handoff/tiadc_corrector_*.lib"

[[rebuilt]]
committed = "views/2.1/tiadc_corrector_pins.txt"
built = "build/eco/eco/new/eco/handoff/tiadc_corrector_pins.txt"
