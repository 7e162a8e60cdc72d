# ----------------------------------------------------------------------
# pdn.tcl  Top power grid over strips and slices
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M1 to M6 stop at the slices, so they serve the strips and the west
# margin. M7 runs over the whole die and crosses every M6 strap of the
# slices, since M6 and M8 both run east to west.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 4.65  -pitch 12.5 -offset 3.0

# The flip-chip bumps stand at x = 15.25 + 25k, VDD on even k and VSS
# on odd k, 50 um apart on each rail. Each bump column gets two M9
# straps, 8 um apart, under its 16-um pad, and sign-off feeds the rails
# at those points. The offsets place strap centres.
foreach {net first} {VDD 11.25 VSS 36.25} {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50.0 -offset $first                -nets $net
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50.0 -offset [expr {$first + 8.0}] -nets $net
}

# V6 and V8 arrays at the default pitch break the cut spacing of the
# kit, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# The top grid keeps one row off the north and south edges of each
# slice, clear of its M5 pins there.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells kmb_slice -halo {0 0.27 0 0.27}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
