# ----------------------------------------------------------------------
# synth.tcl  Synthesis of a level at the slow corner
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl LEVEL OUTDIR RTL_FILES...

lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set_thread_count 4

# Every threshold voltage at SS, then the bank macros, whose files would
# otherwise set the time unit.
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# A top holds its hardened slice as a black box, and reads the slice
# view once the slice has been laid out.
set slice_of_top [dict create kmb_top kmb_slice kmb8_top kmb8_slice]
if {[dict exists $slice_of_top $level] && [info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan flops enter only by the scan swap.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {[dict exists $slice_of_top $level]} {
    read_rtl -top $level -blackbox [dict get $slice_of_top $level] -ignore_assertions $rtl_files
    set_reset_inputs {rst_core_n rst_fe_n}
} else {
    read_rtl -top $level -ignore_assertions $rtl_files
    set_reset_inputs rst_core_n
}

# Registers stay as written, with their own polarity, so that the RTL
# checks of sign-off and the equivalence proof can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, so no
# estimated tree is taken off them.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                 > $out_dir/synth_results.txt
report_cell_usage -flat        > $out_dir/synth_cells.txt
report_estimate -path_count 20 > $out_dir/synth_estimate.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
