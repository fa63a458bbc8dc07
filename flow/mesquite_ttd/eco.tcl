# The top's ECO on its routed database, in up to two rounds, each in a session of its own:
#   round 1 (route.odb): setup, hold, slew and load repaired, every signal wire routed again (eco_round1.odb)
#   round 2 (eco_round1.odb): slew, load and hold misses that the new wires left, repaired with only the
#           changed nets routed again; kept only if the router leaves no violation, else round 1 stands
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "route" : "eco_round1"}]
source flow/lib/open.tcl
source flow/lib/report.tcl

set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == ttd_part" *] -filter "name == clk"]

# PARASITICS
# Each corner reads the same extraction. The SDC is read again after it: its port budgets count from the
# register whose clock arrival is nearest the mean when the SDC is read, and read ahead of the extraction the
# flow chose one that the wires then moved (r15: +3.6 ps of hold at FF in the flow against sign-off's -6.7 ps
# on 30 pointing inputs, and -6.7 ps here once the SDC was read again). The SPEF is read once more so that the
# outputs' load counts.
define_process_corner -ext_model_index 0 nominal
proc extract_routed {name} {
  global out corners
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out/$name.spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $out/$name.spef
  }
}

proc misses {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: $label: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $electrical slew or load misses"
  return [list $setup $hold $electrical]
}

# Cells as they stand, to find those that a repair added, resized or moved
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Only new and resized cells may move, so that the rest of the routing stands
proc legalize_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $changed] cells added, resized or moved"
  return $changed
}

proc finish {name} {
  global out
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $out/$name.odb
}

if {$round == 1} {
  extract_routed eco_route
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  lassign [misses "routed"] setup hold electrical
  # Routing the whole top again takes most of an hour, so the routed database stands when nothing misses
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    write_db $out/eco.odb
    return
  }

  # REPAIR
  # The partitions' clock pins keep the hold uncertainty that the global-route stage gives them (their input budget).
  # In r15 a repeater input came out at 347 ps before this round and 444 ps after its new wires, so slew and
  # load are repaired with 30% to spare.
  remove_fillers
  set before [snapshot]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin 0
  set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  unset_clock_uncertainty -hold $partition_clock_pins
  legalize_changed $before

  # REROUTE
  # The global router's new guides differ from those that the wires followed, and the detailed router then
  # broke untouched nets (checkConnectivity on dozens of them). So every signal wire goes, and the whole block
  # is routed again along the new guides.
  global_route -end_incremental
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: $count nets rerouted"
  detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  finish eco_round1

  # ROUND 2
  extract_routed eco_round1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  lassign [misses "round 1 routed"] setup hold electrical
  if {$electrical == 0 && $hold >= 0} {
    file copy -force $out/eco_round1.odb $out/eco.odb
    return
  }
  set code [catch {exec env ECO_ROUND=2 openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $out/logs/eco_round2.log flow/mesquite_ttd/eco.tcl >@ stdout 2>@ stderr} message]
  if {$code || ![file exists $out/eco_round2.odb]} {
    puts "eco: round 2 not kept ($message); round 1 stands"
    file copy -force $out/eco_round1.odb $out/eco.odb
  } else {
    file copy -force $out/eco_round2.odb $out/eco.odb
  }
  return
}

# ROUND 2: SLEW, LOAD AND HOLD
# Repeaters and hold buffers go only where the new wires broke the limits; only the nets of cells that changed are routed
# again, and the round is kept only if the router ends without a violation.
extract_routed eco_round2_before
remove_fillers
set before [snapshot]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
unset_clock_uncertainty -hold $partition_clock_pins
set changed [legalize_changed $before]
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: round 2: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_round2_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $out/reports/eco_round2_drc.rpt]
set text [read $file]
close $file
# The router writes nothing when it ends clean; any text counts as a violation
set violations [regexp -all -nocase {violation} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  set violations 1
}
puts "eco: round 2: $violations routing violations"
if {$violations > 0} {
  error "eco: round 2 left $violations routing violations"
}
finish eco_round2
extract_routed eco_round2
report_check_types -max_slew -max_capacitance -max_fanout -violators
misses "round 2 routed"
