# PORT BUDGETS
# The constraints place port delays around the registers' mean clock arrival,
# which exists only once the tree is built. They are read again here, and
# timing is repaired against them, which the flow's own step would do before.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
