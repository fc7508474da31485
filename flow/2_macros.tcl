# ==========================================================================
# 2_macros.tcl: bank pairs in one row along the south edge
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/1_floorplan.odb
read_constraints

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# --------------------------------------------------------------------------
# Banks from instance names
# --------------------------------------------------------------------------

# A field is a word, singular or plural, with its number attached (slot0)
# or in the next word (banks[2]).
proc field_value {words field} {
  set index [lsearch -regexp $words "^${field}s?\[0-9\]*\$"]
  if {$index < 0} {
    return ""
  }
  set word [lindex $words $index]
  if {[regexp {[0-9]+$} $word number]} {
    return $number
  }
  set next [lindex $words [expr {$index + 1}]]
  if {[regexp {^[0-9]+$} $next]} {
    return $next
  }
  return ""
}

set macro_master fakeram_256x64
set banks        {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name  [$inst getName]
  set words [split [string tolower $name] "._/\[\]\\"]
  set words [lsearch -all -inline -not -exact [split [join $words _] _] ""]

  set slot   [field_value $words slot]
  set parity [field_value $words parity]
  set bank   [field_value $words bank]
  if {$parity eq "" && [lsearch $words even] >= 0} {
    set parity 0
  }
  if {$parity eq "" && [lsearch $words odd] >= 0} {
    set parity 1
  }
  if {$slot eq "" && $bank ne ""} {
    set slot   [expr {$bank / 2}]
    set parity [expr {$bank % 2}]
  }

  set half ""
  if {[lsearch -regexp $words {^(low|lo)$}] >= 0} {
    set half low
  }
  if {[lsearch -regexp $words {^(high|hi)$}] >= 0} {
    set half high
  }

  if {$slot eq "" || $parity eq "" || $half eq ""} {
    error "macro $name: slot, parity or half not found in its name"
  }
  dict set banks "$slot $parity" $half $inst
}

if {[dict size $banks] != 4} {
  error "found [dict size $banks] banks of $macro_master, expected 4"
}

# --------------------------------------------------------------------------
# Row geometry
# --------------------------------------------------------------------------

set first_inst   [dict get $banks {0 0} low]
set macro_width  [expr {double([[$first_inst getMaster] getWidth]) / $micron}]
set macro_height [expr {double([[$first_inst getMaster] getHeight]) / $micron}]
set site         [[lindex [$block getRows] 0] getSite]
set site_width   [expr {double([$site getWidth]) / $micron}]
set row_height   [expr {double([$site getHeight]) / $micron}]
set core_left    [expr {double([$core xMin]) / $micron}]
set core_bottom  [expr {double([$core yMin]) / $micron}]
set core_width   [expr {double([$core dx]) / $micron}]

set channel      6.0
set pair_gap     1.0
set row_spare    5.0
set free_corner  25.0
set halo         1.08

# A core too narrow for the full free corner keeps 10 um there, and the
# ring node and the synchronizers then have to sit above the row.
set pairs      [dict size $banks]
set row_length [expr {$free_corner + 2 * $pairs * $macro_width + $pairs * $channel + ($pairs - 1) * $pair_gap}]
if {$core_width < $row_length + $row_spare} {
  set free_corner 10.0
}

# Offsets are rounded up to whole sites, so every gap is at least its size.
proc site_x {offset} {
  return [expr {$::core_left + ceil($offset / $::site_width - 1e-6) * $::site_width}]
}

# --------------------------------------------------------------------------
# Bank pairs
# --------------------------------------------------------------------------

# Slot 0 banks start behind the free corner. Slot 1 banks end at the east
# edge of the core, so that each slot keeps to its own half, or follow slot 0
# one gap behind where the core is too narrow for that. Site rounding may
# add up to a site at each macro, which the four sites of margin take up.
# Each pair turns its pin edges to the channel between its two macros.
set slot_length [expr {2 * (2 * $macro_width + $channel) + $pair_gap}]
set slot_starts [list $free_corner \
  [expr {max($free_corner + $slot_length + $pair_gap, $core_width - $slot_length - 4 * $site_width)}]]

foreach bank {{0 0} {0 1} {1 0} {1 1}} {
  if {[lindex $bank 1] == 0} {
    set offset [lindex $slot_starts [lindex $bank 0]]
  }
  set low  [dict get $banks $bank low]
  set high [dict get $banks $bank high]

  set low_x [site_x $offset]
  place_macro -macro_name [$low getName] -location [list $low_x $core_bottom] -orientation MY
  set offset [expr {$low_x - $core_left + $macro_width + $channel}]

  set high_x [site_x $offset]
  place_macro -macro_name [$high getName] -location [list $high_x $core_bottom] -orientation R0
  set offset [expr {$high_x - $core_left + $macro_width + $pair_gap}]

  # The channel keep-out reaches up to the first row above the halo, so
  # that no short row is left in the channel mouth.
  set channel_top [expr {$core_bottom + ceil(($macro_height + $halo) / $row_height - 1e-6) * $row_height}]
  set channel_box [list [expr {$low_x + $macro_width}] $core_bottom $high_x $channel_top]
  odb::dbBlockage_create $block {*}[lmap value $channel_box {expr {round($value * $micron)}}]
  puts [format "channel         %.3f to %.3f um" [lindex $channel_box 0] [lindex $channel_box 2]]
}

# --------------------------------------------------------------------------
# Fixed macros and halos
# --------------------------------------------------------------------------

# The halo also clears the gaps between pairs.
set halo_size [expr {round($halo * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_size $halo_size $halo_size $halo_size
  set box [$inst getBBox]
  puts [format "macro           %-56s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
puts [format "slots           from %.3f and %.3f um, %.3f um spare in the row" \
  [expr {$core_left + [lindex $slot_starts 0]}] [expr {$core_left + [lindex $slot_starts 1]}] \
  [expr {$core_width - $free_corner - 2 * $slot_length}]]

report_stage 2_macros
write_db $layout_dir/2_macros.odb
