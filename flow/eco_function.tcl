# Functional ECO on a routed variant, from the resynthesized RTL

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(MECC_ROOT)/flow/eco_common.tcl

# A net's value recurses once per logic level
interp recursionlimit {} 100000

# Cell classes
# ASAP7 names a cell by function, drive and Vt (NAND2xp5_ASAP7_75t_R), so
# the part before the drive is the function.
proc cell_function {master} {
  if {[regexp {^(.+?)x(p?\d)} [$master getName] -> function]} {
    return $function
  }
  return [$master getName]
}

proc cell_class {master} {
  if {![info exists ::classes($master)]} {
    set ::classes($master) [master_class $master]
  }
  return $::classes($master)
}

proc master_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -regexp -- [cell_function $master] {
    {^(BUF|HB\d)} {return buffer}
    {^INV} {return inverter}
    {^TIEHI} {return high}
    {^TIELO} {return low}
    {^ICG} {return clock_gate}
    {^(DFF|SDF)} {return flop}
  }
  if {[$master isSequential]} {
    return sequential
  }
  return gate
}

# Inputs of a gate that the function treats alike: all inputs of a plain
# gate, else the pins of one letter (A1 and A2 of an AO21).
proc pin_group {function pin} {
  if {[regexp {^(N?AND|N?OR|XN?OR|MAJI?)\d*$} $function]} {
    return A
  }
  regsub {\d+$} $pin {} group
  return $group
}

# Registers are matched by name, less the cell-type suffix of synthesis.
# Flops that synthesis left unnamed are paired by their data input.
proc register_key {side name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} key
  if {$side eq "patched" && [dict exists $::register_alias $key]} {
    return [dict get $::register_alias $key]
  }
  return $key
}
set ::register_alias {}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Simulated values
# Each net gets its value over 4096 random patterns, one bit each, so that
# logic that resynthesis built differently still matches. Register outputs,
# input ports and macro outputs are the random sources, each seeded by its
# name. In every other pattern a bus bit takes the value of its bit index
# alone, so that compares between buses (a line address against every
# entry's) also see equal operands.
set ::width 4096
set ::mask [expr {(1 << $::width) - 1}]
set ::shared_mask [expr {$::mask / 3}]

proc random_value {key} {
  if {[info exists ::random($key)]} {
    return $::random($key)
  }
  expr {srand([zlib crc32 $key])}
  set value 0
  for {set bit 0} {$bit < $::width} {incr bit 30} {
    set value [expr {($value << 30) | int(rand() * 1073741824)}]
  }
  set value [expr {$value & $::mask}]
  if {[regexp {\[(\d+)\\?\]$} $key -> index] && ![string match "bit *" $key]} {
    set value [expr {($value & ~$::shared_mask) | ([random_value "bit $index"] & $::shared_mask)}]
  }
  set ::random($key) $value
  return $value
}

# Liberty function of a cell output, as a procedure of its inputs
proc value_procedure {master pin} {
  set name "value_[$master getName]_$pin"
  if {[info commands $name] ne ""} {
    return $name
  }
  set function ""
  foreach cell [get_lib_cells */[$master getName]] {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port name] eq $pin} {
        set function [$port function]
      }
    }
    break
  }
  if {$function eq ""} {
    error "no Liberty function for [$master getName] $pin"
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inputs [$mterm getName]
    }
  }
  regsub -all {\m([A-Z][A-Z0-9]*)\M} [string map {! ~ * & + |} $function] {$\1} body
  proc $name $inputs "expr {($body) & \$::mask}"
  return $name
}

# Structural signature and value of a net. The signature is exact: a
# buffer passes its input's, an inverter flips the low bit, and a gate's is
# interned from its function and its inputs' signatures, with inputs that
# the function treats alike sorted.
set ::next_node 1
proc node {key} {
  if {![info exists ::nodes($key)]} {
    set ::nodes($key) $::next_node
    incr ::next_node
  }
  return $::nodes($key)
}

proc net_signal {side net} {
  upvar #0 signal_$side signal
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists signal($net)]} {
    return $signal($net)
  }
  net_value $side $net
  return $signal($net)
}

