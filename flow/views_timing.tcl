# ==========================================================================
# views_timing.tcl: parasitics and timing model at one corner
# ==========================================================================

source flow/kit.tcl

# One corner a session, or every model would carry the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $layout_dir/views
read_libraries $corner
read_db $layout_dir/13_eco.odb

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

extract_routed
write_spef $view_dir/wfu_$corner.spef

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

# The constraints carry no driving cell, which the model would otherwise
# count into every arc. The parasitics are read again behind the loads
# that the constraints set.
set ::clock_tree_built 1
read_constraints
read_spef $view_dir/wfu_$corner.spef

write_timing_model -library_name wfu_$corner $view_dir/wfu_$corner.lib
report_stage views_$corner
