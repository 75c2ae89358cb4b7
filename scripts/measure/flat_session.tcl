set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set slices $::env(FLAT_SLICES)
set out $::env(FLAT_OUT)
file mkdir $out

proc step {text} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $text"
}

proc csv_row {channel args} {
  set fields {}
  foreach field $args {
    if {[regexp {[",]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend fields $field
  }
  puts $channel [join $fields ,]
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# The level of a pin: top or the slice instance that holds it
proc level {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# INPUTS

if {$parasitics ni {extracted estimated none}} {
  error "FLAT_PARASITICS is '$parasitics', expected extracted, estimated or none"
}
if {$corner ni {SS FF}} {
  error "FLAT_CORNER is '$corner', expected SS or FF"
}
set inputs [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]
if {$parasitics ne "none"} {
  lappend inputs $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# LIBERTY

# Every flavour of the kit's cells at the corner, and the SRAM's typical view, which the SDC
# derates. The first file read sets the session's time unit to ps, as the SDC expects.
step "Liberty at $corner"
set library_dir $::env(FLAT_LIBRARY_DIR)
foreach flavour {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $pattern $flavour $corner]
  }
}
read_liberty $library_dir/fakeram7_128x64.lib

# NETLISTS

step "Netlists"
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rop_top

# Tap, fill and decap cells have no timing view and link as black boxes. Any other cell without
# one would drop its paths without a word, so it stops the run.
set cells 0
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr cells
  if {[get_property $inst liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $inst ref_name]
  }
}
set physical 0
dict for {name count} $boxes {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    error "$count instances of $name have no timing view"
  }
  incr physical $count
}
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "rop_top has no instance $slice"
  }
}

# PARASITICS

# The top's file goes first. Read after the slices' files, it leaves every net that crosses the
# slice boundary without the loads on the far side.
proc read_parasitics {} {
  global slices
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

if {$parasitics ne "none"} {
  step "Parasitics"
  read_parasitics
}

# CONSTRAINTS

# The SDC picks its port reference register from the clock arrivals, so it is read with the
# parasitics in place. Its port loads come after them, so the parasitics are read once more.
# Outside OpenROAD the mean arrival also counts the SRAM clock pins, so the reference register
# can differ from sign-off's by a few ps.
step "Constraints of $mode"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$parasitics ne "none"} {
  read_parasitics
}

# ANNOTATION

# A driver whose net has no load (an unused output, a dummy clock load) needs no parasitics
proc loaded {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other eq $pin} {
      continue
    }
    set direction [get_property $other direction]
    if {([$other is_leaf] && $direction in {input bidirect})
        || ([$other is_top_level_port] && $direction in {output bidirect})} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# The report lists drivers without parasitics, then drivers whose network misses some loads,
# each followed by those loads
set unannotated {}
if {$parasitics ne "none"} {
  step "Annotation"
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ unannotated} $line]} {
      set section drivers
    } elseif {[regexp {Found \d+ partially} $line]} {
      set section loads
    } elseif {[regexp {^  (\S+)} $line -> name] && $section eq "loads"} {
      lappend unannotated "$name (load of $driver)"
    } elseif {[regexp {^ (\S+)} $line -> name]} {
      set driver $name
      set pin [sta::find_pin $name]
      if {$section eq "drivers" && ($pin eq "NULL" || [loaded $pin])} {
        lappend unannotated $name
      }
    }
  }
  set limit $::env(FLAT_MAX_UNANNOTATED)
  puts "Parasitics: [llength $unannotated] loaded drivers or loads unannotated"
  if {[llength $unannotated] > $limit} {
    puts "Unannotated: [join [lrange $unannotated 0 49] {, }]"
    error "[llength $unannotated] loaded drivers or loads have no parasitics, more than $limit"
  }
}

# SLACK

step "Slack"

