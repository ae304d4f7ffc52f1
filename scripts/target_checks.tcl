# usage: TARGET_DB=build/rsu_slice/final.odb [TARGET_SPEF_DIR=dir with SS.spef ...]
#   [TARGET_VIEWS=build/rsu_slice/views] [TARGET_SDC_DIR=constraints]
#   openroad -exit -no_splash scripts/target_checks.tcl
set hold_limit_pct 10.0
set slvt_limit_pct 25.0
set start_utilisation_pct 53.0
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# corners, with the names of the flow's views of a hardened block
set corners {SS WC FF BC TT TC}

proc fail_run {text} {
  puts "FAIL target_checks: $text"
  exit 1
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# timing libraries of one corner: cells, the kit's macro views and the
# hardened blocks' own views
proc read_corner {corner block} {
  global library corners
  foreach vt {L R SL} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      lassign [split $group _] name stamp
      set file $library/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$stamp
      if {![file exists $file]} {
        fail_run "missing $file"
      }
      read_liberty $file
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach macro [dict keys $macros] {
    set view $library/$macro.lib
    set block_view ${macro}_[dict get $corners $corner].lib
    if {[info exists ::env(TARGET_VIEWS)] && [file exists $::env(TARGET_VIEWS)/$block_view]} {
      set view $::env(TARGET_VIEWS)/$block_view
    }
    if {![file exists $view]} {
      fail_run "no timing view for $macro at $corner"
    }
    read_liberty $view
  }
}

if {![info exists ::env(TARGET_DB)] || ![file exists $::env(TARGET_DB)]} {
  fail_run "TARGET_DB is not set or missing"
}

# clock slew of one corner and mode, in a session of its own because each
# mode's SDC must be read alone
if {[info exists ::env(TARGET_SLEW_RUN)]} {
  lassign $::env(TARGET_SLEW_RUN) corner mode sdc limit
  read_db $::env(TARGET_DB)
  set block [ord::get_db_block]
  read_corner $corner $block
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  read_sdc $sdc
  set spef_dir [expr {[info exists ::env(TARGET_SPEF_DIR)] ? $::env(TARGET_SPEF_DIR) : ""}]
  if {$spef_dir ne "" && [file exists $spef_dir/$corner.spef]} {
    read_spef $spef_dir/$corner.spef
    set parasitics "extracted"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated"
  }
  set_propagated_clock [all_clocks]

  set worst 0.0
  set worst_pin "-"
  set over 0
  set pins 0
  foreach db_net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [sta::find_net [$db_net getName]]] {
      incr pins
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
      }
    }
  }
  if {$pins == 0} {
    fail_run "no clock tree pins found at $corner $mode"
  }
  puts [format "slew_result %s %s %d %d %.1f %s %s" $corner $mode $pins $over $worst $worst_pin $parasitics]
  exit 0
}

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set level [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set misses {}

# cell area, hold buffers and threshold flavours
# Hold repair names its buffers hold<N>; clock tree and setup repair buffers
# have other prefixes, so the name alone separates them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt_cells 0
set occupied_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set occupied_area [expr {$occupied_area + $area}]
  }
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  fail_run "no standard cells in $::env(TARGET_DB)"
}

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2, %.2f%% (limit under %.0f%%)" \
  $hold_count $hold_area $cell_area $hold_pct $hold_limit_pct]
if {$hold_pct >= $hold_limit_pct} {
  lappend misses [format "hold buffers %.2f%% of cell area" $hold_pct]
}

set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
puts [format "SLVT: %d of %d cells, %.2f%% (limit %.0f%%)" $slvt_cells $cells $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  lappend misses [format "SLVT %.2f%% of cells" $slvt_pct]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set utilisation_pct [expr {100.0 * $occupied_area / $core_area}]
puts [format "utilisation: %.1f%% of %.1f um2 (cells, taps and macros; %.0f%% at the start for the slice)" \
  $utilisation_pct $core_area $start_utilisation_pct]

# clock-path slew limits, by mode
set sdc_dir [expr {[info exists ::env(TARGET_SDC_DIR)] ? $::env(TARGET_SDC_DIR) : "constraints"}]
set modes {}
foreach sdc [lsort [glob -nocomplain $sdc_dir/$level.*.sdc]] {
  set mode [lindex [split [file tail $sdc] .] 1]
  set file [open $sdc]
  set text [read $file]
  close $file
  set limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> value]} {
        fail_run "unparsed line in $sdc: $line"
      }
      set limit $value
    }
  }
  dict set modes $mode [list $sdc $limit]
}
if {[dict size $modes] == 0} {
  fail_run "no $sdc_dir/$level.*.sdc"
}

set slew_runs 0
dict for {mode entry} $modes {
  lassign $entry sdc limit
  if {$limit eq ""} {
    puts "clock slew: $mode sets no clock-path limit in $sdc, not measured"
    continue
  }
  foreach corner [dict keys $corners] {
    set ::env(TARGET_SLEW_RUN) [list $corner $mode $sdc $limit]
    if {[catch {exec openroad -exit -no_splash -threads 1 [info script] 2>@1} output]} {
      fail_run "clock slew run at $corner $mode failed: [lindex [split $output \n] end]"
    }
    if {![regexp {slew_result (\S+) (\S+) (\d+) (\d+) (\S+) (\S+) (\S+)} $output -> \
        corner mode pins over worst worst_pin parasitics]} {
      fail_run "no slew result at $corner $mode"
    }
    incr slew_runs
    puts [format "clock slew: %s %s, %d pins, worst %.1f ps at %s, %d over %s ps (%s parasitics)" \
      $mode $corner $pins $worst $worst_pin $over $limit $parasitics]
    if {$over > 0} {
      lappend misses "clock slew $mode $corner: $over pins over $limit ps, worst $worst ps"
    }
  }
}
unset -nocomplain ::env(TARGET_SLEW_RUN)

set figure [format "%s hold buffers %.2f%% of cell area, SLVT %.2f%% of cells, utilisation %.1f%%, clock slew in %d corner and mode runs" \
  $level $hold_pct $slvt_pct $utilisation_pct $slew_runs]
if {[llength $misses] > 0} {
  puts "FAIL target_checks: $figure; [join $misses {; }]"
  exit 1
}
puts "PASS target_checks: $figure"
