# Setup repair on the legal placement. The stock flow repairs timing only after
# the clock tree, which leaves the placed top well short of its stage budgets.
# Hold waits for the tree, since the clocks are still ideal here.
estimate_parasitics -placement

# long wires
# Nets repaired for slew on estimates still came out over the limit once
# routed: in run route3, seven INVx1 drove 73 to 87 um to slice pins with
# up to 356 ps of slew. Every wire over 60 um is buffered here.
repair_design -max_wire_length 60 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 110 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

# cells added by repair join the supply nets
global_connect