# Path ends live only until the next search, so each is turned into {slack start end} at once
proc worst_paths {count args} {
  set paths {}
  foreach end [lrange [find_timing_paths {*}$args -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
    lappend paths [list [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  return $paths
}

set timing [open $out/timing.csv w]
csv_row $timing mode corner check scope slack_ps tns_ps violations startpoint endpoint
set worst {}
set totals {}
foreach {check side} {setup max hold min} {
  set paths [worst_paths 5 -path_delay $side -group_path_count 5]
  dict set worst $check all $paths
  set total [list [ps [worst_slack -$side]] [ps [total_negative_slack -$side]] [sta::endpoint_violation_count $side]]
  dict set totals $check $total
  lassign $total slack tns violations
  csv_row $timing $mode $corner $check all $slack $tns $violations {*}[lrange [lindex $paths 0] 1 2]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $out/hold_paths.rpt

# SLICE BOUNDARY

# Link and resolve ports only. The scan and test pins pass straight through the top to its ports.
step "Slice boundary"
set directions {into {q_valid q_data[*] r_ready rst_n} out_of {q_credit r_valid r_data[*] busy}}
foreach {check side} {setup max hold min} {
  dict for {direction ports} $directions {
    set every {}
    foreach slice $slices {
      set pins [get_pins -quiet [lmap port $ports {string cat $slice/ $port}]]
      if {[llength $pins] == 0} {
        error "$slice has none of the pins $ports"
      }
      set paths [worst_paths 1 -path_delay $side -through $pins -group_path_count 1]
      lassign [lindex [concat $paths {{none {} {}}}] 0] slack start end
      csv_row $timing $mode $corner $check ${direction}_$slice $slack "" "" $start $end
      lappend every {*}$paths
    }
    set every [lsort -real -index 0 [lsearch -all -inline -not -index 0 $every none]]
    dict set worst $check $direction [lindex [concat $every {{none {} {}}}] 0]
    lassign [dict get $worst $check $direction] slack start end
    csv_row $timing $mode $corner $check ${direction}_slices $slack "" "" $start $end
  }
}
close $timing

# SLICE PORTS

# A hierarchical pin has no timing vertex, so every slice port is timed at the slice's own cells on
# its net: the loads of an input, the driver of an output. The short wire between the pin and that
# cell is counted on the top's side.
step "Slice ports"

# Latest and earliest arrival, and setup and hold required time, over both edges of a leaf pin
proc pin_times {pin} {
  set times {}
  foreach side {max min} {
    set arrivals {}
    set requireds {}
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        continue
      }
      lappend arrivals $arrival
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend requireds [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      }
    }
    set other [expr {$side eq "max" ? "min" : "max"}]
    dict set times arrival_$side [expr {[llength $arrivals] ? [tcl::mathfunc::$side {*}$arrivals] : ""}]
    dict set times required_$side [expr {[llength $requireds] ? [tcl::mathfunc::$other {*}$requireds] : ""}]
  }
  dict set times slew [get_property $pin slew_max]
  return $times
}

set port_table [open $out/ports.csv w]
csv_row $port_table slice port direction pin cells arrival_max_ps arrival_min_ps required_max_ps required_min_ps \
  slew_ps load_ff
set port_rows 0
foreach slice $slices {
  set boundary [lmap pin [get_pins $slice/*] {list [get_full_name $pin] $pin}]
  foreach entry [lsort -dictionary -index 0 $boundary] {
    lassign $entry name hierarchical
    set port [string range $name [string length $slice/] end]
    set direction [get_property $hierarchical direction]
    if {$port eq "clk"} {
      continue
    }

    set port_cells {}
    set connected [$hierarchical connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [string match $slice/* [get_full_name $other]]
          && [get_property $other direction] eq ($direction eq "input" ? "input" : "output")} {
        lappend port_cells $other
      }
    }
    $connected finish

    # Worst of each figure over the cells, named by the one with the latest arrival
    set port_worst {arrival_max {} arrival_min {} required_max {} required_min {} slew {}}
    set named ""
    set latest ""
    foreach cell $port_cells {
      set times [pin_times $cell]
      foreach {key pick} {arrival_max max arrival_min min required_max min required_min max slew max} {
        set value [dict get $times $key]
        set held [dict get $port_worst $key]
        if {$value ne "" && ($held eq "" || [tcl::mathfunc::$pick $value $held] == $value)} {
          dict set port_worst $key $value
        }
      }
      set arrival [dict get $times arrival_max]
      if {$named eq "" || ($arrival ne "" && ($latest eq "" || $arrival > $latest))} {
        set named $cell
        set latest $arrival
      }
    }

    # Total capacitance on the net of an output's driver, slice wire and top included
    set load ""
    if {$direction ne "input" && [llength $port_cells] == 1} {
      with_output_to_variable net_report [list report_net -digits 2 [get_full_name [$named net]]]
      if {[regexp -line {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
        set load [format %.1f [expr {$high eq "" ? $low : max($low, $high)}]]
      }
    }

    set figures [lmap key {arrival_max arrival_min required_max required_min slew} {
      set value [dict get $port_worst $key]
      expr {$value eq "" ? "none" : [ps $value]}
    }]
    set cell_name [expr {$named eq "" ? "" : [get_full_name $named]}]
    csv_row $port_table $slice $port $direction $cell_name [llength $port_cells] {*}$figures $load
    incr port_rows
  }
}
close $port_table

# CLOCK ARRIVALS

step "Clock arrivals"
set arrivals [open $out/arrivals.csv w]
csv_row $arrivals clock scope kind pin early_ps late_ps
set falling 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  incr falling [llength [all_registers -clock_pins -fall_clock $clock]]
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set name [get_full_name $pin]
    set kind register
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      set kind sram
    }
    csv_row $arrivals $clock [level $name] $kind $name \
      [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]
  }
}
close $arrivals
report_clock_skew -setup -digits 1 > $out/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $out/clock_skew.rpt

# SUMMARY

set summary [open $out/summary.txt w]
puts $summary "Flat timing of rop_top with [llength $slices] slices, mode $mode, corner $corner"
switch $parasitics {
  none {
    puts $summary "WITHOUT PARASITICS: wires are not timed, for development only"
  }
  estimated {
    puts $summary "ESTIMATED PARASITICS from placement, for development only"
  }
  default {
    puts $summary "Extracted parasitics, [llength $unannotated] loaded drivers or loads unannotated"
  }
}
puts $summary "$cells leaf cells, $physical of them tap, fill or decap without a timing view"
puts $summary ""
foreach check {setup hold} {
  lassign [dict get $totals $check] slack tns violations
  puts $summary [format "%-6s WNS %s ps, TNS %s ps, %d violating endpoints" $check $slack $tns $violations]
  foreach path [dict get $worst $check all] {
    puts $summary [format "  %8s  %s -> %s" {*}$path]
  }
}
puts $summary ""
puts $summary "Worst paths across the slice boundary"
foreach check {setup hold} {
  foreach direction {into out_of} {
    lassign [dict get $worst $check $direction] slack start end
    set path [expr {$slack eq "none" ? "no path" : "$start -> $end"}]
    puts $summary [format "  %-6s %-7s %8s  %s" $check [string map {_ " "} $direction] $slack $path]
  }
}
close $summary

# SESSION

set session [open $out/session.csv w]
csv_row $session key value
csv_row $session mode $mode
csv_row $session corner $corner
csv_row $session parasitics $parasitics
foreach {key name} {slice_netlist FLAT_SLICE_NETLIST top_netlist FLAT_TOP_NETLIST sdc FLAT_SDC
                    slice_spef FLAT_SLICE_SPEF top_spef FLAT_TOP_SPEF} {
  if {$parasitics ne "none" || ![string match *spef $key]} {
    csv_row $session $key [file normalize $::env($name)]
  }
}
csv_row $session cells $cells
csv_row $session physical_only $physical
csv_row $session unannotated [llength $unannotated]
csv_row $session falling_edge_registers $falling
csv_row $session clk_period_ps [ps [get_property [get_clocks clk] period]]
csv_row $session slice_ports $port_rows
csv_row $session status complete
close $session

set channel [open $out/summary.txt]
puts [read $channel]
close $channel
