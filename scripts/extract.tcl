# Parasitics of the final layout at one corner
#   LEFS=... FINAL_DEF=srg.def RULES=rules.openrcx... SPEF=out.spef openroad -exit scripts/extract.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
