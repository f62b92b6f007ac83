include = "signoff/rfc_top.limits.toml"
design = "designs/rfc_top_eco.json"

[files]
synth = "build/eco/rfc_top/synth.v"
odb = "build/eco/rfc_top/final.odb"
gds = "build/eco/rfc_top/final.gds"

# The top keeps its own layout. Finished again on the ECO lane's views, its database is the
# closed top's byte for byte, so a [frozen] table has nothing to compare (the command refuses a
# start that is the final layout itself).

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rfc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top_shift.sdc"]

# MACROS
[[macro]]
name = "rfc_lane"
lef = "build/eco/rfc_lane/rfc_lane.lef"
gds = "build/eco/rfc_lane/final.gds"
lib = { slow = "build/eco/rfc_lane/rfc_lane_ss.lib", fast = "build/eco/rfc_lane/rfc_lane_ff.lib", typical = "build/eco/rfc_lane/rfc_lane_tt.lib" }
report = "build/signoff/rfc_lane_eco/report.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/rtl/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the band's flops are stitched into the lanes' chains after placement, which rewires the lanes' scan inputs"

# PORTS FIXED BY THE PROTOCOL USE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a tile fetch is one burst of eight 32-byte beats at a 256-byte boundary (ARADDR bits 7:0 zero, ARLEN 7), and write bursts start at 512-byte boundaries with at most 16 beats (AWADDR bits 8:0 zero, AWLEN 0 to 15), as the interface note gives the AXI ports"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "registers are word-addressed (HADDR bits 1:0 ignored); a transfer is taken on HTRANS bit 1, so BUSY counts as IDLE; an error response is SLVERR or DECERR, which bit 1 of BRESP and RRESP tells apart from OKAY and EXOKAY; the read engine counts its eight beats, so RLAST is not needed, as the interface note gives these ports"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases hresetn synchronously to hclk and lets it assert at any instant: the release is timed as a bus input into the bus registers, whose reset asserts only after the two-flop synchronizer u_regs.u_reset_sync; the crossing logic takes the synchronizer's output alone; the pin forces ahb_hreadyout and ahb_hresp without a register, on a path set false since only the assertion acts there; scripts/check_reset_paths.py checks that the pin reaches neither crossing's request, acknowledge or load enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.need_copy_reg", "u_core_config.u_cfg_receiver.ack_reg", "u_core_config.u_status_sender.req_reg", "u_regs.u_cfg_sender.req_reg", "u_regs.u_status_receiver.ack_reg"]
reason = "the configuration and status transfers between hclk and clk are four-phase handshakes, and the core's request for a configuration copy is a level: each request, acknowledge and the copy request enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.u_status_sender.held_data[*]_reg"]
to = ["u_regs.errors[*]_reg", "u_regs.rows_done[*]_reg", "u_regs.status[*]_reg"]
reason = "the status snapshot stays in the sender's register from its request until the acknowledge returns, and the register file loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg_sender.held_data[*]_reg"]
to = ["u_core_config.base[*]_reg", "u_core_config.enable_reg", "u_core_config.inv_change_reg", "u_core_config.inv_restart_reg", "u_core_config.inv_toggle_reg", "u_core_config.lane_cfg[*]_reg", "u_core_config.pitch[*]_reg"]
reason = "the configuration stays in the register file's sender register from its request until the acknowledge returns, and the core loads its copy only on the synchronized request"

