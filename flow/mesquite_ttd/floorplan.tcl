# OUTLINE
# Four rows of partition pairs above the south band, west column R0 and east column MY, the spine between them
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster ttd_part]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]

# Row origins lie on the M4 track pitch, so that the partitions' pins stay on track
set track 0.048
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [expr {$track * ceil(($core_margin + $band_height + $row * ($part_height + $row_channel)) / $track)}]
}
set die_width [expr {0.054 * ceil((2 * $core_margin + 2 * $part_width + $spine_width) / 0.054)}]
set die_height [expr {0.27 * ceil(([lindex $row_y end] + $part_height + $core_margin) / 0.27)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_TCL)

# PARTITIONS
# Partition p sits in row p / 2, west for even p and east, mirrored, for odd p
set east_x [expr {0.054 * floor(($die_width - $core_margin - $part_width) / 0.054)}]
for {set p 0} {$p < 8} {incr p} {
  set y [lindex $row_y [expr {$p / 2}]]
  if {$p % 2 == 0} {
    place_macro -macro_name u_part$p -location [list $core_margin $y] -orientation R0
  } else {
    place_macro -macro_name u_part$p -location [list $east_x $y] -orientation MY
  }
}
set spine_west [expr {$core_margin + $part_width}]
set spine_axis [expr {$spine_west + ($east_x - $spine_west) / 2}]

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# PINS
# Every wide interface lies on the south edge, west to east in the ADC link receiver's lane order,
# with clocks, resets and test after them. clk enters on the spine axis, where its tree starts.
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set order [concat \
  [bus smp_in 0 383] \
  [bus casc_in_i 0 15] [bus casc_in_q 0 15] casc_in_valid \
  [bus beam_out_i 0 15] [bus beam_out_q 0 15] beam_out_valid \
  pnt_valid [bus pnt_data 0 63] pnt_ready \
  [bus ring_in_data 0 31] ring_in_valid ring_in_sop \
  [bus ring_out_data 0 31] ring_out_valid ring_out_sop \
  ring_clk rst_n ring_rst_n scan_en [bus scan_in 0 51] [bus scan_out 0 51]]

set left [expr {2 * $core_margin}]
set step [expr {($die_width - 2 * $left) / ([llength $order] + 1)}]
set clock_slot [expr {round(($spine_axis - $left) / $step)}]
set order [linsert $order $clock_slot clk]
set step [expr {($die_width - 2 * $left) / [llength $order]}]
set x [expr {$left + $step / 2}]
set placed {}
foreach name $order {
  set track_x [expr {0.012 + $track * round(($x - 0.012) / $track)}]
  place_pin -pin_name $name -layer $pin_layer -location [list $track_x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
  lappend placed $name
  set x [expr {$x + $step}]
}

foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the south edge"
  }
}

# SCAN FLOPS
# The swap makes new instances, so it runs here, ahead of the flow's own, and the registers placed
# below keep their places. The flow's swap then finds no plain flop left.
scan_swap

# FREE SITES
# The site ranges of each row that are taken: outside its segments and under every placed cell
set rows [$block_db getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block_db getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set site_count [expr {([$core xMax] - $core_x) / $site_width}]
set row_count [expr {([$core yMax] - $core_y) / $row_height}]

set segments {}
foreach row $rows {
  lassign [$row getOrigin] x y
  set index [expr {($y - $core_y) / $row_height}]
  set first [expr {($x - $core_x) / $site_width}]
  dict lappend segments $index [list $first [expr {$first + [$row getSiteCount]}]]
  set row_orient($index) [$row getOrient]
}
for {set index 0} {$index < $row_count} {incr index} {
  set taken($index) {}
  set start 0
  if {[dict exists $segments $index]} {
    foreach segment [lsort -integer -index 0 [dict get $segments $index]] {
      lassign $segment first last
      if {$first > $start} {
        lappend taken($index) [list $start $first]
      }
      set start $last
    }
  }
  if {$start < $site_count} {
    lappend taken($index) [list $start $site_count]
  }
}

proc take {box} {
  global taken core_x core_y site_width row_height
  set low [expr {([$box yMin] - $core_y) / $row_height}]
  set high [expr {([$box yMax] - $core_y + $row_height - 1) / $row_height}]
  set first [expr {([$box xMin] - $core_x) / $site_width}]
  set last [expr {([$box xMax] - $core_x + $site_width - 1) / $site_width}]
  for {set index $low} {$index < $high} {incr index} {
    if {[info exists taken($index)]} {
      lappend taken($index) [list $first $last]
    }
  }
}

foreach inst [$block_db getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    take [$inst getBBox]
  }
}

# Start of the free run of at least length sites in a row that lies nearest to the wanted start
proc nearest_run {index wanted length} {
  global taken site_count
  set best ""
  set start 0
  foreach range [lsort -integer -index 0 $taken($index)] {
    lassign $range first last
    if {$first - $start >= $length} {
      set place [expr {min(max($wanted, $start), $first - $length)}]
      if {$best eq "" || abs($place - $wanted) < abs($best - $wanted)} {
        set best $place
      }
    }
    set start [expr {max($start, $last)}]
  }
  if {$site_count - $start >= $length} {
    set place [expr {min(max($wanted, $start), $site_count - $length)}]
    if {$best eq "" || abs($place - $wanted) < abs($best - $wanted)} {
      set best $place
    }
  }
  return $best
}

