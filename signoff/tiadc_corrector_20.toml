# tiadc_corrector release 2.0 sign-off configuration: release 1.2's design
# on a new layout
#
# The design is the twice patched copy of the sources that make writes under
# build/eco/eco/src, synthesized, placed and routed afresh in build/eco/eco/new
# with the settings of flow/settings_2.0.tcl.

include = "signoff/tiadc_corrector.limits.toml"
design = "build/eco/eco/design.json"

[files]
synth = "build/eco/eco/new/synth/tiadc_corrector.v"
def = "build/eco/eco/new/final/tiadc_corrector.def"
gds = "build/eco/eco/new/final/tiadc_corrector.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco/src/constraints/tiadc_corrector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco/src/constraints/tiadc_corrector_shift.sdc"]

# The chip top places release 2.0 where it placed 1.2, so the ports, their
# shapes and order and the outline stay those of the routed 1.2 layout.
# Placement and netlist are new.
[frozen]
start = "build/eco/eco/final/tiadc_corrector.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of release 1.2's design behind the same abstract"

# Release 1.2's routed layout drew 90.45 mW on the workload with 54,335
# placed cells, of them 3,581 hold buffers (run 14). The new layout must come in
# below both.
[[goal]]
figure = "power_mw"
max = 90.45

[[goal]]
figure = "placed_cells"
max = 54334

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

# Synthesis maps each lane's reset bypass mux (test_mode ? rst_in : s, with s
# the lane reset synchronizer's second stage) into an OA222 that also reads
# the raw lane reset in a redundant term: the active-high reset
# (!test_mode | !rst_in) & (test_mode | !s) & (!rst_in | !s), which with
# test_mode low is !s & (!rst_in | !s) = !s. The structural search follows
# that term into every register behind the synchronizer. With test_mode low
# their next state does not depend on rst_in: the equivalence proofs hold the
# netlist to the RTL, where the mux passes s alone. And rst_in falls only
# together with the asynchronous clear of s and rises while s is still low,
# which holds the reset asserted whatever rst_in does. Release 1.2's ECO
# copied the same mux into its watch flops alone; a fresh synthesis puts it
# before the whole lane.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
to = ["u_lane*.storage_q*", "u_lane*.wr_ptr_q*", "u_lane*.wr_ptr_gray_q*", "u_lane*.next_count_q*", "u_lane*.marker_seen_q", "u_lane*.beat_last_q", "u_lane*.quiet_q*", "u_lane*.stall_q", "u_lane*.watching_q", "u_lane*.u_beat_sync.sync_stage*"]
reason = "the raw lane reset reaches the lane's registers only through a redundant term of the synthesized reset bypass mux; with test_mode low their next state does not depend on it (equivalence proofs against the RTL), and it changes only with the asynchronous clear of the synchronizer that the mux passes"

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

# Hand-off views of release 2.0 kept in views/2.0/: make eco-eco-new-handoff
# writes them and make eco-eco-new-release-views copies them in.
[[rebuilt]]
committed = "views/2.0/tiadc_corrector.lef"
built = "build/eco/eco/new/handoff/tiadc_corrector.lef"

[[rebuilt]]
committed = "views/2.0/tiadc_corrector_*.lib"
built = "build/eco/eco/new/handoff/tiadc_corrector_*.lib"

[[rebuilt]]
committed = "views/2.0/tiadc_corrector_pins.txt"
built = "build/eco/eco/new/handoff/tiadc_corrector_pins.txt"