# BENCH RUNS BEYOND THE DESIGN FILE
# A design file takes at most twelve runs, so it holds each test once with LANE_CFG[31] set and
# the two reconstruction point tests. These repeat every frozen run with the bit clear and the
# second seeds with it set. The bench check runs the design file's only; coverage and mutants
# run these too, and every run must pass there without a mutant.
[[extra_bench]]
top = "rfc_tb"
files = ["build/eco/src/model/rfc_model_pkg.sv", "build/eco/src/tb/rfc_ahb_master.sv", "build/eco/src/tb/rfc_axi_memory.sv", "build/eco/src/tb/rfc_dbk_source.sv", "build/eco/src/tb/rfc_mc_checker.sv", "build/eco/src/tb/rfc_write_checker.sv", "build/eco/src/tb/rfc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1 +midpoint=0", "+test=gaps +seed=2 +midpoint=0", "+test=rows +seed=3 +midpoint=0", "+test=tiles +seed=4 +midpoint=0", "+test=errors +seed=5 +midpoint=0", "+test=config +seed=6 +midpoint=0", "+test=rst_core +seed=7 +midpoint=0", "+test=rst_fabric +seed=8 +midpoint=0", "+test=rst_both +seed=9 +midpoint=0", "+test=xfer_sweep +seed=10 +midpoint=0", "+test=gaps +seed=11 +midpoint=0", "+test=tiles +seed=12 +midpoint=0"]

[[extra_bench]]
top = "rfc_tb"
files = ["build/eco/src/model/rfc_model_pkg.sv", "build/eco/src/tb/rfc_ahb_master.sv", "build/eco/src/tb/rfc_axi_memory.sv", "build/eco/src/tb/rfc_dbk_source.sv", "build/eco/src/tb/rfc_mc_checker.sv", "build/eco/src/tb/rfc_write_checker.sv", "build/eco/src/tb/rfc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gaps +seed=11 +midpoint=1", "+test=tiles +seed=12 +midpoint=1"]

