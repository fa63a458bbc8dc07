# The top's ECO on its routed database. Each step runs in a session of its own (ECO_STEP):
#   check    (route.odb): extract; if nothing misses, route.odb stands as eco.odb
#   local    (route.odb): setup, hold, slew and load repaired, only the changed nets routed again; kept
#            (eco_round1.odb) only if the router ends without a violation
#   full     (route.odb): the same repairs with every signal wire routed again, where local is not kept
#   slew     (eco_round1.odb): slew, load and hold misses that the new wires left, only the changed nets
#            routed again; kept (eco_round2.odb) only if the router ends without a violation
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "check"}]
set input [expr {$step eq "slew" ? "eco_round1" : "route"}]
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

# The repairs, on the wires as routed. The partitions' clock pins keep the hold uncertainty that the
# global-route stage gives them (their input budget). In r15 a repeater input came out at 347 ps before the
# ECO and 444 ps after its new wires, so slew and load are repaired with 30% to spare.
proc repair {timing} {
  global partition_clock_pins partition_hold_uncertainty hold_margin
  remove_fillers
  set before [snapshot]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30
  if {$timing} {
    repair_timing -setup -setup_margin 0
  }
  set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  unset_clock_uncertainty -hold $partition_clock_pins
  return [legalize_changed $before]
}

# Only the nets of changed cells lose their wires; the router must then end without a violation
proc route_changed {changed report} {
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
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set file [open $report]
  set text [read $file]
  close $file
  # The router writes nothing when it ends clean; any text counts as a violation
  set violations [regexp -all -nocase {violation} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    set violations 1
  }
  puts "eco: $violations routing violations"
  if {$violations > 0} {
    error "eco: the router left $violations violations"
  }
  # Every signal net with a driver and a load must have wires
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "eco: $unrouted nets left without wires"
  }
}

# Filled and written, then extracted as routed; the misses go to a file beside the database
proc finish {name} {
  global out
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $out/$name.odb
  extract_routed $name
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set file [open $out/$name.misses w]
  puts $file [misses "$name routed"]
  close $file
}

# A step in a session of its own; it succeeds when it writes its database
proc run_step {step odb} {
  global out
  file delete -force $out/$odb.odb $out/$odb.misses
  set code [catch {exec env ECO_STEP=$step openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $out/logs/eco_$step.log flow/mesquite_ttd/eco.tcl >@ stdout 2>@ stderr} message]
  if {$code || ![file exists $out/$odb.misses]} {
    puts "eco: step $step not kept: $message"
    return 0
  }
  return 1
}

switch $step {
  check {
    extract_routed eco_route
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    lassign [misses "routed"] setup hold electrical
    # Routing the whole top again takes most of an hour, so the routed database stands when nothing misses
    if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
      write_db $out/eco.odb
    } else {
      if {![run_step local eco_round1] && ![run_step full eco_round1]} {
        error "eco: neither the local nor the full repair round ended clean"
      }
      # A second round where slew, load or hold still miss on the first round's wires
      set file [open $out/eco_round1.misses]
      lassign [read $file] setup hold electrical
      close $file
      if {($electrical > 0 || $hold < 0) && [run_step slew eco_round2]} {
        file copy -force $out/eco_round2.odb $out/eco.odb
      } else {
        file copy -force $out/eco_round1.odb $out/eco.odb
      }
    }
  }
  local {
    extract_routed eco_route
    set changed [repair 1]
    route_changed $changed $out/reports/eco_local_drc.rpt
    finish eco_round1
  }
  full {
    # The global router's new guides can differ from those that untouched wires followed, and the detailed
    # router then broke such nets (checkConnectivity on dozens of them, r10). Here every signal wire goes, and
    # the whole block is routed again along the new guides.
    extract_routed eco_route
    repair 1
    global_route -end_incremental
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco: $count nets routed again"
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    finish eco_round1
  }
  slew {
    extract_routed eco_round2_before
    set changed [repair 0]
    route_changed $changed $out/reports/eco_slew_drc.rpt
    finish eco_round2
  }
  default {
    error "eco: unknown step $step"
  }
}
