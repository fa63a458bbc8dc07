# PARTITION BUDGETS
# The specification's budgets of ttd_part, in ps, counted from the mean clock arrival at the partition's registers
set input_max [dict get {func 500 shift 3000} $mode]
set input_min -10
set output_max [dict get {func 500 shift 3000} $mode]
set output_min 30
set setup_uncertainty 25
set hold_uncertainty 8
set period [get_property [get_clocks clk] period]
# With scan_en low the scan ports carry nothing that a register captures, so they are judged in shift mode alone
set skipped [dict get {func {clk scan_en scan_in* scan_out*} shift {clk scan_en}} $mode]

proc finite {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return 0
    }
  }
  return 1
}

# MEAN CLOCK ARRIVAL OF EACH COPY
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[regexp {^(u_part\d+)/} [get_full_name $pin] -> instance]} {
    dict lappend arrivals $instance [sta::time_sta_ui [lindex $corners 1]]
  }
}

# PORTS OF EACH COPY
# An input is measured at the cells that it reaches inside the partition and an output at the cell
# that drives it there. A pin's required time is its arrival plus its slack, on the same edge.
set budget_failures 0
set ports 0
set unused 0
set untimed 0
foreach instance [lsort -dictionary [dict keys $arrivals]] {
  set times [dict get $arrivals $instance]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  # Data ports and scan ports are reported apart, each against the same budget
  set worst {}
  set where {}
  foreach port [get_pins $instance/*] {
    set name [string range [get_full_name $port] [string length $instance/] end]
    if {[lsearch [lmap pattern $skipped {string match $pattern $name}] 1] >= 0} {
      continue
    }
    set kind [expr {[string match scan_* $name] ? "scan" : "data"}]
    set direction [get_property $port direction]
    set used {}
    set inside 0
    set leaves [[get_nets -of_objects $port] connected_pin_iterator]
    while {[$leaves has_next]} {
      set leaf [$leaves next]
      if {![string match $instance/* [get_full_name $leaf]] || [get_property $leaf is_hierarchical]
          || [get_property $leaf direction] ne $direction} {
        continue
      }
      incr inside
      foreach edge {rise fall} {
        set late [get_property $leaf arrival_max_$edge]
        set early [get_property $leaf arrival_min_$edge]
        if {$direction eq "input"} {
          if {[finite $late]} {
            dict lappend used input_max [expr {$late - $mean}]
          }
          if {[finite $early]} {
            dict lappend used input_min [expr {$early - $mean}]
          }
          continue
        }
        set setup_slack [get_property $leaf slack_max_$edge]
        set hold_slack [get_property $leaf slack_min_$edge]
        if {[finite $setup_slack $late]} {
          dict lappend used output_max [expr {$period + $mean - $setup_uncertainty - $late - $setup_slack}]
        }
        if {[finite $hold_slack $early]} {
          dict lappend used output_min [expr {$early - $hold_slack - $hold_uncertainty - $mean}]
        }
      }
    }
    $leaves finish
    if {!$inside} {
      incr unused
      continue
    }
    # With scan_en high the functional registers capture nothing, so their ports go untimed in shift mode
    if {![dict size $used]} {
      incr untimed
      if {$mode eq "func"} {
        puts "FAIL $instance/$name has no timed path across the boundary"
        incr budget_failures
      }
      continue
    }
    incr ports
    if {![dict exists $worst $kind]} {
      dict set worst $kind [dict create input_max -1e9 input_min 1e9 output_max -1e9 output_min -1e9]
      dict set where $kind [dict create input_max - input_min - output_max - output_min -]
    }
    dict for {key values} $used {
      set value [expr {$key eq "input_min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
      set old [dict get $worst $kind $key]
      if {($key eq "input_min" && $value < $old) || ($key ne "input_min" && $value > $old)} {
        dict set worst $kind $key $value
        dict set where $kind $key $name
      }
    }
  }

  # VERDICT OF THE COPY
  foreach kind {data scan} {
    if {![dict exists $worst $kind]} {
      continue
    }
    set figures [dict get $worst $kind]
    set names [dict get $where $kind]
    set missed {}
    if {[dict get $figures input_max] > $input_max} {
      lappend missed "input [dict get $names input_max] arrives late"
    }
    if {[dict get $figures input_min] < $input_min} {
      lappend missed "input [dict get $names input_min] arrives early"
    }
    if {[dict get $figures output_max] > $output_max} {
      lappend missed "output [dict get $names output_max] is wanted early"
    }
    if {[dict get $figures output_min] > $output_min} {
      lappend missed "output [dict get $names output_min] must hold late"
    }
    puts [format "budget %s %s ports (clock at %.1f ps): inputs %.1f ps latest (%s), %.1f earliest (%s); outputs need %.1f ps (%s), hold %.1f (%s)" \
      $instance $kind $mean [dict get $figures input_max] [dict get $names input_max] [dict get $figures input_min] [dict get $names input_min] \
      [dict get $figures output_max] [dict get $names output_max] [dict get $figures output_min] [dict get $names output_min]]
    foreach miss $missed {
      puts "FAIL $instance: $miss"
      incr budget_failures
    }
  }
  if {$mode eq "shift" && ![dict exists $worst scan]} {
    puts "FAIL $instance: no scan port timed in shift mode"
    incr budget_failures
  }
}
if {[dict size $arrivals] != 8} {
  puts "FAIL clock arrivals found for [dict size $arrivals] partitions, not 8"
  incr budget_failures
}
puts [format "port_budgets %s %s: %d ports of %d copies, %d unused inside, %d untimed, against %.0f / %.0f ps in, %.0f / %.0f ps out, %s" \
  $mode $corner $ports [dict size $arrivals] $unused $untimed $input_min $input_max $output_min $output_max \
  [expr {$budget_failures ? "FAIL" : "PASS"}]]
incr failures $budget_failures
