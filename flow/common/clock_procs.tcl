# clock arrivals and drivers, for the tree scripts of both levels

# The latest rising clock arrival at a pin, in ps. Reading the pin's arrival
# property first makes the timer find arrivals up to that pin's level only,
# which is much faster here than a full update.
proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest 0.0
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  if {$latest <= 0.0} {
    utl::error FLW 160 "clock tree: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$latest * 1e12}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
