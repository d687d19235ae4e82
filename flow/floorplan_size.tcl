# Core size from the synthesized netlist and the macros

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
if {$site eq "NULL"} {
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
# Every DFFHQN flop becomes its SDFH twin after the floorplan, so it is
# counted here at the scan flop's size.
set cell_area 0.0
set macro_area 0.0
set macro_column 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeram7_64x256"} {
      set macro_height [expr {double([$master getHeight]) / $dbu}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(MECC_CORE_UTILIZATION) / 100.0}]
set aspect $::env(MECC_CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# The west column holds four 64x256 macros and the mid-height gap.
set halo $::env(MECC_MACRO_HALO)
set column_height [expr {4 * $macro_height + 4 * $halo + $::env(MECC_MID_GAP)}]
if {$core_height < $column_height} {
  utl::warn FLW 901 "Core height [format %.1f $core_height] um is below the west column's [format %.1f $column_height] um"
}

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin [expr {round($::env(MECC_CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Cell area %.1f um2 (scan flops counted), macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um at %.0f%% utilization, aspect %.3f" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_height / $core_width}]]
