set input cts
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
estimate_parasitics -global_routing
cap_slvt $slvt_share $slvt_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_repair.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
stage_report grt
write_db $out/grt.odb
