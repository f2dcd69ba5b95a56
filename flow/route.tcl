source flow/common.tcl
open_stage cts 1

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
run_hook routed
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# The database is written before extraction, which drops the router's patches.
save_stage route
extract_parasitics -ext_model_file $rc_rules -for_timing
report_stage route
set out [open $build/reports/route.txt a]
puts $out "router_violations $violations"
close $out
