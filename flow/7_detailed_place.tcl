# ==========================================================================
# 7_detailed_place.tcl: legal placement, placed views and route estimate
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/6_1_spares.odb
read_constraints

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every switching port gets its own buffer, so the neighbour sees one
# known load and the first gate stands next to the pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_spare_cells
estimate_parasitics -placement

report_stage 7_detailed_place
write_db      $layout_dir/7_detailed_place.odb
write_def     $layout_dir/7_detailed_place.def
write_verilog $layout_dir/7_detailed_place.v

report_route_estimate 7_detailed_place
