# ----------------------------------------------------------------------
# platform.tcl  ASAP7 views for every layout step
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

# Steps that only the team's layout tool has
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# One corner a session, the slow one (SS) unless LIB_CORNER names TT or FF.
set lib_corner SS
if {[info exists ::env(LIB_CORNER)]} { set lib_corner $::env(LIB_CORNER) }

foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${lib_corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DFFHQx4 has no scan twin, and the xp cells crowd the pins.
proc set_flow_dont_use {} {
    set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
}
