# dcg_tile functional mode

# clk
set clk_period 1000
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
# The implementation flow sets ::scan_free and leaves both controls unheld,
# so that placement, the tree and repair see the shift paths too.
if {[info exists ::scan_free] && $::scan_free} {
  # The shift enable only changes between shift and capture, under the shift
  # clock of 10 ns, so its own paths get that period here.
  set_multicycle_path -setup 10 -from [get_ports scan_enable]
  # Hold stays at the launch edge, as for any single-cycle path.
  set_multicycle_path -hold 9 -from [get_ports scan_enable]
} else {
  # Shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_enable]
  # Test mode is off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window, west edge
set_input_delay {*}$outside -max 550 [get_ports {win_* next_valid}]
set_input_delay {*}$outside -min 20 [get_ports {win_* next_valid}]

# error window and configuration, south edge
set_input_delay {*}$outside -max 550 [get_ports {err_* win_adapt next_adapt cfg_delay*}]
set_input_delay {*}$outside -min 20 [get_ports {err_* win_adapt next_adapt cfg_delay*}]

# refresh bus, south edge
set_input_delay {*}$outside -max 550 [get_ports {tab_valid tab_index* tab_coef*}]
set_input_delay {*}$outside -min 20 [get_ports {tab_valid tab_index* tab_coef*}]
# tab_early is the sequencer's decision for the next edge and comes from
# logic at the top rather than a register, so it is given 100 ps more.
set_input_delay {*}$outside -max 650 [get_ports tab_early]
set_input_delay {*}$outside -min 20 [get_ports tab_early]

# reset and scan, south edge
set_input_delay {*}$outside -max 550 [get_ports {rst_n scan_enable test_mode scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n scan_enable test_mode scan_in*}]

# codes, east edge
set_output_delay {*}$outside -max 450 [get_ports code*]
set_output_delay {*}$outside -min 0 [get_ports code*]

# regressors and scan, south edge
set_output_delay {*}$outside -max 450 [get_ports {regr_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {regr_* scan_out*}]