proc net_value {side net} {
  upvar #0 value_$side value
  upvar #0 signal_$side signal
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists value($net)]} {
    if {$value($net) eq "pending"} {
      error "combinational loop through [$net getName]"
    }
    return $value($net)
  }
  set value($net) pending
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set result 0
    set key 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [random_value "port [$bterm getName]"]
        set key [expr {2 * [node "port [$bterm getName]"]}]
      }
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    switch [cell_class $master] {
      buffer {
        set input [[input_pins $inst] getNet]
        set result [net_value $side $input]
        set key [net_signal $side $input]
      }
      inverter {
        set input [[input_pins $inst] getNet]
        set result [expr {[net_value $side $input] ^ $::mask}]
        set key [expr {[net_signal $side $input] ^ 1}]
      }
      high {
        set result $::mask
        set key 1
      }
      low {
        set result 0
        set key 0
      }
      flop {
        set register "register [register_key $side [$inst getName]]"
        set inverted [expr {$pin eq "QN"}]
        set result [expr {[random_value $register] ^ ($inverted ? $::mask : 0)}]
        set key [expr {2 * [node $register] + $inverted}]
      }
      macro {
        set result [random_value "macro [$inst getName] $pin"]
        set key [expr {2 * [node "macro [$inst getName] $pin"]}]
      }
      gate {
        set function [cell_function $master]
        set arguments {}
        set groups {}
        foreach input [input_pins $inst] {
          lappend arguments [net_value $side [$input getNet]]
          dict lappend groups [pin_group $function [[$input getMTerm] getName]] \
            [net_signal $side [$input getNet]]
        }
        set result [[value_procedure $master $pin] {*}$arguments]
        set interned "$function $pin"
        foreach group [lsort [dict keys $groups]] {
          lappend interned $group [lsort -integer [dict get $groups $group]]
        }
        set key [expr {2 * [node $interned]}]
      }
      default {
        set result [random_value "$side [$inst getName] $pin"]
        set key [expr {2 * [node "$side [$inst getName] $pin"]}]
      }
    }
  }
  set value($net) $result
  set signal($net) $key
  return $result
}

proc forget_values {side} {
  array unset ::value_$side
  array unset ::signal_$side
}

# Clock gates between a register and its clock port, nearest first
proc clock_gates {inst} {
  set gates {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    set class [cell_class [$source getMaster]]
    if {$class eq "clock_gate"} {
      lappend gates $source
      set net [[$source findITerm CLK] getNet]
    } elseif {$class in {buffer inverter}} {
      set net [[input_pins $source] getNet]
    } else {
      break
    }
  }
  return $gates
}

# Points that the two netlists must agree on: register data and clock-gate
# enables, output ports and macro inputs. Scan pins are left out, because
# the resynthesized netlist has no chains.
proc compare_points {side block} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    if {$class eq "flop"} {
      set key [register_key $side [$inst getName]]
      dict set points "register $key" [$inst findITerm D]
      set level 0
      foreach gate [clock_gates $inst] {
        dict set points "enable $level $key" [$gate findITerm ENA]
        incr level
      }
    } elseif {$class eq "macro"} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![string match -nocase *clk* $pin] && [$iterm getNet] ne "NULL"} {
          dict set points "macro [$inst getName] $pin" $iterm
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      dict set points "port [$bterm getName]" $bterm
    }
  }
  return $points
}

proc point_value {side pin} {
  return [net_value $side [$pin getNet]]
}

proc registers {side block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] eq "flop"} {
      dict set registers [register_key $side [$inst getName]] $inst
    }
  }
  return $registers
}

# Gate behind a net, past buffers and inverters
proc gate_behind {net} {
  set inverted 0
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    switch [cell_class [$inst getMaster]] {
      buffer {
        set net [[input_pins $inst] getNet]
      }
      inverter {
        set net [[input_pins $inst] getNet]
        set inverted [expr {!$inverted}]
      }
      gate {
        return [list $driver $inverted]
      }
      default {
        return [list "" $inverted]
      }
    }
  }
  return [list "" $inverted]
}

# Netlist edits
set ::new_count 0
proc new_name {kind} {
  incr ::new_count
  return "eco_${kind}_$::new_count"
}

proc new_net {} {
  return [odb::dbNet_create $::block [new_name net]]
}

proc new_cell {master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [new_name cell]]
  lappend ::new_cells $inst
  return $inst
}

proc old_driver {net} {
  if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    lappend ::sweep [$driver getInst]
  }
}

