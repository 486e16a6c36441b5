foreach lef $::env(R12_LEFS) {
  read_lef $lef
}
read_def $::env(R12_DEF)
write_db $::env(R12_DB)
