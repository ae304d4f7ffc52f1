# Views are written with one corner loaded (CORNERS names it). With several
# loaded, every view got the slow clock-to-output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set views $::env(VIEW_DIR)

# The driving cell is left out, because write_timing_model counts it into
# every arc and the top then reads hold about 25 ps better than flat timing.
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set filtered [open $::env(RESULTS_DIR)/${stem}_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered

load_design $stem.odb ${stem}_views.sdc
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stem]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
