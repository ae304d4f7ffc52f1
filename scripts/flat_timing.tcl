# usage: FLAT_TOP=build/rsu_top/final.odb FLAT_SLICE=build/rsu_slice/final.odb
#   FLAT_TOP_SPEF=dir FLAT_SLICE_SPEF=dir, each holding SS.spef and FF.spef
#   [FLAT_ESTIMATE=1] [FLAT_JOBS=1] [FLAT_OUT=build/checks/flat]
#   [FLAT_BUDGETS=doc/specification.rst] [FLAT_DOC=doc/clock_arrival.rst FLAT_RUN_NAME=name]
#   [FLAT_COMMIT=hash] sta -no_splash -exit scripts/flat_timing.tcl
source flow/common/annotation.tcl
set insertion_limit_ps 600.0
set skew_limit_ps 100.0
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {SS slow FF fast}
set modes {func shift}
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat"}]

proc fail_run {text} {
  puts "FAIL flat_timing: $text"
  exit 1
}

# clock arrival of clk_core's rising edge at a pin, latest or earliest path, in ps
proc arrival {pin {side max}} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    # The crossings' -ignore_clock_latency bound starts at clk_core, so most
    # clock paths carry its state. Their arrival is the propagated latency
    # even while the clock is ideal.
    if {![regexp {clk_core \^ \(clock (prop|ideal)\)} [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# data paths of clk_core at a pin: tag, arrival and slack in ps
proc data_paths {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp { clk_core [\^v] clk_src } $tag]} {
        continue
      }
      lappend found [list $tag [expr {[$path arrival] * 1e12}] [expr {[$path slack] * 1e12}]]
    }
    $paths finish
  }
  return $found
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the budget row of a slice port in a mode: a whole name ranks before a
# prefix, and a prefix before all ports
proc budget_row {budgets mode port direction} {
  set base [regsub {\[\d+\]$} $port ""]
  set best ""
  set rank 0
  foreach budget $budgets {
    lassign $budget label patterns modes
    if {$mode ni $modes} {
      continue
    }
    foreach entry $patterns {
      lassign $entry pattern wanted
      if {![string match $pattern $base] || ($wanted ne "any" && $wanted ne $direction)} {
        continue
      }
      set level [expr {$pattern eq "*" ? 1 : ([string match {*\*} $pattern] ? 2 : 3)}]
      if {$level == $rank && $best ne $budget} {
        fail_run "$port matches two budget rows in $mode mode: [lindex $best 0] and $label"
      }
      if {$level > $rank} {
        set rank $level
        set best $budget
      }
    }
  }
  return $best
}

# outside maximum, outside minimum and inside maximum of a budget row in ps at
# a corner; the minimum is a dict of the corners named in the row and
# "other" for the rest
proc budget_limits {budget period uncertainty corner} {
  lassign $budget label patterns modes outside inside
  lassign $outside kind value minimums
  set outside_max [expr {$kind eq "percent" ? $value * $period / 100.0 : double($value)}]
  set inside_max [expr {$inside eq "rest" ? $period - $uncertainty - $outside_max : double([lindex $inside 1])}]
  set minimum [expr {[dict exists $minimums $corner] ? [dict get $minimums $corner] : [dict get $minimums other]}]
  return [list $outside_max [expr {double($minimum)}] $inside_max]
}

# a figure with its thousands grouped, as the documents write them
proc grouped {number} {
  set parts [split $number .]
  lset parts 0 [regsub -all {\d(?=(\d{3})+$)} [lindex $parts 0] {&,}]
  return [join $parts .]
}

# lines of a reStructuredText list table
proc list_table {header rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      lappend lines [string trimright [expr {$first ? "   * - $cell" : "     - $cell"}]]
      set first 0
    }
  }
  lappend lines ""
  return $lines
}

