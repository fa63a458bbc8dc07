# PARTITION CLOCK PINS
# The partitions leave the clock net while the trees are built. As sinks of the tree, balanced by the insertion
# in their views, they were clocked 500 ps late at the slow corner; without it, their registers ran 250 to 300 ps
# behind the spine's.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set partitions {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend partitions $inst
  }
}
set row_bottoms [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
set row_tops [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] yMax}]]

proc region_of {y} {
  global row_bottoms
  set region band
  foreach bottom $row_bottoms {
    if {$y >= $bottom} {
      set region row[lsearch $row_bottoms $bottom]
    }
  }
  return $region
}

# TRUNK
# Chains of BUFx16f run along the spine axis, with a stage at each row's centre and one midway, 88 um apart,
# short enough that no later repair splits a stage. A feed chain runs from the clock pin up to the stage
# between row 0 and row 1 without taps; from there one branch goes up to row 3 (five stages) and another comes
# back down to the band (three stages). The band, each row station and each partition hang from a branch,
# each through as many delay buffers as bring it to the common arrival.
# Fed from the pin, r11 to r17 gave the band and row 3 only the pin and the first stage in common, so the 5%
# derates counted on almost all of both clocks, delay chains included: some 60 ps of the partial sums' hop
# from row 3, which kept a few picoseconds (runs/r16_routed_clock_targets.rst). Fed above the band, the two
# part higher up, and row 3's two stages more give it about the 80 ps by which it should follow the band, so
# that neither needs a long delay chain, where the derates count as well.
set clock_port [$block_db findBTerm clk]
set port_box [$clock_port getBBox]
set axis [$port_box xCenter]
set core_y [[$block_db getCoreArea] yMin]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$::env(PRIMARY_VT)]
set big [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::env(PRIMARY_VT)]
set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT)]
set sinks {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

proc new_buffer {master name x y input} {
  set block_db [ord::get_db_block]
  set inst [odb::dbInst_create $block_db $master $name]
  set net [odb::dbNet_create $block_db clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  return $net
}

set stage_y [list $core_y]
foreach bottom $row_bottoms top $row_tops {
  set center [expr {($bottom + $top) / 2}]
  lappend stage_y [expr {([lindex $stage_y end] + $center) / 2}] $center
}
# The feed and the up branch keep the stage names of the trunk fed from the pin; the down branch stands
# 8 um east of the axis
set middle 3
set feed_nets {}
set trunk {}
set net [$clock_port getNet]
foreach y $stage_y {
  set index [llength $feed_nets]
  set net [new_buffer $trunk_master clkbuf_trunk_$index $axis $y $net]
  lappend feed_nets $net
  if {$index >= $middle} {
    lappend trunk $y $net
  }
}
set net [lindex $feed_nets $middle]
for {set index [expr {$middle - 1}]} {$index >= 0} {incr index -1} {
  set y [lindex $stage_y $index]
  set net [new_buffer $trunk_master clkbuf_trunkdown_$index [expr {$axis + 8 * $dbu}] $y $net]
  lappend trunk $y $net
}

# The trunk's wires take three times the width and twice the spacing. In r11 its single-width wires on M4 and
# M5 took 438 ps to the north row at SS (global route); at double width, 369 ps. The kit's deck forbids a width
# that is an even multiple of the layer's minimum (M4.W.3, M5.W.3), which r15's double-width trunk broke at the
# clock pin and at its stages on the spine axis; three times the width is an odd multiple.
create_ndr -name clock_trunk -width {M2:M7 *3} -spacing {M2:M7 *2}
foreach net [lsort -unique [concat $feed_nets [dict values $trunk]]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

proc trunk_tap {y} {
  global trunk
  set best ""
  foreach {trunk_y net} $trunk {
    if {$best eq "" || abs($trunk_y - $y) < abs($best_y - $y)} {
      set best $net
      set best_y $trunk_y
    }
  }
  return $best
}

# REGION ROOTS
# The band and each row station get a tree of their own. Built as one tree over the band and the spine, its
# branch to the west end of the band ran around the first partition and came up to 120 ps after the rest.
set regions {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  dict lappend regions [region_of $y] $iterm
}
set clock_nets {}
set region_roots {}
dict for {region members} $regions {
  set low $core_y
  set high [lindex $row_bottoms 0]
  if {$region ne "band"} {
    set low [lindex $row_bottoms [string range $region 3 end]]
    set high [lindex $row_tops [string range $region 3 end]]
  }
  set center [expr {($low + $high) / 2}]
  set root_net($region) [new_buffer $big clkbuf_$region $axis $center [trunk_tap $center]]
  lappend region_roots clkbuf_$region
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $root_net($region)
  }
  lappend clock_nets $root_net($region)
}

# TREES
# Gated nets and the ring clock get trees only where they are named. Buffers 100 um apart took 90 ps off the
# insertion against the builder's own spacing.
lappend clock_nets [[$block_db findBTerm ring_clk] getNet]
set gates {}
foreach inst [$block_db getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
    lappend gates $inst
  }
}
clock_tree_synthesis \
  -clk_nets [lmap net $clock_nets {$net getName}] \
  -root_buf BUFx12_ASAP7_75t_$::env(PRIMARY_VT) \
  -buf_list [list BUFx4_ASAP7_75t_$::env(PRIMARY_VT) BUFx8_ASAP7_75t_$::env(PRIMARY_VT) BUFx12_ASAP7_75t_$::env(PRIMARY_VT)] \
  -sink_clustering_enable \
  -distance_between_buffers 100 \
  -no_insertion_delay \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# ARRIVALS
proc arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::get_port_pin_error pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set result {}
  foreach corner {SS FF} {
    dict set result $corner [sta::time_sta_ui [dict get $times clk $corner]]
  }
  return $result
}

