# the router's own repair settings, read by every stage from the clock trees on

# the rewriter misses by a few ps on wires that are already routed, where the default price of
# area stops sizing; ten times the area for a period's worth of slack lets the repair finish them
set_opt_config -area_per_period 10
