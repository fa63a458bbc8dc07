set input place
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# CLOCK TREE
source flow/$block/clock.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
report_clock_skew -digits 1 > $out/reports/cts_skew.txt

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
estimate_parasitics -placement
cap_slvt $slvt_share $slvt_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_report cts
write_db $out/cts.odb
