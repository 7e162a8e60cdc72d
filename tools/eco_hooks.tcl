# ----------------------------------------------------------------------
# eco_hooks.tcl  laypnr steps of the B0 timing rounds
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] flow_hooks.tcl]

# Every change must be a size, a threshold voltage, a new buffer or a
# move. Pin swaps, rebuilt cones, removed buffers and copied gates are
# left out, so the frozen logic holds.
proc eco_keep_logic {} {
    set_opt_config -keep_logic 1
}

# No cell gets smaller either. That saves nothing in an ECO, counts
# against the 4%, and spends the slack of port paths that the top times
# through the slice's view: in a trial 26 smaller cells gained 0.6 ps at
# one slice input and cost the top 10 ps at the south pair ports.
proc eco_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_remap -skip_pin_swap \
        -skip_buffer_removal -skip_gate_cloning -skip_size_down
}

# Only the ends that miss the margin get hold cells. Without
# -hold_missed_only the repair also pads ends that meet it narrowly,
# some 1,700 cells in the slice for 5 ends that missed.
proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# The router can stop on a routed block with DRT-1231 (a pin without an
# access point) on nets that the round never touched. Their wires are
# destroyed as well, and the route runs once more.
proc eco_detailed_route {drc_report} {
    if {![catch {detailed_route -output_drc $drc_report} message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    set block [ord::get_db_block]
    set nets {}
    foreach {whole inst pin} [regexp -all -inline {([^\s/()]+)/([A-Za-z0-9_]+)} $message] {
        set found [$block findInst $inst]
        if {$found eq "NULL" || $found eq ""} continue
        set iterm [$found findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} { lappend nets [$net getName] }
    }
    if {![llength $nets]} { error $message }
    puts "router stopped on [llength $nets] nets without pin access, routing them again"
    eco_destroy_wires [lsort -unique $nets]
    detailed_route -output_drc $drc_report
}

proc eco_wiring_check {} {
    check_wiring
}
