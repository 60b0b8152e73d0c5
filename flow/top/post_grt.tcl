# Design repair after timing repair
# Hold repair at global route loads nets that design repair has already passed. In run
# top-route-4 such nets in the west strip, and the bank outputs to the east merge, read
# 270 to 280 ps of slew at the end of global route and 324 to 374 ps at sign-off (limit
# 320 ps).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
report_worst_slack -max
