# One corner to a session, as in views.tcl: with several corners loaded the
# fast view got the slow clock-to-output.
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# libraries of this corner
suppress_message STA 1212
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}

# The driving cell is left out, because write_timing_model counts it into
# every arc and the top then reads hold about 25 ps better than flat timing.
set source [open $::env(HANDOFF_SDC)]
set filtered [open $::env(HANDOFF_WORK)/$design.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered

# routed design with its extracted parasitics
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_WORK)/$design.views.sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  source flow/common/supply_pins.tcl
  feed_supply_pins $design $out/$design.lef
}
