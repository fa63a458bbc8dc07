# DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

# HOPS
# Each hop starts at register outputs or partition output pins and ends at the
# first register, partition pin or logic cell that is not a buffer or inverter.
set hops {
  Samples {S0 to mid-spine}
    {^u_spine/u_smp_fanout/band_samples\[}
    {^u_spine/u_smp_fanout/mid_samples\[}
  Samples {mid-spine to S1}
    {^u_spine/u_smp_fanout/mid_samples\[}
    {^u_spine/u_smp_fanout/row_samples\[}
  Samples {S1 to partition}
    {^u_spine/u_smp_fanout/row_samples\[}
    {^u_part[0-7]/smp_in\[}
  {Partial sums} {partition to row adder}
    {^u_part[0-7]/pbeam_[iq]\[}
    {^u_spine/u_beam_sum/}
  {Partial sums} {row to mid-spine}
    {^u_spine/u_beam_sum/row_sum_[iq]\[}
    {^u_spine/u_beam_sum/mid_row_[iq]\[}
  {Partial sums} {mid-spine to south band}
    {^u_spine/u_beam_sum/mid_row_[iq]\[}
    {^u_spine/u_beam_sum/band_row_[iq]\[}
  {Update broadcast} {south band to mid-spine}
    {^u_spine/u_pnt_ctrl/pt_(data\[|valid|apply)}
    {^u_spine/u_part_bus/mid_pt_}
  {Update broadcast} {mid-spine to row}
    {^u_spine/u_part_bus/mid_pt_}
    {^u_spine/u_part_bus/g_row\[[0-3]\]\.station_pt_}
  {Update broadcast} {row to partition}
    {^u_spine/u_part_bus/g_row\[[0-3]\]\.station_pt_}
    {^u_part[0-7]/pt_}
  {Configuration bus} {south band to mid-spine}
    {^u_spine/u_cfg_ctrl/(cfg_sel|cfg_we|cfg_wdata|offset)}
    {^u_spine/u_part_bus/mid_cfg_}
  {Configuration bus} {mid-spine to row}
    {^u_spine/u_part_bus/mid_cfg_}
    {^u_spine/u_part_bus/g_row\[[0-3]\]\.station_cfg_}
  {Configuration bus} {row to partition}
    {^u_spine/u_part_bus/g_row\[[0-3]\]\.station_cfg_}
    {^u_part[0-7]/cfg_(sel|we|addr|wdata)}
  {Configuration bus} {partition to row}
    {^u_part[0-7]/cfg_(rdata|ack)}
    {^u_spine/u_part_bus/}
  {Configuration bus} {row to mid-spine}
    {^u_spine/u_part_bus/g_row\[[0-3]\]\.station_(rdata|ack)}
    {^u_spine/u_part_bus/mid_(rdata|ack)}
  {Configuration bus} {mid-spine to south band}
    {^u_spine/u_part_bus/mid_(rdata|ack)}
    {^u_spine/u_part_bus/row_(rdata|ack)}
}

# NAMES AND PLACES
proc term_name {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    append name /[[$iterm getMTerm] getName]
  }
  return $name
}

proc kind {master} {
  if {[$master isBlock]} {
    return pin
  }
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    return repeater
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

proc bit_name {iterm} {
  regsub {\$_.*$} [term_name $iterm] {} name
  return $name
}

proc group_name {iterm} {
  set name [bit_name $iterm]
  if {[kind [[$iterm getInst] getMaster]] eq "logic"} {
    return "[file dirname $name] logic"
  }
  regsub {^u_part[0-7]/} $name {u_part*/} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Rows are the distinct south edges of the partitions, row 0 southmost
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set row_edges [$box yMin] [$box yMax]
  }
}
set row_edges [lsort -integer -stride 2 -index 0 $row_edges]

proc station {iterm} {
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row 0
  foreach {bottom top} $::row_edges {
    if {$y < $bottom && $row == 0} {
      return band
    }
    if {$y <= $top} {
      return row$row
    }
    incr row
  }
  return north
}

# ROUTED WIRE OF A NET
source flow/lib/routed_wire.tcl

# TRACE
# Returns the longest wire path from a driver pin to the hop's destination, or
# -1 when the destination is not reached. Nets and repeaters count only on
# paths that reach it.
proc trace {driver target} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    return -1
  }
  lassign [decode_net $net] lengths graph
  set reach {}
  if {[dict size $graph]} {
    set reach [distances $graph [nearest_node $graph $driver]]
  }
  set longest -1
  foreach sink [$net getITerms] {
    set mterm [$sink getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {SI SE}} {
      continue
    }
    set here 0
    if {[dict size $graph]} {
      set node [nearest_node $graph $sink]
      if {[dict exists $reach $node]} {
        set here [dict get $reach $node]
      } else {
        incr ::open_pins
      }
    }
    if {[kind [[$sink getInst] getMaster]] eq "repeater"} {
      set output {}
      foreach iterm [[$sink getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set rest [trace $output $target]
      if {$rest >= 0} {
        dict incr ::repeaters [[[$sink getInst] getMaster] getName]
        set longest [expr {max($longest, $here + $rest)}]
      }
    } elseif {[regexp $target [term_name $sink]]} {
      dict incr ::ends [group_name $sink]
      dict incr ::stations [station $sink]
      set longest [expr {max($longest, $here)}]
    }
  }
  if {$longest >= 0} {
    if {$lengths eq "" && [dict size $graph] == 0} {
      incr ::unrouted
    }
    dict for {layer length} $lengths {
      dict incr ::layers $layer $length
    }
  }
  return $longest
}

proc summary {counts} {
  set text {}
  foreach key [lsort -dictionary [dict keys $counts]] {
    lappend text "$key [dict get $counts $key]"
  }
  return [join $text ", "]
}

# TABLE
set outputs {}
foreach inst [$block getInsts] {
  if {[kind [$inst getMaster]] in {register pin}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [term_name $iterm] $iterm
      }
    }
  }
}

puts "bus | hop | bits | from | to | stations | wire per layer (um) | repeaters | longest wire path (um), worst bit"
foreach {bus hop source target} $hops {
  set starts {}
  foreach {name iterm} $outputs {
    if {[regexp $source $name]} {
      lappend starts $iterm
    }
  }
  if {![llength $starts]} {
    fail "$bus, $hop: nothing matches $source"
  }

  set ::repeaters {}
  set ::ends {}
  set ::stations {}
  set ::layers {}
  set ::unrouted 0
  set ::open_pins 0
  set from {}
  set from_stations {}
  set bits 0
  set worst -1
  set worst_bit {}
  foreach start $starts {
    set length [trace $start $target]
    if {$length < 0} {
      continue
    }
    incr bits
    dict incr from [group_name $start]
    dict incr from_stations [station $start]
    if {$length > $worst} {
      set worst $length
      set worst_bit [bit_name $start]
    }
  }
  if {!$bits} {
    fail "$bus, $hop: no path from $source reaches $target"
  }

  if {$::unrouted} {
    fail "$bus, $hop: $::unrouted nets have no routed wire"
  }

  set wire [dict map {layer length} $::layers {format %.0f [expr {double($length) / $dbu}]}]
  set worst_text [format "%.1f (%s)" [expr {double($worst) / $dbu}] $worst_bit]
  if {$::open_pins} {
    append worst_text ", $::open_pins pins off the wire"
  }
  puts [join [list $bus $hop "$bits of [llength $starts]" [summary $from] [summary $::ends] \
    "[summary $from_stations] to [summary $::stations]" [summary $wire] [summary $::repeaters] $worst_text] " | "]
}
