# ROUTED WIRE OF A NET
# The router's wire has no junctions or pin records, so the nodes are joined
# by position and every segment is split at the nodes that lie on it.
proc decode_net {net} {
  set lengths {}
  set nodes {}
  set segments {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous $point([$decoder getJunctionValue])
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set node [list {*}[lrange [$decoder getPoint] 0 1] $layer]
        dict set nodes $node {}
        if {$previous ne "" && $previous ne $node} {
          lappend segments [list $previous $node]
          dict incr lengths $layer [expr {abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])}]
        }
        set previous $node
        set point([$decoder getJunctionId]) $node
      } elseif {($op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA) && $previous ne ""} {
        set layer [[$decoder getLayer] getName]
        set node [list {*}[lrange $previous 0 1] $layer]
        dict set nodes $node {}
        lappend segments [list $previous $node]
        set previous $node
        set point([$decoder getJunctionId]) $node
      }
    }
  }

  # Split segments at nodes on them
  set graph {}
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1 layer1
    lassign $to x2 y2 layer2
    if {$layer1 ne $layer2} {
      dict lappend graph $from [list $to 0]
      dict lappend graph $to [list $from 0]
      continue
    }
    set along {}
    foreach node [dict keys $nodes] {
      lassign $node x y layer
      if {$layer eq $layer1 && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend along [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set along [lsort -unique -integer -index 0 $along]
    for {set index 1} {$index < [llength $along]} {incr index} {
      lassign [lindex $along [expr {$index - 1}]] start_offset start
      lassign [lindex $along $index] end_offset end
      dict lappend graph $start [list $end [expr {$end_offset - $start_offset}]]
      dict lappend graph $end [list $start [expr {$end_offset - $start_offset}]]
    }
  }
  return [list $lengths $graph]
}

proc nearest_node {graph iterm} {
  set box [$iterm getBBox]
  set best {}
  set best_distance inf
  foreach node [dict keys $graph] {
    lassign $node x y
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Wire distance from the driver to every node, by relaxation over the graph
proc distances {graph source} {
  set distance [dict create $source 0]
  set queue [list $source]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    set base [dict get $distance $node]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {![dict exists $distance $next] || [dict get $distance $next] > $base + $length} {
        dict set distance $next [expr {$base + $length}]
        lappend queue $next
      }
    }
  }
  return $distance
}
