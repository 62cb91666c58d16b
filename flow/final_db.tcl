# Final layout as an OpenROAD database
foreach lef $::env(FINAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
write_db $::env(FINAL_ODB)
