# ECO 2: the spliced layout as the flow's filled database

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

# Spare cells keep their mark for the repair tools
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $::env(ECO_FILL_DB)
