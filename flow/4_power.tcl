# ==========================================================================
# 4_power.tcl: taps and the supply grid up to M9
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/3_pins.odb
read_constraints

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

# Rows keep the macros' own halo.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_halo [expr {double([[$inst getHalo] xMin]) / $micron}]
    break
  }
}

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25.0

cut_rows -endcap_master $tap_master -halo_width_x $row_halo -halo_width_y $row_halo

# Rows inside a channel keep-out would need taps of their own, so they go.
set channel_rows 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set keep_out [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$keep_out xMin] && [$box xMax] <= [$keep_out xMax] &&
        [$box yMin] >= [$keep_out yMin] && [$box yMax] <= [$keep_out yMax]} {
      odb::dbRow_destroy $row
      incr channel_rows
    }
  }
}
puts "channel rows    $channel_rows removed"

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo

# Every row piece, beside the macros too, must hold a tap.
set taps_by_row {}
set tap_count   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    incr tap_count
  }
}
set bare_rows {}
foreach row [$block getRows] {
  set box    [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend bare_rows [$row getName]
  }
}
puts "taps            $tap_count in [llength [$block getRows]] row pieces"
if {[llength $bare_rows] > 0} {
  error "row pieces without a tap: $bare_rows"
}

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# M7 straps carry the current from M6 up to M8. A stack from M5 straight
# to M8 leaves M6 and M7 patches as tall as the M8 strap, beyond the
# deck's largest M6 width. Cut pitches keep V6 and V8 apart as the deck
# asks, which the technology LEF does not.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 2.750
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# Dense M5 straps cross the macros' M4 supply stripes and join the core's
# M6 straps, which run on over the macros with M7 and M8.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.960 -pitch 2.16 -offset 0.540

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Grid checks
# --------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

report_stage 4_power
write_db $layout_dir/4_power.odb
