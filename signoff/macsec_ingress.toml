include = "signoff/macsec_ingress.limits.toml"
design = "design.json"
patience = 4
# The tester drives the four scan clocks from one 40 ns period with rising edges 10 ns apart.
related_clocks = [["scan_clk0", "scan_clk1"], ["scan_clk0", "scan_clk2"], ["scan_clk0", "scan_clk3"],
                  ["scan_clk1", "scan_clk2"], ["scan_clk1", "scan_clk3"], ["scan_clk2", "scan_clk3"]]

# A trial layout in another flow folder is judged with -D layout=build/flow-NAME.
[vars]
layout = "build/flow"

[files]
synth = "build/flow/synth/netlist.v"
odb = "$layout/final/macsec_ingress.odb"
gds = "$layout/final/macsec_ingress.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's behavioural cores stand under shells of our own, which let the bench plant a read fault
# for memory BIST.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_models.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "keystream_scheduler"
text = ["end else if (current) begin"]
reason = "with current low the job registers either take the binding (idle) or load from the frame queue, so the last branch always finds current high and its else arm is empty"

[[coverage.exclude]]
module = "ingress_parser"
text = ["if (beat != 9'h1FF) begin"]
reason = "the beat count only stops at 511 in a frame longer than 4,088 bytes, and the interface allows at most 1,546 bytes (194 beats)"

[[coverage.exclude]]
module = "sa_lookup"
text = ["if (hk_start & ~hk_we) begin"]
reason = "register access refuses every read of a hash subkey itself, so the lookup's host port only ever receives writes"

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (!ack) begin"]
reason = "after req falls, the next request reaches MAIN_WAIT 7 ring cycles later at the earliest, and ack is low by then. It falls within 2 ring cycles at the specified clocks and within 5 in test mode, where group 1 and the ring share scan_clk1. A ring reset also clears the ack synchronizer."

[[coverage.exclude]]
module = "egress"
text = ["wire [8:0] load_beat = flush ? 9'd1 : out_beat;", "stage_data <= flush ? {32'd0, low_hold}"]
reason = "a frame that is not passed unchanged closes no earlier than its bind beat, which is the join beat, so output beat 1 always comes from the join and flush never rises"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan groups, transparent while the launching group's scan clock is low"

# POWER
# The supply lands on the ring at the eight taps of the floorplan, two on each rail's north and south segments.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 699.00, 2133.12], ["TopMetal2", 2097.00, 2133.12], ["TopMetal2", 699.00, 17.70], ["TopMetal2", 2097.00, 17.70]]
sources.VSS = [["TopMetal2", 699.00, 2108.12], ["TopMetal2", 2097.00, 2108.12], ["TopMetal2", 699.00, 42.70], ["TopMetal2", 2097.00, 42.70]]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test mode bypasses both reset synchronizers, and the tester holds the resets steady while it captures"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset asserts at once and releases through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "the ring reset asserts at once and releases through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_control_plane.u_ring_bridge.u_core_alive_sync.stage1", "u_control_plane.u_ring_bridge.u_core_alive_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset clears the ring side's core-alive synchronizer, which tells the ring node that the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_plane.u_ring_bridge.ack", "u_control_plane.u_ring_node.req"]
reason = "request and answer toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_plane.u_ring_node.req_write", "u_control_plane.u_ring_node.req_wdata",
        "u_control_plane.u_ring_node.req_addr_high", "u_control_plane.u_ring_node.req_addr"]
to = ["u_control_plane.u_ring_bridge.cmd_write", "u_control_plane.u_ring_bridge.cmd_wdata",
      "u_control_plane.u_ring_bridge.cmd_addr_high", "u_control_plane.u_ring_bridge.cmd_addr"]
reason = "the request is held from before its toggle until the answer returns, and the core takes it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control_plane.u_register_access.cmd_rdata", "u_control_plane.u_register_access.cmd_status"]
to = ["u_control_plane.u_ring_node.main_rdata", "u_control_plane.u_ring_node.main_has_data",
      "u_control_plane.u_ring_node.main_status"]
reason = "the answer is held from before its toggle until the next request, and the ring node takes it on the synchronized answer toggle"

[[crossing]]
scheme = "other"
from = ["u_control_plane.u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain may end on a ring node register; scan_out carries chain ends that nothing outside reads in functional mode, whose constraints give it a false path"

# VIEWS
# make views builds them from the final layout, and make views-commit copies them into views/.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"
