source /opt/signoff/sdc.tcl

# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan_en is held high for the whole shift. It also opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the bank macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Every port gets 30% of the shift period outside, and the scan ports 500 ps
# more for the top's buffers and wire between its scan ports and the slice
# (Specification, Budgets).
set outside [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk_core scan_en scan_in[*]}]]
set data_outputs [delete_from_list [all_outputs] $scan_outputs]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
# the top may take the hold of the grp_credit and sum_ outputs as in the
# functional mode (Specification, Budgets)
set output_hold [expr {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne "FF" ? -40 : -20}]
set_output_delay {*}$outside -min $output_hold $data_outputs
set_input_delay {*}$outside -max 3500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