proc reconnect {pin net} {
  old_driver [$pin getNet]
  $pin disconnect
  $pin connect $net
}

proc record_net {net value signature} {
  set ::base_by_value($value) $net
  set ::base_by_signature($signature) $net
}

# Database net with a value of the new netlist: an existing net of the same
# signature, else a copy of the new netlist's gates down to existing nets.
# Equal values alone are never reused, because simulation can miss the
# patterns in which two functions differ.
proc build_signal {value} {
  set inverse [expr {$value ^ $::mask}]
  if {![info exists ::patched_by_value($value)]} {
    return [build_inverter [build_signal $inverse] $value]
  }
  set patched_net $::patched_by_value($value)
  set signature [net_signal patched $patched_net]
  if {[info exists ::base_by_signature($signature)]} {
    return $::base_by_signature($signature)
  }
  if {[info exists ::base_by_signature([expr {$signature ^ 1}])]} {
    return [build_inverter $::base_by_signature([expr {$signature ^ 1}]) $value]
  }
  if {$value == 0 || $value == $::mask} {
    set tie [new_cell [expr {$value ? $::tie_high : $::tie_low}]]
    set net [new_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    record_net $net $value $signature
    return $net
  }
  set driver [$patched_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$patched_net getName] of the new netlist has no counterpart"
  }
  set source [$driver getInst]
  set class [cell_class [$source getMaster]]
  if {$class eq "buffer"} {
    return [build_signal [net_value patched [[input_pins $source] getNet]]]
  }
  if {$class ni {gate inverter}} {
    error "[$source getName] ($class) of the new netlist has no counterpart"
  }
  set copy [new_cell [[$source getMaster] getName]]
  foreach input [input_pins $source] {
    set net [build_signal [net_value patched [$input getNet]]]
    [$copy findITerm [[$input getMTerm] getName]] connect $net
  }
  set net [new_net]
  [$copy findITerm [[$driver getMTerm] getName]] connect $net
  record_net $net $value $signature
  return $net
}

proc build_inverter {input value} {
  set inverter [new_cell $::inverter_master]
  [$inverter findITerm A] connect $input
  set net [new_net]
  [$inverter findITerm Y] connect $net
  record_net $net $value [expr {[net_signal base $input] ^ 1}]
  return $net
}

# Values of the new netlist that the database lacks, the candidates for a
# changed input
proc new_values {} {
  set values {}
  foreach value [array names ::patched_by_value] {
    if {![info exists ::base_by_value($value)] && ![info exists ::base_by_value([expr {$value ^ $::mask}])]
        && $value != 0 && $value != $::mask} {
      lappend values $value
    }
  }
  return $values
}

# Input of a gate that, given one of the new values, makes the gate give
# the target value. Of several, the one nearest the input's old value is
# taken, because a patch changes a function in few patterns.
proc substitute {inst pin target} {
  set procedure [value_procedure [$inst getMaster] $pin]
  set inputs [input_pins $inst]
  set arguments [lmap input $inputs {net_value base [$input getNet]}]
  set best ""
  foreach candidate $::new_values {
    for {set index 0} {$index < [llength $inputs]} {incr index} {
      if {[$procedure {*}[lreplace $arguments $index $index $candidate]] == $target} {
        set distance [ones [expr {$candidate ^ [lindex $arguments $index]}]]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list [lindex $inputs $index] $candidate $distance]
        }
      }
    }
  }
  return [lrange $best 0 1]
}

proc ones {value} {
  return [llength [lsearch -all [split [format %llb $value] ""] 1]]
}

# Change that makes a database pin carry a value of the new netlist, as
# little as possible. Where the old logic behind the pin is needed by
# nothing in the new netlist, the change goes further in: to one input of
# its gate if one new value there gives the wanted value, else the gate's
# net is driven by new logic, so that its buffer tree serves on. Nothing is
# edited here, so that changes shared by many points can be made first.
proc plan {pin wanted} {
  set net [$pin getNet]
  if {$net ne "NULL" && [net_value base $net] == $wanted} {
    return {}
  }
  if {[info exists ::planned($pin)]} {
    lassign $::planned($pin) value action
    if {$value == $wanted} {
      return $action
    }
    return [list reconnect $pin $wanted]
  }
  set action [list reconnect $pin $wanted]
  if {$net ne "NULL"} {
    lassign [gate_behind $net] driver inverted
    if {$driver ne ""} {
      set old [net_value base [$driver getNet]]
      if {![info exists ::patched_by_value($old)] && ![info exists ::patched_by_value([expr {$old ^ $::mask}])]} {
        set target [expr {$inverted ? $wanted ^ $::mask : $wanted}]
        set found [substitute [$driver getInst] [[$driver getMTerm] getName] $target]
        if {$found ne ""} {
          set action [plan {*}$found]
        } else {
          set action [list redrive [$driver getNet] $target]
        }
      }
    }
  }
  set ::planned($pin) [list $wanted $action]
  return $action
}

