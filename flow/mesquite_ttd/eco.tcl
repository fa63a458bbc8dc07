# The top's ECO on its routed database. Each step runs in a session of its own (ECO_STEP):
#   check (route.odb): extract; if nothing misses, route.odb stands as eco.odb
#   full  (route.odb): setup, hold, slew and load repaired, every signal wire routed again (eco_round1.odb)
#   mend  (eco_round1.odb): what the round leaves, mended by threshold swaps alone, which keep every wire (eco_mend.odb)
#   split (eco_mend.odb): each wire whose slew the swaps leave over the limit less a margin gets a repeater halfway
#         along its routed path, and only the nets of those repeaters are routed again (eco_split_route.odb)
#   split_swaps (eco_split_route.odb): the same swaps on the split's route (eco_split.odb)
# A database is written before its extraction, never after: OpenROAD's extraction orders the wires again and
# leaves out the router's patch rectangles (on r21b's database, 25,160 before and 0 after), and r23's split,
# written after it, broke the LEF's minimum area 18,009 times at sign-off (M2 to M6).
# A round that routes again only the nets of the changed cells has failed three times: in r08 (the partition's
# ECO; the router stopped with checkConnectivity on dozens of nets), in r16 (588,468 violations at 80% of the
# router's first pass after 32 minutes, where a full route has about 2,000; stopped) and in r21, with the nets
# whose pins changed routed again as well (1,025 nets given; 860,827 violations after the first pass, then the
# router stopped with checkConnectivity on 1,463 nets). The detailed router takes on the whole routed block.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "check"}]
set inputs {check route full route mend eco_round1 split eco_mend split_swaps eco_split_route}
if {![dict exists $inputs $step]} {
  error "eco: unknown step $step"
}
set input [dict get $inputs $step]
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/routed_wire.tcl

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
proc repair {} {
  global partition_clock_pins partition_hold_uncertainty hold_margin
  remove_fillers
  set before [snapshot]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin 0
  set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  mend_hold $hold_margin
  unset_clock_uncertainty -hold $partition_clock_pins
  return [legalize_changed $before]
}

# Hold repair leaves endpoints behind in every round (RSZ-0064): on r20's routed top 20 to 90 of them, most on
# the pointing inputs (pnt_data to pnt_ctrl's queue, whose registers are clocked about 47 ps after the ports'
# reference) at -25 ps. Each endpoint that still misses gets a cell of its own ahead of its pin, the one of least
# delay that meets its hold, and none whose delay would leave the pin's setup slack under zero. Ports and
# endpoints that no cell can mend are listed.
set mend_cells {BUFx2_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc mend_hold {margin} {
  global mend_cells
  # The detailed placer's grid, which placing a new cell reads, is built by its first run
  detailed_placement
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    # Endpoints are named first: a path's properties are not read again once the timing changes
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
                        -endpoint_path_count 1 -sort_by_slack] {
      lappend ends [get_full_name [$path_end pin]]
    }
    if {![llength $ends]} {
      break
    }
    set mended 0
    foreach name $ends {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} {
        puts "eco: hold at port $name left"
        continue
      }
      set pin [lindex $pins 0]
      if {[get_property $pin slack_min] >= $margin} {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set buffer hold_mend_${count}_
      insert_buffer -buffer_cell [lindex $mend_cells 0] -load_pins [list $name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer -net_name ${buffer}net
      set cell [get_cells -quiet ${buffer}*]
      set kept [lindex $mend_cells 0]
      foreach master [lrange $mend_cells 1 end] {
        if {[get_property $pin slack_min] >= $margin} {
          break
        }
        replace_cell $cell $master
        if {[get_property $pin slack_max] < 0} {
          replace_cell $cell $kept
          break
        }
        set kept $master
      }
      incr count
      incr mended
    }
    puts "eco: hold round $round: [llength $ends] endpoints under the margin, $mended cells added"
    if {!$mended} {
      break
    }
  }
  puts "eco: $count hold cells added by endpoint, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# THRESHOLD SWAPS ON THE ROUTED TOP
# The full round's new wires leave a few misses each time (r20c: setup -7.9 ps and 3 slews; r21: setup -0.1 ps on
# a pointing input through two hold cells, and 2 slews on the samples' repeaters), and routing the whole top again
# takes well over an hour with new misses of its own. A cell and its twin of lower threshold have the same outline
# and pins (the kit's LEFs differ only in their implant layers), so a swap keeps every routed wire and the
# extraction stands. A swap is kept only where it helps the miss and leaves hold at the swapped cell's output at or
# above the margin (or where it was, if it was under it already). SLVT stays under its share (checked at the end).
proc faster_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master - base vt]} {
    return $base[dict get {R L L SL} $vt]
  }
  return ""
}

