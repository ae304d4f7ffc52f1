# usage: FLAT_TOP=build/rsu_top/final.odb FLAT_SLICE=build/rsu_slice/final.odb
#   [FLAT_TOP_SPEF=dir FLAT_SLICE_SPEF=dir, each holding SS.spef and FF.spef]
#   [FLAT_OUT=build/checks/flat] sta -no_splash -exit scripts/flat_timing.tcl
set insertion_limit_ps 600.0
set skew_limit_ps 100.0
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {SS FF}
set modes {func shift}
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat"}]

proc fail_run {text} {
  puts "FAIL flat_timing: $text"
  exit 1
}

# clock arrival of clk_core's rising edge at a pin, latest path, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    # The crossings' -ignore_clock_latency bound starts at clk_core, so most
    # clock paths carry its state. Their arrival is the propagated latency
    # even while the clock is ideal.
    if {![regexp {clk_core \^ \(clock (prop|ideal)\)} [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# the kit's cell and macro libraries of one corner
proc libraries {corner} {
  global library
  set files {}
  foreach vt {L R SL} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      lassign [split $group _] name stamp
      lappend files $library/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$stamp
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    lappend files $library/$macro.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      fail_run "missing $file"
    }
  }
  return $files
}

# one corner and mode
if {[info exists ::env(FLAT_RUN)]} {
  lassign $::env(FLAT_RUN) corner mode top_netlist slice_netlist top_spef slice_spef tree
  foreach file [libraries $corner] {
    read_liberty $file
  }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rsu_top

  if {$top_spef ne "-"} {
    read_spef $top_spef
  }
  if {$slice_spef ne "-"} {
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }

  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built $tree
  read_sdc constraints/rsu_top.$mode.sdc

  # OpenSTA passes no clock edge through an ICG whose test enable is held at
  # 1, which would leave every gated flop untimed in shift. scan_en is held at
  # the scan flops' SE pins instead.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables {}
    foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE"] {
      if {[string match SDF* [[[$pin instance] cell] name]]} {
        lappend enables $pin
      }
    }
    set_case_analysis 1 $enables
  }
  # The top SDC does not name the bank macros, which sit in the slices, so
  # their typical-only view gets the slice's own derate here.
  set banks [get_lib_cells */fakeram_256x64]
  set_timing_derate -early -cell_delay 0.90 $banks
  set_timing_derate -late -cell_delay 1.10 $banks
  set_timing_derate -early -cell_check 1.10 $banks
  set_timing_derate -late -cell_check 1.10 $banks
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

  # arrivals at every register clock pin of clk_core, flops and macros apart
  set flop_arrivals {}
  set macro_rows {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    if {[string match *_ASAP7_75t_* $cell]} {
      lappend flop_arrivals $time
    } else {
      lappend macro_rows [list [get_full_name $pin] $cell $time]
    }
  }
  if {[llength $flop_arrivals] == 0} {
    fail_run "no clk_core flops found at $corner $mode"
  }

  # slice clock ports, at the cells that they drive inside each slice
  set port_rows {}
  foreach slice $slices {
    set net [get_nets -quiet $slice/clk_core]
    set times {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        set time [arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    if {[llength $times] == 0} {
      fail_run "no clock arrival behind $slice/clk_core at $corner $mode"
    }
    lappend port_rows [list $slice/clk_core rsu_slice [tcl::mathfunc::min {*}$times]]
  }

  set table [open $::env(FLAT_TABLE) w]
  puts $table "pin,cell,arrival_ps"
  foreach row [concat $port_rows $macro_rows] {
    puts $table [format "%s,%s,%.1f" {*}$row]
  }
  close $table

  set latest [tcl::mathfunc::max {*}$flop_arrivals]
  foreach row $macro_rows {
    set latest [expr {max($latest, [lindex $row 2])}]
  }
  set skew [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}]
  puts [format "flat_result %s %s %.1f %.1f %.1f %.1f %d %d" $corner $mode $setup $hold $latest $skew \
    [llength $flop_arrivals] [llength $macro_rows]]
  exit 0
}

