# ----------------------------------------------------------------------
# parasitics.tcl  Parasitics of the open database as sign-off's
# ----------------------------------------------------------------------

# The layout tool's own extraction differs from sign-off's by over 1% on
# most nets and by about a third on some slice clock nets (tools/README.rst
# and runs/021_signoff_parasitics.rst). The database is written as DEF
# and extracted by flow/common/extract.tcl in OpenROAD, which reproduces
# sign-off's SPEF; the caller reads the SPEF where its constraints allow.
# A level that holds slices names the slice's LEF (SLICE_LEF). The DEF
# and the extractor's log go to work_dir, by default the SPEF's folder.
proc extract_as_signoff {spef_file {work_dir ""}} {
    if {$work_dir eq ""} { set work_dir [file dirname $spef_file] }
    file mkdir $work_dir
    set name [file rootname [file tail $spef_file]]
    set def_file $work_dir/${name}_extract.def
    set log_file $work_dir/${name}_extract.log
    file delete -force $spef_file
    write_def $def_file
    set lefs {}
    if {[llength [get_cells -quiet -filter "ref_name == kmb_slice"]] > 0} {
        lappend lefs $::env(SLICE_LEF)
    }
    exec env DEF=$def_file SPEF_OUT=$spef_file EXTRACT_LEFS=$lefs \
        openroad -no_splash -threads 1 -exit flow/common/extract.tcl > $log_file 2>@1
    if {![file exists $spef_file] || [file size $spef_file] == 0} {
        error "extract_as_signoff: no SPEF from $def_file, see $log_file"
    }
    file delete $def_file
    return $spef_file
}
