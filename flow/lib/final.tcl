set input eco
source flow/lib/open.tcl
source flow/lib/report.tcl

# OUTPUTS
# Written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one file serves every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
# The port budgets count from the register whose clock arrival is nearest the mean when the SDC is read, so it
# is read again over the extraction, as sign-off reads it (r20c's report, from the SDC read before: hold -37.8 ps
# on 87 endpoints, where the ECO's reading of the same layout gave -25.5 ps). The SPEF is read once more so that
# the outputs' load counts.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
stage_report final
report_clock_skew -digits 1 > $out/reports/final_skew.txt
check_antennas -report_file $out/reports/final_antenna.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
