include = "signoff/cuckoo_dpc.limits.toml"
design = "design.json"

[files]
synth = "build/backend/1_synth.v"
odb = "build/backend/6_final.odb"
gds = "build/backend/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The flow's run-time LEF copies carry an antenna gate area on every input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = [
  "*u_macro/clk0", "*u_macro/csb0", "*u_macro/web0", "*u_macro/wmask0*", "*u_macro/addr0*", "*u_macro/din0*",
  "*u_macro/clk1", "*u_macro/csb1", "*u_macro/addr1*",
]
reason = "the SRAM views limit input transition to 0.04 ns, which no cell meets; the SDC's 1.0 ns limit holds these pins"

# PORTS
# Budgets of the ports that the specification leaves to the block: scan at 40% of the
# shift clock's period, and in shift mode the functional budgets as in the functional mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.94]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.94]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["prst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["prst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the ports through, and the tester changes them only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs*apb_alive*", "*u_regs*cfg_ack*", "*u_regs*count_ack*", "*u_regs*map_req*"]
reason = "APB reset state and the four-phase request and acknowledge toggles, synchronized in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["*u_frame*pclk_alive*", "*u_frame*cfg_map_enable*", "*u_frame*cfg_req*", "*u_frame*count_req*", "*u_frame*map_ack*"]
reason = "pclk reset state, map-in-use status and the four-phase request and acknowledge toggles, synchronized in the apb_clk domain"

[[crossing]]
scheme = "qualified"
from = ["*u_regs*shadow_*", "*u_regs*map_addr_held*", "*u_regs*map_data_held*"]
reason = "held configuration shadow and map word, loaded in the pclk domain on the synchronized acknowledge or request"

[[crossing]]
scheme = "qualified"
from = ["*u_frame*count_snapshot*", "*u_frame*frame_count_snapshot*", "*u_frame*line_period_snapshot*", "*u_frame*candidates_snapshot*", "*u_frame*map_ok*"]
reason = "per-frame counts and the map write status, held while the request is raised and copied in the apb_clk domain on the synchronized request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field in bits 31 to 28, which read as zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed, so address bits 1 and 0 are ignored, and no register has a field in bits 31 to 28"

