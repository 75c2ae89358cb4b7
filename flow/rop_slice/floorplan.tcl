set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# BANKS

# Bank 2b+w holds word w of buffer b. The generate blocks name it buffers[b].words[w].
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {buffers\[(\d)\]\.words\[(\d)\]} $name -> buffer word]} {
    dict set banks [expr {2 * $buffer + $word}] $inst
  } elseif {[regexp {bank_?(\d)} $name -> bank]} {
    dict set banks $bank $inst
  } else {
    utl::error FLW 9101 "No bank number in the SRAM name $name"
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 9102 "Expected banks 0 to 3, found [lsort [dict keys $banks]]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# The gap between stacked banks is the two row halos, so no row runs between
# them. It is a multiple of the M4 pitch, which keeps the lower bank's pins on
# track as well.
set bank_gap 1.632

# Lane 0 owns banks 0 and 2 on the west edge, with their pins mirrored to face
# east. Lane 1 owns banks 1 and 3 on the east edge, pins facing west.
set north_y [expr {$core_uy - $bank_height}]
set south_y [expr {$north_y - $bank_gap - $bank_height}]
set east_x [expr {$core_ux - $bank_width}]
foreach {bank x y orient} [list \
  0 $core_lx $north_y MY \
  2 $core_lx $south_y MY \
  1 $east_x $north_y R0 \
  3 $east_x $south_y R0] {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 9103 "Bank $bank [$inst getName] at $x $y $orient"
}

# Pin access and the hold buffers of the bank inputs (about five an input)
# need room beside each pin edge. Soft blockages keep global placement out of
# a strip there, while legalization and repair may still use it.
set access_width 2.16
set stack_top $core_uy
set stack_bottom [expr {$south_y - $::env(MACRO_ROWS_HALO_Y)}]
set west_edge [expr {$core_lx + $bank_width + $::env(MACRO_ROWS_HALO_X)}]
set east_edge [expr {$east_x - $::env(MACRO_ROWS_HALO_X)}]
create_blockage -region [list $west_edge $stack_bottom [expr {$west_edge + $access_width}] $stack_top] -soft
create_blockage -region [list [expr {$east_edge - $access_width}] $stack_bottom $east_edge $stack_top] -soft

# PINS

# One group on the south edge at the east end, in the order of the link and
# resolve buses, from the corner westwards. Bits alternate between M3 and M5,
# a pair every 0.144 um (four M3 and three M5 tracks), and the clock keeps an
# empty slot on either side.
set pin_order {q_valid}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend pin_order "q_data\[$bit\]"
}
lappend pin_order q_credit {} clk {} r_valid r_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pin_order "r_data\[$bit\]"
}
lappend pin_order busy rst_n test_mode scan_en
for {set chain 0} {$chain < 4} {incr chain} {
  lappend pin_order "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend pin_order "scan_out\[$chain\]"
}

set slot_pitch 0.144
set first_slot [expr {int(($core_ux - 2.0 - 0.009) / $slot_pitch)}]
set index 0
foreach pin $pin_order {
  set slot [expr {$first_slot - $index / 2}]
  if {$index % 2 == 0} {
    set layer M3
    set x [expr {0.009 + $slot * $slot_pitch}]
    set size {0.018 0.234}
  } else {
    set layer M5
    set x [expr {0.069 + $slot * $slot_pitch}]
    set size {0.024 0.234}
  }
  incr index
  if {$pin eq ""} {
    continue
  }
  if {[$block findBTerm $pin] eq "NULL"} {
    utl::error FLW 9104 "Port $pin is missing from the netlist"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x 0.117] -pin_size $size \
    -force_to_die_boundary
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 9105 "Port [$bterm getName] has no place in the pin order"
  }
  incr placed
}
utl::info FLW 9106 "$placed ports on the south edge from x [format %.3f [expr {0.009 + ($first_slot - ($index - 1) / 2) * $slot_pitch}]] to [format %.3f [expr {0.069 + $first_slot * $slot_pitch}]]"
