# Functional ECO on a routed variant, from the patched netlist

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(MECC_ROOT)/flow/eco_common.tcl

# A signature recurses once per logic level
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

# Registers are matched by name, less the cell-type suffix of synthesis
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} key
  return $key
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Structural signatures
# Registers, input ports and macro outputs are the leaves, each interned by
# its name. A buffer passes its input's signature, an inverter flips the
# low bit, and a gate's is interned from its function and its inputs'
# signatures, with the inputs that the function treats alike sorted. Two
# nets of one signature are therefore the same function of the same
# leaves, in either netlist.
set ::next_node 1
proc node {key} {
  if {![info exists ::nodes($key)]} {
    set ::nodes($key) $::next_node
    incr ::next_node
  }
  return $::nodes($key)
}

# While an edit is tried, a forced signature stands in for a net or a pin
proc pin_signal {side pin} {
  if {[info exists ::forced($pin)]} {
    return $::forced($pin)
  }
  return [net_signal $side [$pin getNet]]
}

proc net_signal {side net} {
  if {$net eq "NULL"} {
    return [expr {2 * [node open]}]
  }
  if {[info exists ::cut_net($net)]} {
    return $::cut_net($net)
  }
  return [local_signal $side $net]
}

# Signature of a net from its driver, also for a cut net
proc local_signal {side net} {
  upvar #0 signal_$side signal
  if {[info exists ::forced($net)]} {
    return $::forced($net)
  }
  if {[info exists signal($net)]} {
    if {$signal($net) eq "pending"} {
      error "combinational loop through [$net getName]"
    }
    return $signal($net)
  }
  set signal($net) pending
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set key [expr {2 * [node "undriven $side [$net getName]"]}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set key [expr {2 * [node "port [$bterm getName]"]}]
      }
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    switch [cell_class $master] {
      buffer {
        set key [pin_signal $side [input_pins $inst]]
      }
      inverter {
        set key [expr {[pin_signal $side [input_pins $inst]] ^ 1}]
      }
      high {
        set key 1
      }
      low {
        set key 0
      }
      flop {
        set key [expr {2 * [node "register [register_key [$inst getName]]"] + ($pin eq "QN")}]
      }
      macro {
        set key [expr {2 * [node "macro [$inst getName] $pin"]}]
      }
      gate {
        set function [cell_function $master]
        set groups {}
        foreach input [input_pins $inst] {
          dict lappend groups [pin_group $function [[$input getMTerm] getName]] [pin_signal $side $input]
        }
        set interned "$function $pin"
        foreach group [lsort [dict keys $groups]] {
          lappend interned $group [lsort -integer [dict get $groups $group]]
        }
        set key [expr {2 * [node $interned]}]
      }
      default {
        set key [expr {2 * [node "$side [$inst getName] $pin"]}]
      }
    }
  }
  set signal($net) $key
  return $key
}

# Gate output behind a net through buffers only, else NULL
proc buffer_root {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    switch [cell_class [$inst getMaster]] {
      buffer {
        set net [[input_pins $inst] getNet]
      }
      gate {
        return $net
      }
      default {
        return NULL
      }
    }
  }
  return NULL
}

proc forget {nets} {
  foreach net $nets {
    unset -nocomplain ::signal_base($net)
  }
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
# the new netlist has no chains.
proc compare_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    if {$class eq "flop"} {
      set key [register_key [$inst getName]]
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
  set side [expr {$block eq $::block ? 0 : 1}]
  foreach name [array names ::cut] {
    dict set points "net $name" [lindex $::cut($name) $side]
  }
  return $points
}

proc registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] eq "flop"} {
      dict set registers [register_key [$inst getName]] $inst
    }
  }
  return $registers
}

proc point_signal {side object} {
  if {[string match *dbNet* $object]} {
    return [local_signal $side $object]
  }
  return [pin_signal $side $object]
}

proc point_matches {point} {
  if {![dict exists $::base_points $point]} {
    return 0
  }
  set signature [point_signal base [dict get $::base_points $point]]
  expr {$signature == [point_signal patched [dict get $::patched_points $point]]
        || ([info exists ::proven($point)] && $::proven($point) == $signature)}
}

