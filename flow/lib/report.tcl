# Clock pins of the registers right behind the ports, through port and repair buffers
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master]} {
            lappend found "[$inst getName]/CLK"
          } elseif {[string match BUF* $master]} {
            set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
            if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

proc stage_report {stage} {
  global out
  set dir $out/reports
  file mkdir $dir

  # WORST PATHS
  set file [open $dir/${stage}_paths.txt w]
  puts $file [format "%-9s %-9s %-6s  %-60s %s" slack arrival depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    # Pins run from the endpoint back to the clock source: the start is the launching register's
    # clock pin, or an input port, and the depth counts the cells after the launching register
    set pins [lreverse [[$path_end path] pins]]
    set start [lindex $pins 0]
    set depth 0
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        set start $pin
        set depth -1
      } elseif {[$pin is_driver] && ![get_property $pin is_port]} {
        incr depth
      }
    }
    puts $file [format "%-9.1f %-9.1f %-6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] \
      [sta::time_sta_ui [$path_end data_arrival_time]] $depth [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $file
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${stage}_hold.txt

  # SUMMARY
  set file [open $dir/${stage}_summary.txt w]
  puts $file "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts $file "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  puts $file "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $file "setup endpoints failing [sta::endpoint_violation_count max]"
  puts $file "hold endpoints failing [sta::endpoint_violation_count min]"

  set counts {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts physical
    } else {
      dict incr counts cell
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
        dict incr counts $flavour
      }
      if {[string match SDF* $name]} {
        dict incr counts flop
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $file "cells [dict get $counts cell] (flops [expr {[dict exists $counts flop] ? [dict get $counts flop] : 0}]), macros [dict get $counts macro]"
  puts $file "cell area [format %.1f [expr {$area / $dbu / $dbu}]] um2"
  foreach flavour {L R SL} {
    set number [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts $file "flavour $flavour: $number cells ([format %.1f [expr {100.0 * $number / [dict get $counts cell]}]]%)"
  }

  # PORT REGISTERS
  # Their clock latency against the mean over all registers of the clock, at each corner
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set port_pins [port_registers]
    lassign [::clock_arrival::measure clk] name pins means
    dict for {corner mean} $means {
      set worst 0
      set worst_pin ""
      dict for {pin corners} $pins {
        if {[get_full_name $pin] ni $port_pins} {
          continue
        }
        set offset [expr {abs([dict get $corners $corner] - $mean)}]
        if {$offset > $worst} {
          set worst $offset
          set worst_pin [get_full_name $pin]
        }
      }
      puts $file "port register latency at $corner: mean [format %.1f [sta::time_sta_ui $mean]] ps,\
        worst offset [format %.1f [sta::time_sta_ui $worst]] ps at $worst_pin"
    }
  }
  close $file
  report_design_area
  puts [exec cat $dir/${stage}_summary.txt]
}
