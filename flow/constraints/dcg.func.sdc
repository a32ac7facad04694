# dcg constraints, func mode

set clk_period 1000
source [file join [file dirname [info script]] dcg.clocks.sdc]

# Scan controls at their func values
# The flow reads this file with scan_controls_free set and leaves them free, so that shift paths get hold repair too.
if {![info exists scan_controls_free]} {
  # scan_enable and test_mode are held at 0 in func (interface, Ports).
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
}

# Drivers, loads and slew
# The tiles' views carry no slew limit, so the kit's 320 ps is set on every pin; else the wires into the tiles go unrepaired.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set pclk_ref [at_mean_arrival pclk]

# Sample port, west edge
set sample_ports [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$clk_ref -max 450 $sample_ports
set_input_delay {*}$clk_ref -min 0 $sample_ports

# Error port, north edge
set error_ports [get_ports {error_valid error_sign[*]}]
set_input_delay {*}$clk_ref -max 550 $error_ports
set_input_delay {*}$clk_ref -min 0 $error_ports

# Code port, east edge
set code_ports [get_ports {code[*] code_valid}]
set_output_delay {*}$clk_ref -max 500 $code_ports
set_output_delay {*}$clk_ref -min 0 $code_ports

# APB, north edge
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set_input_delay {*}$pclk_ref -max 4000 $apb_inputs
set_input_delay {*}$pclk_ref -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_ref -max 4000 $apb_outputs
set_output_delay {*}$pclk_ref -min 0 $apb_outputs

# Resets, north edge
set_input_delay {*}$clk_ref -max 4000 [get_ports rst_n]
set_input_delay {*}$clk_ref -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_ref -max 4000 [get_ports presetn]
set_input_delay {*}$pclk_ref -min 0 [get_ports presetn]

# Scan controls, south edge
set scan_controls [get_ports {scan_enable test_mode}]
if {[info exists scan_controls_free]} {
  set_input_delay {*}$clk_ref 0 $scan_controls
  # scan_enable changes only between shift and capture, at the 10 ns test period, so its paths get ten clk cycles.
  set_multicycle_path 10 -setup -from [get_ports scan_enable]
  # Its hold stays at the launch edge.
  set_multicycle_path 9 -hold -from [get_ports scan_enable]
} else {
  set_input_delay {*}$clk_ref -max 4000 $scan_controls
  set_input_delay {*}$clk_ref -min 0 $scan_controls
}

# Scan chains, south edge
# Chains 0 to 7 shift on clk and chain 8 on pclk, with the budgets of shift.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_ref -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_ref -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_ref -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_ref -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_ref -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_ref -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_ref -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_ref -min 0 [get_ports {scan_out[8]}]
# In func the chains hold still, so the setup of the scan inputs is timed in shift alone, at 10 ns. Their hold stays
# checked here.
set_false_path -setup -from [get_ports {scan_in[*]}]
# Nothing samples scan_out in func, so its setup too is timed in shift alone.
set_false_path -setup -to [get_ports {scan_out[*]}]
