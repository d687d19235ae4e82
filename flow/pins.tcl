# Pins by interface, opposite the logic and macros that use them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

proc macro_box {block role} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|/)u_${role}/" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  utl::error FLW 903 "No macro found for $role"
}

# Port names of a bus, lowest bit first
proc bus {name {from 0} {to -1}} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits $index
    }
  }
  set bits [lsort -integer $bits]
  if {$to < 0} {
    set to [lindex $bits end]
  }
  set names {}
  foreach index $bits {
    if {$index >= $from && $index <= $to} {
      lappend names "${name}\[$index\]"
    }
  }
  return $names
}

# Spreads pins evenly over a span of one edge, snapped to the layer's tracks.
proc spread {names edge from to} {
  upvar die_width die_width die_height die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {
        set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
      }
      east {
        set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.2 0.024} -force_to_die_boundary
      }
      north {
        set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.2} -force_to_die_boundary
      }
      south {
        set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# Host, west edge
# Write data faces the write-merge macros and read data the read-return
# macros, half a line each. Command, response control, clock and reset sit in
# the gap between them, where the tracker is.
lassign [macro_box $block wm0] wm0_bottom wm0_top
lassign [macro_box $block wm1] wm1_bottom wm1_top
lassign [macro_box $block rr0] rr0_bottom rr0_top
lassign [macro_box $block rr1] rr1_bottom rr1_top
spread [bus host_cmd_wdata 0 255] west $wm0_bottom $wm0_top
spread [bus host_cmd_wdata 256 511] west $wm1_bottom $wm1_top
spread [bus host_rsp_rdata 0 255] west $rr0_bottom $rr0_top
spread [bus host_rsp_rdata 256 511] west $rr1_bottom $rr1_top

set gap_pins [concat \
  [bus host_rsp_status] host_rsp_write host_rsp_ready host_rsp_valid \
  rst_n clk \
  host_cmd_valid host_cmd_ready host_cmd_write [bus host_cmd_addr] [bus host_cmd_wmask]]
spread $gap_pins west $rr0_top $wm0_bottom

# Media, east edge
# Read beats face the raw-codeword macros, write beats take the north half
# below the remap tables, and the command pins sit beside the map table.
lassign [macro_box $block raw2] raw2_bottom raw2_top
lassign [macro_box $block raw1] raw1_bottom raw1_top
lassign [macro_box $block map] map_bottom map_top
spread [concat media_rd_valid [bus media_rd_tag] [bus media_rd_data]] east $raw2_bottom $raw1_top
spread [concat media_wr_valid media_wr_ready [bus media_wr_data]] east $middle [expr {$map_bottom - 2}]
spread [concat media_cmd_valid media_cmd_ready media_cmd_write [bus media_cmd_tag] [bus media_cmd_addr]] east \
  $map_bottom $map_top

# Ring, north edge, over the ring node and registers
set centre [expr {($core_left + $core_right) / 2}]
set ring_pins [concat ring_clk ring_rst_n [bus ring_node_id] \
  ring_in_valid ring_in_ready [bus ring_in_data] \
  ring_out_valid ring_out_ready [bus ring_out_data]]
spread $ring_pins north [expr {$centre - 20}] [expr {$centre + 20}]

# Test, south edge
# Core-clock chain c is stitched in the c-th strip of the flops sorted by x,
# so its pins sit under that strip. The ring-clock chain and the test
# controls share the centre.
set strip [expr {($core_right - $core_left) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $strip}]
  spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$x - 2}] [expr {$x + 2}]
}
spread [list test_mode scan_en "scan_in\[7\]" "scan_out\[7\]"] south [expr {$centre + 4}] [expr {$centre + 12}]
