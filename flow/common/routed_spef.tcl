# Parasitics of a routed database without touching its wires.
# extract_parasitics rewrites the wires in compact form and drops the
# router's patches (a routed slice's 52,762 patch rectangles in its DEF fell
# to 424), and a database written afterwards lacks them. So a session whose
# database is written later never extracts: routed_spef NAME writes the
# database as NAME.odb, this same file extracts it in a session of its own
# (the branch at the end), and every corner reads NAME.spef.
proc routed_spef {name} {
  set odb $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set log $::env(LOG_DIR)/${name}_extract.log
  write_db $odb
  file delete $spef
  set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef $exe -exit -no_splash -threads 1 \
      $::routed_spef_script > $log 2>@1} message]} {
    utl::error FLW 174 "extraction of $odb failed ($message), see $log"
  }
  if {![file exists $spef]} {
    utl::error FLW 175 "extraction of $odb wrote no $spef, see $log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set ::routed_spef_script [file normalize [info script]]

proc slack_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend figures [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  lappend figures "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
  join $figures "; "
}

# the extraction's own session
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(EXTRACT_SPEF)
}