proc slower_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master - base vt]} {
    return $base[dict get {SL L L R} $vt]
  }
  return ""
}

# Hold that the earlier clock costs (r21: a scan hop from a band register straight into a row station's register
# went to -7.8 ps at SS): the cells on each such path, the launching register first, are swapped to their slower
# twins while the endpoint's hold improves and setup through the cell keeps the margin
proc mend_hold_swaps {margin setup_margin} {
  set swaps 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
        lappend cells [file dirname $name]
      }
    }
    lappend ends [list [get_full_name [$path_end pin]] $cells]
  }
  foreach end $ends {
    lassign $end name cells
    set pin [get_pins $name]
    foreach inst $cells {
      set output [lindex [get_pins -of_objects [get_cells $inst] -filter "direction == output"] 0]
      while {[get_property $pin slack_min] < $margin &&
             [set twin [slower_twin [set master [get_property [get_cells $inst] ref_name]]]] ne ""} {
        set before [get_property $pin slack_min]
        replace_cell $inst $twin
        if {[get_property $pin slack_min] <= $before || [get_property $output slack_max] < $setup_margin} {
          replace_cell $inst $master
          break
        }
        incr swaps
      }
    }
    puts "eco: hold at $name [format %.1f [get_property $pin slack_min]] ps"
  }
  puts "eco: $swaps cells swapped to slower twins for hold"
}

# Tries the faster twins of one cell in turn; keeps the last swap that the test accepts, and returns whether any was kept
proc try_faster {inst test} {
  set output [lindex [get_pins -of_objects [get_cells $inst] -filter "direction == output"] 0]
  set kept [get_property [get_cells $inst] ref_name]
  set hold_before [get_property $output slack_min]
  set changed 0
  while {[set twin [faster_twin [get_property [get_cells $inst] ref_name]]] ne ""} {
    replace_cell $inst $twin
    set hold [get_property $output slack_min]
    if {![uplevel 1 $test] || ($hold < $::hold_margin && $hold < $hold_before)} {
      replace_cell $inst $kept
      break
    }
    set kept $twin
    set changed 1
  }
  return $changed
}

# PORT REGISTERS' CLOCK
# Sign-off holds the registers on port paths within 5% of the period (44.4 ps) of the mean clock arrival over all
# registers of clk, at every corner. On r21 the south band's registers, which the tree balances to the north rows
# through a delay chain (clkbuf_delay_band_*), arrive up to 59.5 ps after the mean at SS (83 of 517 port registers
# over; 51.4 ps in r15). The balancing chains' cells on the worst register's clock path are swapped to their faster
# twins, the slowest cell first, while the worst offset at any corner exceeds the window less the margin. Setup
# that the earlier clock costs is mended after it by the swaps below.
# The registers on port paths: the endpoints of paths from the data inputs and the startpoints of paths to the
# data outputs (scan, clock and reset ports left out, as their registers are not timed against the port budgets)
proc port_path_registers {} {
  set ins {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk ring_clk scan_en rst_n ring_rst_n} && ![string match scan_in* $name]} {
      lappend ins $port
    }
  }
  set outs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outs $port
    }
  }
  set pins {}
  foreach path_end [find_timing_paths -from $ins -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    set name [get_full_name [$path_end pin]]
    if {[string first / $name] >= 0 && [get_property [get_cells [file dirname $name]] ref_name] ne "ttd_part"} {
      dict set pins [file dirname $name]/CLK 1
    }
  }
  foreach path_end [find_timing_paths -to $outs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    set name [get_full_name [lindex [[$path_end path] pins] 0]]
    if {[string first / $name] >= 0 && [get_property [get_cells [file dirname $name]] ref_name] ne "ttd_part"} {
      dict set pins [file dirname $name]/CLK 1
    }
  }
  return [dict keys $pins]
}

