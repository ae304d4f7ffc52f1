# Drivers that the read parasitics leave without annotation, as
# report_parasitic_annotation -report_unannotated lists them in FILE.
# Returns a dict: partial, the drivers only partly annotated; loaded, the
# unannotated drivers that drive a load; dangling, those that drive none
# (the clock tree's dummy loads, unread outputs). FAIL is a command prefix
# that is called with a message, and must not return, when the report does
# not parse, a listed count differs from the names listed, or a name is not
# found.
proc parasitic_annotation {file fail} {
  set reader [open $file]
  set text [read $reader]
  close $reader
  if {![regexp {Found (\d+) unannotated drivers} $text -> counted_none]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> counted_partial]} {
    {*}$fail "unparsed parasitic annotation report in $file"
  }
  set partial {}
  set loaded {}
  set dangling {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    if {[regexp {^Found} $line]} {
      set section ""
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      {*}$fail "unannotated driver $name not found"
    }
    set loads 0
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} {
        continue
      }
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads == 0} {
      lappend dangling $name
    } else {
      lappend loaded $name
    }
  }
  if {[llength $partial] != $counted_partial
      || [llength $loaded] + [llength $dangling] != $counted_none} {
    {*}$fail "$file counts $counted_none unannotated and $counted_partial partly annotated drivers, and lists [expr {[llength $loaded] + [llength $dangling]}] and [llength $partial]"
  }
  return [dict create partial $partial loaded $loaded dangling $dangling]
}
