# CORNERS
# Placement is timed at the slow corner alone, and from the clock tree on both corners are repaired
set corners [expr {$input in {synth floorplan gpl} ? {SS} : {SS FF}}]
set flow_mode func
set flow_free_ports {scan_en}

# FLOORPLAN
# The macros' edge sets the height. The width brings the routed layout to 53%: 9,830 um2 of cells
# after the tree and hold repair, 1,605 of macros and 85 of taps over a 126.36 x 172.26 um core.
set core_width 126.36
set core_height 172.26
set core_margin 1.08
set macro_gap 2.16
set macro_halo {1.08 1.08}
set tap_distance 25

# PINS
set pin_layer M4
set pin_length 0.192

# PLACEMENT
set place_density 0.62
set place_timing_driven 0
set place_setup_margin 0
set clock_wire_layer M5

# REPAIR
# Flat timing read hold inside a partition 4 to 6 ps worse than the partition alone
set cts_setup_margin 0
set hold_margin 8
set hold_max_buffer_percent 30
set hold_delay_cells {}

# THRESHOLD FLAVOURS
# SLVT is held under the specification's 28% of cells with a point to spare
set slvt_share 0.27
set slvt_margin 40

# SCAN
# Six chains on clk, numbered from the south
set scan_plan {{clk 6 0}}
set scan_max_flops 1500
set scan_strip_height 2.16
set scan_not_last {}

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}
set grt_setup_margin 0