# The worst offset of a port register from the mean at any corner, in ps, and its pin
proc port_offset {port_pins} {
  lassign [::clock_arrival::measure clk] name pins means
  set worst 0
  set worst_pin ""
  dict for {corner mean} $means {
    dict for {pin corners} $pins {
      set pin_name [get_full_name $pin]
      if {$pin_name ni $port_pins} {
        continue
      }
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin_name
      }
    }
  }
  return [list [sta::time_sta_ui $worst] $worst_pin]
}

# The cells that drive a clock pin, from the pin back to the clock port
proc clock_path_cells {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {[llength [set net [get_nets -quiet -of_objects $pin]]]} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      break
    }
    set inst [file dirname [get_full_name [lindex $drivers 0]]]
    lappend cells $inst
    set pin [get_pins -quiet [list $inst/A $inst/CLK]]
    if {[llength $pin] != 1} {
      break
    }
  }
  return $cells
}

proc mend_port_clock {limit margin} {
  set port_pins [port_path_registers]
  set swaps 0
  while 1 {
    lassign [port_offset $port_pins] offset pin
    puts "eco: [llength $port_pins] port registers, worst offset [format %.1f $offset] ps at $pin"
    if {abs($offset) <= $limit - $margin} {
      break
    }
    if {$offset < 0} {
      puts "eco: a port register early against the mean is not mended here"
      break
    }
    # Of the balancing cells on the late register's clock path, the swap that leaves the least worst offset
    set best ""
    set best_offset $offset
    foreach inst [clock_path_cells $pin] {
      set master [get_property [get_cells $inst] ref_name]
      if {![string match clkbuf_delay_* $inst] || [faster_twin $master] eq ""} {
        continue
      }
      replace_cell $inst [faster_twin $master]
      set trial [lindex [port_offset $port_pins] 0]
      replace_cell $inst $master
      if {abs($trial) < abs($best_offset)} {
        set best $inst
        set best_offset $trial
      }
    }
    if {$best eq ""} {
      puts "eco: no balancing cell left whose swap helps on the clock path of $pin"
      break
    }
    set master [get_property [get_cells $best] ref_name]
    replace_cell $best [faster_twin $master]
    incr swaps
    puts "eco: $best $master to [faster_twin $master]"
  }
  puts "eco: $swaps clock cells swapped for the port registers"
}

# The margin in ps, as the timer's path search and pin slacks read it
proc mend_setup {margin} {
  set swaps 0
  set left {}
  for {set round 1} {$round <= 20} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set cells {}
      set pins [[$path_end path] pins]
      set start [get_full_name [lindex $pins 0]]
      foreach pin $pins {
        set name [get_full_name $pin]
        # Output pins of the cells on the data path, from the endpoint back, leaving out the launching register
        if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
          set inst [file dirname $name]
          if {[string first $inst/ $start] != 0} {
            set cells [linsert $cells 0 $inst]
          }
        }
      }
      lappend ends [list [get_full_name [$path_end pin]] $cells]
    }
    if {![llength $ends]} {
      break
    }
    set mended 0
    foreach end $ends {
      lassign $end name cells
      set pin [get_pins $name]
      foreach inst $cells {
        if {[get_property $pin slack_max] >= $margin} {
          break
        }
        set before [get_property $pin slack_max]
        if {[try_faster $inst {expr {[get_property $pin slack_max] > $before}}]} {
          incr swaps
          incr mended
        }
      }
    }
    puts "eco: setup swaps round $round: [llength $ends] endpoints under $margin ps, $mended cells swapped"
    if {!$mended} {
      foreach end $ends {
        lappend left [lindex $end 0]
      }
      break
    }
  }
  puts "eco: $swaps cells swapped for setup; endpoints left under the margin: [llength $left]"
}

# The slews over the limit, as the timer lists them
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line - pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco: [llength $pins] slew misses read from the report against [sta::max_slew_violation_count] counted"
  }
  return $pins
}

