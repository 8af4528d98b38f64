# tiadc_corrector release 2.2 sign-off configuration: the rulings on the
# faults of 2.1, the alignment's start level and the reset synchronizers, on a
# new layout behind 2.1's abstract
#
# The design is the copy of 2.1's sources with the rulings patch and the
# alignment and reset patch applied, which make writes under
# build/eco/eco/new/eco/eco/src, synthesized, placed and routed afresh there
# with the settings of flow/settings_2.0.tcl. The
# variable layout names the routed DEF, so that crossings can be run on
# another netlist's DEF with -D.

include = "signoff/tiadc_corrector.limits.toml"
design = "build/eco/eco/new/eco/eco/design.json"

[vars]
layout = "build/eco/eco/new/eco/eco/final/tiadc_corrector.def"

[files]
synth = "build/eco/eco/new/eco/eco/synth/tiadc_corrector.v"
def = "$layout"
gds = "build/eco/eco/new/eco/eco/final/tiadc_corrector.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco/new/eco/eco/src/constraints/tiadc_corrector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco/new/eco/eco/src/constraints/tiadc_corrector_shift.sdc"]

# Release 2.2 is laid out anew with 2.1's layout settings, as 2.0 was.
# The chip top places 2.2 where it placed 2.1, so the ports, their shapes and
# order and the outline stay those of the routed 2.1 layout. Placement and
# netlist are new.
[frozen]
start = "build/eco/eco/new/eco/final/tiadc_corrector.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a new layout of 2.1's design with three patches, behind 2.1's abstract"

# Release 2.1 drew 89.4306 mW on the workload with 51,745 placed cells (run
# 17). The trial netlist of 2.2 has 3,826 cells in the new cones and 71 new
# registers against 3,506 cells and registers of 2.1 that they replace, 320
# more. At 2.1's mean power per cell that is 320 x 89.4306 mW / 51,745 =
# 0.55 mW. Twice the cells and twice the power allow for the buffers and
# wires that a layout adds, so the bounds are 51,745 + 640 = 52,385 placed
# cells and 89.4306 + 1.11 = 90.54 mW. The alignment and reset patch adds ten
# synchronizer flops with five bypass cells, a clock gate and a few gates,
# about 30 cells, which that allowance covers.
[[goal]]
figure = "power_mw"
max = 90.54

[[goal]]
figure = "placed_cells"
max = 52385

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
reason = "asynchronous resets, asserted at any time; each clears the first flop of a reset synchronizer in each domain it reaches, whose second flop takes the assertion and the release on that clock, and the synchronizers of the bus handshakes and of the sample stream clear their second flop at once too"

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
from = ["u_core_regs.ack_q", "u_core_regs.set_ack_q"]
reason = "acknowledges of the four-phase access and settings handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.events_q*"]
reason = "EVENTS bits into a two-flop synchronizer each in the bus domain, for the interrupt; each bit is a level that stays set until it is cleared"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata_q*"]
reason = "read data, held with the acknowledge and taken after the synchronized acknowledge"

# Hand-off views of release 2.2 kept in views/2.2/: make
# eco-eco-new-eco-eco-handoff writes them and make
# eco-eco-new-eco-eco-release-views copies them in.
[[rebuilt]]
committed = "views/2.2/tiadc_corrector.lef"
built = "build/eco/eco/new/eco/eco/handoff/tiadc_corrector.lef"

[[rebuilt]]
committed = "views/2.2/tiadc_corrector_*.lib"
built = "build/eco/eco/new/eco/eco/handoff/tiadc_corrector_*.lib"

[[rebuilt]]
committed = "views/2.2/tiadc_corrector_pins.txt"
built = "build/eco/eco/new/eco/eco/handoff/tiadc_corrector_pins.txt"