proc apply_change {action} {
  lassign $action kind object value
  if {$kind eq "reconnect"} {
    reconnect $object [build_signal $value]
    if {[string match *dbBTerm* $object]} {
      puts "  port [$object getName] takes new logic"
    } else {
      puts "  pin [[$object getInst] getName] [[$object getMTerm] getName] takes new logic"
      forget_downstream [list [$object getInst]]
    }
    incr ::rewired
  } else {
    set source [build_signal $value]
    set old [$object getFirstOutput]
    puts "  net [$object getName] of [[$old getInst] getName] driven by new logic"
    lappend ::sweep [$old getInst]
    set loads {}
    foreach iterm [$object getITerms] {
      if {$iterm ne $old} {
        $iterm disconnect
        $iterm connect $source
        lappend loads [$iterm getInst]
      }
    }
    foreach bterm [$object getBTerms] {
      $bterm disconnect
      $bterm connect $source
    }
    forget_downstream $loads
    incr ::redriven_nets
  }
}

# Values downstream of edited cells are taken again when next asked for
proc forget_downstream {insts} {
  set visited {}
  while {[llength $insts] > 0} {
    set inst [lindex $insts end]
    set insts [lrange $insts 0 end-1]
    if {[dict exists $visited $inst] || [cell_class [$inst getMaster]] ni {gate buffer inverter}} {
      continue
    }
    dict set visited $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        unset -nocomplain ::value_base($net) ::signal_base($net)
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend insts [$load getInst]
          }
        }
      }
    }
  }
}

# Legalizes new and resized cells only. Every cell that keeps its
# footprint is locked meanwhile, so that the routing around it stands.
proc legalize_changes {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $footprint
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Libraries
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Routed database
set source_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]
set source_stage [expr {[info exists ::env(ECO_FROM_STAGE)] ? $::env(ECO_FROM_STAGE) : "6_final"}]
log_cmd read_db $source_dir/$source_stage.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::inverter_master INVx2_ASAP7_75t_R
lassign $::env(TIEHI_CELL_AND_PORT) ::tie_high
lassign $::env(TIELO_CELL_AND_PORT) ::tie_low

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(MECC_ROOT)/constraints/mecc.sdc
read_sdc $::env(MECC_SCAN_SDC)
set_propagated_clock [all_clocks]
set routed [file exists $source_dir/$source_stage.spef]
if {$routed} {
  read_corner_parasitics $source_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}
report_corner_timing before
if {$routed} {
  estimate_parasitics -placement
  report_corner_timing "before, placement parasitics"
}

# New netlist
# It is read into a database of its own. Unnamed flops are paired where
# their data values agree, and values are then taken again.
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_NETLIST)
set patched_block [[$patched_db getChip] getBlock]
for {set round 0} {$round < 4} {incr round} {
  set unnamed {}
  foreach side {patched base} block [list $patched_block $::block] {
    dict for {key inst} [registers $side $block] {
      if {[regexp {(^|/)_\d+_$} $key]} {
        dict lappend unnamed $side [list $key [net_value $side [[$inst findITerm D] getNet]]]
      }
    }
  }
  set paired 0
  foreach item [expr {[dict exists $unnamed patched] ? [dict get $unnamed patched] : {}}] {
    lassign $item key value
    if {[dict exists $::register_alias $key] || ![dict exists $unnamed base]} {
      continue
    }
    set matches [lsearch -all -index 1 -exact [dict get $unnamed base] $value]
    if {[llength $matches] == 1} {
      set base_key [lindex [dict get $unnamed base] [lindex $matches 0] 0]
      if {$base_key ne $key} {
        dict set ::register_alias $key $base_key
        incr paired
      }
    }
  }
  if {$paired == 0} {
    break
  }
  puts "ECO unnamed flops paired: $paired"
  forget_values patched
}

