set input floorplan
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# GLOBAL PLACEMENT
set timing_driven [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $place_density

# SCAN CHAINS
scan_stitch $scan_plan $scan_max_flops $scan_strip_height $scan_not_last

# CHECKS
check_constrained
write_db $out/gpl.odb
