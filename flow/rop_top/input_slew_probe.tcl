# Slew at SS at some slice input pins of the routed top with each size of their top driver, on the
# sign-off parasitics: shows whether a driver size or the wire sets the slew at the pin. Run in the
# flow's environment with CORNERS=slow, for example
#   make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/rop_top/config.mk \
#     WORK_HOME=$PWD/build/rop_top FLOW_VARIANT=r9e ... CORNERS=slow run \
#     RUN_SCRIPT=$PWD/flow/rop_top/input_slew_probe.tcl PROBE_SPEF=build/signoff_r9e/parasitics/SS.spef
# The driver's master is restored after each pin; the database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
read_spef $::env(PROBE_SPEF)

proc probe_slew {pin} {
  sta::redirect_string_begin
  report_slews -corner slow [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\^\s*[-\d.]+:([-\d.]+)\s+v\s*[-\d.]+:([-\d.]+)} $text -> rise fall]} {
    error "no slew at $pin: $text"
  }
  return [expr {max($rise, $fall)}]
}

set block [ord::get_db_block]
foreach {driver pin} $::env(PROBE_PINS) {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    error "no instance $driver"
  }
  set original [$inst getMaster]
  set line [format "%s behind %s (%s): %.1f ps" $pin $driver [$original getName] [probe_slew $pin]]
  foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    append line [format ", %s %.1f" $master [probe_slew $pin]]
  }
  $inst swapMaster $original
  puts "PROBE $line"
}
