# One session for each corner: with several loaded, every view got the slow clock-to-output
set input $::env(VIEW_STAGE)
source flow/lib/open.tcl
set corner [lindex $corners 0]
file mkdir $out/views

# PARASITICS
if {$input eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${block}_$corner $out/views/${block}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$block.lef
}