# The base points read at each pin, for the edits' side effects
proc index_points {} {
  array unset ::point_keys
  dict for {point pin} $::base_points {
    if {[dict exists $::patched_points $point]} {
      lappend ::point_keys($pin) $point
    }
  }
}

# Driver behind a net, past buffers and inverters, and whether it inverts.
# A cut net stops the walk, unless the walk starts from its own point.
proc resolve {net {local 0}} {
  set inverted 0
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    if {[info exists ::cut_net($net)] && !$local} {
      break
    }
    set local 0
    set inst [$driver getInst]
    switch [cell_class [$inst getMaster]] {
      buffer {
        set net [[input_pins $inst] getNet]
      }
      inverter {
        set net [[input_pins $inst] getNet]
        set inverted [expr {!$inverted}]
      }
      default {
        return [list $driver $inverted]
      }
    }
  }
  return [list NULL $inverted]
}

# Where a database pin first departs from its net in the new netlist. The
# two cones are walked down together while their gates agree, and the
# steps down to the first pair that differs are returned, point first.
proc departure {pin patched_net {local 0}} {
  if {$local} {
    if {[local_signal base $pin] == [local_signal patched $patched_net]} {
      return {}
    }
    set base_net $pin
  } else {
    if {[pin_signal base $pin] == [net_signal patched $patched_net]} {
      return {}
    }
    set base_net [$pin getNet]
  }
  set step [list $pin $patched_net]
  lassign [resolve $base_net $local] base_driver base_inverted
  lassign [resolve $patched_net $local] patched_driver patched_inverted
  if {$base_driver eq "NULL" || $patched_driver eq "NULL" || $base_inverted != $patched_inverted} {
    return [list $step]
  }
  set base_inst [$base_driver getInst]
  set patched_inst [$patched_driver getInst]
  set function [cell_function [$base_inst getMaster]]
  if {[cell_class [$base_inst getMaster]] ne "gate" || [cell_class [$patched_inst getMaster]] ne "gate"
      || $function ne [cell_function [$patched_inst getMaster]]
      || [[$base_driver getMTerm] getName] ne [[$patched_driver getMTerm] getName]} {
    return [list $step]
  }

  # Inputs equal on both sides drop out. The walk goes on only where one
  # input pair is left, because several would have to be paired by guess.
  set base_groups {}
  set patched_groups {}
  foreach input [input_pins $base_inst] {
    dict lappend base_groups [pin_group $function [[$input getMTerm] getName]] $input
  }
  foreach input [input_pins $patched_inst] {
    dict lappend patched_groups [pin_group $function [[$input getMTerm] getName]] [$input getNet]
  }
  set pairs {}
  foreach group [lsort [dict keys $patched_groups]] {
    set patched_nets [dict get $patched_groups $group]
    set base_left {}
    foreach base_pin [dict get $base_groups $group] {
      set signature [pin_signal base $base_pin]
      set index [lsearch -exact [lmap net $patched_nets {net_signal patched $net}] $signature]
      if {$index >= 0} {
        set patched_nets [lreplace $patched_nets $index $index]
      } else {
        lappend base_left $base_pin
      }
    }
    foreach base_pin $base_left patched_net $patched_nets {
      lappend pairs [list $base_pin $patched_net]
    }
  }
  if {[llength $pairs] == 1} {
    set deeper [departure {*}[lindex $pairs 0]]
    if {$deeper ne ""} {
      return [linsert $deeper 0 $step]
    }
  }
  return [list $step]
}

