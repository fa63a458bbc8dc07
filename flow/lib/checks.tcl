# Gates of the flow itself, which stop a stage at the first sign of a broken floorplan or constraint

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set messages [sta::redirect_string_end]
  if {$messages ne ""} {
    puts $messages
    error "unconstrained endpoints"
  }
}

# Inside the core, clear of each other and on the manufacturing grid
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# Every supply pin on its net and each net a connected grid. Before placement only the grid and macros count.
proc check_supplies {floorplanning} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  set stage [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$stage -error_file $::out/reports/grid_$net.rpt
  }
}
