source $::env(COMMON_FLOW)/scan.tcl

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to through the clock gates
proc scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [expr {[$gate findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$gate findITerm $input] getNet]
  }
  utl::error FLW 9411 "No clock port found for [$flop getName]"
}

set core_flops {}
set ring_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [scan_clock_port $inst] {
    clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {utl::error FLW 9412 "[$inst getName] is clocked by neither clk nor ring_clk"}
  }
}

# CHAINS
# Three clk chains on scan_in[32..34] and one ring_clk chain on scan_in[35]. No chain mixes
# the clocks, and a synchronizer's first stage never ends one.
scan_stitch_chains 3 {scan_in[%d]} {scan_out[%d]} BUFx2_ASAP7_75t_R 32 $core_flops {*/stage1*}
scan_stitch_chains 1 {scan_in[%d]} {scan_out[%d]} BUFx2_ASAP7_75t_R 35 $ring_flops {*/stage1*}

# RELEASE REGIONS
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# PLAIN CHANNELS
if {$::env(CHANNEL_BLOCKAGES)} {
  source $::env(TOP_FLOW)/plain_channels.tcl
}
