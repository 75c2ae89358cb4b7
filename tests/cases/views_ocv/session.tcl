set step $::env(CASE_STEP)
set corner $::env(CASE_CORNER)
set way $::env(CASE_WAY)
set work $::env(CASE_WORK)
set case_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $case_dir .. .. .. flow common]

# LIBRARIES
# The flow writes views in openroad, which links only cells that it has read from LEF
set platform_dir $::env(CASE_PLATFORM_DIR)
if {[llength [info commands read_lef]]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set lib_dir $platform_dir/lib/NLDM
set corner_tag [string toupper $corner]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_${corner_tag}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib

# WIRES
# Each wire is a driver, its loads, and the resistance (ohm) and capacitance (fF) between them.
# A pin on the block's edge is named by its port and stands for the cell pin behind that port.
set block_wires {
  clock_0 {clock_buffer_0:Y} {clock_buffer_1:A} 2000 12
  clock_1 {clock_buffer_1:Y} {clock_buffer_2:A} 2000 12
  clock_2 {clock_buffer_2:Y} {capture_0:CLK capture_1:CLK launch:CLK} 2000 16
  input_stage_0 {input_buffer_0:Y} {input_buffer_1:A} 2000 12
  input_stage_1 {input_buffer_1:Y} {capture_0:D} 2000 12
  input_stage_2 {input_buffer_2:Y} {capture_1:D} 2000 12
  captured_0_n {capture_0:QN} {combine:A} 300 2
  captured_1_n {capture_1:QN} {combine:B} 300 2
  launch_d {combine:Y} {launch:D} 300 2
  launched_n {launch:QN} {output_buffer_0:A output_buffer_2:A} 2000 12
  output_stage {output_buffer_0:Y} {output_buffer_1:A} 2000 12
}
set top_wires {
  clock_0 {clock_buffer_0:Y} {clock_buffer_1:A} 800 6
  clock_1 {clock_buffer_1:Y} {clock_buffer_2:A} 800 6
  clock_2 {clock_buffer_2:Y} {sink_0:CLK sink_1:CLK} 800 8
  block_out[0] {u_block:data_out[0]} {from_block_0:A} 300 2
  block_out[1] {u_block:data_out[1]} {from_block_1:A} 300 2
  sink_d[0] {from_block_0:Y} {sink_0:D} 300 2
  sink_d[1] {from_block_1:Y} {sink_1:D} 300 2
}
set block_edge {
  u_block:data_out[0] u_block/output_buffer_1:Y
  u_block:data_out[1] u_block/output_buffer_2:Y
}

# Writes the wires as SPEF, each as two segments to a star of its loads
proc write_wires {path wires edge} {
  set channel [open $path w]
  puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"ocv\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $channel "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach {net driver loads resistance capacitance} $wires {
    set driver [string map $edge $driver]
    puts $channel "*D_NET $net $capacitance\n*CONN"
    puts $channel "*I $driver O"
    foreach load $loads {
      puts $channel "*I [string map $edge $load] I"
    }
    puts $channel "*CAP\n1 $net:1 [expr {$capacitance / 2.0}]\n2 $net:2 [expr {$capacitance / 2.0}]\n*RES"
    puts $channel "1 $driver $net:1 [expr {$resistance * 0.1}]"
    puts $channel "2 $net:1 $net:2 [expr {$resistance * 0.8}]"
    set index 3
    foreach load $loads {
      puts $channel "$index $net:2 [string map $edge $load] [expr {$resistance * 0.1}]"
      incr index
    }
    puts $channel "*END\n"
  }
  close $channel
}

proc slack {endpoint delay} {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay $delay] 0]
  if {$path_end eq ""} {
    error "no $delay path to $endpoint"
  }
  return [format %.2f [sta::time_sta_ui [$path_end slack]]]
}

if {$step eq "views"} {
  # BLOCK VIEW, as the flow writes it
  read_verilog $case_dir/ocv_block.v
  link_design ocv_block
  if {$way eq "new"} {
    read_sdc $case_dir/ocv_block_views.sdc
  } else {
    set block_drivers 0
    set block_derates 0
    read_sdc $case_dir/ocv_block.sdc
  }
  write_wires $work/block.spef $block_wires {}
  read_spef $work/block.spef
  report_parasitic_annotation
  report_worst_slack -max
  report_worst_slack -min
  set lib_file $work/ocv_block_$corner.lib
  write_timing_model -library_name ocv_block_$corner $lib_file
  file copy -force $lib_file $work/ocv_block_$corner.nominal.lib
  if {$way eq "new"} {
    source $flow_dir/view_checks.tcl
    derate_view_checks $lib_file
  }

} else {
  # The nominal sessions take the derates out of the top's constraints and time the view as
  # write_timing_model wrote it, so they show what the view misses without OCV.
  set derates $::env(CASE_DERATES)
  if {$step eq "flat"} {
    # FLAT
    read_verilog $case_dir/ocv_block.v
    read_verilog $case_dir/ocv_top.v
    link_design ocv_top
    read_sdc $case_dir/ocv_top.sdc
    write_wires $work/flat_top.spef $top_wires $block_edge
    write_wires $work/block.spef $block_wires {}
    read_spef $work/flat_top.spef
    read_spef -path u_block $work/block.spef
    set block_pins {
      data_in[0] u_block/capture_0/D data_in[1] u_block/capture_1/D
      data_out[0] sink_0/D data_out[1] sink_1/D
    }
  } else {
    # TOP ON THE VIEW
    if {$derates} {
      read_liberty $work/ocv_block_$corner.lib
    } else {
      read_liberty $work/ocv_block_$corner.nominal.lib
    }
    read_verilog $case_dir/ocv_top.v
    link_design ocv_top
    read_sdc $case_dir/ocv_top.sdc
    write_wires $work/model_top.spef $top_wires {}
    read_spef $work/model_top.spef
    set block_pins {
      data_in[0] u_block/data_in[0] data_in[1] u_block/data_in[1]
      data_out[0] sink_0/D data_out[1] sink_1/D
    }
  }
  if {!$derates} {
    unset_timing_derate
  }

  # SLACK AT THE BLOCK'S PINS
  report_parasitic_annotation
  set delay [dict get {ss max ff min} $corner]
  set check [dict get {ss setup ff hold} $corner]
  set results [open $work/$step.$derates.$corner.txt w]
  foreach {pin endpoint} $block_pins {
    report_checks -to $endpoint -path_delay $delay -format full_clock_expanded -digits 2
    puts $results "$check $pin [slack $endpoint $delay]"
  }
  close $results
}
