# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops on them (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L-shaped die has system obstructions over its notch, which the final
# stage's deleteRoutingObstructions cannot delete (ODB-1111), so those are
# left in place.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  odb::dbObstruction_destroy_any $obstruction
}

# The route patch stage may swap cells to SLVT, whose timing the flow's own
# libraries (LVT and RVT at the top) do not hold: it is read here for each
# corner, as that stage reads it.
foreach corner {WC BC} {
  foreach file $::env(ROUTE_PATCH_${corner}_LIBS) {
    read_liberty -corner $corner $file
  }
}
