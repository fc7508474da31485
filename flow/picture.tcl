# ==========================================================================
# picture.tcl: layout picture of a placed or routed design
# ==========================================================================

source flow/kit.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach lef [macro_views lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and keep-outs, without the grid, rows and names
set hidden {"Nets/Power" "Nets/Ground" "Misc/Instances/Names"}
if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
  lappend hidden "Nets/Signal" "Nets/Clock"
}
foreach row [[ord::get_db_block] getRows] {
  lappend hidden "Rows/[[$row getSite] getName]"
}
set options {}
foreach control [lsort -unique $hidden] {
  lappend options -display_option [list $control false]
}

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
