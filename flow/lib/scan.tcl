proc scan_enable_net {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL"} {
    error "no scan_en port"
  }
  return [$port getNet]
}

proc drop_if_unloaded {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# SWAP TO SCAN FLOPS
# SDFH has the pins of DFFHQN plus SE and SI, and the same inverted output
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
      continue
    }
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }

  # Clock gates pass the clock while scan_en is high, so shift reaches every flop
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    set old [$test getNet]
    if {$old eq $enable} {
      continue
    }
    $test disconnect
    $test connect $enable
    if {$old ne "NULL"} {
      drop_if_unloaded $old
    }
    incr gates
  }
  puts "scan: $count flops swapped, $gates clock gates joined to scan_en"
}

# CLOCK OF A FLOP
# Walks back through clock gates and buffers to the port that clocks the flop
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# STITCH BY LOCATION
# Each chain entry is {clock port, number of chains, index of the first chain}. The flops of a
# clock are split by height into equal chains. Each chain runs in strips across its band,
# alternately west and east, so that it starts and ends on the east side near its ports.
proc scan_stitch {chains max_flops strip_height not_last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_height * $dbu)}]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock [clock_root [$inst findITerm CLK]] [list $x $y $inst]
  }

  set report {}
  foreach chain $chains {
    lassign $chain clock count first
    if {![dict exists $by_clock $clock]} {
      error "scan: no flop on clock $clock"
    }
    set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
      set band [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set base [lindex $band 0 1]
      set strips {}
      foreach flop $band {
        dict lappend strips [expr {([lindex $flop 1] - $base) / $strip}] $flop
      }
      set order {}
      set west 1
      foreach index [lsort -integer [dict keys $strips]] {
        set row [lsort -integer -index 0 [dict get $strips $index]]
        if {$west} {
          set row [lreverse $row]
        }
        lappend order {*}$row
        set west [expr {!$west}]
      }

      # A synchronizer's first stage must not drive the scan output
      set last [lindex $order end 2]
      foreach pattern $not_last {
        if {[string match $pattern [$last getName]]} {
          set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
          break
        }
      }

      set index [expr {$first + $k}]
      if {[llength $order] > $max_flops} {
        error "scan: chain $index has [llength $order] flops, over $max_flops"
      }
      set input [$block findBTerm "scan_in\[$index\]"]
      set output [$block findBTerm "scan_out\[$index\]"]
      set previous [$input getNet]
      foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_${index}_[$inst getName]"]
          [$inst findITerm QN] connect $previous
        }
      }
      set old [$output getNet]
      $output disconnect
      $output connect $previous
      if {$old ne "NULL"} {
        drop_if_unloaded $old
      }
      lappend report "chain $index ($clock): [llength $order] flops"
    }
  }
  puts "scan: [join $report {, }]"
}
