# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The slice grid stays on M1 to M5. Its M5 straps are the supply pins, and
# the top joins them from M6.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 2.88
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# the bank macros take their supply on M4 under the M5 straps
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
