# ----------------------------------------------------------------------
# eco_setup.tcl  Steps shared by the B0 timing rounds
# ----------------------------------------------------------------------

set eco_start $::env(ECO_START)
set eco_out   $::env(ECO_OUT)
set eco_round $::env(ECO_ROUND)
set eco_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set eco_reports $eco_out/reports
file mkdir $eco_reports

# Steps that only the team's layout tool has
source $::env(ECO_HOOKS)
source flow/common/parasitics.tcl

set eco_fillers {}
foreach vt {R L SL} {
    lappend eco_fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------
# Slack reports
# ----------------------------------------------------------------------

# Each report appends rows to the round's table, so the state before and
# after the repair stand side by side.
set eco_table $eco_reports/${eco_round}_slack.txt
set table [open $eco_table w]
puts $table [format "%-8s %-22s %-12s %10s" stage what scene slack_ps]
close $table

proc eco_row {stage what scene slack} {
    set line [format "%-8s %-22s %-12s %10s" $stage $what $scene \
        [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
    puts $line
    set table [open $::eco_table a]
    puts $table $line
    close $table
}

# Worst setup slack of the paths between two groups, in the slow scene
proc eco_path_slack {from to scene} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -scenes $scene \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

# risk_paths: {name from to ...}, checked in the first scene only
proc eco_report {stage scenes risk_paths} {
    foreach scene $scenes {
        eco_row $stage setup $scene [worst_slack -max -scene $scene]
        eco_row $stage hold  $scene [worst_slack -min -scene $scene]
    }
    foreach {name from to} $risk_paths {
        eco_row $stage $name [lindex $scenes 0] [eco_path_slack $from $to [lindex $scenes 0]]
    }
    report_checks -path_delay max -group_path_count 20 -format end -scenes [lindex $scenes 0] \
        > $::eco_reports/${::eco_round}_${stage}_ends.txt
    report_checks -path_delay min -group_path_count 20 -format end \
        > $::eco_reports/${::eco_round}_${stage}_hold_ends.txt
}

# Ends that miss setup at the slow corner and hold at the fast one can't
# be mended by cell delays. The repair takes back every setup change
# that costs such an end hold slack, so the cells of both their paths are
# held and the other ends are repaired. Returns the names of the ends.
proc eco_hold_window_misses {slow fast} {
    set late [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set late [get_full_name [get_property $path endpoint]] $path
    }
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $fast -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $late $end]} continue
        lappend ends $end
        foreach held [list $path [dict get $late $end]] {
            foreach point [get_property $held points] {
                set pin [get_property $point pin]
                if {![$pin is_top_level_port]} { set_dont_touch [get_cells -of_objects $pin] }
            }
        }
    }
    foreach end $ends { puts "setup and hold both miss at $end, its paths are held" }
    return $ends
}

# ----------------------------------------------------------------------
# Layout state
# ----------------------------------------------------------------------

proc eco_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
          || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
          || [string match TAPCELL* [$master getName]]}
}

# Cells with their master and place, and nets with their pins
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[eco_physical [$inst getMaster]]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {[eco_physical [[$iterm getInst] getMaster]]} continue
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    dict create cells $cells nets $nets
}

# {added resized moved removed}, each a list of cell names
proc eco_cell_changes {before} {
    set was [dict get $before cells]
    set now [dict get [eco_snapshot] cells]
    set added {}
    set resized {}
    set moved {}
    dict for {name state} $now {
        if {![dict exists $was $name]} {
            lappend added $name
            continue
        }
        set old [dict get $was $name]
        if {[lindex $state 0] ne [lindex $old 0]} { lappend resized $name }
        if {[lrange $state 1 end] ne [lrange $old 1 end]} { lappend moved $name }
    }
    set removed {}
    foreach name [dict keys $was] {
        if {![dict exists $now $name]} { lappend removed $name }
    }
    list $added $resized $moved $removed
}

# Nets that gained or lost a pin, new nets among them
proc eco_rewired_nets {before} {
    set was [dict get $before nets]
    set found {}
    dict for {name pins} [dict get [eco_snapshot] nets] {
        if {![dict exists $was $name] || [dict get $was $name] ne $pins} { lappend found $name }
    }
    return $found
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The clock nets, the cells that drive them and the cells they clock
proc eco_clock_tree {} {
    set nets {}
    set cells {}
    set sinks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend cells [$iterm getInst]
            } else {
                lappend sinks [$iterm getInst]
            }
        }
    }
    list $nets [lsort -unique $cells] [lsort -unique $sinks]
}

# Registers and macros keep their cells too, so that no clock net
# changes its loads or pin shapes and has to be routed again.
proc eco_freeze_clock_tree {} {
    lassign [eco_clock_tree] nets cells sinks
    foreach net $nets { $net setDoNotTouch 1 }
    foreach cell [concat $cells $sinks] { $cell setDoNotTouch 1 }
    puts "clock tree held: [llength $nets] nets, [llength $cells] cells, [llength $sinks] sinks"
}

# Pins of every clock net, and master and place of every clock cell
proc eco_clock_state {} {
    lassign [eco_clock_tree] nets cells
    set state {}
    foreach net $nets {
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend state [list [$net getName] [lsort $pins]]
    }
    foreach cell $cells {
        lappend state [list [$cell getName] [[$cell getMaster] getName] {*}[$cell getLocation]]
    }
    lsort $state
}

# ----------------------------------------------------------------------
# Placement and wires of the changed cells
# ----------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
proc eco_place_changes {changed} {
    set free [dict create]
    foreach name $changed { dict set free $name 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "placed [dict size $free] changed cells around [llength $locked] locked ones"
}

proc eco_destroy_wires {names} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "wires destroyed: $destroyed nets"
}

# Signal nets on the pins of the given cells. Clock nets are held.
proc eco_nets_of {cells} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [$net getSigType] in {SIGNAL RESET SCAN}} {
                lappend nets [$net getName]
            }
        }
    }
    lsort -unique $nets
}

proc eco_fill {} {
    filler_placement $::eco_fillers
    global_connect
    check_placement
}

# Counts and names of the round's changes
proc eco_write_changes {added resized moved removed nets} {
    set file [open $::eco_reports/${::eco_round}_changes.txt w]
    foreach {what names} [list added $added resized $resized moved $moved removed $removed nets_rerouted $nets] {
        puts [format "%-14s %6d" $what [llength $names]]
        puts $file [format "%-14s %6d" $what [llength $names]]
    }
    foreach {what names} [list added $added resized $resized moved $moved removed $removed] {
        foreach name $names { puts $file "$what $name" }
    }
    close $file
}

proc eco_write {} {
    write_db      $::eco_out/route.odb
    write_def     $::eco_out/route.def
    write_verilog $::eco_out/route.v
}

# The figures before and after a round are taken on parasitics extracted
# as sign-off extracts them, while the repair keeps the layout tool's
# extraction: on the routed top that extraction read the credit inputs'
# hold 4.9 ps worse than sign-off (run 021).
proc eco_report_as_signoff {stage scenes risk_paths read_constraints} {
    set spef_file [extract_as_signoff $::eco_reports/${::eco_round}_$stage.spef]
    read_spef $spef_file
    $read_constraints
    read_spef $spef_file
    eco_report $stage $scenes $risk_paths
}
