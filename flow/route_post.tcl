# Power recovery and last repairs on the global routes

# Repair setup to the slack with which release 1.1 signed off, then size
# down the cells of paths that have more and hold that slack on every path.
# The repair buffers of the filter's multipliers move with the data in every
# group cycle of tracking, and many of them have slack to spare.
set margin $::env(RECOVER_POWER_SETUP_MARGIN)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $margin
repair_timing -recover_power 100 -setup_margin $margin

# Repair slew again with a wider margin, since setup repair can leave a long
# net over the limit (a rebuffer that drove 530 um read 0.628 ns against
# 0.6), and two nets repaired to 10% under it read 0.611 and 0.612 ns after
# detailed routing. Then repair hold.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_post.rpt

# Write the guides again for the changed nets
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