set patched_points [compare_points patched $patched_block]
set base_points [compare_points base $::block]
foreach net [$patched_block getNets] {
  set value [net_value patched $net]
  set driver [$net getFirstOutput]
  if {![info exists ::patched_by_value($value)]
      || ($driver ne "NULL" && [cell_class [[$driver getInst] getMaster]] ne "buffer")} {
    set ::patched_by_value($value) $net
  }
}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set value [net_value base $net]
  set signature [net_signal base $net]
  set driver [$net getFirstOutput]
  set direct [expr {$driver ne "NULL" && [cell_class [[$driver getInst] getMaster]] ne "buffer"}]
  if {![info exists ::base_by_value($value)] || $direct} {
    set ::base_by_value($value) $net
  }
  if {![info exists ::base_by_signature($signature)] || $direct} {
    set ::base_by_signature($signature) $net
  }
}
puts "ECO values: [array size ::patched_by_value] in the new netlist, [array size ::base_by_value] in the database,\
 [dict size $patched_points] and [dict size $base_points] points"

# Changed registers
set registers [registers patched $patched_block]
set base_registers [registers base $::block]
set added_registers [lsort -dictionary [lmap key [dict keys $registers] {
  if {[dict exists $base_registers $key]} continue
  set key
}]]
set removed_registers [lmap key [dict keys $base_registers] {
  if {[dict exists $registers $key]} continue
  set key
}]
set changed_points {}
set restructured 0
dict for {point pin} $patched_points {
  if {![dict exists $base_points $point]} {
    if {[lindex $point 0] eq "enable" && [dict exists $base_registers [lindex $point 2]]} {
      error "[lindex $point 2] is clock-gated only in the new netlist"
    }
    continue
  }
  set base_pin [dict get $base_points $point]
  if {[point_value patched $pin] != [point_value base $base_pin]} {
    lappend changed_points $point
  } elseif {[net_signal patched [$pin getNet]] != [net_signal base [$base_pin getNet]]} {
    incr restructured
  }
}
puts "ECO registers: [llength $added_registers] new, [llength $removed_registers] removed,\
 [llength $changed_points] points changed, $restructured points built differently with the same value"
foreach point $changed_points {
  puts "  changed $point"
}
foreach key $added_registers {
  puts "  new register $key"
}
foreach key $removed_registers {
  puts "  removed register $key"
}

# Global route kept for the incremental route at the end
if {$routed} {
  remove_fillers
}
set before [cell_states]
if {$routed} {
  log_cmd global_route -start_incremental
}

# New registers
# Each takes the clock net of the register of its own bus with the nearest
# bit, which is the leaf that holds its neighbours, and follows that
# register in its scan chain. SDFH has only QN, like the DFFHQN that
# synthesis gives, so the swap keeps the netlist's polarity.
set ::new_cells {}
set scan_enable [[$::block findBTerm scan_en] getNet]
set chain_after {}
foreach key $added_registers {
  set patched_flop [dict get $registers $key]
  if {![regexp {^(.*)\\\[(\d+)\\\]$} $key -> bus bit]} {
    error "new register $key is not a bus bit, so it has no neighbour to take a clock leaf from"
  }
  set neighbour ""
  set distance 0
  dict for {other inst} $base_registers {
    if {[regexp {^(.*)\\\[(\d+)\\\]$} $other -> other_bus other_bit] && $other_bus eq $bus
        && ($neighbour eq "" || abs($other_bit - $bit) < $distance)} {
      set neighbour $inst
      set distance [expr {abs($other_bit - $bit)}]
    }
  }
  if {$neighbour eq ""} {
    error "new register $key has no neighbour in the database"
  }
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$patched_flop getMaster] getName] -> drive vt
  set flop [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] [$patched_flop getName]]
  lappend ::new_cells $flop
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect $scan_enable
  set output [new_net]
  [$flop findITerm QN] connect $output
  set patched_output [[$patched_flop findITerm QN] getNet]
  record_net $output [net_value patched $patched_output] [net_signal patched $patched_output]
  dict lappend chain_after [$neighbour getName] $flop
  puts "ECO register $key: clock [[[$neighbour findITerm CLK] getNet] getName] from [$neighbour getName]"
}

