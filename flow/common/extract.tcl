# ----------------------------------------------------------------------
# extract.tcl  Parasitics of a routed level as sign-off extracts them
# ----------------------------------------------------------------------

# Run by OpenROAD (tools/README.rst says why) on a DEF of the level:
# DEF, SPEF_OUT, and EXTRACT_LEFS with the LEFs of the blocks that the
# level holds besides the kit's cells and banks (the slice's, at the top).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
if {[info exists ::env(EXTRACT_LEFS)]} {
    foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance. V1 to V8 take the
# kit's via values from its RC settings, in ohms, and V9, which only the
# grid uses, takes V8's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
