# SRAM CLOCK PINS AROUND THE TREE

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well before the flops around them. Their clock pins are taken off the
# clock before the tree is built (cts_banks_detach, in PRE_CTS_TCL) and hung
# after it on the ungated leaf net whose driver lies nearest each SRAM's clock
# pin (cts_banks_attach, in POST_CTS_TCL). Hook scripts run inside a
# procedure, so the list lives in a global.

proc cts_banks_detach {master pin} {
  set ::cts_bank_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 9401 "[$inst getName]/$pin has no net before the clock tree"
    }
    lappend ::cts_bank_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
  if {[llength $::cts_bank_pins] == 0} {
    utl::error FLW 9402 "No instance of $master to take off the clock"
  }
  utl::info FLW 9403 "[llength $::cts_bank_pins] SRAM clock pins taken off the clock"
}

# Nets of the ungated part of the tree below a root net: followed through
# buffers and inverters the tree builder added, never through a clock gate
proc cts_banks_ungated_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc cts_banks_attach {} {
  set block [ord::get_db_block]
  foreach entry $::cts_bank_pins {
    lassign $entry inst_name pin root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
      utl::error FLW 9404 "Clock net $root_name is gone after the tree"
    }
    lassign [$iterm getAvgXY] found px py
    set best NULL
    set best_distance 1e18
    foreach net [cts_banks_ungated_nets $root] {
      # A leaf net drives at least one register
      set leaf 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(DFF|SDF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [$driver getAvgXY] found dx dy
          set distance [expr {abs($dx - $px) + abs($dy - $py)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 9405 "No leaf of $root_name to clock $inst_name"
    }
    $iterm connect $best
    utl::info FLW 9406 [format "%s/%s on %s, driver %.1f um away" $inst_name $pin \
      [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
