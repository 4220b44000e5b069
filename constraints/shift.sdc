set pclk_period 50.0
set apb_period 50.0

# PCLK
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 1.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# APB_CLK
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 1.5 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# MODE
# Shift mode: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the resets come from the ports and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

# SLEW
# The SRAM views ask for 0.04 ns at their pins, which no cell meets; this limit holds them instead.
set_max_transition 1.0 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]

source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]
set apb_outside [at_mean_arrival apb_clk]

# PIXEL INPUT
# The functional budgets stand in shift mode too, where these paths are not used.
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$pclk_outside -max 4.9 $pixel_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pixel_inputs

# PIXEL OUTPUT
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$pclk_outside -max 5.6 $pixel_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pixel_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on pclk and chain 7 on apb_clk; the tester gets 40% of the shift period.
set pclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pclk_outside -max [expr {0.4 * $pclk_period}] $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max [expr {0.4 * $pclk_period}] $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_out
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# In test mode the reset ports drive the flops directly, and the tester changes them
# only while the clocks are stopped; they are bounded like the functional resets.
# The input delays only start the bounded paths; the bound replaces their clock's check.
set_input_delay {*}$pclk_outside 0.0 [get_ports prst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency 12.35 -from [get_ports {prst_n apb_rst_n}]
# The tester releases a reset with the clocks stopped, so no hold relation applies.
set_false_path -hold -from [get_ports {prst_n apb_rst_n}]

# CROSSINGS
# The functional crossings keep the bound of the functional mode, one pclk period;
# no scan chain crosses between the two clocks.
set_max_delay -ignore_clock_latency 12.35 -from [get_clocks pclk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 12.35 -from [get_clocks apb_clk] -to [get_clocks pclk]
# Held data and synchronizer inputs have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pclk]
