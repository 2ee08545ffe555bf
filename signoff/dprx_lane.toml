# Lane partition
include = "signoff/dprx_lane.limits.toml"
design = "designs/dprx_lane.json"

[files]
synth = "build/dprx_lane/synth.v"
odb = "build/dprx_lane/final.odb"
gds = "build/dprx_lane/final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/dprx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dprx_lane.shift.sdc"]

# Port budgets, shares of the top's link cycle. The 1000 ps cycle less 30 ps of
# uncertainty leaves 970 ps for a path that crosses the lane's edge.
# The top gives the PHY 400 ps, and its port buffer and the 50 um of wire to a
# lane, which stands beside its own PHY pins, take 50 ps more.
[[timing.port]]
name = ["phy_rx_data*", "phy_rx_valid"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Relock and flush leave deskew and link-control flops in the south band, and
# the synchronized reset leaves its synchronizer. Each has 400 ps to reach a
# lane across the link band. lane_id is tied at the top.
[[timing.port]]
name = ["relock", "flush", "link_rst_n", "lane_id*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Every output leaves a flop and its output buffer within 200 ps. The top keeps
# 770 ps for up to 300 um of wire to the deskew and the deskew's own logic, and
# 420 ps from the lane's edge to the phy_block_lock pins.
[[timing.port]]
name = ["block_lock", "beat_data*", "beat_valid", "beat_start", "beat_align", "fifo_overflow"]
modes = ["func"]
output_ns = [0.0, 0.8]

# The deskew may form beat_ready from all four lanes' beat_valid in one cycle:
# 200 ps out of the lane, 150 ps of wire each way and 200 ps of deskew logic
# bring it back at 700 ps, which leaves the lane 270 ps for its output stage.
[[timing.port]]
name = ["beat_ready"]
modes = ["func"]
input_ns = [0.0, 0.7]

# In scan shift every port has 1 ns of the 5 ns cycle, as at the top.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads are the top's buffers.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The SRAM macros stand in the rest of the RTL, which the top's bench
# simulates around the lane.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops and stitches the lane's chains to scan_in and scan_out after placement"
