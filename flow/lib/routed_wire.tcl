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

# WIRE TYPE OF A ROUTED NET
# The detailed router leaves a net whose wire is FIXED as it stands, and reads a wire's non-default widths as the
# layer's default, so the clock tree's wires are written again as FIXED before an ECO's route and as ROUTED after
# it. The wire is decoded and encoded again in the same order, so that its data stay the same word for word; a
# patch rectangle's offsets are read from the wire's data, which hold them after its operation.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set item [list $op [$decoder getLayer] [expr {$op == $odb::dbWireDecoder_PATH ? "" : [$decoder getJunctionValue]}]]
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        lappend item [$decoder getRule]
      }
      lappend ops $item
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list $op [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list $op [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list $op [$decoder getJunctionId] [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list $op [$decoder getJunctionId] [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set rects [lassign $rects rect]
      lappend ops [list $op {*}$rect]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend ops [list $op [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list $op [$decoder getBTerm]]
    } else {
      error "wire: operation $op of [$net getName] not read"
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set made {}
  foreach item $ops {
    set args [lassign $item op]
    if {$op == $odb::dbWireDecoder_PATH} {
      lassign $args layer - rule
      $encoder newPath $layer $type {*}$rule
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lassign $args layer junction rule
      $encoder newPath [dict get $made $junction] $type {*}$rule
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lassign $args layer junction rule
      $encoder newPathShort [dict get $made $junction] $layer $type {*}$rule
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      lassign $args layer junction rule
      $encoder newPathVirtualWire [dict get $made $junction] $layer $type {*}$rule
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set args [lassign $args junction]
      dict set made $junction [$encoder addPoint {*}$args]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lassign $args junction via
      dict set made $junction [$encoder addVia $via]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lassign $args junction via
      dict set made $junction [$encoder addTechVia $via]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      $encoder addRect {*}$args
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      $encoder addITerm {*}$args
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm {*}$args
    }
  }
  $encoder end
}

# The wire's words and operations, each operation without its wire type
proc wire_words {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1f) in {0 1 2 13}} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend words $opcode [$wire getData $index]
  }
  return $words
}
