set input synth
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

source flow/$block/floorplan.tcl
scan_swap
source flow/$block/pdn.tcl

# CHECKS
check_macros
check_supplies 1
report_design_area
write_db $out/floorplan.odb
