# A block's supply pins in its abstract, cut to where the level above feeds
# them. write_abstract_lef gives each supply pin as its whole strap; this
# rewrites the PORT of each net in the feed to the pieces of those straps
# under the feeding rows (see the block's feed.tcl), merged where the rows of
# two orientations overlap, and only where a strap itself crosses the pin. The rest of each strap stays under the abstract's
# obstruction of its layer. Returns the number of pieces written.
proc cut_supply_pins {lef feed} {
  foreach key {layer width spacing pitch offset nets orients pin_layer extension} {
    if {![dict exists $feed $key]} {
      utl::error FLW 200 "supply pins: the feed has no $key"
    }
  }
  dict with feed {}
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> size_x height]} {
    utl::error FLW 201 "supply pins: no SIZE in $lef"
  }

  # feeding rows of each net in the block's own frame
  set spans [dict create]
  foreach net $nets {
    dict set spans $net {}
  }
  for {set k 0} {$offset + $k * $pitch < $height} {incr k} {
    set i 0
    foreach net $nets {
      set centre [expr {$offset + $k * $pitch + $i * ($width + $spacing)}]
      foreach orient $orients {
        switch -- $orient {
          R0 { set y $centre }
          MX { set y [expr {$height - $centre}] }
          default { utl::error FLW 202 "supply pins: orientation $orient is not handled" }
        }
        set low [expr {$y - $width / 2.0}]
        set high [expr {$y + $width / 2.0}]
        dict lappend spans $net [list [expr {$low - $extension}] [expr {$high + $extension}] $low $high]
      }
      incr i
    }
  }

  set pieces 0
  foreach net $nets {
    set merged {}
    foreach span [lsort -real -index 0 [dict get $spans $net]] {
      lassign $span a b low high
      if {[llength $merged] && $a <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        lset merged end 3 [expr {max([lindex $merged end 3], $high)}]
      } else {
        lappend merged $span
      }
    }
    if {![regexp -indices "\n  PIN $net\n.*?\n  END $net\n" $text range]} {
      utl::error FLW 203 "supply pins: no PIN $net in $lef"
    }
    set pin [string range $text {*}$range]
    if {![regexp -indices {\n    PORT\n(.*?)\n    END\n} $pin port body]} {
      utl::error FLW 203 "supply pins: PIN $net in $lef has no PORT"
    }
    set lines {}
    set net_pieces 0
    foreach line [split [string range $pin {*}$body] "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer_name]} {
        if {$layer_name ne $pin_layer} {
          utl::error FLW 204 "supply pins: PIN $net in $lef has a shape on $layer_name, not $pin_layer"
        }
        lappend lines $line
      } elseif {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        foreach span $merged {
          lassign $span a b low high
          # a piece only where the strap itself crosses the pin
          if {min($high, $y2) <= max($low, $y1)} continue
          set a [expr {max($a, $y1)}]
          set b [expr {min($b, $y2)}]
          if {$b > $a} {
            lappend lines [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 $a $x2 $b]
            incr net_pieces
          }
        }
      } else {
        utl::error FLW 205 "supply pins: line of PIN $net in $lef not understood: $line"
      }
    }
    if {!$net_pieces} {
      utl::error FLW 206 "supply pins: no feeding row crosses PIN $net in $lef"
    }
    set port_text "\n    PORT\n[join $lines \n]\n    END\n"
    set pin [string replace $pin [lindex $port 0] [lindex $port 1] $port_text]
    set text [string replace $text {*}$range $pin]
    incr pieces $net_pieces
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  return $pieces
}

# a block with a feed (flow/DESIGN/feed.tcl) gets its abstract's supply pins
# cut to it; other blocks keep theirs
proc feed_supply_pins {design lef} {
  set feed_file flow/$design/feed.tcl
  if {![file exists $feed_file]} {
    return
  }
  source $feed_file
  puts "supply pins: [cut_supply_pins $lef $::supply_feed] pieces where the level above feeds them"
}