proc mend_slew {} {
  set swaps 0
  foreach name [slew_misses] {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [file dirname [get_full_name $driver]]
      set before [get_property $pin slew_max]
      if {[try_faster $inst {expr {[get_property $pin slew_max] < $before && [get_property $pin slack_max] >= 0}}]} {
        incr swaps
      }
      puts "eco: slew at $name [format %.1f $before] ps, after swaps [format %.1f [get_property $pin slew_max]] ps ([get_property [get_cells $inst] ref_name] drives it)"
    }
  }
  puts "eco: $swaps drivers swapped for slew"
}

# LONG WIRES ON THE ROUTED TOP
# The full round's repairs space the repeaters on the placement estimate, and its route then lays some hops longer
# than that (r21: u_smp_fanout/net8870, 178 um from a BUFx16f, 72 um of it on M2, and net3324, 206 um on M4 and
# M5, whose repeater inputs read 343 and 329 ps against 320 ps). Driver swaps took them to 336 and 322 ps, and no
# swap can do more. Each such wire gets a repeater at half its routed length, found on the routed path itself,
# which drives only the pin that misses; the net is then routed again in two halves. The margin is a share of the
# limit, since sign-off extracts the layout again.
set split_margin 5

# The point at half the routed path from a net's driver to one of its loads, in database units, and the path's length
proc split_point {net driver load} {
  lassign [decode_net $net] lengths graph
  if {![dict size $graph]} {
    error "eco: [$net getName] has no routed wire"
  }
  set from [nearest_node $graph $driver]
  set to [nearest_node $graph $load]
  set from_driver [distances $graph $from]
  set from_load [distances $graph $to]
  if {![dict exists $from_driver $to]} {
    error "eco: the routed wire of [$net getName] does not join its driver to [[$load getInst] getName]"
  }
  set total [dict get $from_driver $to]
  set half [expr {$total / 2.0}]
  foreach node [dict keys $graph] {
    if {![dict exists $from_driver $node] || ![dict exists $from_load $node]} {
      continue
    }
    set start [dict get $from_driver $node]
    if {$start + [dict get $from_load $node] != $total || $start > $half} {
      continue
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {$length > 0 && [dict get $from_driver $next] == $start + $length &&
          $start + $length + [dict get $from_load $next] == $total && $start + $length >= $half} {
        set share [expr {($half - $start) / double($length)}]
        lassign $node x1 y1
        lassign $next x2 y2
        return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}] $total]
      }
    }
  }
  error "eco: no halfway point found on the routed wire of [$net getName]"
}

# Pins whose slew lies over the limit less the margin, as the timer lists them
proc long_wire_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set report [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $report - limit]} {
    error "eco: no slew limit read from the timer's report"
  }
  set_max_transition [expr {$limit * (1 - $margin / 100.0)}] [current_design]
  set pins [slew_misses]
  set_max_transition $limit [current_design]
  puts "eco: [llength $pins] pins over [format %.1f [expr {$limit * (1 - $margin / 100.0)}]] ps (limit $limit ps less $margin%)"
  return $pins
}

