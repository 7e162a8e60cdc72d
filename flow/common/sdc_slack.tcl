# ----------------------------------------------------------------------
# sdc_slack.tcl  Standalone SDC timed against its source's slacks
# ----------------------------------------------------------------------

source flow/common/view_design.tcl

proc read_slacks {file} {
    set values [dict create]
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {[llength $line] == 2} { dict set values {*}$line }
    }
    close $input
    foreach side {setup hold} {
        if {![dict exists $values $side]} { error "sdc_slack: no $side slack in $file" }
    }
    return $values
}
set source [read_slacks $::env(SOURCE_REPORT)]

# SDC_BAD drops every reference pin, and the check must fail.
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(SDC_BAD)] && $::env(SDC_BAD) eq "1"} {
    set input [open $sdc_file]
    set text [read $input]
    close $input
    set dropped [regsub -all { -reference_pin \[get_pins \{[^\}]+\}\]} $text {} text]
    set sdc_file $::env(SLACK_REPORT).sdc
    set output [open $sdc_file w]
    puts -nonewline $output $text
    close $output
    puts "bad input: $dropped reference pins dropped"
}
read_constraints $sdc_file

lassign [worst_slacks] setup hold
set same [expr {$setup eq [dict get $source setup] && $hold eq [dict get $source hold]}]
set verdict [expr {$same ? "PASS" : "FAIL"}]
set line [format "%-4s %-16s %10s %10s   %10s %10s" $verdict [file rootname [file tail $::env(SDC_FILE)]] \
    [dict get $source setup] [dict get $source hold] $setup $hold]
set report [open $::env(SLACK_REPORT) w]
puts $report $line
close $report
puts $line
exit [expr {$same ? 0 : 1}]
