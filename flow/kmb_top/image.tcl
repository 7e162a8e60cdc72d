# ----------------------------------------------------------------------
# image.tcl  Layout pictures of a saved stage
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Whole die with the grid, then the cells alone
save_image -resolution 0.5 $::env(IMAGE_PREFIX)_grid.png

# Display controls need the GUI, so the grid is taken out of this copy.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}
save_image -resolution 0.5 $::env(IMAGE_PREFIX)_cells.png

# North centre, where the ingress sits
set die    [[ord::get_db_block] getDieArea]
set centre [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set top    [ord::dbu_to_microns [$die yMax]]
save_image -resolution 0.05 -area [list [expr {$centre - 120}] [expr {$top - 66}] [expr {$centre + 120}] $top] \
    $::env(IMAGE_PREFIX)_centre.png
