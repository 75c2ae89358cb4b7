# LIBRARIES AND NETLISTS
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rop_top

# Functional clocks, with loads as in the top constraints
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_load 5 [all_outputs]

# PARASITICS
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  # The slices by their cell, since u_slice* also names the top's slice clock gates (u_slice_gate*)
  set slices [get_cells -filter "ref_name == rop_slice" *]
  if {[llength $slices] != 8} {
    error "POWER: [llength $slices] rop_slice instances found, 8 expected"
  }
  foreach instance $slices {
    read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
  }
  report_parasitic_annotation
} else {
  puts "POWER note: no parasitics, so wire loads are left out and the figures are estimates"
}

# WINDOWS
set macros [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
puts "POWER note: [llength $macros] SRAM macros are left out of the standard-cell figures"

proc window_power {name vcd} {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation
  report_power
  set result [sta::design_power [sta::cmd_scene]]
  set total [lindex $result 3]
  set macro [lindex $result 19]
  set pad [lindex $result 23]
  set cells [expr {$total - $macro - $pad}]
  puts [format "POWER %s total %.4f mW, macros %.4f mW, standard cells %.4f mW" \
          $name [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}]]
  return $cells
}

set sustained [window_power sustained $::env(SUSTAINED_VCD)]
set idle [window_power idle $::env(IDLE_VCD)]

# RESULT
set percent [expr {100.0 * $idle / $sustained}]
set limit $::env(IDLE_LIMIT_PCT)
puts [format "FIGURE idle_power_pct %.2f" $percent]
if {$percent < $limit} {
  puts [format "POWER PASS idle %.2f%% of sustained, under %s%%" $percent $limit]
} else {
  puts [format "POWER FAIL idle %.2f%% of sustained, limit %s%%" $percent $limit]
}
