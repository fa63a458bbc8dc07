# SLVT SHARE
# Swaps SLVT cells for their LVT twins, those with the most setup slack first, until SLVT
# is at most the given share of the cells. A cell is swapped only while its slack exceeds the margin.
proc cap_slvt {share margin} {
  set block [ord::get_db_block]
  set cells 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {![string match *_ASAP7_75t_SL [$master getName]]} {
      continue
    }
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
    }
    lappend candidates [list $slack $inst]
  }
  set excess [expr {[llength $candidates] - int($share * $cells)}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst
    if {$swapped >= $excess || $slack < $margin} {
      break
    }
    set twin [regsub {_SL$} [[$inst getMaster] getName] _L]
    replace_cell [$inst getName] $twin
    incr swapped
  }
  set remaining [expr {[llength $candidates] - $swapped}]
  puts "slvt: $swapped cells swapped to LVT, [format %.1f [expr {100.0 * $remaining / $cells}]]% of $cells cells left SLVT"
}
