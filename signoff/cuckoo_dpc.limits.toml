# Cuckoo-DPC defect-pixel correction block: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 35000                       # planned: about 35,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # met5 carries power only

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0

[timing]
max_delay_ns = 12.35                # bound on every crossing and asynchronous input: one pclk period

# Functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 12.35                   # 81 MHz pixel clock
uncertainty_ns = [0.05, 0.3705]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 25.0                    # 40 MHz, asynchronous to pclk
uncertainty_ns = [0.05, 0.75]

# Scan shift mode: every clock port shifts at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.9]               # the receiver abuts the west edge
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 5.6]              # the downstream stage is across the die
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_clock"   # sustained output pixels per input beat, full-width lines
min = 4.0

[[goal]]
figure = "bench_latency_clocks"     # port-to-port latency beyond one line period, frozen at 16
min = 16
max = 16

# Outline at RTL freeze: 45% starting utilization at the frozen cell count
[[goal]]
figure = "die_area_um2"             # 2,422 x 1,730 um, 1.4:1
max = 4190100
