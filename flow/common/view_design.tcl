# ----------------------------------------------------------------------
# view_design.tcl  One level's hand-off views linked for timing
# ----------------------------------------------------------------------

# The kit's cells at LIB_CORNER, the banks, and for the top the slice's
# timing model. No LEF is read, so fillers and taps stay empty boxes.
# The sequential cells come from SEQ_LIB_DIR, which holds the copies that
# sign-off times with.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_corner $::env(LIB_CORNER)

foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${lib_corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SLICE_CORNER_LIB)]} { read_liberty $::env(SLICE_CORNER_LIB) }

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# The constraints pick their reference registers from the wired tree,
# so the SPEF goes first. It is read again after the SDC, because a load
# set after the SPEF is timed wrongly until then.
proc read_constraints {sdc_file} {
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)
}

# Worst setup and hold slack, ps to three places
proc worst_slacks {} {
    list [format %.3f [sta::worst_slack -max]] [format %.3f [sta::worst_slack -min]]
}
