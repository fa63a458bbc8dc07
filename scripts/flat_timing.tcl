set corner $::env(CORNER)
set out build/flat
file mkdir $out

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog build/ttd_part/final.v
read_verilog build/mesquite_ttd/final.v
link_design mesquite_ttd
read_spef build/mesquite_ttd/final.spef
for {set p 0} {$p < 8} {incr p} {
  read_spef -path u_part$p build/ttd_part/final.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc flow/mesquite_ttd/$::env(MODE).sdc
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/$::env(MODE)_${corner}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/$::env(MODE)_${corner}_hold.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "flat $::env(MODE) $corner: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
  exit 1
}
