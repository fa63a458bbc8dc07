set input gpl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl
source flow/lib/checks.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 $::env(TIELO_CELL_AND_PORT)
repair_tie_fanout -separation 2 $::env(TIEHI_CELL_AND_PORT)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
estimate_parasitics -placement
cap_slvt $slvt_share $slvt_margin
detailed_placement
check_placement -verbose

# CHECKS AND REPORTS
global_connect
check_supplies 0
estimate_parasitics -placement
check_constrained
stage_report place
write_db $out/place.odb
