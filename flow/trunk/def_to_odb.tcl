# Routed database from the spliced DEF

foreach lef $::env(TRUNK_LEFS) {
  read_lef $lef
}
read_def $::env(TRUNK_DEF)
write_db $::env(TRUNK_ODB)