# POWER
# Each bump as points across its pad on the M9 straps under it. Generated: the grid stage
# (flow/top/pdn.tcl) writes this table as sources.toml, and scripts/check_sources.sh fails
# when it and this copy differ.
[power.sources]
VDD = [
  ["M9", 17.705, 2.965],
  ["M9", 17.705, 6.465],
  ["M9", 17.705, 9.965],
  ["M9", 17.705, 13.465],
  ["M9", 17.705, 52.965],
  ["M9", 17.705, 56.465],
  ["M9", 17.705, 59.965],
  ["M9", 17.705, 63.465],
  ["M9", 17.705, 102.965],
  ["M9", 17.705, 106.465],
  ["M9", 17.705, 109.965],
  ["M9", 17.705, 113.465],
  ["M9", 17.705, 152.965],
  ["M9", 17.705, 156.465],
  ["M9", 17.705, 159.965],
  ["M9", 17.705, 163.465],
  ["M9", 67.709, 2.965],
  ["M9", 67.709, 6.465],
  ["M9", 67.709, 9.965],
  ["M9", 67.709, 13.465],
  ["M9", 67.709, 52.965],
  ["M9", 67.709, 56.465],
  ["M9", 67.709, 59.965],
  ["M9", 67.709, 63.465],
  ["M9", 67.709, 102.965],
  ["M9", 67.709, 106.465],
  ["M9", 67.709, 109.965],
  ["M9", 67.709, 113.465],
  ["M9", 67.709, 152.965],
  ["M9", 67.709, 156.465],
  ["M9", 67.709, 159.965],
  ["M9", 67.709, 163.465],
  ["M9", 117.713, 2.965],
  ["M9", 117.713, 6.465],
  ["M9", 117.713, 9.965],
  ["M9", 117.713, 13.465],
  ["M9", 117.713, 52.965],
  ["M9", 117.713, 56.465],
  ["M9", 117.713, 59.965],
  ["M9", 117.713, 63.465],
  ["M9", 117.713, 102.965],
  ["M9", 117.713, 106.465],
  ["M9", 117.713, 109.965],
  ["M9", 117.713, 113.465],
  ["M9", 117.713, 152.965],
  ["M9", 117.713, 156.465],
  ["M9", 117.713, 159.965],
  ["M9", 117.713, 163.465],
  ["M9", 167.717, 2.965],
  ["M9", 167.717, 6.465],
  ["M9", 167.717, 9.965],
  ["M9", 167.717, 13.465],
  ["M9", 167.717, 52.965],
  ["M9", 167.717, 56.465],
  ["M9", 167.717, 59.965],
  ["M9", 167.717, 63.465],
  ["M9", 167.717, 102.965],
  ["M9", 167.717, 106.465],
  ["M9", 167.717, 109.965],
  ["M9", 167.717, 113.465],
  ["M9", 167.717, 152.965],
  ["M9", 167.717, 156.465],
  ["M9", 167.717, 159.965],
  ["M9", 167.717, 163.465],
  ["M9", 217.721, 2.965],
  ["M9", 217.721, 6.465],
  ["M9", 217.721, 9.965],
  ["M9", 217.721, 13.465],
  ["M9", 217.721, 52.965],
  ["M9", 217.721, 56.465],
  ["M9", 217.721, 59.965],
  ["M9", 217.721, 63.465],
  ["M9", 217.721, 102.965],
  ["M9", 217.721, 106.465],
  ["M9", 217.721, 109.965],
  ["M9", 217.721, 113.465],
  ["M9", 217.721, 152.965],
  ["M9", 217.721, 156.465],
  ["M9", 217.721, 159.965],
  ["M9", 217.721, 163.465],
  ["M9", 267.725, 2.965],
  ["M9", 267.725, 6.465],
  ["M9", 267.725, 9.965],
  ["M9", 267.725, 13.465],
  ["M9", 267.725, 52.965],
  ["M9", 267.725, 56.465],
  ["M9", 267.725, 59.965],
  ["M9", 267.725, 63.465],
  ["M9", 267.725, 102.965],
  ["M9", 267.725, 106.465],
  ["M9", 267.725, 109.965],
  ["M9", 267.725, 113.465],
  ["M9", 267.725, 152.965],
  ["M9", 267.725, 156.465],
  ["M9", 267.725, 159.965],
  ["M9", 267.725, 163.465],
  ["M9", 317.729, 2.965],
  ["M9", 317.729, 6.465],
  ["M9", 317.729, 9.965],
  ["M9", 317.729, 13.465],
  ["M9", 317.729, 52.965],
  ["M9", 317.729, 56.465],
  ["M9", 317.729, 59.965],
  ["M9", 317.729, 63.465],
  ["M9", 317.729, 102.965],
  ["M9", 317.729, 106.465],
  ["M9", 317.729, 109.965],
  ["M9", 317.729, 113.465],
  ["M9", 317.729, 152.965],
  ["M9", 317.729, 156.465],
  ["M9", 317.729, 159.965],
  ["M9", 317.729, 163.465],
  ["M9", 367.733, 2.965],
  ["M9", 367.733, 6.465],
  ["M9", 367.733, 9.965],
  ["M9", 367.733, 13.465],
  ["M9", 367.733, 52.965],
  ["M9", 367.733, 56.465],
  ["M9", 367.733, 59.965],
  ["M9", 367.733, 63.465],
  ["M9", 367.733, 102.965],
  ["M9", 367.733, 106.465],
  ["M9", 367.733, 109.965],
  ["M9", 367.733, 113.465],
  ["M9", 367.733, 152.965],
  ["M9", 367.733, 156.465],
  ["M9", 367.733, 159.965],
  ["M9", 367.733, 163.465],
  ["M9", 417.737, 2.965],
  ["M9", 417.737, 6.465],
  ["M9", 417.737, 9.965],
  ["M9", 417.737, 13.465],
  ["M9", 417.737, 52.965],
  ["M9", 417.737, 56.465],
  ["M9", 417.737, 59.965],
  ["M9", 417.737, 63.465],
  ["M9", 417.737, 102.965],
  ["M9", 417.737, 106.465],
  ["M9", 417.737, 109.965],
  ["M9", 417.737, 113.465],
  ["M9", 417.737, 152.965],
  ["M9", 417.737, 156.465],
  ["M9", 417.737, 159.965],
  ["M9", 417.737, 163.465],
  ["M9", 467.741, 2.965],
  ["M9", 467.741, 6.465],
  ["M9", 467.741, 9.965],
  ["M9", 467.741, 13.465],
  ["M9", 467.741, 52.965],
  ["M9", 467.741, 56.465],
  ["M9", 467.741, 59.965],
  ["M9", 467.741, 63.465],
  ["M9", 467.741, 102.965],
  ["M9", 467.741, 106.465],
  ["M9", 467.741, 109.965],
  ["M9", 467.741, 113.465],
  ["M9", 467.741, 152.965],
  ["M9", 467.741, 156.465],
  ["M9", 467.741, 159.965],
  ["M9", 467.741, 163.465],
  ["M9", 517.745, 2.965],
  ["M9", 517.745, 6.465],
  ["M9", 517.745, 9.965],
  ["M9", 517.745, 13.465],
  ["M9", 517.745, 52.965],
  ["M9", 517.745, 56.465],
  ["M9", 517.745, 59.965],
  ["M9", 517.745, 63.465],
  ["M9", 517.745, 102.965],
  ["M9", 517.745, 106.465],
  ["M9", 517.745, 109.965],
  ["M9", 517.745, 113.465],
  ["M9", 517.745, 152.965],
  ["M9", 517.745, 156.465],
  ["M9", 517.745, 159.965],
  ["M9", 517.745, 163.465],
]
VSS = [
  ["M9", 42.707, 27.965],
  ["M9", 42.707, 31.465],
  ["M9", 42.707, 34.965],
  ["M9", 42.707, 38.465],
  ["M9", 42.707, 77.965],
  ["M9", 42.707, 81.465],
  ["M9", 42.707, 84.965],
  ["M9", 42.707, 88.465],
  ["M9", 42.707, 127.965],
  ["M9", 42.707, 131.465],
  ["M9", 42.707, 134.965],
  ["M9", 42.707, 138.465],
  ["M9", 42.707, 177.965],
  ["M9", 42.707, 181.465],
  ["M9", 42.707, 184.965],
  ["M9", 42.707, 188.465],
  ["M9", 92.711, 27.965],
  ["M9", 92.711, 31.465],
  ["M9", 92.711, 34.965],
  ["M9", 92.711, 38.465],
  ["M9", 92.711, 77.965],
  ["M9", 92.711, 81.465],
  ["M9", 92.711, 84.965],
  ["M9", 92.711, 88.465],
  ["M9", 92.711, 127.965],
  ["M9", 92.711, 131.465],
  ["M9", 92.711, 134.965],
  ["M9", 92.711, 138.465],
  ["M9", 92.711, 177.965],
  ["M9", 92.711, 181.465],
  ["M9", 92.711, 184.965],
  ["M9", 92.711, 188.465],
  ["M9", 142.715, 27.965],
  ["M9", 142.715, 31.465],
  ["M9", 142.715, 34.965],
  ["M9", 142.715, 38.465],
  ["M9", 142.715, 77.965],
  ["M9", 142.715, 81.465],
  ["M9", 142.715, 84.965],
  ["M9", 142.715, 88.465],
  ["M9", 142.715, 127.965],
  ["M9", 142.715, 131.465],
  ["M9", 142.715, 134.965],
  ["M9", 142.715, 138.465],
  ["M9", 142.715, 177.965],
  ["M9", 142.715, 181.465],
  ["M9", 142.715, 184.965],
  ["M9", 142.715, 188.465],
  ["M9", 192.719, 27.965],
  ["M9", 192.719, 31.465],
  ["M9", 192.719, 34.965],
  ["M9", 192.719, 38.465],
  ["M9", 192.719, 77.965],
  ["M9", 192.719, 81.465],
  ["M9", 192.719, 84.965],
  ["M9", 192.719, 88.465],
  ["M9", 192.719, 127.965],
  ["M9", 192.719, 131.465],
  ["M9", 192.719, 134.965],
  ["M9", 192.719, 138.465],
  ["M9", 192.719, 177.965],
  ["M9", 192.719, 181.465],
  ["M9", 192.719, 184.965],
  ["M9", 192.719, 188.465],
  ["M9", 242.723, 27.965],
  ["M9", 242.723, 31.465],
  ["M9", 242.723, 34.965],
  ["M9", 242.723, 38.465],
  ["M9", 242.723, 77.965],
  ["M9", 242.723, 81.465],
  ["M9", 242.723, 84.965],
  ["M9", 242.723, 88.465],
  ["M9", 242.723, 127.965],
  ["M9", 242.723, 131.465],
  ["M9", 242.723, 134.965],
  ["M9", 242.723, 138.465],
  ["M9", 242.723, 177.965],
  ["M9", 242.723, 181.465],
  ["M9", 242.723, 184.965],
  ["M9", 242.723, 188.465],
  ["M9", 292.727, 27.965],
  ["M9", 292.727, 31.465],
  ["M9", 292.727, 34.965],
  ["M9", 292.727, 38.465],
  ["M9", 292.727, 77.965],
  ["M9", 292.727, 81.465],
  ["M9", 292.727, 84.965],
  ["M9", 292.727, 88.465],
  ["M9", 292.727, 127.965],
  ["M9", 292.727, 131.465],
  ["M9", 292.727, 134.965],
  ["M9", 292.727, 138.465],
  ["M9", 292.727, 177.965],
  ["M9", 292.727, 181.465],
  ["M9", 292.727, 184.965],
  ["M9", 292.727, 188.465],
  ["M9", 342.731, 27.965],
  ["M9", 342.731, 31.465],
  ["M9", 342.731, 34.965],
  ["M9", 342.731, 38.465],
  ["M9", 342.731, 77.965],
  ["M9", 342.731, 81.465],
  ["M9", 342.731, 84.965],
  ["M9", 342.731, 88.465],
  ["M9", 342.731, 127.965],
  ["M9", 342.731, 131.465],
  ["M9", 342.731, 134.965],
  ["M9", 342.731, 138.465],
  ["M9", 342.731, 177.965],
  ["M9", 342.731, 181.465],
  ["M9", 342.731, 184.965],
  ["M9", 342.731, 188.465],
  ["M9", 392.735, 27.965],
  ["M9", 392.735, 31.465],
  ["M9", 392.735, 34.965],
  ["M9", 392.735, 38.465],
  ["M9", 392.735, 77.965],
  ["M9", 392.735, 81.465],
  ["M9", 392.735, 84.965],
  ["M9", 392.735, 88.465],
  ["M9", 392.735, 127.965],
  ["M9", 392.735, 131.465],
  ["M9", 392.735, 134.965],
  ["M9", 392.735, 138.465],
  ["M9", 392.735, 177.965],
  ["M9", 392.735, 181.465],
  ["M9", 392.735, 184.965],
  ["M9", 392.735, 188.465],
  ["M9", 442.739, 27.965],
  ["M9", 442.739, 31.465],
  ["M9", 442.739, 34.965],
  ["M9", 442.739, 38.465],
  ["M9", 442.739, 77.965],
  ["M9", 442.739, 81.465],
  ["M9", 442.739, 84.965],
  ["M9", 442.739, 88.465],
  ["M9", 442.739, 127.965],
  ["M9", 442.739, 131.465],
  ["M9", 442.739, 134.965],
  ["M9", 442.739, 138.465],
  ["M9", 442.739, 177.965],
  ["M9", 442.739, 181.465],
  ["M9", 442.739, 184.965],
  ["M9", 442.739, 188.465],
  ["M9", 492.743, 27.965],
  ["M9", 492.743, 31.465],
  ["M9", 492.743, 34.965],
  ["M9", 492.743, 38.465],
  ["M9", 492.743, 77.965],
  ["M9", 492.743, 81.465],
  ["M9", 492.743, 84.965],
  ["M9", 492.743, 88.465],
  ["M9", 492.743, 127.965],
  ["M9", 492.743, 131.465],
  ["M9", 492.743, 134.965],
  ["M9", 492.743, 138.465],
  ["M9", 492.743, 177.965],
  ["M9", 492.743, 181.465],
  ["M9", 492.743, 184.965],
  ["M9", 492.743, 188.465],
]