# Nets and compared pins that a change at a net or a pin reaches, through
# gates, buffers and inverters
proc fanout {object} {
  set nets {}
  set pins {}
  if {[string match *dbNet* $object]} {
    set queue [list $object]
  } elseif {[info exists ::point_keys($object)]} {
    return [list {} [list $object]]
  } else {
    set queue [output_nets [$object getInst]]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    if {[info exists ::cut_net($net)]} {
      if {[info exists ::point_keys($net)]} {
        dict set pins $net 1
      }
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[info exists ::point_keys($iterm)]} {
        dict set pins $iterm 1
      }
      if {[cell_class [[$iterm getInst] getMaster]] in {gate buffer inverter}} {
        lappend queue {*}[output_nets [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[info exists ::point_keys($bterm)]} {
        dict set pins $bterm 1
      }
    }
  }
  return [list [dict keys $nets] [dict keys $pins]]
}

# Compared points that an edit would break: points that agree with the new
# netlist now and would not once the net or pin takes the signature
proc breaks {object signature} {
  lassign [fanout $object] nets pins
  set agreed {}
  foreach pin $pins {
    foreach point $::point_keys($pin) {
      if {[point_matches $point]} {
        lappend agreed $point
      }
    }
  }
  set ::forced($object) $signature
  forget $nets
  set broken 0
  foreach point $agreed {
    if {![point_matches $point]} {
      incr broken
    }
  }
  unset ::forced($object)
  forget $nets
  return $broken
}

# Liberty function of a cell output in Verilog, with the input pins as
# %PIN% fields to fill in
proc verilog_function {master pin} {
  set key "[$master getName] $pin"
  if {[info exists ::functions($key)]} {
    return $::functions($key)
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
    error "no Liberty function for $key"
  }
  regsub -all {\m([A-Z][A-Z0-9]*)\M} [string map {! ~ * & + |} $function] {%\1%} function
  set ::functions($key) $function
  return $function
}

# Verilog wire of a net's function, down to cut nets and leaves, which
# become inputs named by their signature
proc cone_wire {side prefix net {local 0}} {
  upvar #0 cone_$prefix wires
  if {[info exists wires($net,$local)]} {
    return $wires($net,$local)
  }
  set signature [net_signal $side $net]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set class [expr {$driver eq "NULL" ? "leaf" : [cell_class [[$driver getInst] getMaster]]}]
  if {(!$local && [info exists ::cut_net($net)]) || $class ni {buffer inverter high low gate}} {
    set leaf [expr {$signature & ~1}]
    dict set ::cone_inputs "l$leaf" 1
    set expression [expr {$signature & 1 ? "~l$leaf" : "l$leaf"}]
  } else {
    set inst [$driver getInst]
    switch $class {
      buffer {
        set expression [cone_wire $side $prefix [[input_pins $inst] getNet]]
      }
      inverter {
        set expression "~[cone_wire $side $prefix [[input_pins $inst] getNet]]"
      }
      high {
        set expression "1'b1"
      }
      low {
        set expression "1'b0"
      }
      gate {
        set fields {}
        foreach input [input_pins $inst] {
          lappend fields "%[[$input getMTerm] getName]%" [cone_wire $side $prefix [$input getNet]]
        }
        set expression [string map $fields [verilog_function [$inst getMaster] [[$driver getMTerm] getName]]]
      }
    }
  }
  set wire "$prefix[incr ::cone_count]"
  lappend ::cone_lines "  wire $wire = $expression;"
  set wires($net,$local) $wire
  return $wire
}

# Liberty function of a cell output, as a procedure of its inputs' truth
# tables
proc value_procedure {master pin} {
  set name "value_[$master getName]_$pin"
  if {[info commands $name] ne ""} {
    return $name
  }
  set inputs [lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
  regsub -all {%(\w+)%} [verilog_function $master $pin] {$\1} body
  proc $name $inputs "expr {($body) & \$::mask}"
  return $name
}

# Leaf of a cone: a cut net seen from its loads, or a register, port or
# macro output
proc cone_leaf {net local class} {
  expr {(!$local && [info exists ::cut_net($net)]) || $class ni {buffer inverter high low gate}}
}

proc net_class {net} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return leaf
  }
  return [cell_class [[$driver getInst] getMaster]]
}

# Leaves of a net's cone, by signature less its inversion bit
proc cone_support {side net local} {
  set leaves {}
  set visited {}
  set stack [list [list $net $local]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net local
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited "$net $local"]} {
      continue
    }
    dict set visited "$net $local" 1
    set class [net_class $net]
    if {[cone_leaf $net $local $class]} {
      dict set leaves [expr {[net_signal $side $net] & ~1}] 1
    } elseif {$class ni {high low}} {
      foreach input [input_pins [[$net getFirstOutput] getInst]] {
        lappend stack [list [$input getNet] 0]
      }
    }
  }
  return [dict keys $leaves]
}

