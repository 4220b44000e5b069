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
[power]
sources.VDD = [
  ["met5", 1.0, 41.18], ["met5", 2370.6, 41.18], ["met5", 1.0, 81.98], ["met5", 2370.6, 81.98],
  ["met5", 1.0, 122.78], ["met5", 2370.6, 122.78], ["met5", 1.0, 163.58], ["met5", 2370.6, 163.58],
  ["met5", 1.0, 204.38], ["met5", 2370.6, 204.38], ["met5", 1.0, 245.18], ["met5", 2370.6, 245.18],
  ["met5", 1.0, 285.98], ["met5", 2370.6, 285.98], ["met5", 1.0, 326.78], ["met5", 2370.6, 326.78],
  ["met5", 1.0, 367.58], ["met5", 2370.6, 367.58], ["met5", 1.0, 408.38], ["met5", 2370.6, 408.38],
  ["met5", 1.0, 449.18], ["met5", 2370.6, 449.18], ["met5", 1.0, 489.98], ["met5", 2370.6, 489.98],
  ["met5", 1.0, 530.78], ["met5", 2370.6, 530.78], ["met5", 1.0, 571.58], ["met5", 2370.6, 571.58],
  ["met5", 1.0, 612.38], ["met5", 2370.6, 612.38], ["met5", 1.0, 653.18], ["met5", 2370.6, 653.18],
  ["met5", 1.0, 693.98], ["met5", 2370.6, 693.98], ["met5", 1.0, 734.78], ["met5", 2370.6, 734.78],
  ["met5", 1.0, 775.58], ["met5", 2370.6, 775.58], ["met5", 1.0, 816.38], ["met5", 2370.6, 816.38],
  ["met5", 1.0, 857.18], ["met5", 2370.6, 857.18], ["met5", 1.0, 897.98], ["met5", 2370.6, 897.98],
  ["met5", 1.0, 938.78], ["met5", 2370.6, 938.78], ["met5", 1.0, 979.58], ["met5", 2370.6, 979.58],
  ["met5", 1.0, 1020.38], ["met5", 2370.6, 1020.38], ["met5", 1.0, 1061.18], ["met5", 2370.6, 1061.18],
  ["met5", 1.0, 1101.98], ["met5", 2370.6, 1101.98], ["met5", 1.0, 1142.78], ["met5", 2370.6, 1142.78],
  ["met5", 1.0, 1183.58], ["met5", 2370.6, 1183.58], ["met5", 1.0, 1224.38], ["met5", 2370.6, 1224.38],
  ["met5", 1.0, 1265.18], ["met5", 2370.6, 1265.18], ["met5", 1.0, 1305.98], ["met5", 2370.6, 1305.98],
  ["met5", 1.0, 1346.78], ["met5", 2370.6, 1346.78], ["met5", 1.0, 1387.58], ["met5", 2370.6, 1387.58],
  ["met5", 1.0, 1428.38], ["met5", 2370.6, 1428.38], ["met5", 1.0, 1469.18], ["met5", 2370.6, 1469.18],
  ["met5", 1.0, 1509.98], ["met5", 2370.6, 1509.98], ["met5", 1.0, 1550.78], ["met5", 2370.6, 1550.78],
  ["met5", 1.0, 1591.58], ["met5", 2370.6, 1591.58], ["met5", 1.0, 1632.38], ["met5", 2370.6, 1632.38],
  ["met5", 1.0, 1673.18], ["met5", 2370.6, 1673.18],
]
sources.VSS = [
  ["met5", 1.0, 36.28], ["met5", 2370.6, 36.28], ["met5", 1.0, 77.08], ["met5", 2370.6, 77.08],
  ["met5", 1.0, 117.88], ["met5", 2370.6, 117.88], ["met5", 1.0, 158.68], ["met5", 2370.6, 158.68],
  ["met5", 1.0, 199.48], ["met5", 2370.6, 199.48], ["met5", 1.0, 240.28], ["met5", 2370.6, 240.28],
  ["met5", 1.0, 281.08], ["met5", 2370.6, 281.08], ["met5", 1.0, 321.88], ["met5", 2370.6, 321.88],
  ["met5", 1.0, 362.68], ["met5", 2370.6, 362.68], ["met5", 1.0, 403.48], ["met5", 2370.6, 403.48],
  ["met5", 1.0, 444.28], ["met5", 2370.6, 444.28], ["met5", 1.0, 485.08], ["met5", 2370.6, 485.08],
  ["met5", 1.0, 525.88], ["met5", 2370.6, 525.88], ["met5", 1.0, 566.68], ["met5", 2370.6, 566.68],
  ["met5", 1.0, 607.48], ["met5", 2370.6, 607.48], ["met5", 1.0, 648.28], ["met5", 2370.6, 648.28],
  ["met5", 1.0, 689.08], ["met5", 2370.6, 689.08], ["met5", 1.0, 729.88], ["met5", 2370.6, 729.88],
  ["met5", 1.0, 770.68], ["met5", 2370.6, 770.68], ["met5", 1.0, 811.48], ["met5", 2370.6, 811.48],
  ["met5", 1.0, 852.28], ["met5", 2370.6, 852.28], ["met5", 1.0, 893.08], ["met5", 2370.6, 893.08],
  ["met5", 1.0, 933.88], ["met5", 2370.6, 933.88], ["met5", 1.0, 974.68], ["met5", 2370.6, 974.68],
  ["met5", 1.0, 1015.48], ["met5", 2370.6, 1015.48], ["met5", 1.0, 1056.28], ["met5", 2370.6, 1056.28],
  ["met5", 1.0, 1097.08], ["met5", 2370.6, 1097.08], ["met5", 1.0, 1137.88], ["met5", 2370.6, 1137.88],
  ["met5", 1.0, 1178.68], ["met5", 2370.6, 1178.68], ["met5", 1.0, 1219.48], ["met5", 2370.6, 1219.48],
  ["met5", 1.0, 1260.28], ["met5", 2370.6, 1260.28], ["met5", 1.0, 1301.08], ["met5", 2370.6, 1301.08],
  ["met5", 1.0, 1341.88], ["met5", 2370.6, 1341.88], ["met5", 1.0, 1382.68], ["met5", 2370.6, 1382.68],
  ["met5", 1.0, 1423.48], ["met5", 2370.6, 1423.48], ["met5", 1.0, 1464.28], ["met5", 2370.6, 1464.28],
  ["met5", 1.0, 1505.08], ["met5", 2370.6, 1505.08], ["met5", 1.0, 1545.88], ["met5", 2370.6, 1545.88],
  ["met5", 1.0, 1586.68], ["met5", 2370.6, 1586.68], ["met5", 1.0, 1627.48], ["met5", 2370.6, 1627.48],
  ["met5", 1.0, 1668.28], ["met5", 2370.6, 1668.28],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after floorplan and stitched after global placement"