# The net that a register's clock comes from above the tree's buffers: a region's root net or a gate's output
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] in $::region_roots} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Mean arrival of the registers behind each clock source, and of all of them, at each corner, and their counts
proc source_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    set source [clock_source [sta::sta_to_db_pin $pin]]
    dict incr counts $source
    dict for {corner time} $corners {
      dict set sums $source $corner [expr {([dict exists $sums $source $corner] ? [dict get $sums $source $corner] : 0) + [sta::time_sta_ui $time]}]
    }
  }
  set result {}
  dict for {source corners} $sums {
    dict for {corner sum} $corners {
      dict set result $source $corner [expr {$sum / [dict get $counts $source]}]
    }
  }
  dict set result all [dict map {corner time} $means {sta::time_sta_ui $time}]
  dict set result counts $counts
  return $result
}

# PARTITION INSERTION
# The midpoint of the shortest and longest clock path inside the partition, from its timing view at each corner
proc view_insertion {master corner} {
  set view [lsearch -inline -glob $::env(MACRO_LIB_FILES_$corner) "*/${master}_$corner.lib"]
  set file [open $view]
  set text [read $file]
  close $file
  set values {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$view gives no ${side}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# GROUPS
# Each group hangs its clock input from a source net: the regions' roots and the partitions' buffers from the
# trunk, and each gate from its own region's root, which puts its gated branch level with the rest. Its arrival
# is its registers' mean, or for a partition the arrival at its pin plus the insertion in its view. Its lead
# is how far after the common arrival it is meant to stand, and a gate takes its region's.
# Each lead is the routed gap that the group should keep behind the band at the slow corner. r15 to r18 set the
# rows 18 to 80 ps behind the band to share the hops between the band and row 3 (samples north, partial sums
# back), about 680 ps each, which no lead closed on a routed layout. With the mid-spine station no hop is longer
# than half the spine and has some 300 ps to spare, so every group stands level: the rows' stations then keep
# to their partitions' registers, whose port budgets count from them.
set routed_leads {band 0.0 row0 0.0 row1 0.0 row2 0.0 row3 0.0}

# ROUTED CORRECTIONS
# The global-route estimate that the groups are balanced on differs from the extracted routing: in r15 the band
# came 30 ps earlier against the registers' mean than this stage measured it, the rows 10 to 14 ps later, the
# gated branches 17 to 28 ps later and the partitions 15 to 37 ps later. Each group's target is moved by what r15
# measured routed (scripts/clock_report.tcl on its final database, each corner in a session of its own) less what
# its tree stage measured, so that the routed arrivals come where the leads put them. Names are those of r15's
# synthesis; a group without an entry is balanced on the estimate alone.
set routed_correction {
  band {SS -30.3 FF -30.4} row0 {SS 12.0 FF 7.9} row1 {SS 10.2 FF 11.4} row2 {SS 13.8 FF 19.4} row3 {SS 12.3 FF 23.6}
  u_spine/u_cfg_ctrl/_2686_ {SS 23.5 FF 16.6} u_spine/u_cfg_ctrl/_2687_ {SS 28.2 FF 21.7}
  u_spine/u_part_bus/_2183_ {SS 24.6 FF 30.6} u_spine/u_part_bus/_2184_ {SS 18.4 FF 15.7}
  u_spine/u_part_bus/_2185_ {SS 19.0 FF 12.0} u_spine/u_part_bus/_2186_ {SS 21.2 FF 24.1}
  u_spine/u_pnt_ctrl/_2939_ {SS 26.2 FF 18.6} u_spine/u_pnt_ctrl/_2940_ {SS 23.3 FF 16.9}
  u_spine/u_pnt_ctrl/_2941_ {SS 22.3 FF 16.2} u_spine/u_pnt_ctrl/_2942_ {SS 20.9 FF 14.5}
  u_spine/u_pnt_ctrl/_2943_ {SS 18.2 FF 12.9} u_spine/u_pnt_ctrl/_2944_ {SS 23.5 FF 15.9}
  u_spine/u_pnt_ctrl/_2945_ {SS 17.2 FF 11.9}
  u_part0 {SS 24.1 FF 14.7} u_part1 {SS 24.4 FF 14.6} u_part2 {SS 14.8 FF 15.1} u_part3 {SS 24.5 FF 19.8}
  u_part4 {SS 29.9 FF 29.3} u_part5 {SS 31.9 FF 29.9} u_part6 {SS 37.2 FF 37.0} u_part7 {SS 36.9 FF 36.8}
}
# A clock gate that a new synthesis has named anew takes the mean of its module's gates, since the gated
# branches all came 17 to 28 ps later routed than estimated.
proc correction {name corner} {
  global routed_correction
  if {[dict exists $routed_correction $name]} {
    return [dict get $routed_correction $name $corner]
  }
  set module [file dirname $name]
  set values {}
  dict for {key entry} $routed_correction {
    if {$module ne "." && [file dirname $key] eq $module} {
      lappend values [dict get $entry $corner]
    }
  }
  if {[llength $values]} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts "clock: no routed correction for $name"
  return 0.0
}

set groups {}
set source_lead {}
set root_region {}
dict for {region members} $regions {
  dict set root_region $root_net($region) $region
  set input [[$block_db findInst clkbuf_$region] findITerm A]
  set lead [dict create SS [dict get $routed_leads $region] FF [expr {0.6 * [dict get $routed_leads $region]}]]
  dict set source_lead $root_net($region) $lead
  dict set groups $region [list $input [$input getNet] [list source_arrival $root_net($region)] {SS 0.0 FF 0.0} $lead]
}
# A gate hangs from its region's source on the trunk, ahead of the region's root buffer and delay chain, with
# a chain of its own. Hung behind the region's root (r11 to r19's first tree), a gate and its tree came on top
# of the region's chain, and since the balance only adds delay, the gated branches stood 30 to 67 ps after the
# spine's mean at global route in r19, the pointing queue's port registers among them. The gates of a region
# share a feed buffer beside its root, so that the trunk's wide wires stay on the axis and do not run out to
# every gate.
set gate_feed {}
foreach gate $gates {
  set root [clock_source [$gate findITerm CLK]]
  if {![dict exists $root_region $root]} {
    continue
  }
  set region [dict get $root_region $root]
  if {![dict exists $gate_feed $region]} {
    lassign [[[$block_db findInst clkbuf_$region] findITerm A] getAvgXY] found feed_x feed_y
    dict set gate_feed $region [new_buffer $big clkbuf_gates_$region [expr {$feed_x + 4 * $dbu}] $feed_y \
      [lindex [dict get $groups $region] 1]]
  }
  set source [dict get $gate_feed $region]
  set input [$gate findITerm CLK]
  $input disconnect
  $input connect $source
  set gated [[$gate findITerm GCLK] getNet]
  dict set source_lead $gated [dict get $source_lead $root]
  dict set groups [$gate getName] [list $input $source [list source_arrival $gated] {SS 0.0 FF 0.0} [dict get $source_lead $root]]
}
foreach partition $partitions {
  set name [$partition getName]
  set pin [$partition findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$partition getBBox]
  set toward [expr {2 * $pin_x > [$box xMin] + [$box xMax] ? 1 : -1}]
  set tap [trunk_tap $pin_y]
  set net [new_buffer $small clkbuf_$name [expr {$pin_x + $toward * 2 * $dbu}] $pin_y $tap]
  $pin connect $net
  set insertion {}
  foreach corner {SS FF} {
    dict set insertion $corner [view_insertion [[$partition getMaster] getName] $corner]
  }
  dict set groups $name [list [[$block_db findInst clkbuf_$name] findITerm A] $tap [list arrival $name/clk] $insertion {SS 0.0 FF 0.0}]
}

proc source_arrival {net} {
  global means
  return [dict get $means $net]
}

# MEASURE
# The placement estimate knows nothing of the trunk's wide wires, so the groups are measured on a global
# route. After the first, each measure routes again only the nets that changed.
set clock_routed 0
proc route_estimate {} {
  global clock_routed route_adjustments
  if {$clock_routed} {
    global_route -end_incremental
  } else {
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 10 -allow_congestion
    set clock_routed 1
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# The arrival of every group at both corners, with the partitions' own insertion added
proc group_arrivals {} {
  global groups means
  route_estimate
  set means [source_means]
  set result {}
  dict for {name group} $groups {
    lassign $group input source measure insertion
    set got [eval $measure]
    foreach corner {SS FF} {
      dict set result $name $corner [expr {[dict get $got $corner] + [dict get $insertion $corner]}]
    }
  }
  return $result
}

# A group's input moves to the end of a chain of delay buffers from its source, placed beside the input
proc hang {name stages} {
  global groups small
  set block_db [ord::get_db_block]
  lassign [dict get $groups $name] input source
  set prefix clkbuf_delay_[string map {/ _} $name]
  foreach inst [$block_db getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  lassign [$input getAvgXY] found x y
  set net $source
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [new_buffer $small ${prefix}_$stage [expr {$x - 2 * $stage * [$small getWidth]}] $y $net]
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# BALANCE
# Each group gets whole delay buffers, as many as leave the smallest miss, with the delay of a buffer learnt
# from the groups that changed. The register groups are balanced at the slow corner, where setup is decided,
# since their delay buffers scale alike between corners. Their common arrival is the latest that every group
# can reach, partitions included. The gates follow the regions, and the partitions go last, to the spine
# registers' mean at both corners.
proc balance {names corners} {
  global arrivals wanted step stages
  for {set round 0} {$round < 5} {incr round} {
    set changed {}
    foreach name $names {
      set best ""
      for {set count 0} {$count <= 60} {incr count} {
        set miss 0.0
        foreach corner $corners {
          set after [expr {[dict get $arrivals $name $corner] + ($count - [dict get $stages $name]) * [dict get $step $corner]}]
          set miss [expr {max($miss, abs($after - [dict get $wanted $name $corner]))}]
        }
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $count]
        }
      }
      if {[lindex $best 1] != [dict get $stages $name]} {
        dict set changed $name [expr {[lindex $best 1] - [dict get $stages $name]}]
        dict set stages $name [lindex $best 1]
        hang $name [lindex $best 1]
      }
    }
    if {![dict size $changed]} {
      return
    }
    set before $arrivals
    set arrivals [group_arrivals]
    foreach corner {SS FF} {
      set rates {}
      dict for {name change} $changed {
        lappend rates [expr {([dict get $arrivals $name $corner] - [dict get $before $name $corner]) / $change}]
      }
      dict set step $corner [expr {[tcl::mathop::+ {*}$rates] / [llength $rates]}]
    }
  }
}

# The partitions lead by the mean of the registers' leads, so that they keep to the spine registers' mean
set arrivals [group_arrivals]
set counts [dict get $means counts]
set partition_names [lmap partition $partitions {$partition getName}]
set partition_lead {}
foreach corner {SS FF} {
  set sum 0.0
  set total 0
  dict for {source lead} $source_lead {
    set sum [expr {$sum + [dict get $counts $source] * [dict get $lead $corner]}]
    incr total [dict get $counts $source]
  }
  dict set partition_lead $corner [expr {$sum / $total}]
}
foreach name $partition_names {
  dict set groups $name [lreplace [dict get $groups $name] 4 4 $partition_lead]
}
set common [tcl::mathfunc::max {*}[lmap {name times} $arrivals {expr {[dict get $times SS] + [correction $name SS] - [dict get [lindex [dict get $groups $name] 4] SS]}}]]
set wanted {}
dict for {name group} $groups {
  dict set wanted $name SS [expr {$common + [dict get [lindex $group 4] SS] - [correction $name SS]}]
}
set step {SS 30.0 FF 18.0}
set stages [dict map {name times} $arrivals {expr {0}}]

# TRIM
# Then the last delay buffer of each chain takes the size, or a delay cell, that with one buffer more or less
# brings its group nearest, since a whole buffer's step is 25 ps at the slow corner. The sizes measured on the
# chains that have a last buffer serve, as a mean, for those that have none yet.
proc last_stage {name count} {
  return [[ord::get_db_block] findInst clkbuf_delay_[string map {/ _} $name]_[expr {$count - 1}]]
}

proc trim {names corners} {
  global arrivals wanted step stages
  set sizes {BUFx6f BUFx3 BUFx2 BUFx4 HB1xp67 HB2xp67}
  set trials {}
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$::env(PRIMARY_VT)]
    foreach name $names {
      if {[dict get $stages $name] > 0} {
        [last_stage $name [dict get $stages $name]] swapMaster $master
      }
    }
    set arrivals [group_arrivals]
    foreach name $names {
      dict set trials $name $size [dict get $arrivals $name]
    }
  }
  set shifts {}
  foreach size $sizes {
    foreach corner {SS FF} {
      set values {}
      foreach name $names {
        if {[dict get $stages $name] > 0} {
          lappend values [expr {[dict get $trials $name $size $corner] - [dict get $trials $name BUFx4 $corner]}]
        }
      }
      dict set shifts $size $corner [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
    }
  }
  foreach name $names {
    set count [dict get $stages $name]
    set best ""
    if {$count == 0} {
      set miss 0.0
      foreach corner $corners {
        set miss [expr {max($miss, abs([dict get $trials $name BUFx4 $corner] - [dict get $wanted $name $corner]))}]
      }
      set best [list $miss 0 ""]
    }
    foreach change {-1 0 1} {
      if {$count + $change < 1} {
        continue
      }
      foreach size $sizes {
        set miss 0.0
        foreach corner $corners {
          if {$count > 0} {
            set base [dict get $trials $name $size $corner]
          } else {
            set base [expr {[dict get $trials $name BUFx4 $corner] + [dict get $shifts $size $corner]}]
          }
          set after [expr {$base + $change * [dict get $step $corner]}]
          set miss [expr {max($miss, abs($after - [dict get $wanted $name $corner]))}]
        }
        if {$miss < [lindex $best 0] || $best eq ""} {
          set best [list $miss [expr {$count + $change}] $size]
        }
      }
    }
    lassign $best miss count size
    if {$count != [dict get $stages $name]} {
      dict set stages $name $count
      hang $name $count
    }
    if {$count > 0} {
      [last_stage $name $count] swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$::env(PRIMARY_VT)]
    }
  }
  set arrivals [group_arrivals]
}

# ORDER
set gate_names [lmap gate $gates {expr {[dict exists $groups [$gate getName]] ? [$gate getName] : [continue]}}]
set region_names [lmap name [dict keys $groups] {expr {$name in $gate_names || $name in $partition_names ? [continue] : $name}}]
balance $region_names SS
trim $region_names SS
balance $gate_names SS
trim $gate_names SS
foreach name $partition_names {
  foreach corner {SS FF} {
    dict set wanted $name $corner [expr {[dict get $means all $corner] - [correction $name $corner]}]
  }
}
balance $partition_names {SS FF}
trim $partition_names {SS FF}

# REPORT
global_route -end_incremental
estimate_parasitics -global_routing
set means [source_means]
puts [format "clock: spine registers' mean arrival %.1f ps at SS and %.1f ps at FF; delay buffer %.1f and %.1f ps" \
  [dict get $means all SS] [dict get $means all FF] [dict get $step SS] [dict get $step FF]]
puts [format "clock: %-32s %6s %9s %9s %9s %9s" partition delays "SS target" "SS got" "FF target" "FF got"]
foreach name $partition_names {
  set insertion [lindex [dict get $groups $name] 3]
  set line [format "clock: %-32s %6d" $name [dict get $stages $name]]
  foreach corner {SS FF} {
    append line [format " %9.1f %9.1f" [expr {[dict get $means all $corner] - [dict get $insertion $corner] - [correction $name $corner]}] \
      [expr {[dict get $arrivals $name $corner] - [dict get $insertion $corner]}]]
  }
  puts $line
}
# The offsets as estimated here, and as expected once routed (with the routed correction)
puts [format "clock: %-32s %6s %9s %9s %9s %9s" "register group" delays lead "SS offset" "FF offset" "SS routed"]
dict for {name times} $arrivals {
  if {$name ni $partition_names} {
    puts [format "clock: %-32s %6d %9.1f %+9.1f %+9.1f %+9.1f" $name [dict get $stages $name] [dict get [lindex [dict get $groups $name] 4] SS] \
      [expr {[dict get $times SS] - [dict get $means all SS]}] [expr {[dict get $times FF] - [dict get $means all FF]}] \
      [expr {[dict get $times SS] - [dict get $means all SS] + [correction $name SS]}]]
  }
}
