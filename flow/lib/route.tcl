set input grt
source flow/lib/open.tcl

# DETAILED ROUTE
detailed_route \
  -output_drc $out/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/route.odb
