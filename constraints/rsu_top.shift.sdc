# times in ps, capacitance in fF, as in the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# clk_core, shifting at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]

# clk_reg, shifting at 100 MHz
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Shift mode holds scan_en and scan_mode high, so every scan flop takes its
# scan input and the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the staging and table macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Port delays count from the mean clock arrival at the registers, as in the
# functional constraints. Every port gets 30% of its clock's period.
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# core domain ports
set core_inputs [get_ports {mwb_valid mwb_data[*] mwb_slot[*] mwb_row[*] peer_valid peer_data[*] peer_slot[*] peer_row[*] peer_src[*] rel_ready}]
set core_outputs [get_ports {mwb_ready peer_credit rel_valid rel_data[*] rel_slot[*] rel_row[*] rel_last}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port, on clk_reg
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 3000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan chains
# chains 0 to 21 shift on clk_core and chain 22 on clk_reg
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 3000 [get_ports {scan_in[22]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$reg_outside -max 3000 [get_ports {scan_out[22]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[22]}]

# register port crossings
# The clocks stay asynchronous in shift mode and each chain keeps to one clock,
# so the paths between them keep the functional bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# resets
# With scan_mode high the reset ports reach the domains through the synchroniser
# bypass. They stay asynchronous to both clocks and get the same delay bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
