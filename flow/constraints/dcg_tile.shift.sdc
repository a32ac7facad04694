# dcg_tile shift mode

# clk
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
# The timing views set ::timing_view and go without a driver, because
# write_timing_model would add its delay to every arc of the model.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# output load budgets
# The top's wires from the codes, regressors and scan outputs reached 37 fF
# in its third pass (top-final-6), and 21 fF from regr_valid.
set_load 40 [get_ports {code[*] regr_pos[*] regr_neg[*] scan_out[*]}]
set_load 25 [get_ports regr_valid]

# scan controls
# Shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_enable]
# Test mode is on for the whole mode.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports other than scan keep their functional share of the period.
set input_max [expr {0.55 * $clk_period}]
set early_max [expr {0.65 * $clk_period}]
set output_max [expr {0.45 * $clk_period}]

# window, west edge
set_input_delay {*}$outside -max $input_max [get_ports {win_* next_valid}]
set_input_delay {*}$outside -min 20 [get_ports {win_* next_valid}]

# error window and configuration, south edge
set_input_delay {*}$outside -max $input_max [get_ports {err_* win_adapt next_adapt cfg_delay*}]
set_input_delay {*}$outside -min 20 [get_ports {err_* win_adapt next_adapt cfg_delay*}]

# refresh bus, south edge
set_input_delay {*}$outside -max $input_max [get_ports {tab_valid tab_index* tab_coef*}]
set_input_delay {*}$outside -min 20 [get_ports {tab_valid tab_index* tab_coef*}]
set_input_delay {*}$outside -max $early_max [get_ports tab_early]
set_input_delay {*}$outside -min 20 [get_ports tab_early]

# reset and scan controls, south edge
set_input_delay {*}$outside -max $input_max [get_ports {rst_n scan_enable test_mode}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n scan_enable test_mode}]

# scan chains, south edge
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# codes, east edge
set_output_delay {*}$outside -max $output_max [get_ports code*]
set_output_delay {*}$outside -min 0 [get_ports code*]

# regressors, south edge
set_output_delay {*}$outside -max $output_max [get_ports regr_*]
set_output_delay {*}$outside -min 0 [get_ports regr_*]
