package require csv

set expected_slices {}
set margin ""
set parasitics extracted
set out ""
set record ""
set sessions {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    --slices { set expected_slices [lindex $argv [incr index]] }
    --margin { set margin [lindex $argv [incr index]] }
    --parasitics { set parasitics [lindex $argv [incr index]] }
    --out { set out [lindex $argv [incr index]] }
    --record { set record [lindex $argv [incr index]] }
    default { lappend sessions $argument }
  }
}
if {$out eq "" || ![string is double -strict $margin] || [llength $expected_slices] == 0
    || [llength $sessions] == 0} {
  puts stderr "usage: budgets.tcl --slices NAMES --margin PS \[--parasitics KIND\] \[--record RST\] --out DIR SESSION_DIR..."
  exit 2
}
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# A failed run must leave no fragment from an earlier one
file delete -- $out/rop_slice_budgets.sdc $out/rop_slice_ports.toml

set failures {}
set left_out {}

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
      error "[file tail $path] line $line_number: unterminated field"
    }
    lappend rows [csv::split $line]
  }
  close $channel
  return $rows
}

proc number {value} {
  return [expr {[string is double -strict $value] && $value eq [string trim $value]}]
}

# PORT GROUPS

# Ports by base name, the mode that times them, and the first budget {min max} in ps as the slice
# constraint set gives it before the rebudget
set groups {
  quad_link      {Quad link}          func  {q_valid q_data}    {0 400}
  credit         {Credit}             func  {q_credit}          {0 400}
  resolve_link   {Resolve link}       func  {r_valid r_data}    {0 400}
  resolve_ready  {Resolve ready}      func  {r_ready}           {0 400}
  reset          {Reset}              func  {rst_n}             {0 400}
  busy           {Busy}               func  {busy}              {0 600}
  scan_func      {Scan, func mode}    func  {scan_in scan_out}  {0 400}
  scan_shift     {Scan, shift mode}   shift {scan_in scan_out}  {0 2500}
}
set group_of {}
foreach {group title mode bases first} $groups {
  foreach base $bases {
    dict set group_of $mode $base $group
  }
}

# SESSIONS

set ports_header [list slice port direction pin cells arrival_max_ps arrival_min_ps required_max_ps required_min_ps \
  slew_ps load_ff]
