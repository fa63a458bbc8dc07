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
