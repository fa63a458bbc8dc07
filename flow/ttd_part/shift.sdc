# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# DRIVERS AND LOADS
# Timing views for the top are written without a driver, which the top times itself
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
# The top gives the tester 2.0 ns at its own ports. Its scan wiring to a partition took up to 0.45 ns more
# in r10, and up to 0.71 ns in and 0.82 ns out in r15, once repeated for the 320 ps slope limit at the
# partitions' pins; so the partition's ports have 3.0 ns in shift mode, 1.0 ns for that wiring. The partition's
# own scan paths from and to its ports are one register and a short wire, with nanoseconds to spare.
set outside [at_mean_arrival clk]
# The minimums come from what the eight instances met at the top in r11, less a margin: inputs as
# early as 5.6 ps after the partition's clock, outputs held up to 17.1 ps after it (specification, port budgets)
set_input_delay {*}$outside -min -10 [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_output_delay {*}$outside -min -30 [all_outputs]
set_output_delay {*}$outside -max 3000 [all_outputs]
