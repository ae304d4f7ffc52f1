# times in ps, capacitance in fF, as in the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_reg
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# scan_en is held low in functional mode. The flow leaves it free, so that the
# shift paths get their hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# scan_mode selects the reset synchroniser bypass and is low in every functional run
set_case_analysis 0 [get_ports scan_mode]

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

# Port delays count from the mean clock arrival at the registers, not from the
# clock port. at_mean_arrival gives the clock alone before the tree is built and
# adds a reference pin after it, so the budgets hold once the insertion delay is in.
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# matrix writeback
set mwb_inputs [get_ports {mwb_valid mwb_data[*] mwb_slot[*] mwb_row[*]}]
set_input_delay {*}$core_outside -max 450 $mwb_inputs
set_input_delay {*}$core_outside -min 0 $mwb_inputs
set_output_delay {*}$core_outside -max 450 [get_ports mwb_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mwb_ready]

# peer arrivals and credits
set peer_inputs [get_ports {peer_valid peer_data[*] peer_slot[*] peer_row[*] peer_src[*]}]
set_input_delay {*}$core_outside -max 350 $peer_inputs
set_input_delay {*}$core_outside -min 0 $peer_inputs
set_output_delay {*}$core_outside -max 350 [get_ports peer_credit]
set_output_delay {*}$core_outside -min 0 [get_ports peer_credit]

# release
set rel_outputs [get_ports {rel_valid rel_data[*] rel_slot[*] rel_row[*] rel_last}]
set_output_delay {*}$core_outside -max 500 $rel_outputs
set_output_delay {*}$core_outside -min 0 $rel_outputs
set_input_delay {*}$core_outside -max 500 [get_ports rel_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rel_ready]

# register port, on clk_reg
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 1600 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 1600 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan chains, 30% of the period of the chain's own clock
# chains 0 to 21 shift on clk_core and chain 22 on clk_reg
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 1200 [get_ports {scan_in[22]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$reg_outside -max 1200 [get_ports {scan_out[22]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[22]}]

# register port crossings
# clk_reg and clk_core are asynchronous. The request and acknowledge pass
# through two-flop synchronisers and the address and data are held while the
# request is up, so each path between the clocks only needs a bound on its
# wire and logic delay, one core period, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# resets
# Both resets assert asynchronously at the reset synchronisers and deassert
# through them, so the ports get a delay bound in place of a clocked budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
