set input floorplan
source flow/lib/open.tcl
