# Setup repair on the legal placement. The stock flow repairs timing only after
# the clock tree, which leaves the placed top well short of its stage budgets.
# Hold waits for the tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 110 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

# cells added by repair join the supply nets
global_connect
