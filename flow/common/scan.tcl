# An instance name, without the escapes of its brackets, against glob patterns
proc scan_name_matches {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN SWAP

# Every flop takes the SDFH cell of its own drive and Vt. Until the chains are
# stitched, a flop's scan input is looped back from its own output, which adds
# no wire for placement to pull on. Flops that match a pattern in keep stay as
# they are.
proc scan_swap_flops {enable_port {keep {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_bterm [$block findBTerm $enable_port]
  if {$enable_bterm eq "NULL"} {
    utl::error FLW 9201 "No port $enable_port for the scan enable"
  }
  set enable_net [$enable_bterm getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[scan_name_matches $inst $keep]} {
      continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![regexp {^DFFHQNx[123]_} $master_name]} {
      utl::error FLW 9202 "[$inst getName] is a $master_name, which has no scan twin"
    }
    if {![regexp {^DFFHQN(x[123]_ASAP7_75t_(L|R|SL))$} $master_name -> drive]} {
      continue
    }
    set scan_master [$db findMaster "SDFH$drive"]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "${name}_QN"]
      [$flop findITerm QN] connect $output_net
    }
    [$flop findITerm SI] connect $output_net
    incr swapped
  }
  utl::info FLW 9203 "$swapped flops swapped to scan flops"
}

# CHAIN ORDER

# A chain climbs the west half of its strip and comes down the east half, so
# both of its ends lie on the south edge near the pins. Each half is walked in
# bands of six rows, in alternate directions.
proc scan_chain_order {flops} {
  set band_height 1.62
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -real -index 1 $placed]
  set middle [expr {[llength $placed] / 2}]
  set halves [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]]

  set order {}
  foreach half $halves direction {up down} {
    set bands {}
    foreach entry $half {
      dict lappend bands [expr {int([lindex $entry 2] / $band_height)}] $entry
    }
    set band_list [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_list [lreverse $band_list]
    }
    set eastward 1
    foreach band $band_list {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# PORT BUFFERS

proc scan_place_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# A tie cell goes once nothing reads it
proc scan_remove_unread_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      set iterms {}
    }
  }
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

# STITCH

# Chains are balanced by location: the flops are split into one strip of equal
# count per chain, west to east. ASAP7 scan flops have only QN, so every stage
# inverts, which the shift test allows for. Chain c runs from port bit
# first_bit + c. Without a list of flops every scan flop is taken. A flop that
# matches a pattern in no_last never ends a chain.
proc scan_stitch_chains {chains in_format out_format buffer_master {first_bit 0} {flops {}} {no_last {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer [$db findMaster $buffer_master]

  if {![llength $flops]} {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  set flops [lsort -integer -index 1 [lmap inst $flops {list $inst [[$inst getBBox] xMin]}]]
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 9211 "Only $count scan flops for $chains chains"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach entry [lrange $flops $first $last] {
      lappend strip [lindex $entry 0]
    }
    set order [scan_chain_order $strip]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![scan_name_matches [lindex $order $index] $no_last]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 9215 "Every flop of chain $chain matches $no_last"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    set bit [expr {$first_bit + $chain}]

    # Chain input: a buffer at the pin drives the first flop
    set in_bterm [$block findBTerm [format $in_format $bit]]
    set in_net [$in_bterm getNet]
    set loads [$in_net getITerms]
    if {[llength $loads] == 0} {
      set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$bit"]
      [$in_buffer findITerm A] connect $in_net
      set feed [odb::dbNet_create $block "scan_in_chain_$bit"]
      [$in_buffer findITerm Y] connect $feed
      scan_place_at_pin $in_buffer $in_bterm
    } elseif {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
      set feed [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      utl::error FLW 9212 "[$in_bterm getName] already drives logic"
    }

    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $feed
      set feed [[$flop findITerm QN] getNet]
    }

    # Chain output: the constant that the RTL ties to the port gives way to
    # the last flop, through the port buffer if there is one
    set out_bterm [$block findBTerm [format $out_format $bit]]
    set out_net [$out_bterm getNet]
    set driver [scan_driver $out_net]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      set out_buffer [$driver getInst]
      set constant_net [[$out_buffer findITerm A] getNet]
      [$out_buffer findITerm A] disconnect
    } else {
      set constant_net $out_net
      $out_bterm disconnect
      set out_net [odb::dbNet_create $block "scan_out_chain_$bit"]
      $out_bterm connect $out_net
      set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$bit"]
      [$out_buffer findITerm Y] connect $out_net
      scan_place_at_pin $out_buffer $out_bterm
    }
    [$out_buffer findITerm A] connect $feed
    scan_remove_unread_tie $constant_net

    utl::info FLW 9214 "Chain $bit: [llength $order] flops from [$in_bterm getName] to [$out_bterm getName]"
  }
  global_connect
}
