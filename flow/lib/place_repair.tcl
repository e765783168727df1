# Setup repair on the legal placement, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement

# Supply pins of the cells added since the grid was built
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