proc split_wires {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name $pins {
    set load [sta::sta_to_db_pin [get_pins $name]]
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "eco: $name is driven from a port, left"
      continue
    }
    lassign [split_point $net $driver $load] x y total
    # The new repeater drives one pin over half the wire; a small cell takes the least room beside routed wires
    set master BUFx6f_ASAP7_75t_L
    set buffer wire_split_${count}_
    insert_buffer -buffer_cell $master -load_pins [list $name] -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name $buffer -net_name ${buffer}net
    puts "eco: [$net getName] split at ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]]) of [format %.1f [expr {$total / double($dbu)}]] um routed, by $master ahead of $name"
    incr count
  }
  return $count
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# The swaps after a route, written as NAME.odb with its misses
proc swaps {name} {
  global out slvt_share
  # 3 ps to spare under sign-off's 44.4 ps window
  mend_port_clock [expr {0.05 * [get_property [get_clocks clk] period]}] 3
  # Setup with 5 ps to spare, as sign-off extracts the layout again on its own
  mend_hold_swaps 0 5
  mend_setup 5
  mend_slew
  set share [slvt_share]
  puts "eco: SLVT [format %.1f $share]% of the cells"
  if {$share > 100.0 * $slvt_share} {
    error "eco: SLVT share [format %.1f $share]% over [format %.1f [expr {100.0 * $slvt_share}]]%"
  }
  write_db $out/$name.odb
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set file [open $out/$name.misses w]
  puts $file [misses "$name routed"]
  close $file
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

# A step in a session of its own; it succeeds when it writes its database within its time (the full round's
# route took 1 h 14 min on r21's machine). The steps together take over three hours, longer than a session may
# have left, so a step that succeeded keeps its database beside a stamp of its inputs' content (the database
# that it reads and the stage's input files) and is not run again while that stamp holds.
proc step_stamp {step} {
  global out inputs
  set input [dict get $inputs $step]
  return [lindex [exec sha256sum $out/$input.odb $out/inputs/eco.sha | sha256sum] 0]
}

proc run_step {step odb limit} {
  global out
  set stamp [step_stamp $step]
  if {[file exists $out/$odb.stamp] && [file exists $out/$odb.odb] && [file exists $out/$odb.misses]} {
    set file [open $out/$odb.stamp]
    set kept [string trim [read $file]]
    close $file
    if {$kept eq $stamp} {
      puts "eco: step $step kept from an earlier run on the same inputs ($odb.odb)"
      return 1
    }
  }
  file delete -force $out/$odb.odb $out/$odb.misses $out/$odb.stamp
  set code [catch {exec timeout $limit env ECO_STEP=$step openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) -log $out/logs/eco_$step.log flow/mesquite_ttd/eco.tcl >@ stdout 2>@ stderr} message]
  if {$code || ![file exists $out/$odb.misses]} {
    puts "eco: step $step not kept: $message"
    return 0
  }
  set file [open $out/$odb.stamp w]
  puts $file $stamp
  close $file
  return 1
}

