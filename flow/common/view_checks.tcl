# write_timing_model sets the session's derates aside, so the setup and hold arcs that it writes
# hold the block's own clock and data paths without OCV. derate_view_checks times every margin
# again in the session, with its derates, and writes it into the view in place of the one written.
# It also times them without derates and stops unless those equal the view's, so that the paths
# it takes are seen to be those of write_timing_model. It leaves the session without derates or
# input delays, so it comes last.

# Setup and hold margins from each input port to the registers behind it, as write_timing_model
# forms them: the data arrival from the pin less the clock latency at the register, plus the
# register's own check. Keys are port, check, clock, clock edge and data edge.
proc view_check_margins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }

  # All inputs arrive with no delay on one clock at a time, and each is followed on its own. Paths
  # that another clock launches or captures are left to that clock's turn.
  set margins {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $ports
    foreach port $ports {
      set port_name [get_full_name $port]

      # Naming the endpoints keeps each search to the port's own fanout
      set endpoints [get_fanout -from $port -endpoints_only -flat]
      if {[llength $endpoints] == 0} {
        continue
      }
      foreach data_edge {rise fall} {
        set path_ends [find_timing_paths -${data_edge}_from $port -to $endpoints -path_delay min_max \
                         -group_path_count 100 -endpoint_path_count 1]
        foreach path_end $path_ends {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
            continue
          }
          set launch_clock [get_property $path_end startpoint_clock]
          set capture_clock [$path_end target_clk]
          if {$launch_clock eq "" || $capture_clock eq "NULL" || $capture_clock eq ""
              || [get_name $launch_clock] ne $clock_name || [get_name $capture_clock] ne $clock_name} {
            continue
          }
          set arrival [[$path_end path] arrival]
          set latency [$path_end target_clk_delay]
          if {[$path_end min_max] eq "max"} {
            set check setup
            set margin [expr {$arrival - $latency + [$path_end margin]}]
          } else {
            set check hold
            set margin [expr {$latency - $arrival + [$path_end margin]}]
          }
          set clock_edge [dict get {^ rising v falling} [[$path_end target_clk_edge] transition]]
          set key [list $port_name $check $clock_name $clock_edge $data_edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
    unset_input_delay -clock $clock $ports
  }
  return $margins
}

# The view is deleted when it cannot be revised, so that no view without OCV is left behind
proc derate_view_checks {lib_file} {
  if {[catch {revise_view_checks $lib_file} message]} {
    file delete $lib_file
    error $message
  }
}

proc revise_view_checks {lib_file} {
  set clock_of_pin {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_pin [get_full_name $source] [get_name $clock]
    }
  }

  # MARGINS WITH AND WITHOUT DERATES
  set derated [view_check_margins]
  unset_timing_derate
  set nominal [view_check_margins]

  # VIEW
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set unit_line [lsearch -inline -regexp $lines {^\s*time_unit\s*:}]
  if {![regexp {"1(ps|ns)"} $unit_line -> unit]} {
    error "$lib_file: no time unit of 1ps or 1ns"
  }
  set scale [dict get {ps 1e12 ns 1e9} $unit]

  set pin ""
  set related ""
  set timing_type ""
  set data_edge ""
  set added {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set timing_type ""
      set data_edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> data_edge]} {
    } elseif {$data_edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
      if {![regexp {^(setup|hold)_(rising|falling)$} $timing_type -> check clock_edge]} {
        error "$lib_file: $pin has a $timing_type arc, which write_timing_model does not write"
      }
      if {![dict exists $clock_of_pin $related]} {
        error "$lib_file: $pin $timing_type is related to $related, which is no clock source"
      }
      set key [list $pin $check [dict get $clock_of_pin $related] $clock_edge $data_edge]
      if {![dict exists $nominal $key] || ![dict exists $derated $key]} {
        error "$lib_file: no path was timed for $key"
      }
      set nominal_value [expr {[dict get $nominal $key] * $scale}]
      set derated_value [expr {[dict get $derated $key] * $scale}]
      if {abs($nominal_value - $value) > 0.01} {
        error [format "%s: %s is %s in the view and %.5f as timed here" $lib_file $key $value $nominal_value]
      }
      if {$derated_value < $nominal_value - 0.001} {
        error [format "%s: the derates ease %s from %.5f to %.5f" $lib_file $key $nominal_value $derated_value]
      }
      set line [format "%s%.5f%s" $head $derated_value $tail]
      dict set added $key [expr {$derated_value - $nominal_value}]
      set data_edge ""
    }
    lappend output $line
  }
  foreach key [concat [dict keys $derated] [dict keys $nominal]] {
    if {![dict exists $added $key]} {
      error "$lib_file: the view has no arc for $key"
    }
  }

  # A session without derates would leave every arc as it was
  set largest 0.0
  dict for {key margin} $added {
    set largest [expr {max($largest, $margin)}]
  }
  if {[dict size $added] > 0 && $largest < 0.01} {
    error "$lib_file: the derates add nothing to any setup or hold arc"
  }

  set channel [open $lib_file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel

  # Margin added to each arc by the derates
  dict for {key margin} $added {
    puts [format "view check %-24s %-5s %-8s %-7s data %-4s +%.2f" {*}$key $margin]
  }
  puts "view checks: [dict size $added] arcs of $lib_file carry the session's derates"
}
