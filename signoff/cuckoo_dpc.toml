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
  ["met5", 1.0, 36.67], ["met5", 2421.0, 36.67], ["met5", 1.0, 77.47], ["met5", 2421.0, 77.47],
  ["met5", 1.0, 118.27], ["met5", 2421.0, 118.27], ["met5", 1.0, 159.07], ["met5", 2421.0, 159.07],
  ["met5", 1.0, 199.87], ["met5", 2421.0, 199.87], ["met5", 1.0, 240.67], ["met5", 2421.0, 240.67],
  ["met5", 1.0, 281.47], ["met5", 2421.0, 281.47], ["met5", 1.0, 322.27], ["met5", 2421.0, 322.27],
  ["met5", 1.0, 363.07], ["met5", 2421.0, 363.07], ["met5", 1.0, 403.87], ["met5", 2421.0, 403.87],
  ["met5", 1.0, 444.67], ["met5", 2421.0, 444.67], ["met5", 1.0, 485.47], ["met5", 2421.0, 485.47],
  ["met5", 1.0, 526.27], ["met5", 2421.0, 526.27], ["met5", 1.0, 567.07], ["met5", 2421.0, 567.07],
  ["met5", 1.0, 607.87], ["met5", 2421.0, 607.87], ["met5", 1.0, 648.67], ["met5", 2421.0, 648.67],
  ["met5", 1.0, 689.47], ["met5", 2421.0, 689.47], ["met5", 1.0, 730.27], ["met5", 2421.0, 730.27],
  ["met5", 1.0, 771.07], ["met5", 2421.0, 771.07], ["met5", 1.0, 811.87], ["met5", 2421.0, 811.87],
  ["met5", 1.0, 852.67], ["met5", 2421.0, 852.67], ["met5", 1.0, 893.47], ["met5", 2421.0, 893.47],
  ["met5", 1.0, 934.27], ["met5", 2421.0, 934.27], ["met5", 1.0, 975.07], ["met5", 2421.0, 975.07],
  ["met5", 1.0, 1015.87], ["met5", 2421.0, 1015.87], ["met5", 1.0, 1056.67], ["met5", 2421.0, 1056.67],
  ["met5", 1.0, 1097.47], ["met5", 2421.0, 1097.47], ["met5", 1.0, 1138.27], ["met5", 2421.0, 1138.27],
  ["met5", 1.0, 1179.07], ["met5", 2421.0, 1179.07], ["met5", 1.0, 1219.87], ["met5", 2421.0, 1219.87],
  ["met5", 1.0, 1260.67], ["met5", 2421.0, 1260.67], ["met5", 1.0, 1301.47], ["met5", 2421.0, 1301.47],
  ["met5", 1.0, 1342.27], ["met5", 2421.0, 1342.27], ["met5", 1.0, 1383.07], ["met5", 2421.0, 1383.07],
  ["met5", 1.0, 1423.87], ["met5", 2421.0, 1423.87], ["met5", 1.0, 1464.67], ["met5", 2421.0, 1464.67],
  ["met5", 1.0, 1505.47], ["met5", 2421.0, 1505.47], ["met5", 1.0, 1546.27], ["met5", 2421.0, 1546.27],
  ["met5", 1.0, 1587.07], ["met5", 2421.0, 1587.07], ["met5", 1.0, 1627.87], ["met5", 2421.0, 1627.87],
  ["met5", 1.0, 1668.67], ["met5", 2421.0, 1668.67], ["met5", 1.0, 1709.47], ["met5", 2421.0, 1709.47],
]
sources.VSS = [
  ["met5", 1.0, 31.77], ["met5", 2421.0, 31.77], ["met5", 1.0, 72.57], ["met5", 2421.0, 72.57],
  ["met5", 1.0, 113.37], ["met5", 2421.0, 113.37], ["met5", 1.0, 154.17], ["met5", 2421.0, 154.17],
  ["met5", 1.0, 194.97], ["met5", 2421.0, 194.97], ["met5", 1.0, 235.77], ["met5", 2421.0, 235.77],
  ["met5", 1.0, 276.57], ["met5", 2421.0, 276.57], ["met5", 1.0, 317.37], ["met5", 2421.0, 317.37],
  ["met5", 1.0, 358.17], ["met5", 2421.0, 358.17], ["met5", 1.0, 398.97], ["met5", 2421.0, 398.97],
  ["met5", 1.0, 439.77], ["met5", 2421.0, 439.77], ["met5", 1.0, 480.57], ["met5", 2421.0, 480.57],
  ["met5", 1.0, 521.37], ["met5", 2421.0, 521.37], ["met5", 1.0, 562.17], ["met5", 2421.0, 562.17],
  ["met5", 1.0, 602.97], ["met5", 2421.0, 602.97], ["met5", 1.0, 643.77], ["met5", 2421.0, 643.77],
  ["met5", 1.0, 684.57], ["met5", 2421.0, 684.57], ["met5", 1.0, 725.37], ["met5", 2421.0, 725.37],
  ["met5", 1.0, 766.17], ["met5", 2421.0, 766.17], ["met5", 1.0, 806.97], ["met5", 2421.0, 806.97],
  ["met5", 1.0, 847.77], ["met5", 2421.0, 847.77], ["met5", 1.0, 888.57], ["met5", 2421.0, 888.57],
  ["met5", 1.0, 929.37], ["met5", 2421.0, 929.37], ["met5", 1.0, 970.17], ["met5", 2421.0, 970.17],
  ["met5", 1.0, 1010.97], ["met5", 2421.0, 1010.97], ["met5", 1.0, 1051.77], ["met5", 2421.0, 1051.77],
  ["met5", 1.0, 1092.57], ["met5", 2421.0, 1092.57], ["met5", 1.0, 1133.37], ["met5", 2421.0, 1133.37],
  ["met5", 1.0, 1174.17], ["met5", 2421.0, 1174.17], ["met5", 1.0, 1214.97], ["met5", 2421.0, 1214.97],
  ["met5", 1.0, 1255.77], ["met5", 2421.0, 1255.77], ["met5", 1.0, 1296.57], ["met5", 2421.0, 1296.57],
  ["met5", 1.0, 1337.37], ["met5", 2421.0, 1337.37], ["met5", 1.0, 1378.17], ["met5", 2421.0, 1378.17],
  ["met5", 1.0, 1418.97], ["met5", 2421.0, 1418.97], ["met5", 1.0, 1459.77], ["met5", 2421.0, 1459.77],
  ["met5", 1.0, 1500.57], ["met5", 2421.0, 1500.57], ["met5", 1.0, 1541.37], ["met5", 2421.0, 1541.37],
  ["met5", 1.0, 1582.17], ["met5", 2421.0, 1582.17], ["met5", 1.0, 1622.97], ["met5", 2421.0, 1622.97],
  ["met5", 1.0, 1663.77], ["met5", 2421.0, 1663.77], ["met5", 1.0, 1704.57], ["met5", 2421.0, 1704.57],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after floorplan and stitched after global placement"
