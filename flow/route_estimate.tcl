source flow/common.tcl
load_stage placed

# GLOBAL ROUTE OF THE PLACEMENT
# The floorplan is judged here, before the tree, with the global-route stage's layer reserves.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
source flow/route_parasitics.tcl
set_route_parasitics
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $flow_dir/reports/route_estimate_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 3