set session_data {}
foreach session $sessions {
  set name [file tail $session]
  if {[catch {
    foreach file {session.csv ports.csv arrivals.csv clock_skew.rpt} {
      if {![file readable $session/$file]} {
        error "$file is missing in $session"
      }
    }

    set info {}
    foreach row [lrange [read_table $session/session.csv] 1 end] {
      if {[llength $row] != 2} {
        error "session.csv row '$row' is not a key and a value"
      }
      dict set info {*}$row
    }
    foreach key {mode corner parasitics status clk_period_ps slice_ports} {
      if {![dict exists $info $key]} {
        error "session.csv has no $key"
      }
    }
    if {[dict get $info status] ne "complete"} {
      error "session status is [dict get $info status]"
    }
    if {![number [dict get $info clk_period_ps]]} {
      error "clk period '[dict get $info clk_period_ps]' is not a number"
    }
    foreach key {slice_netlist top_netlist sdc slice_spef top_spef} {
      if {[dict exists $info $key] && (![file exists [dict get $info $key]]
          || [file mtime [dict get $info $key]] > [file mtime $session/session.csv])} {
        error "[dict get $info $key] is missing or newer than the session"
      }
    }
    set mode [dict get $info mode]
    set corner [dict get $info corner]
    if {$mode ni {func shift} || $corner ni {SS FF}} {
      error "session of mode '$mode' at corner '$corner'"
    }

    # Clock uncertainty as the session applied it
    set channel [open $session/clock_skew.rpt]
    set report [read $channel]
    close $channel
    set uncertainty {}
    foreach section [split [string map {"\n\n" "\f"} $report] "\f"] {
      if {[regexp {^\s*Clock clk\n} $section]
          && [regexp -line {^\s*(-?[0-9.]+) clock uncertainty} $section -> value]
          && [regexp -line {^\s*-?[0-9.]+ (setup|hold) skew} $section -> check]} {
        dict set uncertainty $check [expr {abs($value)}]
      }
    }
    foreach check {setup hold} {
      if {![dict exists $uncertainty $check]} {
        error "clock_skew.rpt gives no $check uncertainty of clk"
      }
    }

    # Reference of each slice: the mean over its registers of the midpoint of early and late clock
    # arrival. A register that the clock does not reach is left out, as the constraint set leaves it.
    set rows [read_table $session/arrivals.csv]
    if {[lindex $rows 0] ne {clock scope kind pin early_ps late_ps}} {
      error "arrivals.csv header is '[lindex $rows 0]'"
    }
    set sums {}
    set registers 0
    set unclocked 0
    foreach row [lrange $rows 1 end] {
      lassign $row clock scope kind pin early late
      if {$clock ne "clk" || $kind ne "register" || $scope eq "top"} {
        continue
      }
      incr registers
      if {$early eq "none" && $late eq "none"} {
        incr unclocked
        continue
      }
      if {![number $early] || ![number $late]} {
        error "clock arrival at $pin is '$early', '$late'"
      }
      dict lappend sums $scope [expr {($early + $late) / 2.0}]
    }
    set reference {}
    set dark {}
    foreach slice $expected_slices {
      if {![dict exists $sums $slice]} {
        lappend dark $slice
        continue
      }
      set values [dict get $sums $slice]
      dict set reference $slice [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    set rows [read_table $session/ports.csv]
    if {[lindex $rows 0] ne $ports_header} {
      error "ports.csv header is '[lindex $rows 0]'"
    }
    set rows [lrange $rows 1 end]
    if {[llength $rows] != [dict get $info slice_ports]} {
      error "ports.csv has [llength $rows] rows, the session wrote [dict get $info slice_ports]"
    }
    set ports {}
    foreach row $rows {
      if {[llength $row] != [llength $ports_header]} {
        error "ports.csv row has [llength $row] fields: $row"
      }
      lassign $row slice port direction pin cells arrival_max arrival_min required_max required_min slew load
      if {$slice ni $expected_slices} {
        error "ports.csv names $slice, which is not one of the slices"
      }
      foreach value [list $arrival_max $arrival_min $required_max $required_min $slew] {
        if {$value ne "none" && ![number $value]} {
          error "$slice/$port: '$value' is not a number"
        }
      }
      dict set ports $slice $port [list $direction $arrival_max $arrival_min $required_max $required_min $slew $load \
        $pin]
    }
    foreach slice $expected_slices {
      if {![dict exists $ports $slice]} {
        error "ports.csv has no ports of $slice"
      }
    }
    set model [lindex $expected_slices 0]
    foreach slice $expected_slices {
      foreach port [dict keys [dict get $ports $model]] {
        if {![dict exists $ports $slice $port]} {
          error "$slice has no row for $port, which $model has"
        }
      }
    }

    # A session in which the clock reaches no register of some slice is left out, and the run fails
    # once the record is written
    if {[llength $dark]} {
      dict set left_out $name "no clock reaches any clk register of [join $dark {, }]"
    } else {
      dict set session_data $mode $corner [dict create info $info uncertainty $uncertainty reference $reference \
        ports $ports name $name path $session registers $registers unclocked $unclocked]
    }
  } message]} {
    fail "$name: $message"
  }
}

# Both corners of the functional mode are needed. Shift is measured where it was given.
foreach corner {SS FF} {
  if {![dict exists $session_data func $corner]} {
    fail "no usable func session at $corner"
  }
}
set inputs {}
dict for {mode corners} $session_data {
  dict for {corner data} $corners {
    set info [dict get $data info]
    if {[dict get $info parasitics] ne $parasitics} {
      fail "[dict get $data name] was timed with parasitics '[dict get $info parasitics]', this run asks for '$parasitics'"
    }
    # Extracted parasitics come as one SPEF a corner, named after it: the corner's name in the
    # file name stands for any corner
    set netlists [lmap key {slice_netlist top_netlist slice_spef top_spef} {
      set value [expr {[dict exists $info $key] ? [dict get $info $key] : ""}]
      regsub "/${corner}\\.spef\$" $value {/%.spef}
    }]
    if {[llength $inputs] && $netlists ne $inputs} {
      fail "[dict get $data name] timed other netlists or parasitics than the other sessions"
    }
    set inputs $netlists
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}

# WINDOWS

# Every figure is turned into an external delay, as set_input_delay or set_output_delay would give
# it against the slice's reference. Each port and instance then has a window for the budget: the
# maximum must lie between top_max and slice_max, the minimum between slice_min and top_min.
proc windows {direction period setup hold arrival_max arrival_min required_max required_min} {
  if {$direction eq "input"} {
    set top_max $arrival_max
    set top_min $arrival_min
    set slice_max $required_max
    set slice_min $required_min
  } else {
    set top_max [expr {$required_max eq "" ? "" : $period - $setup - $required_max}]
    set top_min [expr {$required_min eq "" ? "" : $hold - $required_min}]
    set slice_max [expr {$arrival_max eq "" ? "" : $period - $setup - $arrival_max}]
    set slice_min [expr {$arrival_min eq "" ? "" : $hold - $arrival_min}]
  }
  return [list $top_max $top_min $slice_max $slice_min]
}

set measured {}
set untimed {}
set outside {}
dict for {mode corners} $session_data {
  dict for {corner data} $corners {
    set period [dict get $data info clk_period_ps]
    set setup [dict get $data uncertainty setup]
    set hold [dict get $data uncertainty hold]
    dict for {slice ports} [dict get $data ports] {
      set mean [dict get $data reference $slice]
      dict for {port values} $ports {
        lassign $values direction arrival_max arrival_min required_max required_min slew load pin
        set base [regsub {\[\d+\]$} $port ""]
        set relative [lmap value [list $arrival_max $arrival_min $required_max $required_min] {
          expr {$value eq "none" ? "" : $value - $mean}
        }]
        set window [windows $direction $period $setup $hold {*}$relative]
        if {![dict exists $group_of $mode $base]} {
          if {[join $window ""] ne ""} {
            dict set outside $mode $base 1
          }
          continue
        }
        set group [dict get $group_of $mode $base]
        if {[join $window ""] eq ""} {
          dict set untimed $group $port 1
          continue
        }
        lappend measured [list $group $base $port $direction $slice $corner {*}$relative {*}$window $slew $load \
          $pin]
      }
    }
  }
}
# Fields of a measured row
set field_index [dict create group 0 base 1 port 2 direction 3 slice 4 corner 5 arrival_max 6 arrival_min 7 \
  required_max 8 required_min 9 top_max 10 top_min 11 slice_max 12 slice_min 13 slew 14 load 15 pin 16]

# The row with the largest or smallest value of a field, among rows where it is given
proc extreme {rows field pick} {
  global field_index
  set index [dict get $field_index $field]
  set given [lsearch -all -inline -not -index $index $rows {}]
  set given [lsearch -all -inline -not -index $index $given none]
  if {![llength $given]} {
    return {}
  }
  set sorted [lsort -real -index $index $given]
  return [expr {$pick eq "max" ? [lindex $sorted end] : [lindex $sorted 0]}]
}

proc field {row name} {
  global field_index
  return [lindex $row [dict get $field_index $name]]
}

proc ps {value} {
  return [expr {$value eq "" ? "" : [format %.0f $value]}]
}

# Instance, corner and, for a bus, the bit
proc source_of {row} {
  if {![llength $row]} {
    return ""
  }
  set text "[field $row slice], [field $row corner]"
  if {[field $row port] ne [field $row base]} {
    append text ", [field $row port]"
  }
  return $text
}

# REBUDGET

# The top keeps the margin where the window is at least twice as wide, half the window where it is
# narrower, and the whole margin where it is closed, so that the slice has to close the rest. Each
# figure is rounded outwards to whole ps.
proc top_share {window} {
  global margin
  if {$window eq "" || $window < 0 || $window >= 2 * $margin} {
    return $margin
  }
  return [expr {$window / 2.0}]
}

set results {}
foreach {group title mode bases first} $groups {
  set rows [lsearch -all -inline -index 0 $measured $group]
  if {![llength $rows]} {
    dict set results $group {}
    continue
  }
  set top_max [extreme $rows top_max max]
  set top_min [extreme $rows top_min min]
  set slice_max [extreme $rows slice_max min]
  set slice_min [extreme $rows slice_min max]
  set window_max [expr {[llength $slice_max] ? [field $slice_max slice_max] - [field $top_max top_max] : ""}]
  set window_min [expr {[llength $slice_min] ? [field $top_min top_min] - [field $slice_min slice_min] : ""}]
  set new [list [expr {int(floor([field $top_min top_min] - [top_share $window_min]))}] \
    [expr {int(ceil([field $top_max top_max] + [top_share $window_max]))}]]
  set slack {}
  foreach {budget values} [list first $first new $new] {
    lassign $values low high
    dict set slack $budget [list \
      [expr {$high - [field $top_max top_max]}] [expr {[field $top_min top_min] - $low}] \
      [expr {[llength $slice_max] ? [field $slice_max slice_max] - $high : ""}] \
      [expr {[llength $slice_min] ? $low - [field $slice_min slice_min] : ""}]]
  }
  dict set results $group [dict create top_max $top_max top_min $top_min slice_max $slice_max slice_min $slice_min \
    new $new slack $slack slew [extreme $rows slew max] load [extreme $rows load max]]
}

# OUTPUTS

file mkdir $out
set table [open $out/ports.csv w]
puts $table [csv::join [concat [dict keys $field_index]]]
foreach row $measured {
  puts $table [csv::join [lmap value $row {expr {[number $value] ? [format %.1f $value] : $value}}]]
}
close $table

# Run name: the sessions, their time and their inputs, with build paths as in the repository
set build [file dirname [file normalize $root/build/measure]]
proc repository_path {path} {
  global build root
  foreach {prefix replacement} [list $build/ build/ $root/ ""] {
    if {[string first $prefix $path] == 0} {
      return $replacement[string range $path [string length $prefix] end]
    }
  }
  return $path
}
set func_info [dict get $session_data func SS info]
set session_names [lsort [concat {*}[lmap mode [dict keys $session_data] {
  lmap corner [dict keys [dict get $session_data $mode]] {string cat $mode _ $corner}
}]]]
set run_time [clock format [file mtime [dict get $session_data func SS path]/session.csv] \
  -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set run_inputs {}
foreach key {top_netlist slice_netlist top_spef slice_spef} {
  if {[dict exists $func_info $key]} {
    lappend run_inputs [repository_path [dict get $func_info $key]]
  }
}

# Text summary
set text [open $out/summary.txt w]
puts $text "Slice port budgets from flat timing, external delay in ps against each slice's mean clock arrival"
puts $text "Sessions [join $session_names {, }] of $run_time, parasitics $parasitics, margin $margin ps"
puts $text "Inputs: [join $run_inputs {, }]"
puts $text ""
puts $text [format "%-18s %11s %9s %-28s %9s %-28s %11s" group first "top max" "set by" "top min" "set by" new]
foreach {group title mode bases first} $groups {
  set result [dict get $results $group]
  if {![llength $result]} {
    puts $text [format "%-18s %11s  no timed port" $group [join $first /]]
    continue
  }
  set top_max [dict get $result top_max]
  set top_min [dict get $result top_min]
  puts $text [format "%-18s %11s %9s %-28s %9s %-28s %11s" $group [join $first /] [ps [field $top_max top_max]] \
    [source_of $top_max] [ps [field $top_min top_min]] [source_of $top_min] [join [dict get $result new] /]]
}
puts $text ""
puts $text "Slack left on each side, setup and hold, ps"
puts $text [format "%-18s %-6s %10s %10s %12s %12s" group budget "top setup" "top hold" "slice setup" "slice hold"]
foreach {group title mode bases first} $groups {
  set result [dict get $results $group]
  if {![llength $result]} {
    continue
  }
  foreach budget {first new} {
    puts $text [format "%-18s %-6s %10s %10s %12s %12s" $group $budget {*}[lmap value [dict get $result slack $budget] {ps $value}]]
  }
}
puts $text ""
dict for {group ports} $untimed {
  puts $text "No timing in $group: [join [lsort -dictionary [dict keys $ports]] {, }]"
}
dict for {mode bases} $outside {
  puts $text "Timed in $mode outside the groups of that mode: [join [lsort [dict keys $bases]] {, }]"
}
dict for {name reason} $left_out {
  puts $text "$name left out: $reason"
}
dict for {mode corners} $session_data {
  dict for {corner data} $corners {
    if {[dict get $data unclocked]} {
      puts $text "[dict get $data name]: [dict get $data unclocked] of [dict get $data registers] slice clk registers have\
        no clock arrival"
    }
  }
}
close $text

# RECORD

# One reStructuredText list table
proc list_table {header rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set cells [lmap cell $row {string trimright " $cell"}]
    lappend lines "   * -[lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
      lappend lines "     -$cell"
    }
  }
  return [join $lines \n]
}

proc signed {value} {
  if {$value eq ""} {
    return ""
  }
  set rounded [format %.0f $value]
  if {$rounded > 0} {
    return +$rounded
  }
  return $rounded
}

proc budget_text {values} {
  return [join $values " / "]
}

set generated {}
lappend generated "Run" "~~~" ""
set kind [dict get {extracted "extracted parasitics" estimated "parasitics estimated from placement"
  none "no parasitics"} $parasitics]
lappend generated "Flat sessions [join $session_names {, }] of $run_time, with $kind, on [join $run_inputs {, }]." \
  "The margin is $margin ps."
if {$parasitics ne "extracted"} {
  lappend generated "" "These are development figures, not a measurement of the final layout. The new budget\
    below is not adopted."
}
lappend generated ""

lappend generated "Budgets by group" "~~~~~~~~~~~~~~~~" ""
set rows {}
foreach {group title mode bases first} $groups {
  set result [dict get $results $group]
  if {![llength $result]} {
    lappend rows [list $title [budget_text $first] "not timed" "" "" "" ""]
    continue
  }
  set top_max [dict get $result top_max]
  set top_min [dict get $result top_min]
  lappend rows [list $title [budget_text $first] [signed [field $top_max top_max]] [source_of $top_max] \
    [signed [field $top_min top_min]] [source_of $top_min] [budget_text [dict get $result new]]]
}
lappend generated [list_table {Group {First budget, min / max} {Top's latest} {Set by} {Top's earliest} {Set by}
  {New budget, min / max}} $rows] ""

set rows {}
foreach {group title mode bases first} $groups {
  set result [dict get $results $group]
  if {![llength $result]} {
    continue
  }
  foreach budget {first new} label {First New} {
    lappend rows [list $title $label {*}[lmap value [dict get $result slack $budget] {signed $value}]]
  }
}
lappend generated "Slack that each budget leaves, worst over the group, the instances and both corners:" ""
lappend generated [list_table {Group Budget {Top, setup} {Top, hold} {Slice, setup} {Slice, hold}} $rows] ""

set rows {}
foreach {group title mode bases first} $groups {
  set result [dict get $results $group]
  if {![llength $result]} {
    continue
  }
  foreach side {slice_max slice_min} {
    set row [dict get $result $side]
    set pick [expr {$side eq "slice_max" ? "setup" : "hold"}]
    if {[llength $row]} {
      lappend rows [list $title $pick [signed [field $row $side]] [source_of $row] [field $row base]]
    }
  }
}
lappend generated "The slice's own side of the window, the budget at which the slice's worst path through the group has\
  zero slack:" ""
lappend generated [list_table {Group Check {Slice's limit} {Set by} Port} $rows] ""

# Per port, bus bits together
lappend generated "Figures by port" "~~~~~~~~~~~~~~~" ""
foreach direction {input output} {
  set rows {}
  foreach {group title mode bases first} $groups {
    foreach base $bases {
      set port_rows [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $measured $group] $base]
      set port_rows [lsearch -all -inline -index 3 $port_rows $direction]
      if {![llength $port_rows]} {
        continue
      }
      if {$direction eq "input"} {
        set late [extreme $port_rows arrival_max max]
        set early [extreme $port_rows arrival_min min]
        lappend rows [list ``$base`` $mode [signed [field $late arrival_max]] [source_of $late] \
          [signed [field $early arrival_min]] [source_of $early]]
      } else {
        set late [extreme $port_rows required_max min]
        set early [extreme $port_rows required_min max]
        lappend rows [list ``$base`` $mode [signed [field $late required_max]] [source_of $late] \
          [signed [field $early required_min]] [source_of $early]]
      }
    }
  }
  if {$direction eq "input"} {
    lappend generated "Inputs, arrival at the slice pin:" ""
    lappend generated [list_table {Port Mode Latest {Set by} Earliest {Set by}} $rows] ""
  } else {
    lappend generated "Outputs, required time at the slice pin:" ""
    lappend generated [list_table {Port Mode Setup {Set by} Hold {Set by}} $rows] ""
  }
}

set rows {}
foreach {group title mode bases first} $groups {
  set result [dict get $results $group]
  if {![llength $result]} {
    continue
  }
  set slew [dict get $result slew]
  set load [dict get $result load]
  lappend rows [list $title [expr {[llength $slew] ? [ps [field $slew slew]] : ""}] [source_of $slew] \
    [expr {[llength $load] ? [format %.1f [field $load load]] : ""}] [source_of $load]]
}
lappend generated "Slew at the slice's cells on the port nets and total load on its output drivers, worst in each group:" ""
lappend generated [list_table {Group {Slew, ps} {Set by} {Load, fF} {Set by}} $rows] ""

set lines {}
foreach {group title mode bases first} $groups {
  if {[dict exists $untimed $group]} {
    lappend lines "* $title: [join [lmap port [lsort -dictionary [dict keys [dict get $untimed $group]]] {
      string cat `` $port ``
    }] {, }]"
  }
}
if {[llength $lines]} {
  lappend generated "Ports with no timed path in their mode:" "" {*}$lines ""
}
dict for {mode bases} $outside {
  lappend generated "Also timed in $mode, outside the groups of that mode: [join [lmap base [lsort [dict keys $bases]] {
    string cat `` $base ``
  }] {, }]." ""
}
dict for {name reason} $left_out {
  lappend generated "Session $name is left out: $reason." ""
}
if {![dict exists $session_data shift]} {
  lappend generated "No shift session was usable, so the scan chains in shift mode are not measured." ""
}
dict for {mode corners} $session_data {
  dict for {corner data} $corners {
    if {[dict get $data unclocked]} {
      lappend generated "In [dict get $data name], [dict get $data unclocked] of the [dict get $data registers]\
        slice ``clk`` registers have no clock arrival. Their paths are not timed, and the reference is the\
        mean of the others." ""
    }
  }
}