# Truth table of a net's cone over the leaves in ::leaf_value
proc cone_value {side net local} {
  upvar #0 table_$side table
  if {[info exists table($net,$local)]} {
    return $table($net,$local)
  }
  set class [net_class $net]
  if {[cone_leaf $net $local $class]} {
    set signature [net_signal $side $net]
    set value [expr {$::leaf_value([expr {$signature & ~1}]) ^ ($signature & 1 ? $::mask : 0)}]
  } else {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    switch $class {
      buffer {
        set value [cone_value $side [[input_pins $inst] getNet] 0]
      }
      inverter {
        set value [expr {[cone_value $side [[input_pins $inst] getNet] 0] ^ $::mask}]
      }
      high {
        set value $::mask
      }
      low {
        set value 0
      }
      gate {
        set arguments [lmap input [input_pins $inst] {cone_value $side [$input getNet] 0}]
        set value [[value_procedure [$inst getMaster] [[$driver getMTerm] getName]] {*}$arguments]
      }
    }
  }
  set table($net,$local) $value
  return $value
}

# A point whose cones have few leaves is compared over every input
# combination, which is a proof. It returns 1 if equal, 0 if not, and
# nothing if the cones have too many leaves for that.
proc compare_exhaustively {point} {
  set values {}
  foreach side {base patched} points [list $::base_points $::patched_points] {
    set object [dict get $points $point]
    if {[string match *dbNet* $object]} {
      lappend values [list $object 1]
    } else {
      lappend values [list [$object getNet] 0]
    }
  }
  lassign $values base patched
  set leaves [lsort -unique [concat [cone_support base {*}$base] [cone_support patched {*}$patched]]]
  if {[llength $leaves] > $::exhaustive_leaves} {
    return ""
  }
  set width [expr {1 << [llength $leaves]}]
  set ::mask [expr {(1 << $width) - 1}]
  array unset ::leaf_value
  set index 0
  foreach leaf $leaves {
    set half [expr {1 << $index}]
    set pattern [expr {((1 << $half) - 1) << $half}]
    for {set length [expr {2 * $half}]} {$length < $width} {set length [expr {2 * $length}]} {
      set pattern [expr {$pattern | ($pattern << $length)}]
    }
    set ::leaf_value($leaf) $pattern
    incr index
  }
  array unset ::table_base
  array unset ::table_patched
  expr {[cone_value base {*}$base] == [cone_value patched {*}$patched]}
}
# Truth tables of 2^18 bits are still quick to build in Tcl, and wider
# cones go to SAT
set ::exhaustive_leaves 18

