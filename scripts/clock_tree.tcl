# ----------------------------------------------------------------------
# clock_tree.tcl  Insertion delay, skew and bank lead of a level
# ----------------------------------------------------------------------

set level    $::env(LEVEL)
set corner   $::env(LIB_CORNER)
set out_file $::env(CLOCK_REPORT)

set port_skew_limit 30.0
set lead_low        40.0
set lead_high       60.0
if {[info exists ::env(PORT_SKEW_LIMIT)]} { set port_skew_limit $::env(PORT_SKEW_LIMIT) }
if {[info exists ::env(BANK_LEAD_LOW)]}   { set lead_low        $::env(BANK_LEAD_LOW) }
if {[info exists ::env(BANK_LEAD_HIGH)]}  { set lead_high       $::env(BANK_LEAD_HIGH) }

# The lead is built from buffer delay and is planned at the slow corner,
# where the address stage is budgeted. At other corners it shrinks with
# the tree and is reported only.
set lead_corners SS
if {[info exists ::env(BANK_LEAD_CORNERS)]} { set lead_corners $::env(BANK_LEAD_CORNERS) }

# ----------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------

set ::env(LIB_CORNER) $corner
source flow/common/platform.tcl
set_thread_count 4
if {$level eq "kmb_top"} {
    read_liberty $::env(SLICE_CORNER_LIB)
}
read_db $::env(DATABASE)
source scripts/port_nets.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# A pin's arrival is the mean of its early and late rising arrivals, so
# the 5% derates cancel and the spread shows the tree alone.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc summary {pins} {
    set values [lsort -real [lmap pin $pins { arrival $pin }]]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}

proc is_register {cell} {
    set name [get_property $cell ref_name]
    expr {![string match fakeram_* $name] && $name ne "kmb_slice" && ![string match ICG* $name]}
}

set report [open $out_file w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

set failures {}
set figures  {}
say [format "%s, corner %s, parasitics %s" $level $corner $::env(SPEF_FILE)]

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Data ports only: clock sources, the ports held by case analysis
# (scan_en, test_mode) and the scan ports carry no port path in func
# mode, which is the mode whose port skew the sign-off judges. ASYNC_PORTS names inputs that
# are bounded by set_max_delay alone, whose registers have no budget
# counted from the clock (the top's resets).
set async_ports {}
if {[info exists ::env(ASYNC_PORTS)]} { set async_ports $::env(ASYNC_PORTS) }
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_* $name] || $name eq "test_mode" || $name in $async_ports} continue
    lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}

set port_cells [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# CLOCK_BAD=1 moves one port register of the first clock onto the clock
# root net, ahead of its whole tree, and the check must then fail.
if {[info exists ::env(CLOCK_BAD)] && $::env(CLOCK_BAD) eq "1"} {
    set root_net [get_nets -of_objects [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
    foreach pin [all_registers -clock [lindex [all_clocks] 0] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![is_register $cell] || ![dict exists $port_cells [get_full_name $cell]]} continue
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin $root_net $pin
        say "bad input: [get_full_name $pin] moved to net [get_full_name $root_net]"
        break
    }
}

# ----------------------------------------------------------------------
# Each clock
# ----------------------------------------------------------------------

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set register_pins {}
    set port_pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![is_register $cell]} continue
        lappend register_pins $pin
        if {[dict exists $port_cells [get_full_name $cell]]} { lappend port_pins $pin }
    }
    if {[llength $register_pins] == 0} {
        lappend failures "$clock_name has no registers"
        continue
    }

    lassign [summary $register_pins] low mean high
    lappend figures [format "%s insertion %.1f/%.1f/%.1f ps" $clock_name $low $mean $high]
    say ""
    say [format "%-10s %8s %8s %8s %8s %8s" $clock_name registers min mean max spread]
    say [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" "registers" [llength $register_pins] $low $mean $high [expr {$high - $low}]]

    if {[llength $port_pins] > 0} {
        lassign [summary $port_pins] port_low port_mean port_high
        say [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" "port regs" [llength $port_pins] $port_low $port_mean $port_high [expr {$port_high - $port_low}]]
        set worst 0.0
        set worst_pin ""
        foreach pin $port_pins {
            set distance [expr {abs([arrival $pin] - $mean)}]
            if {$distance > $worst} {
                set worst $distance
                set worst_pin [get_full_name $pin]
            }
        }
        say [format "port registers: worst %.1f ps from the mean (limit %.1f) at %s" $worst $port_skew_limit $worst_pin]
        lappend figures [format "port registers within %.1f ps" $worst]
        if {$worst > $port_skew_limit} {
            lappend failures [format "%s port register %.1f ps from the mean" $clock_name $worst]
        }
    } else {
        say "port registers: none"
    }
    if {[llength [info commands mean_clock_arrival]]} {
        say [format "sign-off mean arrival %.1f ps" [mean_clock_arrival $clock_name]]
    }

    set early [lindex [lsort -real [lmap pin $register_pins { get_property $pin arrival_min_rise }]] 0]
    set late  [lindex [lsort -real [lmap pin $register_pins { get_property $pin arrival_max_rise }]] end]
    say [format "derated arrivals: earliest %.1f ps, latest %.1f ps" $early $late]

    # The timer's skew counts clock gates and macros among the registers
    foreach check {setup hold} {
        with_output_to_variable skew_text { report_clock_skew -clock $clock_name -$check -digits 1 }
        if {[regexp "(\\S+) $check skew" $skew_text -> tool_skew]} {
            say [format "timer %s skew %.1f ps" $check $tool_skew]
        }
    }

    # ------------------------------------------------------------------
    # Bank lead (slice)
    # ------------------------------------------------------------------

    set bank_pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*"] {
        lappend bank_pins [get_pins -of_objects $cell -filter "name == clk"]
    }
    if {[llength $bank_pins] > 0} {
        set leads [lsort -real [lmap pin $bank_pins { expr {$mean - [arrival $pin]} }]]
        set sum 0.0
        foreach lead $leads { set sum [expr {$sum + $lead}] }
        set checked [expr {$corner in $lead_corners}]
        set window  [expr {$checked ? "planned $lead_low to $lead_high" : "reported only"}]
        lappend figures [format "bank lead %.1f to %.1f ps (%s)" [lindex $leads 0] [lindex $leads end] $window]
        say [format "bank lead: %d macros, min %.1f mean %.1f max %.1f ps (%s)" \
            [llength $leads] [lindex $leads 0] [expr {$sum / [llength $leads]}] [lindex $leads end] $window]
        if {$checked && ([lindex $leads 0] < $lead_low || [lindex $leads end] > $lead_high)} {
            lappend failures [format "bank lead %.1f to %.1f ps" [lindex $leads 0] [lindex $leads end]]
        }
    }

    # ------------------------------------------------------------------
    # Slice clock pins (top)
    # ------------------------------------------------------------------

    set slice_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == kmb_slice"] -filter "name == $clock_name"]
    if {[llength $slice_pins] > 0} {
        say [format "%-22s %8s %8s" "slice clock pin" arrival "- mean"]
        foreach pin [lsort -dictionary [lmap pin $slice_pins { get_full_name $pin }]] {
            set value [arrival [get_pins $pin]]
            say [format "%-22s %8.1f %8.1f" $pin $value [expr {$value - $mean}]]
        }
    }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

say ""
if {[llength $failures] == 0} {
    say "PASS clock_tree $level $corner: [join $figures {, }]"
    close $report
    exit 0
}
say "FAIL clock_tree $level $corner: [join $failures {, }] ([join $figures {, }])"
close $report
exit 1