set generated [string trimright [join $generated \n]]
set channel [open $out/record.rst w]
puts $channel $generated
close $channel

set begin ".. BEGIN GENERATED by scripts/measure/budgets.tcl, do not edit by hand"
set end ".. END GENERATED"
if {$record ne ""} {
  set channel [open $record]
  set document [read $channel]
  close $channel
  set begin_at [string first $begin\n $document]
  set end_at [string first $end $document]
  if {$begin_at < 0 || $end_at < $begin_at} {
    puts "FAIL: $record has no generated part between '$begin' and '$end'"
    exit 1
  }
  set document "[string range $document 0 [expr {$begin_at + [string length $begin]}]]\n$generated\n\n[string range \
    $document $end_at end]"
  set channel [open $record w]
  puts -nonewline $channel $document
  close $channel
}

# SLICE CONSTRAINT FRAGMENT

# The new func budget as the slice constraint set and its sign-off port entries would carry it, each
# group's ports named as the constraint set names them
set slice_ports {
  q_valid  {input  q_valid}
  q_data   {input  {q_data[*]}}
  q_credit {output q_credit}
  r_valid  {output r_valid}
  r_data   {output {r_data[*]}}
  r_ready  {input  r_ready}
  rst_n    {input  rst_n}
  busy     {output busy}
  scan_in  {input  {scan_in[*]}}
  scan_out {output {scan_out[*]}}
}
set sections {
  {LINK AND RESOLVE PORTS} {quad_link credit resolve_link resolve_ready reset busy}
  {TEST PORTS}             {scan_func}
}
set group_info {}
foreach {group title mode bases first} $groups {
  dict set group_info $group [list $title $bases]
}

