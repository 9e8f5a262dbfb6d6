# Parasitics of a routed DEF, extracted as sign-off extracts them
#
# The layout tool's own extraction gave up to 27 ps more setup slack on a
# path than sign-off sees, so the leakage stage times on this extraction,
# run in OpenROAD from the DEF. Vias take the kit's resistances.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The platform's RC settings take the Liberty's units.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
