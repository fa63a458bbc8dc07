# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built and join the nearest leaf buffer after it.
# On a tree of their own they were clocked well ahead of the flops around them, which cost hold buffers.
set macro_clock_pins {}
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$::env(PRIMARY_VT) \
  -buf_list [list BUFx4_ASAP7_75t_$::env(PRIMARY_VT) BUFx8_ASAP7_75t_$::env(PRIMARY_VT) BUFx12_ASAP7_75t_$::env(PRIMARY_VT)] \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load

# MACROS ON THE LEAVES
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
