source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/eco_wires.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# NETS FROM THE ROUTER'S LAST REPORT
# A marker that names no net cannot be mended by rerouting, so it stops the stage.
set names {}
if {[info exists ::env(ECO_REROUTE_NETS)] && $::env(ECO_REROUTE_NETS) ne ""} {
  set names $::env(ECO_REROUTE_NETS)
} else {
  set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set text [read $channel]
  close $channel
  foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    if {$nets eq ""} {
      utl::error FLW 9880 "Reroute: a router marker names no net ($sources)"
    }
    foreach {token name} $nets {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
}

if {$names eq ""} {
  utl::info FLW 9881 "Reroute: the router left no marker, wires unchanged"
} else {
  utl::info FLW 9882 "Reroute: [llength $names] nets ([join $names {, }])"
  eco_reroute_nets $names
}
write_db $::env(RESULTS_DIR)/6_1_fill_rerouted.odb