# A window is inconsistent where the new maximum lies below the new minimum, or where the budget
# leaves the slice negative slack. It is reported and written as it is.
set findings {}
foreach {section names} $sections {
  foreach group $names {
    set result [dict get $results $group]
    if {![llength $result]} {
      continue
    }
    lassign [dict get $result new] low high
    lassign [dict get $result slack new] top_setup top_hold slice_setup slice_hold
    set notes {}
    if {$high < $low} {
      lappend notes "its maximum $high is below its minimum $low"
    }
    foreach check {setup hold} slack [list $slice_setup $slice_hold] side {slice_max slice_min} {
      if {$slack ne "" && $slack < 0} {
        set row [dict get $result $side]
        lappend notes "it leaves the slice [format %.1f $slack] ps of $check slack\
          ([field $row slice], [field $row corner], [field $row port])"
      }
    }
    if {[llength $notes]} {
      dict set findings $group $notes
    }
  }
}

# Origin line of both files
set func_paths [lmap corner [lsort [dict keys [dict get $session_data func]]] {
  file normalize [dict get $session_data func $corner path]
}]
set func_folders [lsort -unique [lmap path $func_paths {repository_path [file dirname $path]}]]
set origin "Generated by scripts/measure/budgets.tcl from the flat sessions [join [lmap path $func_paths {
  file tail $path}] { and }] in [join $func_folders { and }] ($run_time), with $kind and a margin of $margin ps"

