# dcg constraints, shift mode

set clk_period 10000
source [file join [file dirname [info script]] dcg.clocks.sdc]

# Scan controls at their shift values
# scan_enable and test_mode are held at 1 in shift (plan, Clocks and resets).
set_case_analysis 1 [get_ports {scan_enable test_mode}]

# Drivers, loads and slew
# The tiles' views carry no slew limit, so the kit's 320 ps is set on every pin; else the wires into the tiles go unrepaired.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set pclk_ref [at_mean_arrival pclk]

# Every port has 40% of the 10 ns period outside, on the clock that it meets inside.

# Scan chains, south edge: chains 0 to 7 on clk and chain 8 on pclk
set clk_inputs [get_ports {scan_enable test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set pclk_inputs [get_ports {scan_in[8]}]
set pclk_outputs [get_ports {scan_out[8]}]

# Functional ports on clk: samples, error signs, codes and the compute reset
set clk_inputs [concat $clk_inputs [get_ports {sample_valid sample_data[*] error_valid error_sign[*] rst_n}]]
set clk_outputs [concat $clk_outputs [get_ports {code[*] code_valid}]]

# Functional ports on pclk: APB and its reset
set pclk_inputs [concat $pclk_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] presetn}]]
set pclk_outputs [concat $pclk_outputs [get_ports {prdata[*] pready pslverr}]]

# Budgets
set_input_delay {*}$clk_ref -max 4000 $clk_inputs
set_input_delay {*}$clk_ref -min 0 $clk_inputs
set_output_delay {*}$clk_ref -max 4000 $clk_outputs
set_output_delay {*}$clk_ref -min 0 $clk_outputs
set_input_delay {*}$pclk_ref -max 4000 $pclk_inputs
set_input_delay {*}$pclk_ref -min 0 $pclk_inputs
set_output_delay {*}$pclk_ref -max 4000 $pclk_outputs
set_output_delay {*}$pclk_ref -min 0 $pclk_outputs
