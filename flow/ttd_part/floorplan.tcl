# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $::env(TRACKS_TCL)

# MACROS
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set buffers [instances_of fakeregfile_64x64]
set calibration [instances_of fakeram_256x64]
if {[llength $buffers] != 4 || [llength $calibration] != 1} {
  error "expected four sample buffers and one calibration macro, found $buffers $calibration"
}

# South to north: buffers of channels 0 and 1, the calibration macro, buffers of channels 2 and 3
lassign $buffers buffer0 buffer1 buffer2 buffer3
set stack [list $buffer0 $buffer1 $calibration $buffer2 $buffer3]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stack_height [expr {([llength $stack] - 1) * $macro_gap}]
foreach name $stack {
  set stack_height [expr {$stack_height + [[[[ord::get_db_block] findInst $name] getMaster] getHeight] / double($dbu)}]
}

# Macro origins on the M4 track pitch, so that their pins stay on track
set track 0.048
set y [expr {$track * round(($core_margin + ($core_height - $stack_height) / 2) / $track)}]
set spans {}
foreach name $stack {
  set height [expr {[[[[ord::get_db_block] findInst $name] getMaster] getHeight] / double($dbu)}]
  # MY turns the pin edge, the macro's own west edge, toward the logic in the east
  place_macro -macro_name $name -location [list $core_margin $y] -orientation MY
  lappend spans [list $y [expr {$y + $height}]]
  set y [expr {$y + $height + $macro_gap}]
}

# ROWS AND TAPS
# The gaps between macros are exactly two halos tall, so no short row is left between them
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# PINS
# Every port lies on the east edge, toward the spine, in one south-to-north order that MY keeps.
# Each group faces the logic that it serves: a channel's samples beside its buffer, control
# and the partial beam beside the calibration macro, and one scan chain per sixth of the height.
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set groups [list \
  [lindex $spans 0] [concat {scan_in[0]} [bus smp_in 0 11] {scan_out[0]}] \
  [lindex $spans 1] [concat {scan_in[1]} [bus smp_in 12 23] {scan_out[1]}] \
  [lindex $spans 2] [concat {scan_in[2]} {scan_out[2]} cfg_sel cfg_we [bus cfg_addr 0 11] [bus cfg_wdata 0 31] \
                       [bus cfg_rdata 0 31] cfg_ack clk rst_n scan_en [bus pbeam_i 0 9] [bus pbeam_q 0 9] \
                       pt_valid [bus pt_data 0 31] pt_apply {scan_in[3]} {scan_out[3]}] \
  [lindex $spans 3] [concat {scan_in[4]} [bus smp_in 24 35] {scan_out[4]}] \
  [lindex $spans 4] [concat {scan_in[5]} [bus smp_in 36 47] {scan_out[5]}]]

set pin_x [expr {$die_width - $pin_length / 2}]
set placed {}
foreach {span names} $groups {
  lassign $span low high
  set step [expr {($high - $low) / [llength $names]}]
  set y [expr {$low + $step / 2}]
  foreach name $names {
    set track_y [expr {0.012 + $track * round(($y - 0.012) / $track)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x $track_y] -pin_size [list $pin_length 0.024]
    lappend placed $name
    set y [expr {$y + $step}]
  }
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the spine edge"
  }
}
