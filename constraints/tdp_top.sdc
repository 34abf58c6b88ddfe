# CLOCKS
if {$mode eq "func"} {
  set core_period 8.333
  set cfg_divide 2
} else {
  set core_period 40.0
  set cfg_divide 1
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg comes from the chip's divider on the clk_core source and arrives 0 to 0.5 ns after the
# coincident clk_core edge. Sign-off refuses that lag as a source latency on a generated clock, so clk_cfg
# is declared as a clock of its own at exactly the divided period. No clock groups are set, so paths
# between the two clocks are timed as single-cycle paths at the clk_core edge spacing.
create_clock -name clk_cfg -period [expr {$core_period * $cfg_divide}] [get_ports clk_cfg]
set_clock_latency -source -min 0.0 [get_clocks clk_cfg]
set_clock_latency -source -max 0.5 [get_clocks clk_cfg]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# MODE
# scan_en selects the scan path of every register and the test enable of every clock gate, and gates the
# A_MEN of every SRAM. It is 0 in func. In shift it is left free, so that this mode times scan shift
# (scan_en high) and capture (scan_en low) at the test clock, and scan_en's own paths for setup and hold
# against its input budget: it changes between the last shift edge and the capture edge.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# SAMPLE STREAM
set sample_inputs [get_ports {s_valid s_data[*]}]
set_input_delay {*}$core_clock -max 3.3 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 3.3 [get_ports s_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_ready]

# REPORT STREAM
set report_outputs [get_ports {r_valid r_data[*]}]
set_output_delay {*}$core_clock -max 4.2 $report_outputs
set_output_delay {*}$core_clock -min 0.0 $report_outputs
set_input_delay {*}$core_clock -max 3.8 [get_ports r_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports r_ready]

# CONFIGURATION
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
  cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
  cfg_rresp[*] cfg_rvalid}]
set_input_delay {*}$cfg_clock -max 8.3 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 8.3 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# RESETS
set_input_delay {*}$core_clock -max 4.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock -max 8.3 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports rst_cfg_n]

# SCAN
# Chain 7 holds the clk_cfg registers and chains 0 to 6 the clk_core registers. In func the scan inputs
# reach no register and the scan outputs are held low, because scan_en is 0: the pins keep a budget of half
# the clk_core period there, and 10 ns at the 40 ns shift period.
if {$mode eq "func"} {
  set scan_budget 4.0
} else {
  set scan_budget 10.0
}
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_clock -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max 10.0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}
