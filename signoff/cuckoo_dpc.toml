include = "signoff/cuckoo_dpc.limits.toml"
design = "design.json"
# 35,000 cells and nine SRAMs on 4 mm2: every tool gets four times its usual time.
patience = 4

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
  ["met5", 1.0, 26.12], ["met5", 2348.2, 26.12], ["met5", 1.0, 66.92], ["met5", 2348.2, 66.92],
  ["met5", 1.0, 107.72], ["met5", 2348.2, 107.72], ["met5", 1.0, 148.52], ["met5", 2348.2, 148.52],
  ["met5", 1.0, 189.32], ["met5", 2348.2, 189.32], ["met5", 1.0, 230.12], ["met5", 2348.2, 230.12],
  ["met5", 1.0, 270.92], ["met5", 2348.2, 270.92], ["met5", 1.0, 311.72], ["met5", 2348.2, 311.72],
  ["met5", 1.0, 352.52], ["met5", 2348.2, 352.52], ["met5", 1.0, 393.32], ["met5", 2348.2, 393.32],
  ["met5", 1.0, 434.12], ["met5", 2348.2, 434.12], ["met5", 1.0, 474.92], ["met5", 2348.2, 474.92],
  ["met5", 1.0, 515.72], ["met5", 2348.2, 515.72], ["met5", 1.0, 556.52], ["met5", 2348.2, 556.52],
  ["met5", 1.0, 597.32], ["met5", 2348.2, 597.32], ["met5", 1.0, 638.12], ["met5", 2348.2, 638.12],
  ["met5", 1.0, 678.92], ["met5", 2348.2, 678.92], ["met5", 1.0, 719.72], ["met5", 2348.2, 719.72],
  ["met5", 1.0, 760.52], ["met5", 2348.2, 760.52], ["met5", 1.0, 801.32], ["met5", 2348.2, 801.32],
  ["met5", 1.0, 842.12], ["met5", 2348.2, 842.12], ["met5", 1.0, 882.92], ["met5", 2348.2, 882.92],
  ["met5", 1.0, 923.72], ["met5", 2348.2, 923.72], ["met5", 1.0, 964.52], ["met5", 2348.2, 964.52],
  ["met5", 1.0, 1005.32], ["met5", 2348.2, 1005.32], ["met5", 1.0, 1046.12], ["met5", 2348.2, 1046.12],
  ["met5", 1.0, 1086.92], ["met5", 2348.2, 1086.92], ["met5", 1.0, 1127.72], ["met5", 2348.2, 1127.72],
  ["met5", 1.0, 1168.52], ["met5", 2348.2, 1168.52], ["met5", 1.0, 1209.32], ["met5", 2348.2, 1209.32],
  ["met5", 1.0, 1250.12], ["met5", 2348.2, 1250.12], ["met5", 1.0, 1290.92], ["met5", 2348.2, 1290.92],
  ["met5", 1.0, 1331.72], ["met5", 2348.2, 1331.72], ["met5", 1.0, 1372.52], ["met5", 2348.2, 1372.52],
  ["met5", 1.0, 1413.32], ["met5", 2348.2, 1413.32], ["met5", 1.0, 1454.12], ["met5", 2348.2, 1454.12],
  ["met5", 1.0, 1494.92], ["met5", 2348.2, 1494.92], ["met5", 1.0, 1535.72], ["met5", 2348.2, 1535.72],
  ["met5", 1.0, 1576.52], ["met5", 2348.2, 1576.52], ["met5", 1.0, 1617.32], ["met5", 2348.2, 1617.32],
  ["met5", 1.0, 1658.12], ["met5", 2348.2, 1658.12],
]
sources.VSS = [
  ["met5", 1.0, 21.22], ["met5", 2348.2, 21.22], ["met5", 1.0, 62.02], ["met5", 2348.2, 62.02],
  ["met5", 1.0, 102.82], ["met5", 2348.2, 102.82], ["met5", 1.0, 143.62], ["met5", 2348.2, 143.62],
  ["met5", 1.0, 184.42], ["met5", 2348.2, 184.42], ["met5", 1.0, 225.22], ["met5", 2348.2, 225.22],
  ["met5", 1.0, 266.02], ["met5", 2348.2, 266.02], ["met5", 1.0, 306.82], ["met5", 2348.2, 306.82],
  ["met5", 1.0, 347.62], ["met5", 2348.2, 347.62], ["met5", 1.0, 388.42], ["met5", 2348.2, 388.42],
  ["met5", 1.0, 429.22], ["met5", 2348.2, 429.22], ["met5", 1.0, 470.02], ["met5", 2348.2, 470.02],
  ["met5", 1.0, 510.82], ["met5", 2348.2, 510.82], ["met5", 1.0, 551.62], ["met5", 2348.2, 551.62],
  ["met5", 1.0, 592.42], ["met5", 2348.2, 592.42], ["met5", 1.0, 633.22], ["met5", 2348.2, 633.22],
  ["met5", 1.0, 674.02], ["met5", 2348.2, 674.02], ["met5", 1.0, 714.82], ["met5", 2348.2, 714.82],
  ["met5", 1.0, 755.62], ["met5", 2348.2, 755.62], ["met5", 1.0, 796.42], ["met5", 2348.2, 796.42],
  ["met5", 1.0, 837.22], ["met5", 2348.2, 837.22], ["met5", 1.0, 878.02], ["met5", 2348.2, 878.02],
  ["met5", 1.0, 918.82], ["met5", 2348.2, 918.82], ["met5", 1.0, 959.62], ["met5", 2348.2, 959.62],
  ["met5", 1.0, 1000.42], ["met5", 2348.2, 1000.42], ["met5", 1.0, 1041.22], ["met5", 2348.2, 1041.22],
  ["met5", 1.0, 1082.02], ["met5", 2348.2, 1082.02], ["met5", 1.0, 1122.82], ["met5", 2348.2, 1122.82],
  ["met5", 1.0, 1163.62], ["met5", 2348.2, 1163.62], ["met5", 1.0, 1204.42], ["met5", 2348.2, 1204.42],
  ["met5", 1.0, 1245.22], ["met5", 2348.2, 1245.22], ["met5", 1.0, 1286.02], ["met5", 2348.2, 1286.02],
  ["met5", 1.0, 1326.82], ["met5", 2348.2, 1326.82], ["met5", 1.0, 1367.62], ["met5", 2348.2, 1367.62],
  ["met5", 1.0, 1408.42], ["met5", 2348.2, 1408.42], ["met5", 1.0, 1449.22], ["met5", 2348.2, 1449.22],
  ["met5", 1.0, 1490.02], ["met5", 2348.2, 1490.02], ["met5", 1.0, 1530.82], ["met5", 2348.2, 1530.82],
  ["met5", 1.0, 1571.62], ["met5", 2348.2, 1571.62], ["met5", 1.0, 1612.42], ["met5", 2348.2, 1612.42],
  ["met5", 1.0, 1653.22], ["met5", 2348.2, 1653.22],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after floorplan and stitched after global placement"
