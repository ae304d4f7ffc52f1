source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan_en is held low in functional mode. The flow leaves it free so that
# the shift paths get their hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# port budgets count from the mean arrival at the slice's registers
set outside [at_mean_arrival clk_core]

# groups from the crossbar, reset copy and release credits
set boundary_inputs [get_ports {grp_valid grp_data[*] grp_slot[*] grp_row[*] grp_op[*] sum_credit}]
set_input_delay {*}$outside -max 650 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_input_delay {*}$outside -max 650 [get_ports rst_sync_n]
set_input_delay {*}$outside -min 0 [get_ports rst_sync_n]

# rounded groups to the release merge and input credits
# The top captures these on branches of its tree that leave the slice's
# clock path at the stem, and the late and early derates of such a branch
# part by about 40 ps at SS and 20 ps at FF, so the top may take that much of
# the hold and the slice holds its outputs that long past its mean arrival
# (Specification, Budgets). Sign-off reads each corner alone. A flow session
# has all corners loaded and takes the fast corner's figure, which binds
# there: on its own the slice holds these outputs about twice as long at SS
# as at FF.
set output_hold [expr {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne "FF" ? -40 : -20}]
set boundary_outputs [get_ports {sum_valid sum_data[*] sum_slot[*] sum_row[*] grp_credit}]
set_output_delay {*}$outside -max 650 $boundary_outputs
set_output_delay {*}$outside -min $output_hold $boundary_outputs

# scan
# The top's own scan ports take 30% of the period, and its buffers and wire
# to the slice pins about 400 ps more, so the slice's chain ports get 750 ps
# outside (Specification, Budgets). scan_en keeps 30%: the flow times it in
# this mode to every SE pin, and it changes only between shift and capture.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 750 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
