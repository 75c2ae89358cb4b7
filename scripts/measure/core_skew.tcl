package require csv

set limit ""
set expected_slices {}
set out ""
set sessions {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    --limit { set limit [lindex $argv [incr index]] }
    --slices { set expected_slices [lindex $argv [incr index]] }
    --out { set out [lindex $argv [incr index]] }
    default { lappend sessions $argument }
  }
}
if {$out eq "" || ![string is double -strict $limit] || [llength $sessions] == 0} {
  puts stderr "usage: core_skew.tcl --limit PS \[--slices NAMES\] --out DIR SESSION_DIR..."
  exit 2
}

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

# Spread of early and of late arrivals over one group of clock pins
proc spread {pins} {
  set early [lsort -real [lmap pin $pins {lindex $pin 1}]]
  set late [lsort -real [lmap pin $pins {lindex $pin 2}]]
  set early_spread [expr {[lindex $early end] - [lindex $early 0]}]
  set late_spread [expr {[lindex $late end] - [lindex $late 0]}]
  return [list [llength $pins] [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end] \
    [expr {max($early_spread, $late_spread)}]]
}

# ARRIVALS

set groups {}
set pair_skew {}
foreach session $sessions {
  set name [file tail $session]
  if {[catch {
    set info {}
    set channel [open $session/session.csv]
    while {[gets $channel line] >= 0} {
      dict set info {*}[csv::split $line]
    }
    close $channel
    if {![dict exists $info status] || [dict get $info status] ne "complete"} {
      error "the session did not complete"
    }
    if {[dict get $info falling_edge_registers] != 0} {
      error "[dict get $info falling_edge_registers] registers on a falling clock edge are not measured"
    }
    set corner [dict get $info corner]

    set channel [open $session/arrivals.csv]
    gets $channel header
    if {[csv::split $header] ne {clock scope kind pin early_ps late_ps}} {
      error "arrivals.csv header is '$header'"
    }
    set count 0
    while {[gets $channel line] >= 0} {
      set row [csv::split $line]
      if {[llength $row] != 6} {
        error "arrivals.csv row has [llength $row] fields: $line"
      }
      lassign $row clock scope kind pin early late
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at $pin ($early, $late)"
      }
      dict lappend groups [list $corner $clock $kind $scope] [list $pin $early $late]
      incr count
    }
    close $channel
    if {$count == 0} {
      error "arrivals.csv lists no clock pin"
    }

    set channel [open $session/clock_skew.rpt]
    set report [read $channel]
    close $channel
    foreach section [split [string map {"\n\n" "\f"} $report] "\f"] {
      if {[regexp {^\s*Clock clk\n} $section]
          && [regexp -line {^\s*(-?[0-9.]+) (setup|hold) skew} $section -> value check]} {
        dict set pair_skew $corner $check $value
      }
    }
    foreach check {setup hold} {
      if {![dict exists $pair_skew $corner $check]} {
        error "no $check skew of clk in clock_skew.rpt"
      }
    }
  } message]} {
    fail "$name: $message"
  }
}

# SKEW

set rows {}
set corners [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
foreach corner $corners {
  foreach clock {clk ring_clk} {
    foreach kind {register sram} {
      set scopes [lsort -dictionary [lmap key [dict keys $groups [list $corner $clock $kind *]] {lindex $key 3}]]
      set every {}
      set slices {}
      foreach scope $scopes {
        set pins [dict get $groups [list $corner $clock $kind $scope]]
        lappend every {*}$pins
        if {$scope ne "top"} {
          lappend slices {*}$pins
        }
        lappend rows [list $corner $clock $kind $scope {*}[spread $pins]]
      }
      if {[llength $slices] && [llength $scopes] > 1} {
        lappend rows [list $corner $clock $kind all_slices {*}[spread $slices]]
      }
      if {[llength $slices] && [llength $slices] < [llength $every]} {
        lappend rows [list $corner $clock $kind both_levels {*}[spread $every]]
      }
    }
  }
}

# The bar covers the clk registers of both levels. SRAM clock pins and ring_clk are reported only.
foreach corner $corners {
  set found 0
  foreach row $rows {
    lassign $row row_corner clock kind scope count early_min early_max late_min late_max skew
    if {$row_corner ne $corner || $clock ne "clk" || $kind ne "register"} {
      continue
    }
    if {$scope eq "both_levels"} {
      set found 1
      if {$skew > $limit} {
        fail [format "%s: core skew across both levels %.1f ps is over %s ps" $corner $skew $limit]
      }
    }
  }
  if {!$found} {
    fail "$corner: clk registers of the top and the slices not both found"
  }
  foreach slice $expected_slices {
    if {![dict exists $groups [list $corner clk register $slice]]} {
      fail "$corner: no clk register found in $slice"
    }
  }
}

# SUMMARY

file mkdir $out
set table [open $out/summary.csv w]
puts $table [csv::join {corner clock kind scope count early_min_ps early_max_ps late_min_ps late_max_ps skew_ps}]
foreach row $rows {
  puts $table [csv::join $row]
}
close $table

set text [open $out/summary.txt w]
puts $text "Clock arrival at register clock pins, flat across rop_top and its slices, ps"
puts $text "Skew is the larger of the spread of early and of late arrivals. Limit $limit ps on clk registers across both levels."
foreach corner $corners {
  puts $text ""
  puts $text [format "%-6s %-8s %-8s %-12s %6s %9s %9s %9s %9s %7s" corner clock kind scope count \
    "early min" "early max" "late min" "late max" skew]
  foreach row $rows {
    if {[lindex $row 0] eq $corner} {
      puts $text [format "%-6s %-8s %-8s %-12s %6d %9.1f %9.1f %9.1f %9.1f %7.1f" {*}$row]
    }
  }
  if {[dict exists $pair_skew $corner]} {
    puts $text [format "Worst skew on a clk path, SRAMs and gates included, uncertainty included: setup %s, hold %s" \
      [dict get $pair_skew $corner setup] [dict get $pair_skew $corner hold]]
  }
}
if {[llength $failures]} {
  puts $text ""
  foreach failure $failures {
    puts $text "FAIL: $failure"
  }
}
close $text
puts [string trimright [read [set channel [open $out/summary.txt]]]]
close $channel

if {[llength $failures]} {
  exit 1
}
puts "Core skew within $limit ps at [join $corners { and }]"
