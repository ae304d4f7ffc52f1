# Placed timing of the top at one corner and mode, with the committed SDC:
# TIMING_DB, TIMING_MODE (func or shift), TIMING_CORNER (SS or FF),
# TIMING_LIBS (Liberty files of that corner), TIMING_REPORT.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(TIMING_DB)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
source $platform/setRC.tcl

# the SDC holds the test pins per mode as sign-off does
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
read_sdc constraints/rsu_top.$::env(TIMING_MODE).sdc
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(TIMING_MODE) corner $::env(TIMING_CORNER)"
puts $report [format "setup_wns_ps %.1f setup_tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f hold_tns_ps %.1f" [worst_slack -min] [total_negative_slack -min]]
foreach path_end [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $report [format "  %8.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(TIMING_REPORT)].paths
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > [file rootname $::env(TIMING_REPORT)].electrical