# Points that differ only in structure are proved equal over the same cut
# nets and leaves. Cones with few leaves are compared over every leaf
# value, and the rest by SAT sweeping of a miter of the two cones (ABC
# fraig), which proves each difference constant zero or leaves it
# unproved. A proved point needs no edit, and the others are taken as
# changed.
proc prove_points {all_points} {
  set proved 0
  set points {}
  foreach point $all_points {
    set equal [compare_exhaustively $point]
    if {$equal eq ""} {
      lappend points $point
    } elseif {$equal} {
      set ::proven($point) [point_signal base [dict get $::base_points $point]]
      incr proved
    }
  }
  puts "ECO proof: $proved points proved equal over all leaf values, [llength $points] left to SAT"
  if {[llength $points] == 0} {
    return $proved
  }
  set directory $::env(OBJECTS_DIR)
  set ::cone_inputs {}
  set bodies {}
  foreach module {gold gate} side {base patched} prefix {g p} {
    array unset ::cone_$prefix
    set ::cone_lines {}
    set index 0
    foreach point $points {
      set object [dict get [expr {$side eq "base" ? $::base_points : $::patched_points}] $point]
      if {[string match *dbNet* $object]} {
        set wire [cone_wire $side $prefix $object 1]
      } else {
        set wire [cone_wire $side $prefix [$object getNet]]
      }
      lappend ::cone_lines "  assign o$index = $wire;"
      incr index
    }
    dict set bodies $module [join $::cone_lines \n]
  }
  set count [llength $points]
  set inputs [dict keys $::cone_inputs]
  set outputs [lmap index [lsearch -all $points *] {set index "o$index"}]
  set differences [lmap index [lsearch -all $points *] {set index "d$index"}]
  set file [open $directory/eco_cones.v w]
  foreach module {gold gate} {
    puts $file "module $module ([join [concat $inputs $outputs] {, }]);"
    puts $file "  input [join $inputs {, }];"
    puts $file "  output [join $outputs {, }];"
    puts $file [dict get $bodies $module]
    puts $file "endmodule"
  }
  puts $file "module miter ([join [concat $inputs $differences] {, }]);"
  puts $file "  input [join $inputs {, }];"
  puts $file "  output [join $differences {, }];"
  puts $file "  wire \[[expr {$count - 1}]:0\] gold_out, gate_out;"
  set bits [lmap index [lsearch -all $points *] {set index "\[$index\]"}]
  puts $file "  gold gold ([join [concat $inputs [lmap bit $bits {set bit "gold_out$bit"}]] {, }]);"
  puts $file "  gate gate ([join [concat $inputs [lmap bit $bits {set bit "gate_out$bit"}]] {, }]);"
  puts $file "  assign {[join [lreverse $differences] {, }]} = gold_out ^ gate_out;"
  puts $file "endmodule"
  close $file

  # SAT sweeping proves each difference constant zero or leaves it
  exec yosys -q -p "read_verilog $directory/eco_cones.v;\
    hierarchy -top miter; flatten; aigmap; opt_clean;\
    write_aiger -map $directory/eco_cones.map $directory/eco_cones.aig" > $directory/eco_cones.log 2>@1
  exec yosys-abc -c "read $directory/eco_cones.aig; strash; fraig -C 10000; write_aiger $directory/eco_cones_swept.aig" \
    >> $directory/eco_cones.log 2>@1
  set map [open $directory/eco_cones.map]
  set order {}
  foreach line [split [read $map] \n] {
    if {[regexp {^output (\d+) 0 d(\d+)$} $line -> position index]} {
      dict set order $position $index
    }
  }
  close $map
  set swept [open $directory/eco_cones_swept.aig rb]
  set header [gets $swept]
  if {[dict size $order] != $count || [lindex $header 4] != $count || [lindex $header 3] != 0} {
    close $swept
    error "the proof of $count points gave $header"
  }
  set failed {}
  for {set position 0} {$position < $count} {incr position} {
    if {[gets $swept] != 0} {
      dict set failed [dict get $order $position] 1
    }
  }
  close $swept
  set index 0
  foreach point $points {
    if {![dict exists $failed $index]} {
      set ::proven($point) [point_signal base [dict get $::base_points $point]]
      incr proved
    }
    incr index
  }
  return $proved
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

proc record_net {net} {
  set ::base_by_signature([net_signal base $net]) $net
}

# A database net of the given signature, unless the edit under way reaches it
proc existing {signature} {
  if {![info exists ::base_by_signature($signature)]} {
    return ""
  }
  set net $::base_by_signature($signature)
  if {[dict exists $::excluded $net] || [net_signal base $net] != $signature} {
    return ""
  }
  return $net
}

proc build_inverter {input} {
  set inverter [new_cell $::inverter_master]
  [$inverter findITerm A] connect $input
  set net [new_net]
  [$inverter findITerm Y] connect $net
  record_net $net
  return $net
}

# Database net with the function of a net of the new netlist, inverted if
# asked: an existing net of that signature or its inverse, else a copy of
# the new netlist's gate on nets built the same way. The copy therefore
# stops only at nets that are structurally equal.
proc build_signal {patched_net inverted {local 0}} {
  if {$local} {
    set wanted [expr {[local_signal patched $patched_net] ^ $inverted}]
  } else {
    set wanted [expr {[net_signal patched $patched_net] ^ $inverted}]
    if {[info exists ::cut_net($patched_net)] && [existing $wanted] eq ""} {
      error "[$patched_net getName] is needed by an edit that reaches it"
    }
  }
  set net [existing $wanted]
  if {$net ne ""} {
    return $net
  }
  set net [existing [expr {$wanted ^ 1}]]
  if {$net ne ""} {
    return [build_inverter $net]
  }
  if {$wanted == 0 || $wanted == 1} {
    set tie [new_cell [expr {$wanted ? $::tie_high : $::tie_low}]]
    set net [new_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    record_net $net
    return $net
  }
  if {$inverted} {
    return [build_inverter [build_signal $patched_net 0 $local]]
  }
  set driver [$patched_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$patched_net getName] of the new netlist has no counterpart"
  }
  set source [$driver getInst]
  switch [cell_class [$source getMaster]] {
    buffer {
      return [build_signal [[input_pins $source] getNet] 0]
    }
    inverter {
      return [build_signal [[input_pins $source] getNet] 1]
    }
    gate {}
    default {
      error "[$source getName] of the new netlist has no counterpart"
    }
  }
  set copy [new_cell [[$source getMaster] getName]]
  foreach input [input_pins $source] {
    [$copy findITerm [[$input getMTerm] getName]] connect [build_signal [$input getNet] 0]
  }
  set net [new_net]
  [$copy findITerm [[$driver getMTerm] getName]] connect $net
  record_net $net
  return $net
}

# First edit along a departure that breaks no point, deepest first. A net
# behind a gate is driven by new logic, so that its buffer tree serves on,
# else the single pin takes it. The pin of the point itself always can.
proc choose_edit {path} {
  foreach step [lreverse $path] {
    lassign $step pin patched_net
    if {[string match *dbNet* $pin]} {
      set local 1
      set wanted [local_signal patched $patched_net]
      lassign [resolve $pin 1] driver inverted
    } else {
      set local 0
      set wanted [net_signal patched $patched_net]
      lassign [resolve [$pin getNet]] driver inverted
    }
    if {$driver ne "NULL" && [cell_class [[$driver getInst] getMaster]] eq "gate"
        && [breaks [$driver getNet] [expr {$wanted ^ $inverted}]] == 0} {
      return [list redrive [$driver getNet] $patched_net $inverted $local]
    }
    if {!$local && [breaks $pin $wanted] == 0} {
      return [list reconnect $pin $patched_net 0 0]
    }
  }
  return ""
}

# The net keeps its name and loads, and takes the driver of the new logic
# where that is a new cell with no other load, else a buffer from it
proc drive {net source} {
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $::new_cells [$driver getInst]] >= 0
      && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
    set signature [net_signal base $source]
    if {[info exists ::base_by_signature($signature)] && $::base_by_signature($signature) eq $source} {
      unset ::base_by_signature($signature)
    }
    unset -nocomplain ::signal_base($source)
    $driver disconnect
    odb::dbNet_destroy $source
    $driver connect $net
  } else {
    set buffer [new_cell $::buffer_master]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
  }
  unset -nocomplain ::signal_base($net)
  if {![info exists ::cut_net($net)]} {
    record_net $net
  }
}

