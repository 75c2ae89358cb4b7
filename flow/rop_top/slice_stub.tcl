read_lef $::env(TECH_LEF)
read_lef $::env(SLICE_LEF)

set master [[ord::get_db] findMaster rop_slice]
if {$master eq "NULL"} {
  error "rop_slice not found in $::env(SLICE_LEF)"
}

# PORTS BY BUS
set ports {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set direction [expr {[$term getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set top [expr {[dict exists $ports $base] ? max($bit, [lindex [dict get $ports $base] 1]) : $bit}]
    dict set ports $base [list $direction $top]
  } else {
    dict set ports $name [list $direction -1]
  }
}

# STUB
set lines {}
dict for {name port} $ports {
  lassign $port direction top
  if {$top < 0} {
    lappend lines "  $direction wire $name"
  } else {
    lappend lines "  $direction wire \[$top:0\] $name"
  }
}
set stub [open $::env(SLICE_STUB) w]
puts $stub "(* blackbox *)"
puts $stub "module rop_slice ("
puts $stub [join $lines ",\n"]
puts $stub ");"
puts $stub "endmodule"
close $stub