# Scan chains
# A chain runs from QN to the next flop's SI, and the new flops go in
# behind their neighbour, in bit order.
dict for {name flops} $chain_after {
  set neighbour [$::block findInst $name]
  set output [[$neighbour findITerm QN] getNet]
  set next {}
  foreach iterm [$output getITerms] {
    set mterm [[$iterm getMTerm] getName]
    set class [cell_class [[$iterm getInst] getMaster]]
    if {($class eq "flop" && $mterm eq "SI") || [string match scan_out_*_gate [[$iterm getInst] getName]]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "$name does not drive exactly one scan input"
  }
  set previous $output
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [lindex $next 0] disconnect
  [lindex $next 0] connect $previous
  puts "ECO scan: [llength $flops] flops after $name"
}

# Removed registers leave their chain, and their loads go with the sweep
foreach key $removed_registers {
  set flop [dict get $base_registers $key]
  set scan_in [[$flop findITerm SI] getNet]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm getInst] ne $flop && ([[$iterm getMTerm] getName] eq "SI"
        || [string match scan_out_*_gate [[$iterm getInst] getName]])} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  puts "ECO register $key removed"
}

# Logic patch
set ::sweep {}
set ::rewired 0
set ::redriven_nets 0
set ::new_values [new_values]
puts "ECO new values: [llength $::new_values]"
set changes {}
foreach point $changed_points {
  set action [plan [dict get $base_points $point] [point_value patched [dict get $patched_points $point]]]
  dict lappend changes $action $point
}
set order [lsort -integer -decreasing -index 1 [lmap {action points} $changes {list $action [llength $points]}]]
puts "ECO changes planned: [llength $order]"

# The changes that most points share are made first, and a change is
# skipped where its points already agree with the new netlist.
foreach item $order {
  set points [dict get $changes [lindex $item 0]]
  set pending 0
  foreach point $points {
    if {[point_value patched [dict get $patched_points $point]] != [point_value base [dict get $base_points $point]]} {
      set pending 1
      break
    }
  }
  if {$pending} {
    puts "  change for [llength $points] points, first [lindex $points 0]"
    apply_change [lindex $item 0]
  }
}
foreach key $added_registers {
  set patched_flop [dict get $registers $key]
  set flop [$::block findInst [$patched_flop getName]]
  set action [plan [$flop findITerm D] [net_value patched [[$patched_flop findITerm D] getNet]]]
  if {$action ne ""} {
    apply_change $action
  }
}
puts "ECO patch: $::rewired pins rewired, $::redriven_nets nets driven by new logic,\
 [llength $::new_cells] cells added"

# Dead logic
# A cell whose outputs drive nothing is removed, and then its own drivers
# are looked at again. Removed registers go here too.
foreach key $removed_registers {
  set flop [dict get $base_registers $key]
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend ::sweep [$driver getInst]
      }
    }
  }
  set output [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
set removed 0
while {[llength $::sweep] > 0} {
  set inst [lindex $::sweep end]
  set ::sweep [lrange $::sweep 0 end-1]
  if {[info exists swept($inst)] || [cell_class [$inst getMaster]] ni {gate buffer inverter high low}} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      incr loads [llength [$net getBTerms]]
      incr loads [expr {[llength [$net getITerms]] - 1}]
    }
  }
  if {$loads > 0} {
    continue
  }
  set swept($inst) 1
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
      lappend ::sweep [$driver getInst]
    }
  }
  set index [lsearch -exact $::new_cells $inst]
  if {$index >= 0} {
    set ::new_cells [lreplace $::new_cells $index $index]
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "ECO sweep: $removed cells removed"

# Check of the patch
# Every point of the new netlist is compared again on the edited database.
# This compares simulated values only, so the proof is sign-off's
# equivalence check of the final netlist against the new one.
forget_values base
set base_points [compare_points base $::block]
set mismatches 0
dict for {point pin} $patched_points {
  if {![dict exists $base_points $point]} {
    puts "ECO check: $point is missing"
    incr mismatches
  } elseif {[point_value patched $pin] != [point_value base [dict get $base_points $point]]} {
    puts "ECO check: $point differs"
    incr mismatches
  }
}
if {$mismatches > 0} {
  error "the patched database differs from the new netlist at $mismatches points"
}
puts "ECO check: all [dict size $patched_points] points match the new netlist"

# Placement of new cells
# New flops start on their neighbour's place, by the clock leaf that they
# share. Each new gate then goes to the centre of the cells on its nets,
# new ones included, over ten passes. Nets of more than 40 pins and clock
# nets do not pull.
dict for {name flops} $chain_after {
  set location [[$::block findInst $name] getLocation]
  foreach flop $flops {
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
  }
}
set gates [lmap inst $::new_cells {
  if {[cell_class [$inst getMaster]] eq "flop"} continue
  set inst
}]
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $gates {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $gates {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] has no placed neighbour"
  }
}
legalize_changes $before
global_connect