proc apply_edit {kind object patched_net inverted local} {
  lassign [fanout $object] nets
  set ::excluded {}
  foreach net $nets {
    if {$net ne $object} {
      dict set ::excluded $net 1
    }
  }
  if {$kind eq "redrive"} {
    set driver [$object getFirstOutput]
    set source [build_signal $patched_net $inverted $local]
    puts "  net [$object getName] of [[$driver getInst] getName] driven by new logic"
    lappend ::sweep [$driver getInst]
    $driver disconnect
    drive $object $source
    incr ::redriven_nets
  } else {
    set source [build_signal $patched_net 0]
    set old [$object getNet]
    if {$old ne "NULL" && [set driver [$old getFirstOutput]] ne "NULL"} {
      lappend ::sweep [$driver getInst]
    }
    $object disconnect
    $object connect $source
    if {[string match *dbBTerm* $object]} {
      puts "  port [$object getName] takes new logic"
    } else {
      puts "  pin [[$object getInst] getName] [[$object getMTerm] getName] takes new logic"
    }
    incr ::rewired
  }
  set ::excluded {}
  forget $nets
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

# Start database, libraries and constraints
set source_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]
set source_stage [expr {[info exists ::env(ECO_FROM_STAGE)] ? $::env(ECO_FROM_STAGE) : "6_final"}]
set eco_session_odb $source_dir/$source_stage.odb
source $::env(MECC_ROOT)/flow/eco_session.tcl
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::inverter_master INVx2_ASAP7_75t_R
set ::buffer_master BUFx2_ASAP7_75t_R
lassign $::env(TIEHI_CELL_AND_PORT) ::tie_high
lassign $::env(TIELO_CELL_AND_PORT) ::tie_low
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
# It is the start's own synthesis netlist with the units that the RTL
# patch changed taken from the patched synthesis, so that every other unit
# is the same netlist on both sides.
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_NETLIST)
set patched_block [[$patched_db getChip] getBlock]

