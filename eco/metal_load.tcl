# Metal revision 1: database from the spliced DEF

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
puts "Wrote $::env(ECO_DB)"
