source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set inputs {
  global {3_3_place_gp.odb 2_floorplan.sdc}
  place {3_place.odb 3_place.sdc}
  cts {4_cts.odb 4_cts.sdc}
  route {5_route.odb 5_route.sdc}
}
load_design {*}[dict get $inputs $stage]
if {$stage eq "route"} {
  # the extraction lands on one corner only; each corner reads it back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_report.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_report.spef
  }
} else {
  # the clock wires as the tree was built: the block's CLOCK_WIRE_RC, or M5
  if {$stage eq "cts"} {
    if {[info exists ::env(CLOCK_WIRE_RC)]} {
      set_wire_rc -clock {*}$::env(CLOCK_WIRE_RC)
    } else {
      set_wire_rc -clock -layer M5
    }
  }
  estimate_parasitics -placement
}
if {$stage in {cts route}} {
  set_propagated_clock [all_clocks]
  report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/${stage}_clock_latency.rpt
  report_clock_skew > $::env(REPORTS_DIR)/${stage}_clock_skew.rpt
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

proc emit {channel text} {
  puts $channel $text
  puts $text
}

# cells, area and threshold flavours
set cells 0
set flops 0
set scan_flops 0
set cell_area 0.0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron) / $micron}]
emit $report [format "stage %s" $stage]
emit $report [format "cells %d (flops %d, scan %d)" $cells $flops $scan_flops]
emit $report [format "cell_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f" $cell_area $macro_area $core_area]
emit $report [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
emit $report [format "vt_pct LVT %.1f RVT %.1f SLVT %.1f" \
  [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * $flavour(SL) / $cells}]]

# slack at the slow corner (setup) and the fast corner (hold)
emit $report [format "setup_wns_ps %.1f setup_tns_ps %.1f" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
emit $report [format "hold_wns_ps %.1f hold_tns_ps %.1f" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

proc logic_depth {path_end} {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

proc path_lines {channel path_ends} {
  foreach path_end $path_ends {
    emit $channel [format "  %8.1f  %3d  %s -> %s" [get_property $path_end slack] [logic_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# worst endpoints, one path each
emit $report "worst setup paths (slack ps, depth, start -> end)"
path_lines $report [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]

# stages that end at a bank macro input
set bank_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend bank_inputs $pin
  }
}
# a level that holds the banks only inside its hardened slices has none
if {[llength $bank_inputs] > 0} {
  emit $report "worst paths into the bank macros"
  path_lines $report [find_timing_paths -to $bank_inputs -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

emit $report "worst hold paths"
path_lines $report [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1]
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_paths.rpt