# Cut nets
# A net of the same name in both netlists, driven by a gate through
# buffers on both sides, is a cut point at that gate's output. Its loads,
# on every branch of its buffer tree, see it as a leaf, and its own
# function down to the next cut nets is compared as a point of its own, so
# each cone is only what lies between names and an edit stays where the
# RTL changed. The numbered names of synthesis differ between the two runs
# and are left out.
foreach net [$patched_block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || [regexp {(^|/)_\d+_$} $name]} {
    continue
  }
  set base_net [$::block findNet $name]
  if {$base_net eq "NULL"} {
    continue
  }
  set base_root [buffer_root $base_net]
  set patched_root [buffer_root $net]
  if {$base_root eq "NULL" || $patched_root eq "NULL"
      || [info exists ::cut_net($base_root)] || [info exists ::cut_net($patched_root)]} {
    continue
  }
  set ::cut($name) [list $base_root $patched_root]
  set ::cut_net($patched_root) [expr {2 * [node "net $name"]}]
  set ::cut_net($base_root) $::cut_net($patched_root)
}
puts "ECO cut nets: [array size ::cut]"
set ::patched_points [compare_points $patched_block]
set ::base_points [compare_points $::block]
foreach net [$::block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set signature [net_signal base $net]
  set driver [$net getFirstOutput]
  if {![info exists ::base_by_signature($signature)]
      || ($driver ne "NULL" && [cell_class [[$driver getInst] getMaster]] ne "buffer")} {
    set ::base_by_signature($signature) $net
  }
}
puts "ECO signatures: [array size ::base_by_signature] in the database,\
 [dict size $::patched_points] and [dict size $::base_points] points"

# Changed registers and points
# A register that synthesis left unnamed has no name to match, so one
# among the added or removed registers stops the patch.
set registers [registers $patched_block]
set base_registers [registers $::block]
set added_registers [lsort -dictionary [lmap key [dict keys $registers] {
  if {[dict exists $base_registers $key]} continue
  set key
}]]
set removed_registers [lmap key [dict keys $base_registers] {
  if {[dict exists $registers $key]} continue
  set key
}]
foreach key [concat $added_registers $removed_registers] {
  if {[regexp {(^|/)_\d+_$} $key]} {
    error "register $key is unnamed, so it cannot be matched"
  }
}
set changed_points {}
dict for {point pin} $::patched_points {
  if {![dict exists $::base_points $point]} {
    if {[lindex $point 0] eq "enable" && [dict exists $base_registers [lindex $point 2]]} {
      error "[lindex $point 2] is clock-gated only in the new netlist"
    }
  } elseif {![point_matches $point]} {
    lappend changed_points $point
  }
}
dict for {point pin} $::base_points {
  if {[lindex $point 0] eq "enable" && ![dict exists $::patched_points $point]
      && [dict exists $registers [lindex $point 2]]} {
    error "[lindex $point 2] is clock-gated only in the database"
  }
}
set proved [prove_points $changed_points]
puts "ECO registers: [llength $added_registers] new, [llength $removed_registers] removed,\
 [llength $changed_points] points differ in structure, $proved of them proved equal"