# one corner and mode
if {[info exists ::env(FLAT_RUN)]} {
  lassign $::env(FLAT_RUN) corner role mode top_netlist slice_netlist top_spef slice_spef tree
  set started [clock milliseconds]
  sta::set_thread_count 1
  foreach file [libraries $corner] {
    read_liberty $file
  }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rsu_top

  # top nets from its own SPEF, and each slice copy from the slice's
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }

  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) $role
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

  # every driver with a load must carry parasitics from one of the two files
  # A driver without one (the tree's dummy loads, unread input bits) has no
  # net to annotate and is left out.
  report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation
  set annotation [parasitic_annotation $::env(FLAT_REPORT).annotation \
    [list apply {{text} { fail_run "$text at $::corner $::mode" }}]]
  set unannotated [llength [dict get $annotation loaded]]
  set partial [llength [dict get $annotation partial]]
  set dangling [llength [dict get $annotation dangling]]

  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(FLAT_REPORT)
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $::env(FLAT_REPORT)

  # arrivals at every register clock pin of clk_core, flops and macros apart
  # A flop counts in the means midway between its early and late arrival, as
  # the constraints choose their reference register.
  set flop_arrivals {}
  set flop_pins {}
  set flop_middles {}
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
      set early [arrival $pin min]
      if {$early eq ""} {
        fail_run "no early clock arrival at [get_full_name $pin] at $corner $mode"
      }
      lappend flop_arrivals $time
      lappend flop_pins [get_full_name $pin]
      set middle [expr {($early + $time) / 2}]
      lappend flop_middles $middle
      dict set flop_instances [get_full_name [$pin instance]] $middle
    } else {
      lappend macro_rows [list [get_full_name $pin] $cell $time]
    }
  }
  if {[llength $flop_arrivals] == 0} {
    fail_run "no clk_core flops found at $corner $mode"
  }

  # mean flop arrival in each slice and at the top, to show where skew lies
  set groups {}
  set middle_groups {}
  foreach time $flop_arrivals middle $flop_middles name $flop_pins {
    set group top
    foreach slice $slices {
      if {[string match $slice/* $name]} {
        set group $slice
      }
    }
    dict lappend groups $group $time
    dict lappend middle_groups $group $middle
  }
  set group_means {}
  set means {}
  dict for {group times} $groups {
    lappend group_means [format "%s=%.1f/%d" $group [mean $times] [llength $times]]
    dict set means $group [list [mean $times] [mean [dict get $middle_groups $group]] [llength $times]]
  }
  dict set means all [list [mean $flop_arrivals] [mean $flop_middles] [llength $flop_arrivals]]

  # slice clock pins, at the cells that each one drives inside its slice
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
  foreach row [concat $port_rows $macro_rows] {
    puts $table [format "%s,%s,%.1f" {*}$row]
  }
  close $table

  # slice boundary paths, split at the slice pin
  # The launch part of a path runs from the mean arrival at its slice's flops
  # to the slice pin. The capture part is what the period less the setup
  # uncertainty leaves after the launch part and the slack, and at hold it is
  # the slack less the launch part. An output's launch arrival is read at its
  # driver in the slice under the same tag as at each load in the top.
  set period [get_property [get_clocks clk_core] period]
  set file [open constraints/rsu_top.$mode.sdc]
  set constraints [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -setup (\S+)} $constraints -> uncertainty]} {
    fail_run "no setup uncertainty in constraints/rsu_top.$mode.sdc"
  }
  sta::find_requireds
  set boundary [open $::env(FLAT_BOUNDARY) w]
  puts $boundary "slice,pin,direction,loads,setup_launch,setup_capture,setup_slack,hold_launch,hold_capture,hold_slack"
  set untagged 0
  set worst_pins {}
  foreach slice $slices {
    set mean [mean [dict get $middle_groups $slice]]
    foreach pin [get_pins $slice/*] {
      set name [get_full_name $pin]
      if {$name eq "$slice/clk_core"} {
        continue
      }
      set direction [get_property $pin direction]
      set inside {}
      foreach leaf [get_pins -quiet -of_objects [get_nets $name]] {
        if {![get_property $leaf is_hierarchical]} {
          lappend inside $leaf
        }
      }
      set net [get_nets -of_objects $pin]
      set outside {}
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
          lappend outside $leaf
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        lappend outside [sta::find_pin [get_full_name $port]]
      }
      set loads {}
      set drivers {}
      foreach leaf $inside {
        if {[get_property $leaf direction] eq "input"} {
          lappend loads $leaf
        } else {
          lappend drivers $leaf
        }
      }
      if {$direction eq "input"} {
        set capture_pins $loads
      } else {
        set capture_pins $outside
        if {[llength $drivers] != 1} {
          fail_run "$name has [llength $drivers] drivers in its slice at $corner $mode"
        }
      }
      set launched {}
      if {$direction eq "output"} {
        foreach side {max min} {
          foreach entry [data_paths [lindex $drivers 0] $side] {
            dict set launched $side [lindex $entry 0] [lindex $entry 1]
          }
        }
      }
      set parts {}
      foreach side {max min} {
        set launch ""
        set capture ""
        set slack ""
        foreach leaf $capture_pins {
          foreach entry [data_paths $leaf $side] {
            lassign $entry tag time path_slack
            if {abs($path_slack) > 1e6} {
              continue
            }
            if {$direction eq "output"} {
              if {![dict exists $launched $side $tag]} {
                incr untagged
                continue
              }
              set time [dict get $launched $side $tag]
            }
            set launch_part [expr {$time - $mean}]
            if {$side eq "max"} {
              set capture_part [expr {$period - $uncertainty - $path_slack - $launch_part}]
              set pick max
            } else {
              set capture_part [expr {$path_slack - $launch_part}]
              set pick min
            }
            set launch [expr {$launch eq "" ? $launch_part : [tcl::mathfunc::$pick $launch $launch_part]}]
            set capture [expr {$capture eq "" ? $capture_part : [tcl::mathfunc::$pick $capture $capture_part]}]
            set slack [expr {$slack eq "" ? $path_slack : min($slack, $path_slack)}]
          }
        }
        foreach value [list $launch $capture $slack] {
          lappend parts [expr {$value eq "" ? "" : [format %.1f $value]}]
        }
        if {$slack ne "" && (![dict exists $worst_pins $direction,$side] || \
            $slack < [lindex [dict get $worst_pins $direction,$side] 1])} {
          dict set worst_pins $direction,$side [list $pin $slack]
        }
      }
      set port [string range $name [string length $slice/] end]
      puts $boundary [join [concat [list $slice $port $direction [llength $capture_pins]] $parts] ,]
    }
  }
  close $boundary

  # the worst boundary paths again as whole paths, for the record and to hold
  # the split above to the path's own slack
  set checks {}
  file delete $::env(FLAT_REPORT).boundary
  dict for {key entry} $worst_pins {
    lassign [split $key ,] direction side
    lassign $entry pin slack
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      fail_run "no path through [get_full_name $pin] at $corner $mode"
    }
    lappend checks [list [get_full_name $pin] $side $slack [expr {[[lindex $ends 0] slack] * 1e12}]]
    report_checks -through $pin -path_delay $side -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT).boundary
  }

  # registers behind the unit's ports, whose clock the neighbours match
  set port_groups {}
  foreach {group direction patterns} {
    mwb_inputs input {mwb_valid mwb_data[*] mwb_slot[*] mwb_row[*]}
    mwb_ready output {mwb_ready}
    peer_inputs input {peer_valid peer_data[*] peer_slot[*] peer_row[*] peer_src[*]}
    peer_credit output {peer_credit}
    rel_outputs output {rel_valid rel_data[*] rel_slot[*] rel_row[*] rel_last}
    rel_ready input {rel_ready}
  } {
    set ports [get_ports $patterns]
    set registers {}
    set worst {}
    foreach side {max min} {
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $option $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        fail_run "no timed path at the $group ports at $corner $mode"
      }
      set slack ""
      foreach end $ends {
        set end_slack [expr {[$end slack] * 1e12}]
        set slack [expr {$slack eq "" ? $end_slack : min($slack, $end_slack)}]
        if {$direction eq "input"} {
          set names [list [get_full_name [[$end pin] instance]]]
        } else {
          set names [lmap pin [[$end path] pins] {get_full_name [$pin instance]}]
        }
        foreach name $names {
          if {[dict exists $flop_instances $name]} {
            dict set registers $name [dict get $flop_instances $name]
            break
          }
        }
      }
      dict set worst $side $slack
    }
    if {[dict size $registers] == 0} {
      fail_run "no register found behind the $group ports at $corner $mode"
    }
    dict set port_groups $group [list [dict size $registers] [mean [dict values $registers]] \
      [dict get $worst max] [dict get $worst min]]
  }

  set file [open $::env(FLAT_SUMMARY) w]
  puts $file [list means $means ports $port_groups checks $checks untagged $untagged period $period uncertainty $uncertainty]
  close $file

  set earliest [tcl::mathfunc::min {*}$flop_arrivals]
  set latest [tcl::mathfunc::max {*}$flop_arrivals]
  set insertion $latest
  foreach row $macro_rows {
    set insertion [expr {max($insertion, [lindex $row 2])}]
  }
  set first [lindex $flop_pins [lsearch -exact $flop_arrivals $earliest]]
  set last [lindex $flop_pins [lsearch -exact $flop_arrivals $latest]]
  puts [format "flat_result %s %s %.1f %.1f %.1f %.1f %.1f %.1f %d %d %d %d %d %.0f" $corner $mode \
    $setup $setup_total $hold $hold_total $insertion [expr {$latest - $earliest}] \
    [llength $flop_arrivals] [llength $macro_rows] $unannotated $partial $dangling \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  puts "flat_detail earliest $first [format %.1f $earliest] latest $last [format %.1f $latest] means [join $group_means]"
  exit 0
}

# netlist and parasitics of each level
# Placement parasitics stand in for a level without extracted ones only when
# FLAT_ESTIMATE is 1, and the result is then never a pass.
set estimate_mode [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 1}]
set started [clock seconds]
file mkdir $out

# run and commit that the arrival table names
set run_name [expr {[info exists ::env(FLAT_RUN_NAME)] ? $::env(FLAT_RUN_NAME) : ""}]
set doc [expr {[info exists ::env(FLAT_DOC)] ? $::env(FLAT_DOC) : ""}]
if {$doc ne "" && $run_name eq ""} {
  fail_run "FLAT_DOC needs FLAT_RUN_NAME, the name of the run that the table comes from"
}
if {$doc ne "" && $estimate_mode} {
  fail_run "placement estimates are not written into $doc"
}
if {[info exists ::env(FLAT_COMMIT)]} {
  set commit $::env(FLAT_COMMIT)
} elseif {[catch {exec git rev-parse --short HEAD} commit]} {
  fail_run "no commit for the arrival table: $commit"
} elseif {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with local changes"
}

# slice port budgets, from the table in Specification, Budgets
set budget_file [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : "doc/specification.rst"}]
if {![file exists $budget_file]} {
  fail_run "no budget file $budget_file"
}
set file [open $budget_file]
set table {}
set cells {}
set reading 0
foreach line [split [read $file] "\n"] {
  if {!$reading} {
    if {[regexp {^\s*\* - slice ports\s*$} $line]} {
      set reading 1
      set cells [list "slice ports"]
    }
    continue
  }
  if {[regexp {^\s*\* - (.*)$} $line -> text]} {
    lappend table $cells
    set cells [list [string trim $text]]
  } elseif {[regexp {^\s+- (.*)$} $line -> text]} {
    lappend cells [string trim $text]
  } elseif {[regexp {^\s+(\S.*)$} $line -> text]} {
    lset cells end "[lindex $cells end] [string trim $text]"
  } elseif {[string trim $line] ne ""} {
    break
  }
}
close $file
if {!$reading} {
  fail_run "no slice port budget table in $budget_file"
}
lappend table $cells
if {[llength [lindex $table 0]] != 4} {
  fail_run "the budget table in $budget_file has not the four columns ports, mode, outside, inside"
}
set budgets {}
foreach cells [lrange $table 1 end] {
  if {[llength $cells] != 4} {
    fail_run "budget row with [llength $cells] cells in $budget_file: $cells"
  }
  lassign $cells label mode_text outside_text inside_text
  set patterns {}
  if {[regexp {^all ports} $label]} {
    lappend patterns {* any}
  }
  foreach {match name} [regexp -all -inline {``([^`]+)``} $label] {
    if {[string index $name end] ne "_"} {
      lappend patterns [list $name any]
    } elseif {[regexp "``$name`` (inputs|outputs|ports)" $label -> kind]} {
      lappend patterns [list $name* [dict get {inputs input outputs output ports any} $kind]]
    } else {
      fail_run "budget row $label: say whether ``$name`` means inputs, outputs or ports"
    }
  }
  if {[llength $patterns] == 0} {
    fail_run "budget row $label names no port"
  }
  set row_modes {}
  if {[regexp {functional|each mode} $mode_text]} {
    lappend row_modes func
  }
  if {[regexp {shift|each mode} $mode_text]} {
    lappend row_modes shift
  }
  # "650 ps, minimum 0" or, with a corner's own minimum,
  # "650 ps, minimum -40 ps, -20 ps at FF"
  if {[regexp {^(\d+) ps, minimum (-?\d+)( ps, (-?\d+) ps at ([A-Z]+))?$} $outside_text -> value minimum \
       - corner_minimum corner]} {
    set kind ps
  } elseif {[regexp {^(\d+)% of the period, minimum (-?\d+)( ps, (-?\d+) ps at ([A-Z]+))?$} $outside_text -> value \
       minimum - corner_minimum corner]} {
    set kind percent
  } else {
    fail_run "budget row $label: unparsed outside budget \"$outside_text\""
  }
  set minimums [dict create other $minimum]
  if {$corner ne ""} {
    if {$corner ni [dict keys $corners]} {
      fail_run "budget row $label: no corner $corner"
    }
    dict set minimums $corner $corner_minimum
  }
  set outside [list $kind $value $minimums]
  if {[regexp {^(\d+) ps} $inside_text -> value]} {
    set inside [list ps $value]
  } elseif {[regexp {^the rest of the period} $inside_text]} {
    set inside rest
  } else {
    fail_run "budget row $label: unparsed inside budget \"$inside_text\""
  }
  if {[llength $row_modes] == 0} {
    fail_run "budget row $label: unparsed mode \"$mode_text\""
  }
  lappend budgets [list $label $patterns $row_modes $outside $inside]
}
puts "budgets: [llength $budgets] rows from $budget_file"
set budget_misses {}

set sources {}
foreach level {top slice} {
  set key FLAT_[string toupper $level]
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    fail_run "$key is not set or missing"
  }
  set design $::env($key)
  set spef_dir [expr {[info exists ::env(${key}_SPEF)] ? $::env(${key}_SPEF) : ""}]
  if {$spef_dir eq "" && !$estimate_mode} {
    fail_run "no extracted parasitics for the $level (${key}_SPEF); FLAT_ESTIMATE=1 times it on placement estimates, which never pass"
  }
  if {$spef_dir ne "" && ![file isdirectory $spef_dir]} {
    fail_run "${key}_SPEF $spef_dir is no folder"
  }
  set netlist $design
  if {[file extension $design] eq ".odb"} {
    set netlist $out/$level.v
    set writer [open $out/${level}_write.tcl w]
    puts $writer "read_db $design"
    foreach file [libraries SS] {
      puts $writer "read_liberty $file"
    }
    # An instance named like a net makes the SPEF reader take the net's
    # nodes for the instance's pins. The written netlist and estimate rename
    # such instances, and an extracted SPEF then leaves their pins
    # unannotated, which fails below.
    puts $writer {set block [ord::get_db_block]}
    puts $writer {foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 0
  while {[$block findInst ${name}_cell$suffix] ne "NULL"} {incr suffix}
  $inst rename ${name}_cell$suffix
}}
    puts $writer "write_verilog $netlist"
    if {$spef_dir eq ""} {
      # clock wires on M5, as the flow's tree step estimates them
      puts $writer "source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"
      puts $writer "set_wire_rc -clock -layer M5"
      puts $writer "estimate_parasitics -placement -spef_file $out/$level.estimated.spef"
    }
    close $writer
    file delete -force $out/$level.estimated.spef
    if {[catch {exec openroad -exit -no_splash -threads 1 $out/${level}_write.tcl >& $out/${level}_write.log}]} {
      fail_run "openroad could not write the $level netlist, see $out/${level}_write.log"
    }
  }
  if {$spef_dir ne ""} {
    set spefs {}
    foreach {corner role} $corners {
      if {![file exists $spef_dir/$corner.spef]} {
        fail_run "missing $spef_dir/$corner.spef"
      }
      if {[file mtime $spef_dir/$corner.spef] < [file mtime $design]} {
        fail_run "$spef_dir/$corner.spef is older than $design"
      }
      dict set spefs $corner $spef_dir/$corner.spef
    }
    set parasitics extracted
  } else {
    if {![file exists $out/$level.estimated.spef]} {
      fail_run "no placement estimate for the $level ($design is no placed database), see $out/${level}_write.log"
    }
    set spefs [dict create SS $out/$level.estimated.spef FF $out/$level.estimated.spef]
    set parasitics "placement estimate"
  }
  dict set sources $level [list $netlist $spefs $parasitics]
}

# slice ports, from the slice netlist
set slice_ports {}
set file [open [lindex [dict get $sources slice] 0]]
set reading 0
while {[gets $file line] >= 0} {
  if {[regexp {^module rsu_slice\M} $line]} {
    set reading 1
  } elseif {$reading && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w]+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set slice_ports $name $direction
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set slice_ports "$name\[$bit\]" $direction
      }
    }
  } elseif {$reading && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {[dict size $slice_ports] == 0} {
  fail_run "no rsu_slice ports in [lindex [dict get $sources slice] 0]"
}

# the slice's own constraints against the budgets
# Each mode's SDC is read at each corner in an interpreter of its own that
# records port delays and nothing else, so any command that it does not know
# fails here.
set clock_periods {}
set held {}
foreach mode $modes {
  foreach {corner role} $corners {
    set reader [interp create]
    interp eval $reader [list set ports $slice_ports]
    interp eval $reader {
      set delays {}
      set constants {}
      proc source {args} {}
      foreach command {get_clocks get_lib_cells set_driving_cell set_load set_timing_derate} {
        proc $command {args} {}
      }
      proc create_clock {args} {
        set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
      }
      proc set_clock_uncertainty {args} {
        if {[lindex $args 0] eq "-setup"} {
          set ::uncertainty [lindex $args 1]
        }
      }
      proc get_ports {patterns} {
        set found {}
        foreach pattern $patterns {
          set glob [string map {\[ \\\[ \] \\\]} $pattern]
          set matched [lsearch -all -inline -glob [dict keys $::ports] $glob]
          if {[llength $matched] == 0} {
            error "get_ports $pattern matches no slice port"
          }
          lappend found {*}$matched
        }
        return $found
      }
      proc all_inputs {} {
        return [dict keys [dict filter $::ports value input]]
      }
      proc all_outputs {} {
        return [dict keys [dict filter $::ports value output]]
      }
      proc delete_from_list {list remove} {
        set kept {}
        foreach item $list {
          if {$item ni $remove} {
            lappend kept $item
          }
        }
        return $kept
      }
      proc set_case_analysis {value ports} {
        foreach port $ports {
          dict set ::constants $port $value
        }
      }
      proc at_mean_arrival {clock} {
        return [list -clock $clock]
      }
      proc set_input_delay {args} {
        record input $args
      }
      proc set_output_delay {args} {
        record output $args
      }
      proc record {kind words} {
        set sides {max min}
        set value ""
        set skip 0
        foreach word [lrange $words 0 end-1] {
          if {$skip} {
            set skip 0
            continue
          }
          switch -- $word {
            -max - -min {
              set sides [string range $word 1 end]
            }
            -clock - -reference_pin {
              set skip 1
            }
            -add_delay {}
            default {
              if {$value ne "" || ![string is double -strict $word]} {
                error "set_${kind}_delay: unexpected $word"
              }
              set value $word
            }
          }
        }
        if {$value eq ""} {
          error "set_${kind}_delay without a delay"
        }
        foreach port [lindex $words end] {
          foreach side $sides {
            dict set ::delays $port $kind $side $value
          }
        }
      }
    }
    set constraints constraints/rsu_slice.$mode.sdc
    set file [open $constraints]
    set text [read $file]
    close $file
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set failed [catch {interp eval $reader $text} message]
    unset ::env(SIGNOFF_MODE) ::env(SIGNOFF_CORNER)
    if {$failed} {
      fail_run "$constraints at $corner: $message"
    }
    if {[catch {interp eval $reader {list $::period $::uncertainty}} figures]} {
      fail_run "$constraints gives no clk_core period or setup uncertainty"
    }
    dict set clock_periods $mode $figures
    lassign $figures period uncertainty
    set delays [interp eval $reader {set delays}]
    set constants [interp eval $reader {set constants}]
    interp delete $reader
    foreach port [dict keys $constants] {
      dict lappend held $port $mode
    }
    set disagreements {}
    dict for {port direction} $slice_ports {
      if {$port eq "clk_core"} {
        continue
      }
      set base [regsub {\[\d+\]$} $port ""]
      set budget [budget_row $budgets $mode $port $direction]
      if {$budget eq ""} {
        dict set disagreements "$base has no budget row in $mode mode" 1
        continue
      }
      lassign [budget_limits $budget $period $uncertainty $corner] outside_max outside_min
      if {![dict exists $delays $port $direction max] || ![dict exists $delays $port $direction min]} {
        if {![dict exists $constants $port]} {
          dict set disagreements "$base has no $direction delay in $constraints" 1
        }
        continue
      }
      set given [list [dict get $delays $port $direction max] [dict get $delays $port $direction min]]
      if {abs([lindex $given 0] - $outside_max) > 0.05 || abs([lindex $given 1] - $outside_min) > 0.05} {
        dict set disagreements [format "%s in %s at %s: %s/%s ps, budget %.1f/%.1f ps" $base $constraints $corner \
          {*}$given $outside_max $outside_min] 1
      }
    }
    foreach disagreement [dict keys $disagreements] {
      lappend budget_misses "constraints and budgets differ: $disagreement"
    }
    puts [format "budgets against %s at %s: %d slice ports, %d disagreements" $constraints $corner \
      [dict size $slice_ports] [dict size $disagreements]]
  }
}
dict for {port held_modes} $held {
  dict set held $port [lsort -unique $held_modes]
}

# the clock tree is in once CTS has added its buffers
set tree [expr {![catch {exec grep -q -m1 -E {^ \S+ clkbuf_} [lindex [dict get $sources top] 0]}]}]

# one session for each corner and mode, since each mode's SDC must be read
# alone; up to FLAT_JOBS of them at once
set runs {}
foreach {corner role} $corners {
  foreach mode $modes {
    lappend runs [list $corner $role $mode]
  }
}
set running {}
set finished {}
foreach run $runs {
  lassign $run corner role mode
  set ::env(FLAT_RUN) [list $corner $role $mode [lindex [dict get $sources top] 0] [lindex [dict get $sources slice] 0] \
    [dict get [lindex [dict get $sources top] 1] $corner] [dict get [lindex [dict get $sources slice] 1] $corner] $tree]
  set ::env(FLAT_TABLE) $out/clock_arrival_${mode}_$corner.csv
  set ::env(FLAT_REPORT) $out/paths_${mode}_$corner.txt
  set ::env(FLAT_BOUNDARY) $out/boundary_${mode}_$corner.csv
  set ::env(FLAT_SUMMARY) $out/summary_${mode}_$corner.txt
  set log $out/${mode}_$corner.log
  lappend running [list $run $log [open "|sta -no_splash -exit [info script] >& $log" w]]
  if {[llength $running] >= $jobs || $run eq [lindex $runs end]} {
    foreach entry $running {
      lassign $entry run log channel
      if {[catch {close $channel}]} {
        fail_run "timing run at [lindex $run 0] [lindex $run 2] failed: [exec tail -1 $log]"
      }
      lappend finished [list $run $log]
    }
    set running {}
  }
}
unset ::env(FLAT_RUN)

set misses {}
set results {}
set session_times {}
foreach entry $finished {
  lassign $entry run log
  lassign $run corner role mode
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {flat_result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) (\S+)} $text -> \
      corner mode setup setup_total hold hold_total insertion skew flops macros unannotated partial dangling seconds]} {
    fail_run "no result in $log"
  }
  if {![regexp {flat_detail ([^\n]*)} $text -> detail] || \
      ![regexp {earliest (\S+) (\S+) latest (\S+) (\S+) means} $detail -> first earliest last latest]} {
    fail_run "no arrival detail in $log"
  }
  dict set figures "$mode $corner" [list $insertion $skew $first $earliest $last $latest]
  set file [open $out/summary_${mode}_$corner.txt]
  dict set summaries "$mode $corner" [string trim [read $file]]
  close $file
  puts [format "%-5s %-2s setup %7.1f (TNS %9.1f)  hold %7.1f (TNS %9.1f)  insertion %6.1f  skew %6.1f ps  %d flops, %d macro clock pins, %.0f s" \
    $mode $corner $setup $setup_total $hold $hold_total $insertion $skew $flops $macros $seconds]
  puts "      $detail"
  puts "      parasitics: $unannotated drivers unannotated, $partial partly, $dangling without a load"
  lappend session_times $seconds
  if {$unannotated > 0 || $partial > 0} {
    lappend misses "$unannotated unannotated and $partial partly annotated drivers at $mode $corner"
  }
  foreach {name value bad} [list setup $setup [expr {$setup < 0}] hold $hold [expr {$hold < 0}] \
      insertion $insertion [expr {$insertion > $insertion_limit_ps}] skew $skew [expr {$skew > $skew_limit_ps}]] {
    if {$bad} {
      lappend misses "$name $value ps at $mode $corner"
    }
  }
  lappend results [list $setup $hold $insertion $skew $setup_total $hold_total]
}

# clock arrival table of each mode, SS and FF side by side
foreach mode $modes {
  set rows {}
  foreach {corner role} $corners {
    set file [open $out/clock_arrival_${mode}_$corner.csv]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign [split $line ,] pin cell time
      dict set rows $pin cell $cell
      dict set rows $pin $corner $time
    }
    close $file
  }
  dict set arrivals $mode $rows
  set table [open $out/clock_arrival_$mode.csv w]
  puts $table "pin,cell,SS_ps,FF_ps"
  dict for {pin row} $rows {
    puts $table [join [list $pin [dict get $row cell] [dict get $row SS] [dict get $row FF]] ,]
  }
  close $table
}

# slice boundary paths against the budgets
# A setup part must be at most its budget, a hold part at least its minimum,
# and a slice meets hold inside on its own: at least 0, or, where the
# outside minimum is negative, at least as much as the top may take.
set parts {outside_setup inside_setup outside_hold inside_hold}
set worst_parts {}
set overs {}
set unloaded {}
set timed {}
foreach {corner role} $corners {
  foreach mode $modes {
    lassign [dict get $clock_periods $mode] period uncertainty
    set summary [dict get $summaries "$mode $corner"]
    if {abs([dict get $summary period] - $period) > 0.01 || abs([dict get $summary uncertainty] - $uncertainty) > 0.01} {
      fail_run "the top's clk_core period and setup uncertainty at $mode $corner differ from the slice's"
    }
    foreach check [dict get $summary checks] {
      lassign $check pin side split_slack path_slack
      if {abs($split_slack - $path_slack) > 0.5} {
        lappend budget_misses [format "split slack %.1f ps and path slack %.1f ps differ at %s (%s, %s %s)" \
          $split_slack $path_slack $pin $side $mode $corner]
      }
    }
    if {[dict get $summary untagged] > 0} {
      lappend budget_misses "[dict get $summary untagged] output paths not split at $mode $corner"
    }
    set file [open $out/boundary_${mode}_$corner.csv]
    set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
    close $file
    if {[llength $lines] == 0} {
      fail_run "no boundary paths in $out/boundary_${mode}_$corner.csv"
    }
    foreach line $lines {
      set fields [split $line ,]
      if {[llength $fields] != 10} {
        fail_run "unparsed line in $out/boundary_${mode}_$corner.csv: $line"
      }
      lassign $fields slice port direction loads setup_launch setup_capture setup_slack hold_launch hold_capture hold_slack
      set pin $slice/$port
      if {$loads == 0} {
        dict set unloaded $pin 1
        continue
      }
      dict set timed $corner $pin [expr {[dict exists $timed $corner $pin] && [dict get $timed $corner $pin] || \
        $setup_slack ne "" || $hold_slack ne ""}]
      set budget [budget_row $budgets $mode $port $direction]
      if {$budget eq ""} {
        continue
      }
      lassign [budget_limits $budget $period $uncertainty $corner] outside_max outside_min inside_max
      if {$direction eq "input"} {
        set values [list $setup_launch $setup_capture $hold_launch $hold_capture]
      } else {
        set values [list $setup_capture $setup_launch $hold_capture $hold_launch]
      }
      set inside_min [expr {max(0.0, -$outside_min)}]
      foreach part $parts value $values limit [list $outside_max $inside_max $outside_min $inside_min] {
        if {$value eq ""} {
          continue
        }
        set setup [string match *setup $part]
        set key [list [lindex $budget 0] $mode $part $corner]
        if {![dict exists $worst_parts $key] || ($setup && $value > [lindex [dict get $worst_parts $key] 0]) || \
            (!$setup && $value < [lindex [dict get $worst_parts $key] 0])} {
          dict set worst_parts $key [list $value $pin $limit]
        }
        if {($setup && $value > $limit) || (!$setup && $value < $limit)} {
          dict lappend overs $key [list $value $pin]
        }
      }
    }
  }
}

# A port that the slice's constraints hold constant in every mode has no
# path to time.
dict for {corner pins} $timed {
  set untimed {}
  set constant {}
  foreach pin [dict keys [dict filter $pins value 0]] {
    set port [string range $pin [string first / $pin]+1 end]
    if {[dict exists $held $port] && [llength [dict get $held $port]] == [llength $modes]} {
      lappend constant $pin
    } else {
      lappend untimed $pin
    }
  }
  if {[llength $untimed] > 0} {
    lappend budget_misses "[llength $untimed] slice pins with no timed path in either mode at $corner: [lrange $untimed 0 4]"
  }
  if {[llength $constant] > 0} {
    puts "budgets: held constant in both modes, so not timed at $corner: $constant"
  }
}
foreach budget $budgets {
  set label [lindex $budget 0]
  foreach mode [lindex $budget 2] {
    foreach part $parts {
      foreach {corner role} $corners {
        set key [list $label $mode $part $corner]
        if {![dict exists $worst_parts $key]} {
          continue
        }
        lassign [dict get $worst_parts $key] value pin limit
        puts [format "budget %-5s %-2s %-13s %7.1f ps (budget %s %.1f) at %-28s %s" $mode $corner $part $value \
          [expr {[string match *setup $part] ? "at most" : "at least"}] $limit $pin [regsub -all {``} $label ""]]
        if {[dict exists $overs $key]} {
          set worst [lsort -real -index 0 -[expr {[string match *setup $part] ? "decreasing" : "increasing"}] \
            [dict get $overs $key]]
          lappend budget_misses [format "%s %s %s %s: %d pins past %.1f ps, worst %s" [regsub -all {``} $label ""] \
            $mode $corner $part [llength $worst] $limit [join [lmap entry [lrange $worst 0 4] {format "%s %.1f" {*}[lreverse $entry]}] ", "]]
        }
      }
    }
  }
}
puts "budgets: [dict size $unloaded] slice pins with nothing on the other side: [lsort -dictionary [dict keys $unloaded]]"
foreach miss $budget_misses {
  puts "budget miss: $miss"
}

# the arrival table as a document, from the functional mode
set functional [dict get $arrivals func]
set difference 0.0
dict for {pin row} [dict get $arrivals shift] {
  foreach {corner role} $corners {
    set difference [expr {max($difference, abs([dict get $row $corner] - [dict get $functional $pin $corner]))}]
  }
}
set lines [list "Clock arrival" "=============" "" \
  ".. generated by scripts/flat_timing.tcl, not edited by hand" ""]
set same [expr {$difference < 0.05 ? "the same arrivals" : [format "the same arrivals to within %.1f ps" $difference]}]
lappend lines "This table is generated by ``scripts/flat_timing.tcl`` (``make flat-timing``) from run [expr {$run_name eq "" ? "(not named)" : $run_name}] on commit $commit. The top and its four slices are timed as one netlist with the extracted parasitics of both levels, at SS and FF, with 5% derates. Times are in ps from the rising edge of ``clk_core`` at its port and are taken in the functional mode. The shift mode gives $same." ""
lappend lines "Insertion delay and skew" "------------------------" ""
lappend lines "The insertion delay is the latest arrival at any flip-flop or SRAM clock pin, and the skew is the spread of the latest arrivals over the core domain's flip-flops. The mean arrival takes each flip-flop midway between its early and late arrival. The port budgets count from it." ""
set rows {}
set cells {}
foreach {corner role} $corners {
  lassign [dict get $figures "func $corner"] insertion skew first earliest last latest
  lappend cells [expr {$insertion > $insertion_limit_ps ? "$insertion (over)" : $insertion}]
}
lappend rows [concat [list "insertion delay" [format %.0f $insertion_limit_ps]] $cells]
set cells {}
foreach {corner role} $corners {
  lassign [dict get $figures "func $corner"] insertion skew
  lappend cells [expr {$skew > $skew_limit_ps ? "$skew (over)" : $skew}]
}
lappend rows [concat [list "skew over the core domain's flip-flops" [format %.0f $skew_limit_ps]] $cells]
foreach {name index} {"earliest flip-flop" 3 "latest flip-flop" 5} {
  lappend rows [concat [list $name ""] [lmap {corner role} $corners {lindex [dict get $figures "func $corner"] $index}]]
}
foreach group [concat all top $slices] {
  set means [dict get [dict get $summaries "func SS"] means]
  set label [expr {$group eq "all" ? "all flip-flops" : ($group eq "top" ? "top flip-flops" : "``$group`` flip-flops")}]
  lappend rows [concat [list "mean arrival, $label ([grouped [lindex [dict get $means $group] 2]])" ""] \
    [lmap {corner role} $corners {format %.1f [lindex [dict get [dict get $summaries "func $corner"] means $group] 1]}]]
}
lappend lines {*}[list_table {figure limit SS FF} $rows]
set pins [lsort -dictionary [dict keys $functional]]
lappend lines "Slice clock pins" "----------------" ""
lappend lines "Each slice clock pin is read at the nearest cell behind it, the earliest of the cells that it drives in its slice." ""
set rows {}
foreach pin $pins {
  if {[dict get $functional $pin cell] eq "rsu_slice"} {
    lappend rows [list "``$pin``" [dict get $functional $pin SS] [dict get $functional $pin FF]]
  }
}
lappend lines {*}[list_table {pin SS FF} $rows]
lappend lines "SRAM clock pins" "---------------" ""
lappend lines "The lead of an SRAM clock pin is the mean latest arrival at the flip-flops of its own level (its slice, or the top) less the pin's arrival." ""
set rows {}
foreach pin $pins {
  set cell [dict get $functional $pin cell]
  if {$cell eq "rsu_slice"} {
    continue
  }
  set group top
  foreach slice $slices {
    if {[string match $slice/* $pin]} {
      set group $slice
    }
  }
  set row [list "``$pin``" "``$cell``" [dict get $functional $pin SS] [dict get $functional $pin FF]]
  foreach {corner role} $corners {
    lappend row [format %.1f [expr {[lindex [dict get [dict get $summaries "func $corner"] means $group] 0] - \
      [dict get $functional $pin $corner]}]]
  }
  lappend rows $row
}
lappend lines {*}[list_table {pin macro SS FF "lead at SS" "lead at FF"} $rows]
lappend lines "Port registers" "--------------" ""
lappend lines "These are the registers that the unit's ports reach in one cycle, with their mean arrival, which the neighbours' port registers match (Integration notes, Port timing). The slacks are the worst of the ports' paths over both modes, with each port's budget counted from the mean arrival at all of the unit's flip-flops." ""
set rows {}
foreach {group label} {mwb_inputs "``mwb_`` inputs" mwb_ready "``mwb_ready``" peer_inputs "``peer_`` inputs" \
    peer_credit "``peer_credit``" rel_outputs "``rel_`` outputs" rel_ready "``rel_ready``"} {
  set row [list $label [grouped [lindex [dict get [dict get $summaries "func SS"] ports $group] 0]]]
  foreach {corner role} $corners {
    lappend row [format %.1f [lindex [dict get [dict get $summaries "func $corner"] ports $group] 1]]
  }
  foreach index {2 3} {
    foreach {corner role} $corners {
      set slack [tcl::mathfunc::min {*}[lmap mode $modes {lindex [dict get [dict get $summaries "$mode $corner"] ports $group] $index}]]
      lappend row [format %.1f $slack]
    }
  }
  lappend rows $row
}
lappend lines {*}[list_table {ports registers "mean at SS" "mean at FF" "setup slack at SS" "setup slack at FF" \
  "hold slack at SS" "hold slack at FF"} $rows]
lappend lines "Slice port budgets" "------------------" ""
lappend lines "Each boundary path of the four slices is split at the slice pin into the part in the top and the part in the slice, counted from the mean arrival at the slice's flip-flops (Specification, Budgets). The table gives the worst part over all pins of a row. A setup part must be at most its budget and a hold part at least its minimum." ""
set rows {}
foreach budget $budgets {
  set label [lindex $budget 0]
  foreach mode [lindex $budget 2] {
    foreach part $parts {
      set row {}
      set limits {}
      foreach {corner role} $corners {
        set key [list $label $mode $part $corner]
        if {![dict exists $worst_parts $key]} {
          lappend row "no path"
          continue
        }
        lassign [dict get $worst_parts $key] value pin limit
        dict set limits $corner [grouped [format %.0f $limit]]
        lappend row "[grouped [format %.1f $value]][expr {[dict exists $overs $key] ? " (miss)" : ""}]"
      }
      if {[dict size $limits] == 0} {
        continue
      }
      set side [expr {[string match *setup $part] ? "at most" : "at least"}]
      if {[llength [lsort -unique [dict values $limits]]] == 1} {
        set budget_text "$side [lindex [dict values $limits] 0]"
      } else {
        set budget_text "$side [join [lmap {corner limit} $limits {format "%s at %s" $limit $corner}] ", "]"
      }
      lappend rows [concat [list $label [dict get {func functional shift "scan shift"} $mode] [string map {_ ", "} $part] \
        $budget_text] $row]
    }
  }
}
lappend lines {*}[list_table {"slice ports" mode part budget SS FF} $rows]
set file [open $out/clock_arrival.rst w]
puts -nonewline $file [join $lines "\n"]
close $file
if {$doc ne ""} {
  file copy -force $out/clock_arrival.rst $doc
  puts "arrival table written to $doc (run $run_name, commit $commit)"
}
lappend misses {*}$budget_misses

set notes {}
foreach level {top slice} {
  lappend notes "$level parasitics [lindex [dict get $sources $level] 2]"
}
if {!$tree} {
  lappend misses "no clock tree at the top"
}
set worst_setup [tcl::mathfunc::min {*}[lmap result $results {lindex $result 0}]]
set worst_hold [tcl::mathfunc::min {*}[lmap result $results {lindex $result 1}]]
set worst_insertion [tcl::mathfunc::max {*}[lmap result $results {lindex $result 2}]]
set worst_skew [tcl::mathfunc::max {*}[lmap result $results {lindex $result 3}]]
set worst_setup_total [tcl::mathfunc::min {*}[lmap result $results {lindex $result 4}]]
set worst_hold_total [tcl::mathfunc::min {*}[lmap result $results {lindex $result 5}]]
set figure [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), insertion %.1f ps, skew %.1f ps over SS and FF in func and shift (%s; %.0f s, sessions %s s, %d at once)" \
  $worst_setup $worst_setup_total $worst_hold $worst_hold_total $worst_insertion $worst_skew [join $notes ", "] \
  [expr {[clock seconds] - $started}] [join $session_times /] $jobs]
set miss_text ""
if {[llength $misses] > 0} {
  set miss_text "; [llength $misses] misses: [join $misses {, }]"
}
if {$estimate_mode && [string match "*estimate*" [join $notes]]} {
  puts "ESTIMATE flat_timing: $figure$miss_text"
  puts "FAIL flat_timing: placement estimates only, so these figures are no sign-off result"
  exit 1
}
if {[llength $misses] > 0} {
  puts "FAIL flat_timing: $figure$miss_text"
  exit 1
}
puts "PASS flat_timing: $figure"
