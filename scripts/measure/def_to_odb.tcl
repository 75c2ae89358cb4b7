foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
read_def $::env(MEASURE_DEF)
write_db $::env(MEASURE_ODB)
