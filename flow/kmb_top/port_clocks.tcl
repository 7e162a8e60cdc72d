# ----------------------------------------------------------------------
# port_clocks.tcl  Clock leaves of the top's registers on port paths
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the top's own
# registers, and the sign-off holds each register on a port path within
# 5% of the period of that mean, at every corner. The mean is set by the
# registers behind the clock gates, whose branches start after a gate
# and run deeper; the ungated registers at the ports hang on the taps
# and come about 120 ps early at SS (run 015: 133 ps on clk_core, 107 ps
# on clk_fe). Their leaves get buffer stages in front of them, one stage
# at a time, until they reach the mean at SS. The stages use the tree's
# own SLVT buffers, so that they scale with the gated branches from
# corner to corner. All stages are BUFx12f, which add about 12 ps each at
# SS, less than the BUFx2's 15, so the registers stop nearer the mean.

# Data ports: neither clocks nor the held test inputs, the scan ports or
# the asynchronous resets, whose paths the constraints bound apart.
proc port_data_ports {ports} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {[string match scan_* $name] || [string match rst_* $name] || $name eq "test_mode"} continue
        lappend found $port
    }
    return $found
}

proc is_top_register {cell} {
    set name [get_property $cell ref_name]
    expr {$name ne "kmb_slice" && ![string match ICG* $name]}
}

# Clock pins of the top's registers on port paths, for one clock
proc port_register_pins {clock} {
    set cells [dict create]
    foreach pin [get_fanout -from [port_data_ports [all_inputs]] -endpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [port_data_ports [all_outputs]] -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![is_top_register $cell]} continue
        if {[dict exists $cells [get_full_name $cell]]} { lappend pins $pin }
    }
    return $pins
}

proc port_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
        error "port_clocks: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc port_group_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [port_arrival $pin $scene]}] }
    expr {$sum / [llength $pins]}
}

# Delays the port registers of a clock towards its mean at SS. Each leaf
# net's port registers get stages while a stage brings them nearer the
# mean.
proc delay_port_clocks {clock {most_stages 10}} {
    set pins [port_register_pins $clock]
    if {![llength $pins]} { error "port_clocks: $clock has no registers on port paths" }
    set groups [dict create]
    foreach pin $pins { dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin }
    set added 0
    dict for {net group} $groups {
        set count [llength $group]
        set master BUFx12f_ASAP7_75t_SL
        # The first stage drives the registers; each later one is put in
        # front of the chain's head, where it drives one buffer.
        set head ""
        set chain {}
        set mean [mean_clock_arrival $clock func_slow]
        for {set stage 0} {$stage < $most_stages} {incr stage} {
            set gap [expr {$mean - [port_group_arrival $group func_slow]}]
            # A stage at SS adds 15 to 25 ps: one goes in while the gap
            # is over half of that.
            if {$gap < 10.0} break
            if {$head eq ""} {
                set loads $group
                set cell $master
            } else {
                set loads [get_pins -of_objects [get_cells $head] -filter "direction == input"]
                set cell BUFx12f_ASAP7_75t_SL
            }
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
                -buffer_name port_clock_delay -net_name port_clock_delay]
            set head [get_name $buffer]
            lappend chain $head
            incr added
            estimate_parasitics -placement
        }
        # The stages keep their cells through later repairs.
        foreach name $chain { set_dont_touch [get_cells $name] }
        puts [format "port clocks %-8s %-28s %3d registers, %6.1f ps after the mean at SS, %6.1f ps at FF" \
            $clock $net $count [expr {[port_group_arrival $group func_slow] - [mean_clock_arrival $clock func_slow]}] \
            [expr {[port_group_arrival $group func_fast] - [mean_clock_arrival $clock func_fast]}]]
    }
    puts "port clocks $clock: $added stages"
    return $added
}
