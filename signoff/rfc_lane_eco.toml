include = "signoff/rfc_lane.limits.toml"
design = "designs/rfc_lane_eco.json"

[files]
synth = "build/eco/rfc_lane/synth.v"
odb = "build/eco/rfc_lane/final.odb"
gds = "build/eco/rfc_lane/final.gds"

# FROZEN LAYOUT
# The ECO starts from the closed lane's routed database. The listed cells are the old
# reconstruction logic and one repair buffer, which the patched cones leave without loads, so
# the ECO removes them. No kept cell moves, as the new cells are placed around locked ones.
[frozen]
start = "build/rfc_lane/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["place593", "_21885_", "_21890_", "_21891_", "_21892_", "_21894_", "_21895_", "_21896_", "_21897_", "_21899_", "_21900_", "_21914_", "_21918_", "_21919_", "_21920_", "_21922_", "_21923_", "_21936_", "_21940_", "_21941_", "_21942_", "_21944_", "_21945_", "_21958_", "_21962_", "_21963_", "_21964_", "_21966_", "_21967_", "_21980_", "_21984_", "_21985_", "_21986_", "_21988_", "_21989_", "_22002_", "_22006_", "_22007_", "_22008_", "_22010_", "_22011_", "_22024_", "_22028_", "_22029_", "_22030_", "_22032_", "_22033_", "_22046_", "_22048_", "_22049_", "_22050_", "_22052_", "_22053_"]
reason = "logic of the old reconstruction point that the patch leaves without loads, removed by the ECO"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rfc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_lane_shift.sdc"]

# PORT BUDGETS
# Every lane port is registered on the lane side, and the top's slice register sits in the
# band under the lane: 55% of the period outside the lane and 45% inside, in both directions.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.010, 0.550]
output_ns = [-0.065, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.010, 5.500]
output_ns = [-0.065, 5.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/rtl/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by placement after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_word[30]", "cfg_word[29]", "cfg_word[28]", "cfg_word[27]", "cfg_word[26]", "cfg_word[25]", "cfg_word[24]", "cfg_word[23]", "cfg_word[22]", "cfg_word[21]", "cfg_word[20]", "cfg_word[19]", "cfg_word[18]", "cfg_word[17]", "cfg_word[16]", "cfg_word[15]", "cfg_word[14]", "cfg_word[13]", "cfg_word[12]", "cfg_word[11]", "cfg_word[10]", "cfg_word[9]", "cfg_word[8]", "cfg_word[7]"]
reason = "the configuration word's bits 30 to 8 are stored but unused, and plane 7 is always searched so its enable bit is not read; bit 31 selects the reconstruction point"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane registers its synchronous reset and has no reset synchroniser for test_mode to bypass; the pin keeps the lane's test ports whole, as the interface lists them"

# ECO TARGETS
# Added, removed and resized instances against the closed lane's 17,842 placed cells, from [frozen]
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / 17842"
max = 2.0

# BENCH RUNS BEYOND THE DESIGN FILE
# A design file takes at most twelve runs, so it holds each test once with LANE_CFG[31] set and
# the two reconstruction point tests. These repeat every frozen run with the bit clear and the
# second seeds with it set. The bench check runs the design file's only; coverage and mutants
# run these too, and every run must pass there without a mutant.
[[extra_bench]]
top = "rfc_tb"
files = ["build/eco/src/rtl/top/rfc_ahb_regs.sv", "build/eco/src/rtl/top/rfc_cdc_receiver.sv", "build/eco/src/rtl/top/rfc_cdc_sender.sv", "build/eco/src/rtl/top/rfc_core_config.sv", "build/eco/src/rtl/top/rfc_distributor.sv", "build/eco/src/rtl/top/rfc_fifo.sv", "build/eco/src/rtl/top/rfc_lane_slice.sv", "build/eco/src/rtl/top/rfc_row_address.sv", "build/eco/src/rtl/top/rfc_skid_buffer.sv", "build/eco/src/rtl/top/rfc_tile_manager.sv", "build/eco/src/rtl/top/rfc_top.sv", "build/eco/src/rtl/top/rfc_write_engine.sv", "build/eco/src/model/rfc_model_pkg.sv", "build/eco/src/tb/rfc_ahb_master.sv", "build/eco/src/tb/rfc_axi_memory.sv", "build/eco/src/tb/rfc_dbk_source.sv", "build/eco/src/tb/rfc_mc_checker.sv", "build/eco/src/tb/rfc_write_checker.sv", "build/eco/src/tb/rfc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1 +midpoint=0", "+test=gaps +seed=2 +midpoint=0", "+test=rows +seed=3 +midpoint=0", "+test=tiles +seed=4 +midpoint=0", "+test=errors +seed=5 +midpoint=0", "+test=config +seed=6 +midpoint=0", "+test=rst_core +seed=7 +midpoint=0", "+test=rst_fabric +seed=8 +midpoint=0", "+test=rst_both +seed=9 +midpoint=0", "+test=xfer_sweep +seed=10 +midpoint=0", "+test=gaps +seed=11 +midpoint=0", "+test=tiles +seed=12 +midpoint=0"]

[[extra_bench]]
top = "rfc_tb"
files = ["build/eco/src/rtl/top/rfc_ahb_regs.sv", "build/eco/src/rtl/top/rfc_cdc_receiver.sv", "build/eco/src/rtl/top/rfc_cdc_sender.sv", "build/eco/src/rtl/top/rfc_core_config.sv", "build/eco/src/rtl/top/rfc_distributor.sv", "build/eco/src/rtl/top/rfc_fifo.sv", "build/eco/src/rtl/top/rfc_lane_slice.sv", "build/eco/src/rtl/top/rfc_row_address.sv", "build/eco/src/rtl/top/rfc_skid_buffer.sv", "build/eco/src/rtl/top/rfc_tile_manager.sv", "build/eco/src/rtl/top/rfc_top.sv", "build/eco/src/rtl/top/rfc_write_engine.sv", "build/eco/src/model/rfc_model_pkg.sv", "build/eco/src/tb/rfc_ahb_master.sv", "build/eco/src/tb/rfc_axi_memory.sv", "build/eco/src/tb/rfc_dbk_source.sv", "build/eco/src/tb/rfc_mc_checker.sv", "build/eco/src/tb/rfc_write_checker.sv", "build/eco/src/tb/rfc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gaps +seed=11 +midpoint=1", "+test=tiles +seed=12 +midpoint=1"]
