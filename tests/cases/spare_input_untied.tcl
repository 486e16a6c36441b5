read_db $::env(CASE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    set pin [$inst findITerm A]
    $inst setDoNotTouch 0
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    puts "CASE [$inst getName]/A left open"
    break
  }
}
write_db $::env(CASE_OUT)