# Timing
# Repair may size and buffer only the new cells, their nets and the cells
# on those nets. Every other cell and net is dont_touch, which keeps the
# patch within its cell budget. As in the timing ECO, the design is
# presented as unrouted during the repair, so that changed nets are
# estimated from their Steiner trees.
estimate_parasitics -placement
report_corner_timing patched
set new_pins {}
set open_nets {}
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ne $scan_enable} {
      lappend new_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict set open_nets $net 1
    }
  }
}
set open_cells {}
dict for {net flag} $open_nets {
  foreach iterm [$net getITerms] {
    dict set open_cells [$iterm getInst] 1
  }
}
foreach inst [$::block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $open_cells $inst]}]
}
foreach net [$::block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch [expr {![dict exists $open_nets $net]}]
  }
}
report_checks -through $new_pins -path_delay max -fields {fanout cap slew} -digits 1
set paths [find_timing_paths -through $new_pins -path_delay max -sort_by_slack]
set eco_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
puts "ECO worst setup slack through new cells: $eco_slack"
if {$eco_slack ne "none" && $eco_slack < 0} {
  est::set_parasitics_src placement
  rename design_is_routed routed_check
  proc design_is_routed {args} {
    return 0
  }
  log_cmd repair_timing -setup -skip_last_gasp -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -max_iterations $::env(MECC_SETUP_REPAIR_ITERATIONS)
  rename design_is_routed ""
  rename routed_check design_is_routed
  legalize_changes $before
  estimate_parasitics -placement
  report_checks -through $new_pins -path_delay max -fields {fanout cap slew} -digits 1
  report_corner_timing repaired
}
foreach inst [$::block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$::block getNets] {
  $net setDoNotTouch 0
}

# Cell budget
# Added, moved and removed cells count against the budget. Cells that only
# changed a net or their size keep their place.
set after [cell_states]
set changed_nets {}
set counts {added 0 moved 0 removed 0 resized 0 rewired 0}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach net [lindex $state 3] {
    dict set changed_nets $net 1
  }
  if {![dict exists $before $name]} {
    dict incr counts added
    puts "  added $name [lindex $state 0]"
    continue
  }
  set old [dict get $before $name]
  foreach net [lindex $old 3] {
    dict set changed_nets $net 1
  }
  if {[lrange $old 1 2] ne [lrange $state 1 2]} {
    dict incr counts moved
    puts "  moved $name"
  } elseif {[lindex $old 0] ne [lindex $state 0]} {
    dict incr counts resized
  } else {
    dict incr counts rewired
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
    puts "  removed $name [lindex $state 0]"
    foreach net [lindex $state 3] {
      dict set changed_nets $net 1
    }
  }
}
puts "ECO cells: [join [lmap {kind count} $counts {list $count $kind}] {, }]"
set touched [expr {[dict get $counts added] + [dict get $counts moved] + [dict get $counts removed]}]
if {$touched > $::env(ECO_CELL_BUDGET)} {
  error "the patch adds, moves or removes $touched cells, over the budget of $::env(ECO_CELL_BUDGET)"
}

# A start database without routing, or ECO_STOP_BEFORE_ROUTE, ends here
# with the placed patch written out
if {!$routed || ([info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE))} {
  write_db $::env(RESULTS_DIR)/6_0_eco_function_placed.odb
  puts "ECO stopped before routing"
  exit
}

# Nets to reroute
puts "ECO nets to reroute: [dict size $changed_nets]"
foreach name [dict keys $changed_nets] {
  destroy_wire [$::block findNet $name]
}

# Routing
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_function.rpt
route_changes 6_0_eco_function
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas
  route_changes 6_0_eco_function
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_function_antennas.log

# Fill
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file delete $::env(RESULTS_DIR)/6_0_eco_function.spef
read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco_function.spef
report_corner_timing after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