# A register goes to the free sites nearest to its anchor and is locked there. It keeps as many
# free sites beside it as it covers, so that its neighbours' pins stay reachable.
proc place_register {inst x y} {
  global taken row_orient core_x core_y site_width row_height row_count
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  set length [expr {2 * $width}]
  set wanted [expr {round(double($x - $core_x) / $site_width - $width / 2.0)}]
  set target [expr {min(max(round(double($y - $core_y) / $row_height - 0.5), 0), $row_count - 1)}]
  set best_cost ""
  for {set distance 0} {$distance < $row_count} {incr distance} {
    if {$best_cost ne "" && $distance * $row_height >= $best_cost} {
      break
    }
    foreach index [lsort -unique [list [expr {$target - $distance}] [expr {$target + $distance}]]] {
      if {$index < 0 || $index >= $row_count} {
        continue
      }
      set start [nearest_run $index $wanted $length]
      if {$start eq ""} {
        continue
      }
      set cost [expr {abs($start - $wanted) * $site_width + $distance * $row_height}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $start]
      }
    }
  }
  lassign $best index start
  $inst setOrient $row_orient($index)
  $inst setLocation [expr {$core_x + $start * $site_width}] [expr {$core_y + $index * $row_height}]
  $inst setPlacementStatus LOCKED
  lappend taken($index) [list $start [expr {$start + $length}]]
}

# REGISTERS AT THE PORTS
# Each port register stands in the band right above its pin, so the port budget is spent on the pin's
# own wire. An output is driven through the inverter that follows the register's inverted output.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set port_registers {}
foreach bterm [$block_db getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set register ""
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL"
        && [[[lindex $loads 0] getMTerm] getName] eq "D" && [is_register [[lindex $loads 0] getInst]]} {
      set register [[lindex $loads 0] getInst]
    }
  } else {
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      set source [net_driver [[[$driver getInst] findITerm A] getNet]]
      if {$source ne "" && [is_register [$source getInst]]} {
        set register [$source getInst]
      }
    }
  }
  if {$register ne ""} {
    set box [$bterm getBBox]
    lappend port_registers [list [$box xCenter] [$box yMax] $register]
  }
}
foreach entry [lsort -integer -index 0 $port_registers] {
  lassign $entry x y register
  place_register $register $x $y
}
puts "floorplan: [llength $port_registers] port registers placed under their pins"

# REGISTERS AT THE PARTITIONS
# Every spine register that drives a partition pin, or whose logic cone starts at one, is a row station
# register and stands in the spine at the mean place of those pins.
proc partition_pins {inst} {
  set found {}
  set output [$inst findITerm QN]
  if {[$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        lappend found $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} {
          foreach far [$next getITerms] {
            if {[[[$far getInst] getMaster] isBlock]} {
              lappend found $far
            }
          }
        }
      }
    }
  }

  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        lappend found $driver
      } elseif {![is_register $source]} {
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set station_registers {}
foreach inst [$block_db getInsts] {
  if {[$inst isPlaced] || ![is_register $inst]} {
    continue
  }
  set pins [partition_pins $inst]
  if {![llength $pins]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  lappend station_registers [list [expr {round($y / [llength $pins])}] [expr {round($x / [llength $pins])}] $inst]
}
foreach entry [lsort -integer -index 0 $station_registers] {
  lassign $entry y x register
  place_register $register $x $y
}
puts "floorplan: [llength $station_registers] row station registers placed at their partitions"

# MID-SPINE STATION
# The station of the samples, the partial sums, the update broadcast, the reset and the configuration bus
# stands on the spine axis halfway between the foot of the spine and the north row's station, so that no hop
# is longer than half the spine
set north_station_y [expr {([lindex $row_y end] + $part_height / 2.0) * $dbu}]
set mid_y [expr {round(([lindex $row_y 0] * $dbu - $row_height + $north_station_y) / 2.0)}]
set mid_registers {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![$inst isPlaced] && [is_register $inst] && ([string match u_spine/u_part_bus/mid_* $name]
      || [string match u_spine/u_smp_fanout/mid_* $name] || [string match u_spine/u_beam_sum/mid_* $name])} {
    lappend mid_registers [list $name $inst]
  }
}
# The station's registers spread along the axis over 60 um, bit by bit in name order. Gathered in one spot
# (r19's first try, 692 registers in about 10 um of the spine), the global route of the clock-tree stage stopped
# with congestion (GRT-0116), where the placed top had routed without overflow; spread (r19b), it ended clean.
set mid_span 60.0
set count [llength $mid_registers]
set index 0
foreach entry [lsort -dictionary -index 0 $mid_registers] {
  set register [lindex $entry 1]
  set y [expr {round($mid_y + ($index + 0.5 - $count / 2.0) * $mid_span * $dbu / $count)}]
  place_register $register [expr {round($spine_axis * $dbu)}] $y
  incr index
}
puts [format "floorplan: %d mid-spine station registers placed along %.1f um of the axis around %.1f um" \
  $count $mid_span [expr {double($mid_y) / $dbu}]]

# LANDING REGISTERS
# The returning row sums and configuration responses land at the foot of the spine
set landing_registers {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![$inst isPlaced] && [is_register $inst] && ([string match u_spine/u_beam_sum/band_row_* $name]
      || [string match u_spine/u_part_bus/row_ack* $name] || [string match u_spine/u_part_bus/row_rdata* $name])} {
    lappend landing_registers [list $name $inst]
  }
}
set foot_x [expr {round($spine_axis * $dbu)}]
set foot_y [expr {round([lindex $row_y 0] * $dbu) - $row_height}]
foreach entry [lsort -dictionary -index 0 $landing_registers] {
  place_register [lindex $entry 1] $foot_x $foot_y
}
puts "floorplan: [llength $landing_registers] landing registers placed at the foot of the spine"
