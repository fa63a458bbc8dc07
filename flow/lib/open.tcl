set block $::env(BLOCK)
set out $::env(OUT_DIR)
set tree_built [expr {$input ni {synth floorplan gpl place}}]
source flow/$block/setup.tcl
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}

# DATABASE
if {$input eq "synth"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
} else {
  read_db $out/$input.odb
}

# LIBERTY
# The kit's Liberty puts timing groups on some output pins
suppress_message STA 1212
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB_FILES_$corner)] {
    read_liberty {*}$corner_args $lib
  }
}
if {$input eq "synth"} {
  read_verilog $out/synth.v
  link_design $::env(DESIGN)
}
source $::env(RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
if {[llength $hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}

# CONSTRAINTS
# Read again once the tree is built, so that the port budgets count from its mean arrival.
# The flow leaves scan_en free, so that shift paths get their hold repair too. Its setup
# matters only at the shift period, where it has nanoseconds to spare, so the flow leaves it out.
proc read_constraints {} {
  global block flow_mode flow_free_ports
  set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "flow/$block/$flow_mode.sdc"}]
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string match "*not found*" $messages]} {
    error "a constraint in $sdc matches nothing"
  }
  foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
    set_false_path -setup -from [get_ports $port]
  }
}

if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$input ne "synth"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