# netlist and parasitics of each level
# Without extracted parasitics, a placed database gets estimated ones and a
# netlist none, and the result says which.
file mkdir $out
set sources {}
foreach level {top slice} {
  set key FLAT_[string toupper $level]
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    fail_run "$key is not set or missing"
  }
  set design $::env($key)
  set spef_dir [expr {[info exists ::env(${key}_SPEF)] ? $::env(${key}_SPEF) : ""}]
  set netlist $design
  set parasitics none
  set estimate -
  if {[file extension $design] eq ".odb"} {
    set netlist $out/$level.v
    set writer [open $out/${level}_write.tcl w]
    puts $writer "read_db $design"
    foreach file [libraries SS] {
      puts $writer "read_liberty $file"
    }
    puts $writer "write_verilog $netlist"
    if {$spef_dir eq ""} {
      puts $writer "source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"
      puts $writer "if {\[llength \[\[ord::get_db_block\] getRows\]\] > 0} {estimate_parasitics -placement -spef_file $out/$level.estimated.spef}"
      set estimate $out/$level.estimated.spef
    }
    close $writer
    file delete -force $estimate
    if {[catch {exec openroad -exit -no_splash -threads 1 $out/${level}_write.tcl >& $out/${level}_write.log}]} {
      fail_run "openroad could not write the $level netlist, see $out/${level}_write.log"
    }
    if {$estimate ne "-" && [file exists $estimate]} {
      set parasitics estimated
    } else {
      set estimate -
    }
  }
  dict set sources $level [list $netlist $spef_dir $estimate $parasitics]
}

# the clock tree is in once CTS has added its buffers
set tree [expr {![catch {exec grep -q -m1 -E {^ \S+ clkbuf_} [lindex [dict get $sources top] 0]}]}]

# one session for each corner and mode, since each mode's SDC must be read alone
set results {}
set misses {}
set notes {}
foreach corner $corners {
  foreach mode $modes {
    set spefs {}
    foreach level {top slice} {
      lassign [dict get $sources $level] netlist spef_dir estimate parasitics
      if {$spef_dir ne ""} {
        if {![file exists $spef_dir/$corner.spef]} {
          fail_run "missing $spef_dir/$corner.spef"
        }
        lappend spefs $spef_dir/$corner.spef
        dict set sources $level [list $netlist $spef_dir $estimate extracted]
      } else {
        lappend spefs $estimate
      }
    }
    set ::env(FLAT_RUN) [list $corner $mode [lindex [dict get $sources top] 0] [lindex [dict get $sources slice] 0] \
      {*}$spefs $tree]
    set ::env(FLAT_TABLE) $out/clock_arrival_${mode}_$corner.csv
    set log $out/${mode}_$corner.log
    if {[catch {exec sta -no_splash -exit [info script] >& $log}]} {
      fail_run "timing run at $corner $mode failed: [lindex [split [exec tail -1 $log] \n] end]"
    }
    set text [exec cat $log]
    if {![regexp {flat_result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)} $text -> \
        corner mode setup hold insertion skew flops macros]} {
      fail_run "no result in $log"
    }
    puts [format "%-5s %-2s setup %8.1f  hold %8.1f  insertion %6.1f  skew %6.1f ps  (%d flops, %d macro clock pins)" \
      $mode $corner $setup $hold $insertion $skew $flops $macros]
    foreach {name value bad} [list setup $setup [expr {$setup < 0}] hold $hold [expr {$hold < 0}] \
        insertion $insertion [expr {$insertion > $insertion_limit_ps}] skew $skew [expr {$skew > $skew_limit_ps}]] {
      if {$bad} {
        lappend misses "$name $value ps at $mode $corner"
      }
    }
    lappend results [list $setup $hold $insertion $skew]
  }
}
unset ::env(FLAT_RUN)

foreach level {top slice} {
  lappend notes "$level parasitics [lindex [dict get $sources $level] 3]"
}
if {!$tree} {
  lappend notes "no clock tree at the top yet, so arrivals are those of its unbuffered clock net"
}
set worst_setup [tcl::mathfunc::min {*}[lmap result $results {lindex $result 0}]]
set worst_hold [tcl::mathfunc::min {*}[lmap result $results {lindex $result 1}]]
set worst_insertion [tcl::mathfunc::max {*}[lmap result $results {lindex $result 2}]]
set worst_skew [tcl::mathfunc::max {*}[lmap result $results {lindex $result 3}]]
set figure [format "setup %.1f ps, hold %.1f ps, insertion %.1f ps, skew %.1f ps over SS and FF in func and shift (%s)" \
  $worst_setup $worst_hold $worst_insertion $worst_skew [join $notes ", "]]
if {[llength $misses] > 0} {
  puts "FAIL flat_timing: $figure; [llength $misses] misses, first [join [lrange $misses 0 3] {, }]"
  exit 1
}
puts "PASS flat_timing: $figure"
