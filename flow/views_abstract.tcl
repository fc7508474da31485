# ==========================================================================
# views_abstract.tcl: LEF abstract of the finished block
# ==========================================================================

source flow/kit.tcl
read_db $layout_dir/13_eco.odb

write_abstract_lef -bloat_occupied_layers $layout_dir/views/wfu.lef