# POWER
# The chip grid feeds the block at both ends of every met5 strap, on the west and east edges.
# The source lists are printed by flow/power_sources.tcl from the floorplan database.
[power]
sources.VDD = [
  ["met5", 1.0, 33.65], ["met5", 2359.4, 33.65], ["met5", 1.0, 74.45], ["met5", 2359.4, 74.45],
  ["met5", 1.0, 115.25], ["met5", 2359.4, 115.25], ["met5", 1.0, 156.05], ["met5", 2359.4, 156.05],
  ["met5", 1.0, 196.85], ["met5", 2359.4, 196.85], ["met5", 1.0, 237.65], ["met5", 2359.4, 237.65],
  ["met5", 1.0, 278.45], ["met5", 2359.4, 278.45], ["met5", 1.0, 319.25], ["met5", 2359.4, 319.25],
  ["met5", 1.0, 360.05], ["met5", 2359.4, 360.05], ["met5", 1.0, 400.85], ["met5", 2359.4, 400.85],
  ["met5", 1.0, 441.65], ["met5", 2359.4, 441.65], ["met5", 1.0, 482.45], ["met5", 2359.4, 482.45],
  ["met5", 1.0, 523.25], ["met5", 2359.4, 523.25], ["met5", 1.0, 564.05], ["met5", 2359.4, 564.05],
  ["met5", 1.0, 604.85], ["met5", 2359.4, 604.85], ["met5", 1.0, 645.65], ["met5", 2359.4, 645.65],
  ["met5", 1.0, 686.45], ["met5", 2359.4, 686.45], ["met5", 1.0, 727.25], ["met5", 2359.4, 727.25],
  ["met5", 1.0, 768.05], ["met5", 2359.4, 768.05], ["met5", 1.0, 808.85], ["met5", 2359.4, 808.85],
  ["met5", 1.0, 849.65], ["met5", 2359.4, 849.65], ["met5", 1.0, 890.45], ["met5", 2359.4, 890.45],
  ["met5", 1.0, 931.25], ["met5", 2359.4, 931.25], ["met5", 1.0, 972.05], ["met5", 2359.4, 972.05],
  ["met5", 1.0, 1012.85], ["met5", 2359.4, 1012.85], ["met5", 1.0, 1053.65], ["met5", 2359.4, 1053.65],
  ["met5", 1.0, 1094.45], ["met5", 2359.4, 1094.45], ["met5", 1.0, 1135.25], ["met5", 2359.4, 1135.25],
  ["met5", 1.0, 1176.05], ["met5", 2359.4, 1176.05], ["met5", 1.0, 1216.85], ["met5", 2359.4, 1216.85],
  ["met5", 1.0, 1257.65], ["met5", 2359.4, 1257.65], ["met5", 1.0, 1298.45], ["met5", 2359.4, 1298.45],
  ["met5", 1.0, 1339.25], ["met5", 2359.4, 1339.25], ["met5", 1.0, 1380.05], ["met5", 2359.4, 1380.05],
  ["met5", 1.0, 1420.85], ["met5", 2359.4, 1420.85], ["met5", 1.0, 1461.65], ["met5", 2359.4, 1461.65],
  ["met5", 1.0, 1502.45], ["met5", 2359.4, 1502.45], ["met5", 1.0, 1543.25], ["met5", 2359.4, 1543.25],
  ["met5", 1.0, 1584.05], ["met5", 2359.4, 1584.05], ["met5", 1.0, 1624.85], ["met5", 2359.4, 1624.85],
  ["met5", 1.0, 1665.65], ["met5", 2359.4, 1665.65],
]
sources.VSS = [
  ["met5", 1.0, 28.75], ["met5", 2359.4, 28.75], ["met5", 1.0, 69.55], ["met5", 2359.4, 69.55],
  ["met5", 1.0, 110.35], ["met5", 2359.4, 110.35], ["met5", 1.0, 151.15], ["met5", 2359.4, 151.15],
  ["met5", 1.0, 191.95], ["met5", 2359.4, 191.95], ["met5", 1.0, 232.75], ["met5", 2359.4, 232.75],
  ["met5", 1.0, 273.55], ["met5", 2359.4, 273.55], ["met5", 1.0, 314.35], ["met5", 2359.4, 314.35],
  ["met5", 1.0, 355.15], ["met5", 2359.4, 355.15], ["met5", 1.0, 395.95], ["met5", 2359.4, 395.95],
  ["met5", 1.0, 436.75], ["met5", 2359.4, 436.75], ["met5", 1.0, 477.55], ["met5", 2359.4, 477.55],
  ["met5", 1.0, 518.35], ["met5", 2359.4, 518.35], ["met5", 1.0, 559.15], ["met5", 2359.4, 559.15],
  ["met5", 1.0, 599.95], ["met5", 2359.4, 599.95], ["met5", 1.0, 640.75], ["met5", 2359.4, 640.75],
  ["met5", 1.0, 681.55], ["met5", 2359.4, 681.55], ["met5", 1.0, 722.35], ["met5", 2359.4, 722.35],
  ["met5", 1.0, 763.15], ["met5", 2359.4, 763.15], ["met5", 1.0, 803.95], ["met5", 2359.4, 803.95],
  ["met5", 1.0, 844.75], ["met5", 2359.4, 844.75], ["met5", 1.0, 885.55], ["met5", 2359.4, 885.55],
  ["met5", 1.0, 926.35], ["met5", 2359.4, 926.35], ["met5", 1.0, 967.15], ["met5", 2359.4, 967.15],
  ["met5", 1.0, 1007.95], ["met5", 2359.4, 1007.95], ["met5", 1.0, 1048.75], ["met5", 2359.4, 1048.75],
  ["met5", 1.0, 1089.55], ["met5", 2359.4, 1089.55], ["met5", 1.0, 1130.35], ["met5", 2359.4, 1130.35],
  ["met5", 1.0, 1171.15], ["met5", 2359.4, 1171.15], ["met5", 1.0, 1211.95], ["met5", 2359.4, 1211.95],
  ["met5", 1.0, 1252.75], ["met5", 2359.4, 1252.75], ["met5", 1.0, 1293.55], ["met5", 2359.4, 1293.55],
  ["met5", 1.0, 1334.35], ["met5", 2359.4, 1334.35], ["met5", 1.0, 1375.15], ["met5", 2359.4, 1375.15],
  ["met5", 1.0, 1415.95], ["met5", 2359.4, 1415.95], ["met5", 1.0, 1456.75], ["met5", 2359.4, 1456.75],
  ["met5", 1.0, 1497.55], ["met5", 2359.4, 1497.55], ["met5", 1.0, 1538.35], ["met5", 2359.4, 1538.35],
  ["met5", 1.0, 1579.15], ["met5", 2359.4, 1579.15], ["met5", 1.0, 1619.95], ["met5", 2359.4, 1619.95],
  ["met5", 1.0, 1660.75], ["met5", 2359.4, 1660.75],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after floorplan and stitched after global placement"
