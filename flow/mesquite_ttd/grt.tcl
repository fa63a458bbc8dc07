set input cts
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion.rpt -verbose

# PARTITION INPUT BUDGETS
# The partitions were closed on inputs that change no earlier than 10 ps before their registers' clock.
# Their timing views ask for less, so for the hold repair the partitions' clock pins get more hold
# uncertainty than the clock, about what the views leave short of that budget.
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == ttd_part" *] -filter "name == clk"]
set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins

# CONSTRAINTS ON THE ESTIMATE
# The port budgets count from the register whose clock arrival is nearest the mean when the SDC is read. Read
# before any parasitics, the flow chose one that the wires then moved: on r15's routed top the flow read +3.6 ps
# of hold at FF where the same database with the SDC read after its extraction gave sign-off's -6.7 ps, on 30
# pointing inputs. So the SDC is read again after each estimate that a repair works from, and the estimate
# made again so that the outputs' load counts.
proc refresh_constraints {} {
  global partition_clock_pins partition_hold_uncertainty
  estimate_parasitics -global_routing
  read_constraints
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins
  estimate_parasitics -global_routing
}

# REPAIR
# The long spine hops lost about 30 ps from global to detailed route (r10), so they are repaired with
# that margin. Hold buffers may not eat into it: a hold buffer on a register's output that also fed a
# hop cost 165 ps there.
refresh_constraints
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
repair_timing -setup -setup_margin $grt_setup_margin

# The cells that the repairs above added are placed and their nets routed again before hold is judged.
# Judged straight after them, hold repair saw 891 endpoints failing, gave up without a buffer (RSZ-0064),
# and left 219.
detailed_placement
global_route -end_incremental -allow_congestion
refresh_constraints
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin -max_buffer_percent $hold_max_buffer_percent
estimate_parasitics -global_routing
cap_slvt $slvt_share $slvt_margin
detailed_placement
global_route -end_incremental -allow_congestion
# On r19c's tree the incremental route after the repairs stopped with congestion (GRT-0116) twice, where the
# stage's first whole route had ended without overflow, so the stage ends on a whole new global route, which
# must end without overflow like the first
global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion_repair.rpt -verbose
check_placement -verbose

# REPORTS
unset_clock_uncertainty -hold $partition_clock_pins
estimate_parasitics -global_routing
stage_report grt
write_db $out/grt.odb
