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
set driving {}
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    lappend driving $line
  } else {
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
  source flow/common/supply_pins.tcl
  feed_supply_pins $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME).lef

  # The mean clock arrival at the block's registers, as sign-off measures it
  # (with the SDC's driving cells), for the level above, whose tree clocks
  # its own registers that much after the block's clock pin. A placed block's
  # clock is ideal, and its file says so, so that no tree is built on it.
  set insertion [open $views/$::env(DESIGN_NAME)_insertion.txt w]
  if {[string match 3_* $stem]} {
    puts $insertion "none: the clock of $stem is ideal"
  } else {
    foreach line $driving {
      eval $line
    }
    source /opt/signoff/sdc.tcl
    set clocks [all_clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 191 "the mean clock arrival wants one clock, and $stem has [llength $clocks]"
    }
    set mean [mean_clock_arrival [get_name [lindex $clocks 0]]]
    puts $insertion [format %.1f $mean]
    puts [format "mean clock arrival at the registers: %.1f ps (%s)" $mean $corner]
  }
  close $insertion
}
