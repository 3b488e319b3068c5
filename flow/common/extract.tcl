# ===========================================================================
# extract.tcl
# Parasitics of one corner from a routed DEF
# ===========================================================================

source flow/common/extraction.tcl

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)

set corner $env(EXTRACT_CORNER)
lassign [dict get $extraction_factors $corner] resistance coupling ground

extract_parasitics -ext_model_file $env(KIT_RCX)
adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
write_spef $env(EXTRACT_SPEF)
puts "extract: $corner corner, resistance x$resistance, coupling x$coupling, ground x$ground"