proc ns {ps} {
  set text [string trimright [format %.3f [expr {$ps / 1000.0}]] 0]
  return [expr {[string index $text end] eq "." ? "${text}0" : $text}]
}

# Every func group needs its new budget, or no fragment is written and the run fails below
set fragment_ready 1
foreach group [concat {*}[dict values $sections]] {
  if {![llength [dict get $results $group]]} {
    set fragment_ready 0
  }
}

if {$fragment_ready} {
  set sdc [open $out/rop_slice_budgets.sdc w]
  set toml [open $out/rop_slice_ports.toml w]
  puts $sdc "# $origin"
  puts $toml "# $origin"
  set driver_lines [list {driver = "BUFx2_ASAP7_75t_R"} {load_ff = 20.0}]

  foreach {section names} $sections {
    puts $sdc "\n# $section"
    foreach group $names {
      lassign [dict get $group_info $group] title bases
      lassign [dict get $results $group new] low high
      set notes [lmap note [expr {[dict exists $findings $group] ? [dict get $findings $group] : {}}] {
        string cat "# Inconsistent window: " $note
      }]
      puts $sdc "\n# $title"
      puts $toml "\n# $title"
      foreach note $notes {
        puts $sdc $note
        puts $toml $note
      }

      set names_in_toml {}
      set directions {}
      foreach direction {input output} {
        set patterns {}
        foreach base $bases {
          lassign [dict get $slice_ports $base] port_direction pattern
          if {$port_direction eq $direction} {
            lappend patterns $pattern
            lappend names_in_toml "\"[regsub {\[\*\]$} $pattern *]\""
          }
        }
        if {![llength $patterns]} {
          continue
        }
        lappend directions $direction
        set ports [expr {[llength $patterns] == 1 && ![string match {*\[*} [lindex $patterns 0]]
          ? "\[get_ports [lindex $patterns 0]\]" : "\[get_ports {[join $patterns]}\]"}]
        puts $sdc "set_${direction}_delay {*}\$outside -max $high $ports"
        puts $sdc "set_${direction}_delay {*}\$outside -min $low $ports"
      }

      puts $toml {[[timing.port]]}
      puts $toml "name = [expr {[llength $names_in_toml] == 1 ? [lindex $names_in_toml 0]
        : "\[[join $names_in_toml {, }]\]"}]"
      puts $toml {modes = ["func"]}
      foreach direction $directions {
        puts $toml "${direction}_ns = \[[ns $low], [ns $high]\]"
      }
      puts $toml [join $driver_lines \n]
    }
  }

  # Ports held by case analysis, and in shift every port, keep their first budget
  set held_budget {0 400}
  lassign $held_budget low high
  puts $sdc "\n# Held by case analysis, first budget"
  puts $sdc "set_input_delay {*}\$outside -max $high \[get_ports {test_mode scan_en}\]"
  puts $sdc "set_input_delay {*}\$outside -min $low \[get_ports {test_mode scan_en}\]"
  foreach mode {func shift} budget [list $held_budget {0 2500}] label {{Other ports, first budget} {Shift mode}} {
    lassign $budget low high
    puts $toml "\n# $label"
    puts $toml {[[timing.port]]}
    puts $toml {name = "*"}
    puts $toml "modes = \[\"$mode\"\]"
    puts $toml "input_ns = \[[ns $low], [ns $high]\]"
    puts $toml "output_ns = \[[ns $low], [ns $high]\]"
    puts $toml [join $driver_lines \n]
  }
  close $sdc
  close $toml
}

set channel [open $out/summary.txt]
puts [string trimright [read $channel]]
close $channel
if {$record ne ""} {
  puts "Budget record written to $record"
}
if {$fragment_ready} {
  puts "Slice constraint fragment and port entries written to $out/rop_slice_budgets.sdc and $out/rop_slice_ports.toml"
} else {
  puts "No slice constraint fragment: some func group has no new budget"
}
dict for {group notes} $findings {
  lassign [dict get $group_info $group] title
  lassign [dict get $results $group new] low high
  foreach note $notes {
    puts "FINDING: $title: new budget $low / $high, $note"
  }
}
set missing_groups {}
foreach {group title mode bases first} $groups {
  if {[dict exists $session_data $mode] && ![llength [dict get $results $group]]} {
    lappend missing_groups $title
  }
}
if {[dict size $left_out] || [llength $missing_groups]} {
  dict for {name reason} $left_out {
    puts "FAIL: $name: $reason"
  }
  foreach title $missing_groups {
    puts "FAIL: no port of the group '$title' is timed"
  }
  exit 1
}