foreach point $changed_points {
  if {![point_matches $point]} {
    puts "  changed $point"
  }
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
# Each takes the clock net and the scan enable net of the register of its
# own bus with the nearest bit, which are the leaves that hold its
# neighbours, and follows that register in its scan chain. SDFH has only QN, like the DFFHQN that
# synthesis gives, so the swap keeps the netlist's polarity.
set ::new_cells {}
set new_flops {}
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
  lappend new_flops [$flop getName]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  # The scan enable comes from the neighbour's own leaf of the scan_en tree
  # (flow/scan_en_tree.tcl). The port's net is the root of that tree and
  # crosses the die: on it the new SE pins read 430 ps of slew at SS in the
  # release run.
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set output [new_net]
  [$flop findITerm QN] connect $output
  record_net $output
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
# Each point that is neither equal in structure nor proved equal is walked
# down to where it departs from the new netlist. The deepest edit there
# that leaves every agreeing point as it is copies the new netlist's gates
# down to cut nets and nets of equal signature, and the walk repeats until
# the point agrees.
set ::sweep {}
set ::rewired 0
set ::redriven_nets 0
set ::excluded {}
set ::base_points [compare_points $::block]
index_points
set pending {}
dict for {point pin} $::patched_points {
  if {![point_matches $point]} {
    lappend pending $point
  }
}
foreach point $pending {
  if {![dict exists $::base_points $point]} {
    error "$point has no counterpart in the database"
  }
  set object [dict get $::patched_points $point]
  set local [string match *dbNet* $object]
  set patched_net [expr {$local ? $object : [$object getNet]}]
  set pin [dict get $::base_points $point]
  for {set round 0} {$round < 20} {incr round} {
    set path [departure $pin $patched_net $local]
    if {$path eq ""} {
      break
    }
    set edit [choose_edit $path]
    if {$edit eq ""} {
      error "no edit of $point leaves the other points as they are"
    }
    puts "  edit for $point, [llength $path] steps down"
    apply_edit {*}$edit
  }
  if {$path ne ""} {
    error "$point still differs after $round edits"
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
# Every point of the new netlist, cut nets included, must have the same
# signature in the edited database, or the one that was proved equal
# before the patch. By induction over the cut nets, the two netlists then
# compute the same next state at every register, port and macro input.
array unset ::signal_base
set ::base_points [compare_points $::block]
set mismatches 0
set proved 0
dict for {point pin} $::patched_points {
  if {![dict exists $::base_points $point]} {
    puts "ECO check: $point is missing"
    incr mismatches
  } elseif {![point_matches $point]} {
    puts "ECO check: $point differs"
    incr mismatches
  } elseif {[point_signal base [dict get $::base_points $point]] != [point_signal patched $pin]} {
    incr proved
  }
}
if {$mismatches > 0} {
  error "the patched database differs from the new netlist at $mismatches points"
}
puts "ECO check: all [dict size $::patched_points] points agree with the new netlist, $proved of them by proof"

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
# estimated from their Steiner trees. Those estimates came out about 25 ps
# short of the routed delay on the tracker's accept paths in run 11's first
# timing ECO round, so the repair aims at a setup margin (ps).
estimate_parasitics -placement
report_corner_timing patched
set new_pins {}
set open_nets {}
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ne $scan_enable
        && [[$iterm getMTerm] getName] ne "SE"} {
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

# Electrical repair of the open nets. The patch places each new gate beside
# the cells that it reads, so a small gate can be left driving a long wire to
# its load. repair_design sizes and buffers the open nets and cells alone, on
# estimates, with the flow's slew and capacitance margins.
proc report_open_slew {stage open_nets} {
  sta::find_delays
  set worst 0.0
  set worst_pin none
  dict for {net flag} $open_nets {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "ECO %s worst slew on the open nets: %.1f ps at %s" $stage $worst $worst_pin]
}
report_open_slew patched $open_nets
est::set_parasitics_src placement
rename design_is_routed routed_check
proc design_is_routed {args} {
  return 0
}
repair_design_helper
rename design_is_routed ""
rename routed_check design_is_routed
legalize_changes $before
estimate_parasitics -placement
foreach inst [$::block getInsts] {
  if {![$inst isDoNotTouch]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set open_nets $net 1
      }
    }
  }
}
report_open_slew "electrically repaired" $open_nets
report_checks -through $new_pins -path_delay max -fields {fanout cap slew} -digits 1
set paths [find_timing_paths -through $new_pins -path_delay max -sort_by_slack]
set eco_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
puts "ECO worst setup slack through new cells: $eco_slack"
set setup_margin $::env(ECO_FUNCTION_SETUP_MARGIN)
if {$eco_slack ne "none" && $eco_slack < $setup_margin} {
  est::set_parasitics_src placement
  rename design_is_routed routed_check
  proc design_is_routed {args} {
    return 0
  }
  log_cmd repair_timing -setup -setup_margin $setup_margin \
    -skip_last_gasp -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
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
set frozen_changes $new_flops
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
    lappend frozen_changes $name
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
    lappend frozen_changes $name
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

# Frozen exceptions
# The new flops are new clock sinks, and moved and removed cells change the
# placement. The list is printed as TOML for the [frozen] table of the
# revision's sign-off configuration.
puts "ECO frozen except, [llength $frozen_changes] names:"
puts "except = \["
foreach name $frozen_changes {
  puts "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts "\]"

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

# The global routes of the changed nets, and the database for the routing
# stage (flow/eco_route.tcl)
write_for_route 6_0_eco_function
