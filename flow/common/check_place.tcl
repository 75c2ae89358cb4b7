source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set failures {}

# The pins that a net reaches, seen through buffers and inverters
proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        lappend outputs $pin
      } else {
        incr inputs
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend sinks {*}[sink_pins [[lindex $outputs 0] getNet]]
    } else {
      lappend sinks "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# CONSTRAINTS

# check_sdc_log.sh fails on any warning between these two lines, such as an
# object that a constraint names and the netlist lacks
puts "CHECK SDC BEGIN $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CHECK SDC END"

estimate_parasitics -placement
set gated_untimed [expr {[info exists ::env(CHECK_GATED_UNTIMED)] && $::env(CHECK_GATED_UNTIMED)}]
if {!$gated_untimed} {
  if {![check_setup -verbose]} {
    lappend failures "check_setup finds unconstrained endpoints, unclocked registers or ports without delay"
  }
} else {
  # With the clock gates' test enable held at 1, OpenSTA passes no rising edge
  # through them, so every register behind a gate looks unconstrained (sign-off
  # times them). test_mode reaches nothing but those enables, so the check
  # releases it and then wants every endpoint timed.
  set test_loads [sink_pins [[[ord::get_db_block] findBTerm test_mode] getNet]]
  set others [lsearch -all -inline -not -glob $test_loads ICG*/SE]
  if {[llength $others]} {
    lappend failures "test_mode reaches more than the clock gates: [lrange $others 0 4]"
  }
  utl::info FLW 9404 "test_mode reaches [llength $test_loads] clock gate enables, released for the check"
  unset_case_analysis [get_ports test_mode]
  if {![check_setup -verbose]} {
    lappend failures "check_setup finds unconstrained endpoints, unclocked registers or ports without delay"
  }
}
report_worst_slack -max
report_tns

# MACROS

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
utl::info FLW 9401 "[llength $macros] macros checked"

# PLACEMENT

if {[catch {check_placement -verbose} result]} {
  lappend failures "check_placement: $result"
}

# SUPPLIES

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins left out of global_connect"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
    lappend failures "check_power_grid fails on [$net getName]"
  }
}

# VERDICT

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 9402 "[llength $failures] placement checks failed"
}
utl::info FLW 9403 "Placement checks passed"
