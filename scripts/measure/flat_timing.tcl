package require csv

set parasitics extracted
set out ""
set sessions {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    --parasitics { set parasitics [lindex $argv [incr index]] }
    --out { set out [lindex $argv [incr index]] }
    default { lappend sessions $argument }
  }
}
if {$out eq "" || [llength $sessions] == 0} {
  puts stderr "usage: flat_timing.tcl \[--parasitics KIND\] --out DIR SESSION_DIR..."
  exit 2
}

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc read_table {path} {
  set channel [open $path]
  set rows {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {![csv::iscomplete $line]} {
      close $channel
      error "$path line $line_number: unterminated field"
    }
    lappend rows [csv::split $line]
  }
  close $channel
  return $rows
}

proc number {value} {
  return [expr {[string is double -strict $value] && $value eq [string trim $value]}]
}

# SESSIONS

set expected_header {mode corner check scope slack_ps tns_ps violations startpoint endpoint}
set results {}
foreach session $sessions {
  set name [file tail $session]
  if {![file readable $session/session.csv] || ![file readable $session/timing.csv]} {
    fail "$name: session files missing in $session"
    continue
  }
  if {[catch {
    set info {}
    foreach row [lrange [read_table $session/session.csv] 1 end] {
      if {[llength $row] != 2} {
        error "session.csv row '$row' is not a key and a value"
      }
      dict set info {*}$row
    }
    foreach key {mode corner parasitics status} {
      if {![dict exists $info $key]} {
        error "session.csv has no $key"
      }
    }
    if {[dict get $info status] ne "complete"} {
      error "session status is [dict get $info status]"
    }
    foreach key {slice_netlist top_netlist sdc slice_spef top_spef} {
      if {[dict exists $info $key] && (![file exists [dict get $info $key]]
          || [file mtime [dict get $info $key]] > [file mtime $session/session.csv])} {
        error "[dict get $info $key] is missing or newer than the session"
      }
    }

    set rows [read_table $session/timing.csv]
    if {[lindex $rows 0] ne $expected_header} {
      error "timing.csv header is '[lindex $rows 0]'"
    }
    set timing {}
    foreach row [lrange $rows 1 end] {
      if {[llength $row] != [llength $expected_header]} {
        error "timing.csv row has [llength $row] fields: $row"
      }
      lassign $row mode corner check scope slack tns violations start end
      if {$mode ne [dict get $info mode] || $corner ne [dict get $info corner]} {
        error "timing.csv row of $mode $corner in the session of [dict get $info mode] [dict get $info corner]"
      }
      if {$check ni {setup hold}} {
        error "timing.csv check '$check'"
      }
      if {$slack ne "none" && ![number $slack]} {
        error "slack '$slack' of $check $scope is not a number"
      }
      if {$scope eq "all" && (![number $slack] || ![number $tns] || ![string is integer -strict $violations])} {
        error "$check totals '$slack' '$tns' '$violations' are not numbers"
      }
      dict set timing $check $scope [list $slack $tns $violations $start $end]
    }
    foreach check {setup hold} {
      foreach scope {all into_slices out_of_slices} {
        if {![dict exists $timing $check $scope]} {
          error "timing.csv has no $check row for $scope"
        }
      }
    }
    dict set results $name [list $info $timing]
  } message]} {
    fail "$name: $message"
  }
}

# JUDGEMENT

dict for {name result} $results {
  lassign $result info timing
  if {[dict get $info parasitics] ne $parasitics} {
    fail "$name was timed with parasitics '[dict get $info parasitics]', this run asks for '$parasitics'"
  }
  dict for {check scopes} $timing {
    dict for {scope values} $scopes {
      set slack [lindex $values 0]
      if {[number $slack] && $slack < 0} {
        fail [format "%s %s %s slack %s ps at %s" $name $check $scope $slack [lindex $values 4]]
      }
    }
  }
}

# SUMMARY

file mkdir $out
set table [open $out/summary.csv w]
puts $table [csv::join $expected_header]
set text [open $out/summary.txt w]
puts $text "Flat timing across rop_top and its slices, slack in ps"
switch $parasitics {
  none { puts $text "WITHOUT PARASITICS: wires are not timed, for development only" }
  estimated { puts $text "ESTIMATED PARASITICS from placement, for development only" }
}
puts $text ""
puts $text [format "%-12s %10s %12s %6s %10s %12s %6s" session "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count]
dict for {name result} $results {
  lassign $result info timing
  lassign [dict get $timing setup all] setup_slack setup_tns setup_count
  lassign [dict get $timing hold all] hold_slack hold_tns hold_count
  puts $text [format "%-12s %10s %12s %6s %10s %12s %6s" $name $setup_slack $setup_tns $setup_count \
    $hold_slack $hold_tns $hold_count]
  dict for {check scopes} $timing {
    dict for {scope values} $scopes {
      puts $table [csv::join [list [dict get $info mode] [dict get $info corner] $check $scope {*}$values]]
    }
  }
}
puts $text ""
puts $text "Across the slice boundary"
puts $text [format "%-12s %-6s %-8s %10s  %s" session check side slack path]
dict for {name result} $results {
  lassign $result info timing
  foreach check {setup hold} {
    foreach side {into out_of} {
      lassign [dict get $timing $check ${side}_slices] slack tns violations start end
      set path [expr {$slack eq "none" ? "no path" : "$start -> $end"}]
      puts $text [format "%-12s %-6s %-8s %10s  %s" $name $check [string map {_ " "} $side] $slack $path]
    }
  }
}
if {[llength $failures]} {
  puts $text ""
  foreach failure $failures {
    puts $text "FAIL: $failure"
  }
}
close $table
close $text
puts [string trimright [read [set channel [open $out/summary.txt]]]]
close $channel

if {[llength $failures]} {
  exit 1
}
puts "Flat timing: [dict size $results] sessions read"
