# Macro columns, halos and placement blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc find_macro {block role} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|/)u_${role}/" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 902 "No macro found for $role"
}

# Macro origins snap to the site grid in x, and in y to the least common
# multiple of the row height and the M4 track pitch, measured from the core.
# The SRAM pins are M4 stripes on the same pitch, so they then lie on tracks;
# off the tracks, the detailed router found no path into the pins (run 07).
set m4_rows [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_rows 1] - [lindex $m4_rows 0]}]
set common $row_height
while {$common % $m4_pitch != 0} {
  incr common $row_height
}
set macro_step $common

# Upward stacks round up and downward ones round down, so that snapping never
# narrows the space between two macros of a column.
proc place_macro_at {inst x y orient {rounding ceil}} {
  upvar core_left core_left core_bottom core_bottom site_width site_width macro_step macro_step
  set x [expr {$core_left + round(double($x - $core_left) / $site_width) * $site_width}]
  set steps [expr {double($y - $core_bottom) / $macro_step}]
  set steps [expr {$rounding eq "ceil" ? ceil($steps) : floor($steps)}]
  set y [expr {$core_bottom + int($steps) * $macro_step}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set edge [expr {round($::env(MECC_MACRO_EDGE) * $dbu)}]
set halo [expr {round($::env(MECC_MACRO_HALO) * $dbu)}]
set gap [expr {round($::env(MECC_MID_GAP) * $dbu)}]
set channel [expr {round($::env(MECC_TABLE_CHANNEL) * $dbu)}]
set middle [expr {($core_bottom + $core_top) / 2}]

# West column
# Write-merge lines above the mid-height gap, read-return lines below it,
# mirrored so that the pins face the centre.
set wm0 [find_macro $block wm0]
set line_height [[$wm0 getMaster] getHeight]
set west_x [expr {$core_left + $edge}]
place_macro_at $wm0 $west_x [expr {$middle + $gap / 2}] MY
set wm1 [find_macro $block wm1]
place_macro_at $wm1 $west_x [expr {[[$wm0 getBBox] yMax] + 2 * $halo}] MY
set rr0 [find_macro $block rr0]
place_macro_at $rr0 $west_x [expr {$middle - $gap / 2 - $line_height}] MY floor
place_macro_at [find_macro $block rr1] $west_x [expr {[[$rr0 getBBox] yMin] - 2 * $halo - $line_height}] MY floor

# East column
# Raw codewords from the south edge up, then the two remap tables at the
# north edge with a channel in front of the wear table's pins.
set line_width [[$wm0 getMaster] getWidth]
set east_x [expr {$core_right - $edge - $line_width}]
set raw2 [find_macro $block raw2]
place_macro_at $raw2 $east_x [expr {$core_bottom + $edge}] R0
set raw1 [find_macro $block raw1]
place_macro_at $raw1 $east_x [expr {[[$raw2 getBBox] yMax] + 2 * $halo}] R0
place_macro_at [find_macro $block raw0] $east_x [expr {[[$raw1 getBBox] yMax] + 2 * $halo}] R0

set wear [find_macro $block wear]
set table_width [[$wear getMaster] getWidth]
set table_height [[$wear getMaster] getHeight]
set table_y [expr {$core_top - $edge - $table_height}]
place_macro_at $wear [expr {$core_right - $edge - $table_width}] $table_y R0 floor
place_macro_at [find_macro $block map] [expr {$core_right - $edge - 2 * $table_width - $channel}] $table_y R0 floor

# Halos and pin-edge blockages
# Each pin edge gets a soft blockage, which global placement leaves empty and
# later repair may fill, to keep room for pin escape and for the hold buffers
# that the SRAM inputs need. A blockage with a density limit would be taken as
# a hard one by the detailed placer, whose row check then fails on the taps.
set blockage_width [expr {round($::env(MECC_PIN_BLOCKAGE) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $blockage_width}]
  } else {
    set x1 [expr {[$box xMin] - $blockage_width}]
    set x2 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x1 [expr {[$box yMin] - $halo}] $x2 [expr {[$box yMax] + $halo}]]
  $blockage setSoft
}

# Room for the write-reserve change
# The tracker's accept logic sits at mid-height in the centre. A soft
# blockage keeps global placement out of it, so that most of its sites are
# still free for the later ECO.
set centre_x [expr {($core_left + $core_right) / 2}]
set eco_width [expr {round(30 * $dbu)}]
set eco_height [expr {round(12 * $dbu)}]
set eco_room [odb::dbBlockage_create $block [expr {$centre_x - $eco_width / 2}] [expr {$middle - $eco_height / 2}] \
  [expr {$centre_x + $eco_width / 2}] [expr {$middle + $eco_height / 2}]]
$eco_room setSoft

source $::env(MECC_ROOT)/flow/pins.tcl
