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
# patch rectangle's offsets are read from the wire's data, which hold them after its operation. A path's item
# holds its operation, layer, junction, rule and wire type.
proc wire_read {net} {
  set wire [$net getWire]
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
      set type [$decoder getWireType]
      set rule ""
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set rule [$decoder getRule]
      }
      lappend ops [list {*}$item $rule $type]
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
  return $ops
}

# Writes the operations as the net's wire; every path takes the given wire type, or its own if none is given
proc wire_write {net ops {type ""}} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set made {}
  foreach item $ops {
    set args [lassign $item op]
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      lassign $args layer junction rule path_type
      set path_type [expr {$type eq "" ? $path_type : $type}]
      if {$op == $odb::dbWireDecoder_PATH} {
        $encoder newPath $layer $path_type {*}$rule
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        $encoder newPath [dict get $made $junction] $path_type {*}$rule
      } elseif {$op == $odb::dbWireDecoder_SHORT} {
        $encoder newPathShort [dict get $made $junction] $layer $path_type {*}$rule
      } else {
        $encoder newPathVirtualWire [dict get $made $junction] $layer $path_type {*}$rule
      }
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

proc set_wire_type {net type} {
  if {[$net getWire] ne "NULL"} {
    wire_write $net [wire_read $net] $type
  }
}

# SHORT ENDS
# The router can end a path with a step shorter than half the wire's width and an extension of its own, just
# past a point that it passes straight through: r23's net6649 ran on M2 to x = 50.730 um with the default
# extension and then 3 nm on with none. The database draws the first step's extension (to 50.739 um), but the
# DEF lists the two steps as one path, whose middle point has no extension, and the GDS streamed from it ended
# at 50.733 um (sign-off's gds/wires). Such a last step is written as a branch from the middle point, which
# leaves the database's shapes as they were and makes the DEF draw them too. Returns the nets so written.
proc split_short_ends {} {
  set written {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set ops [wire_read $net]
    set out {}
    set changed 0
    set points {}
    set rule ""
    foreach item $ops {
      set op [lindex $item 0]
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        lassign $item - layer - rule type
        set points {}
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT && $rule eq "" && [llength $points] >= 2 &&
                [lindex $points end 0] == $odb::dbWireDecoder_POINT} {
        lassign [lindex $points end-1] - - ax ay
        lassign [lindex $points end] - junction bx by
        lassign $item - - cx cy ext
        set straight [expr {($ax == $bx && $bx == $cx && ($by - $ay) * ($cy - $by) > 0) ||
                            ($ay == $by && $by == $cy && ($bx - $ax) * ($cx - $bx) > 0)}]
        if {$straight && abs($cx - $bx) + abs($cy - $by) + $ext < [$layer getWidth] / 2} {
          lappend out [list $odb::dbWireDecoder_JUNCTION $layer $junction "" $type]
          set changed 1
        }
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        # The path goes on from the via, at its last point, on the via's other layer
        set via [lindex $item 2]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set points [lrange $points end end]
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lappend points $item
      }
      lappend out $item
    }
    if {$changed} {
      wire_write $net $out
      lappend written [$net getName]
    }
  }
  return $written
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