switch $step {
  check {
    extract_routed eco_route
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    lassign [misses "routed"] setup hold electrical
    # Routing the whole top again takes most of an hour, so the routed database stands when nothing misses. It
    # is copied, as this session's has been extracted; its short last steps are then as the route left them.
    if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
      file copy -force $out/route.odb $out/eco.odb
    } else {
      if {![run_step full eco_round1 7200]} {
        error "eco: the repair round did not end"
      }
      if {![run_step mend eco_mend 3600]} {
        error "eco: the threshold swaps did not end"
      }
      set result eco_mend
      set file [open $out/eco_mend.misses]
      lassign [read $file] setup hold electrical
      close $file
      # The split step routes a few nets again, so it runs only when the swaps leave slew or load misses
      # It is kept only if its route ends clean, it mends misses and it costs no setup or hold under zero;
      # otherwise the swaps' database stands, with its misses, for sign-off to judge
      if {$electrical > 0} {
        if {[run_step split eco_split_route 7200] && [run_step split_swaps eco_split 3600]} {
          set file [open $out/eco_split.misses]
          lassign [read $file] split_setup split_hold split_electrical
          close $file
          if {$split_electrical < $electrical && $split_setup >= min(0, $setup) && $split_hold >= min(0, $hold)} {
            set result eco_split
          } else {
            puts "eco: the split step left setup $split_setup ps, hold $split_hold ps and $split_electrical slew or load misses; eco_mend stands"
          }
        } else {
          puts "eco: the split step did not end clean; eco_mend stands"
        }
      }
      file copy -force $out/$result.odb $out/eco.odb
    }
  }
  full {
    # The global router's new guides can differ from those that untouched wires followed, and the detailed
    # router then broke such nets and crashed (checkConnectivity on dozens of them, r08's partition ECO).
    # Here every signal wire goes, and the whole block is routed again along the new guides.
    # The repairs read the routed extraction, which has no parasitics for a net that they create themselves: in
    # r20 a buffer splitting a routed wire drove its new net as if it had no wire, so the repair chose BUFx2, and
    # the new route gave those cells 100 to 150 um of wire (slews up to 480 ps, setup -25.0 ps on the band's hops
    # to the mid-spine station). With the placement estimate as the parasitics' source, the resizer estimates
    # every net that it creates or changes from its Steiner tree, while the untouched nets keep their extraction,
    # read again over the estimate. The estimate comes after the extraction and the fillers' removal, whose
    # database edits otherwise leave the estimator with nets to update, and the repairs then stop (EST-0104); the
    # global router's estimate stopped on a net that its route on the routed top did not join (RSZ-0074).
    remove_fillers
    extract_routed eco_route
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $out/eco_route.spef
    }
    repair
    # Every wire is routed again below, so the guides come from a whole new global route (an incremental one
    # stopped with congestion at the global-route stage of r19c)
    global_route -end_incremental -allow_congestion
    global_route -congestion_iterations 50 -congestion_report_file $out/reports/eco_congestion.rpt
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco: $count nets routed again"
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set written [split_short_ends]
    puts "eco: [llength $written] nets' short last steps written as branches: [join $written {, }]"
    finish eco_round1
  }
  mend {
    foreach corner $corners {
      read_spef -corner $corner $out/eco_round1.spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner $corners {
      read_spef -corner $corner $out/eco_round1.spef
    }
    misses "before the swaps"
    swaps eco_mend
  }
  split {
    puts "eco: nets with global-route guides: [llength [lmap net [[ord::get_db_block] getNets] {expr {[llength [$net getGuides]] ? 1 : [continue]}}]]"
    foreach corner $corners {
      read_spef -corner $corner $out/eco_round1.spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner $corners {
      read_spef -corner $corner $out/eco_round1.spef
    }
    misses "before the split"
    set pins [long_wire_pins $split_margin]
    remove_fillers
    set before [snapshot]
    global_route -start_incremental
    # The detailed placer's grid, which placing a new cell reads, is built by its first run, with every cell held
    legalize_changed $before
    split_wires $pins
    set changed [legalize_changed $before]
    # Every net of an added or moved cell is routed again; the rest keep their wires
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
    puts "eco: [dict size $nets] nets routed again: [join [dict keys $nets] {, }]"
    global_route -end_incremental
    # r22's route took the clock trunk's wires up again, having read their non-default widths as the default,
    # and left two trunk nets open without a marker. The clock tree's wires are held FIXED here, which the
    # router neither rips up nor writes again, and must come back word for word.
    set clock_wires {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_wires [$net getName] [wire_words $net]
        set_wire_type $net FIXED
      }
    }
    puts "eco: [dict size $clock_wires] clock nets held FIXED"
    detailed_route -output_drc $out/reports/eco_split_drc.rpt -droute_end_iter 64 -verbose 1
    set moved {}
    dict for {name words} $clock_wires {
      set net [[ord::get_db_block] findNet $name]
      set_wire_type $net ROUTED
      if {[wire_words $net] ne $words} {
        lappend moved $name
      }
    }
    if {[llength $moved]} {
      error "eco: the split step's route changed the wires of clock nets [join $moved {, }]"
    }
    set written [split_short_ends]
    puts "eco: [llength $written] nets' short last steps written as branches: [join $written {, }]"
    # The router writes its markers only when some are left
    if {[file exists $out/reports/eco_split_drc.rpt] && [file size $out/reports/eco_split_drc.rpt] > 0} {
      error "eco: the split step's route left violations ($out/reports/eco_split_drc.rpt)"
    }
    # The router takes on every net of the block, so what its new wires move is mended by the same swaps, in a
    # step of their own on the database as routed. Its route of r22 left two of the clock trunk's nets open
    # without a marker, which only the extraction shows.
    finish eco_split_route
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
      error "eco: no count of partially annotated drivers read"
    }
    if {$partial > 0} {
      puts $annotation
      error "eco: the split step's route left $partial nets partly unrouted"
    }
  }
  split_swaps {
    foreach corner $corners {
      read_spef -corner $corner $out/eco_split_route.spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner $corners {
      read_spef -corner $corner $out/eco_split_route.spef
    }
    misses "before the swaps"
    swaps eco_split
  }
  default {
    error "eco: unknown step $step"
  }
}
