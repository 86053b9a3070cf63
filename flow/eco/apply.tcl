# ------------------------------------------------------------------------------
# apply.tcl : low-signal change order on the routed slice
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_BASE) $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  M4-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]

remove_fillers

set before_pins  [net_pins]
set clock_nets   {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}

# ==============================================================================
# Registers by their RTL names
# ==============================================================================

# Register names match the changed RTL's synthesis, gate and net names do
# not, so the change reads only registers and the named write_value nets.
# Every flop is a scan flop with QN alone, so a register bit is read
# inverted.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set registers $name $inst
  }
}

proc inverted {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the base slice"
  }
  return [[[dict get $::registers $name] findITerm QN] getNet]
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "net $name is not in the base slice"
  }
  return $net
}

# ==============================================================================
# New cells
# ==============================================================================

set added {}

# A cell of the change and its output net. The net takes a suffix, since a
# net named as a cell breaks Yosys's reading of the final netlist and the
# SPEF reader's node names.
proc add_cell {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $output
  lappend ::added $inst
  return $output
}

# Every load of a net but its scan path moves to another net, so that the
# chains shift as before. The scan path is a scan input, or a buffer or
# inverter tree that leads to scan inputs alone. Where a buffer leads to both
# (a hold buffer on a chain link that also carries logic), the buffer stays
# and its logic loads move.
proc leaf_kinds {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return logic
  }
  set kinds {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend kinds {*}[leaf_kinds $load]
    }
  }
  return [lsort -unique $kinds]
}

proc move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [string match eco_* [[$iterm getInst] getName]]} {
      continue
    }
    set kinds [leaf_kinds $iterm]
    if {$kinds eq "logic"} {
      $iterm disconnect
      $iterm connect $to
      incr moved
    } elseif {$kinds ne "scan"} {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        error "[$inst getName] inverts both logic and a scan link"
      }
      incr moved [move_loads [[$inst findITerm Y] getNet] $to]
    }
  }
  return $moved
}

# Operand equal to the invalid series code -2048 (0x800): bit 11 set, bits
# 10 to 0 clear. Read inverted, that is QN 11 low and every other QN high.
proc invalid_test {prefix register} {
  set bits [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {inverted "$register\[$bit\]"}]
  set low  [add_cell AND5x1 ${prefix}_low  [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] \
                                                 D [lindex $bits 3] E [lindex $bits 4]]]
  set high [add_cell AND5x1 ${prefix}_high [list A [lindex $bits 5] B [lindex $bits 6] C [lindex $bits 7] \
                                                 D [lindex $bits 8] E [lindex $bits 9]]]
  set rest [add_cell NAND3x1 ${prefix}_rest [list A $low B $high C [lindex $bits 10]]]
  return [add_cell NOR2x1 $prefix [list A $rest B [lindex $bits 11]]]
}

# ==============================================================================
# Lag MACs and energy
# ==============================================================================

# keep drives nothing but the synchronous clear of the first product
# registers, through its QN, which is the clear. The new clear ORs the
# operand tests into it, in the operands' own cycle.
set mac u_back.u_lag_mac
set invalid_a [invalid_test eco_invalid_a $mac.operand_a]

for {set index 0} {$index < 8} {incr index} {
  set keep      [inverted "$mac.g_mac\[$index\].keep"]
  set invalid_b [invalid_test eco_invalid_b$index "$mac.g_mac\[$index\].operand_b"]
  set clear     [add_cell OR3x1 eco_product_clear$index [list A $keep B $invalid_a C $invalid_b]]
  puts "MAC $index: [move_loads $keep $clear] loads moved to the new product clear"
}

set keep_energy    [inverted $mac.keep_e]
set invalid_energy [invalid_test eco_invalid_e $mac.operand_e]
set clear          [add_cell OR2x2 eco_energy_clear [list A $keep_energy B $invalid_energy]]
puts "Energy: [move_loads $keep_energy $clear] loads moved to the new energy clear"

# ==============================================================================
# Ensemble writer
# ==============================================================================

# An entry is below the level when its exponent and magnitude bits 16 to 14
# are all zero. The queue's registers are flattened, 17 magnitude and 5
# exponent bits an entry.
set writer u_front.u_ens_wr
set entry_low {}
foreach entry {0 1} {
  set inputs {}
  foreach bit {0 1 2 3 4} {
    lappend inputs [inverted "$writer.queue_exponent\[[expr {5 * $entry + $bit}]\]"]
  }
  foreach bit {14 15 16} {
    lappend inputs [inverted "$writer.queue_magnitude\[[expr {17 * $entry + $bit}]\]"]
  }
  lappend entry_low \
    [add_cell AND4x1 eco_low${entry}_exponent  [list A [lindex $inputs 0] B [lindex $inputs 1] \
                                                     C [lindex $inputs 2] D [lindex $inputs 3]]] \
    [add_cell AND4x1 eco_low${entry}_magnitude [list A [lindex $inputs 4] B [lindex $inputs 5] \
                                                     C [lindex $inputs 6] D [lindex $inputs 7]]]
}

# The head entry's test, entry 0 while queue_head is low
set head_inverted [inverted $writer.queue_head]
set head          [add_cell INVx1 eco_head [list A $head_inverted]]
set head_low      [add_cell AO33x2 eco_head_low \
                    [list A1 $head_inverted A2 [lindex $entry_low 0] A3 [lindex $entry_low 1] \
                          B1 $head          B2 [lindex $entry_low 2] B3 [lindex $entry_low 3]]]
set head_valid    [add_cell INVx2 eco_head_valid [list A $head_low]]

# Frame 0 is stored as 0 and never tested.
set frame_inverted [lmap bit {0 1 2 3 4 5} {inverted "$writer.head_frame\[$bit\]"}]
set frame_zero_low  [add_cell AND3x1 eco_frame_zero_low  [list A [lindex $frame_inverted 0] B [lindex $frame_inverted 1] C [lindex $frame_inverted 2]]]
set frame_zero_high [add_cell AND3x1 eco_frame_zero_high [list A [lindex $frame_inverted 3] B [lindex $frame_inverted 4] C [lindex $frame_inverted 5]]]
set frame_nonzero   [add_cell NAND2x1 eco_frame_nonzero [list A $frame_zero_low B $frame_zero_high]]

# write_value is 0 in frame 0 and the phase otherwise. Bits 14 to 0 of the
# invalid code are clear, so those bits only lose the phase; bit 15 is set
# outside frame 0.
for {set bit 0} {$bit < 16} {incr bit} {
  set value [named_net "$writer.write_value\[$bit\]"]
  if {$bit < 15} {
    set gated [add_cell AND2x2 eco_write_value$bit [list A $value B $head_valid]]
  } else {
    set gated [add_cell AO21x1 eco_write_value$bit [list A1 $head_low A2 $frame_nonzero B $value]]
  }
  move_loads $value $gated
}

puts "Cells added: [llength $added]"

# ==============================================================================
# Placement
# ==============================================================================

# Each new cell starts at the mean place of the placed cells that it
# connects to, and is legalized with every other cell locked.
foreach inst $added {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] neighbour_x neighbour_y
        set x [expr {$x + $neighbour_x}]
        set y [expr {$y + $neighbour_y}]
        incr count
      }
    }
  }
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $inst setPlacementStatus PLACED
}

global_connect
set locked [lock_placed]
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# New cells keep a site from their neighbours. Abutted, a new cell can take
# the only access point of a neighbour's pin (DRT-1231 in run T8).
set_placement_padding -global -left 1 -right 1
detailed_placement
unlock_placed $locked
set_placement_padding -global -left 0 -right 0
check_placement -verbose

estimate_parasitics -placement
report_stage "change order placed, placement parasitics"
set new_pins [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
report_checks -scenes slow -path_delay max -through $new_pins -digits 1
report_checks -scenes fast -path_delay min -through $new_pins -digits 1

# Clock nets must keep every pin.
set after_pins [net_pins]
foreach name $clock_nets {
  if {[dict get $before_pins $name] ne [dict get $after_pins $name]} {
    error "clock net $name changed"
  }
}

# ==============================================================================
# Clock wires fixed for the route
# ==============================================================================

# The detailed router never rips up a net whose wire is FIXED and writes
# nothing back for it. Every other routed net is written back from the
# router's own shapes, and its repair passes rip up any of them at a marker.
# The clock nets therefore get FIXED wires for the route and their ROUTED
# wires back after it.

# Opcodes and data as stored
proc wire_codes {wire} {
  set codes {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}

# Codes without the path types
proc wire_codes_untyped {codes} {
  set untyped {}
  foreach {opcode data} $codes {
    # Path, short, junction and virtual wire opcodes carry the type in bits 5-7.
    if {[lsearch -exact {0 1 2 13} [expr {$opcode & 0x1f}]] >= 0} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend untyped $opcode $data
  }
  return $untyped
}

# The decoder's getRect takes pointers, which Tcl cannot pass, so a
# rectangle's four offsets are read from the data after its opcode.
proc rect_offsets {wire index} {
  lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}
}

# Items of a wire in decoder order
proc wire_items {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH      {lappend items [list path [$decoder getLayer]]} \
      $odb::dbWireDecoder_JUNCTION  {lappend items [list junction [$decoder getJunctionValue]]} \
      $odb::dbWireDecoder_SHORT     {lappend items [list short [$decoder getLayer] [$decoder getJunctionValue]]} \
      $odb::dbWireDecoder_VWIRE     {lappend items [list vwire [$decoder getLayer] [$decoder getJunctionValue]]} \
      $odb::dbWireDecoder_RULE      {lappend items [list rule [$decoder getRule]]} \
      $odb::dbWireDecoder_POINT     {lappend items [list point {*}[$decoder getPoint]]} \
      $odb::dbWireDecoder_POINT_EXT {lappend items [list point_ext {*}[$decoder getPoint_ext]]} \
      $odb::dbWireDecoder_VIA       {lappend items [list via [$decoder getVia]]} \
      $odb::dbWireDecoder_TECH_VIA  {lappend items [list tech_via [$decoder getTechVia]]} \
      $odb::dbWireDecoder_RECT      {lappend items [list rect {*}[rect_offsets $wire [$decoder getJunctionId]]]} \
      $odb::dbWireDecoder_ITERM     {lappend items [list iterm [$decoder getITerm]]} \
      $odb::dbWireDecoder_BTERM     {lappend items [list bterm [$decoder getBTerm]]} \
      default {error "wire of [[$wire getNet] getName]: opcode $opcode not known"}
  }
  $decoder -delete
  return $items
}

# Wire encoded again with every path of one type. A path's rule follows it
# in the items, and a junction writes its own first point.
proc encode_wire {wire type} {
  set items   [wire_items $wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set index 0} {$index < [llength $items]} {incr index} {
    set operands [lassign [lindex $items $index] kind]
    set rule {}
    if {$kind in {path junction short vwire} && [lindex $items $index+1 0] eq "rule"} {
      incr index
      set rule [lindex $items $index 1]
    }
    switch $kind {
      path {
        $encoder newPath [lindex $operands 0] $type {*}$rule
      }
      junction {
        incr index
        set point [lassign [lindex $items $index] point_kind]
        if {$point_kind eq "point_ext"} {
          $encoder newPathExt [lindex $operands 0] [lindex $point 2] $type {*}$rule
        } elseif {$point_kind eq "point"} {
          $encoder newPath [lindex $operands 0] $type {*}$rule
        } else {
          error "wire of [[$wire getNet] getName]: junction without its point"
        }
      }
      short     {$encoder newPathShort [lindex $operands 1] [lindex $operands 0] $type {*}$rule}
      vwire     {$encoder newPathVirtualWire [lindex $operands 1] [lindex $operands 0] $type {*}$rule}
      point     {$encoder addPoint {*}$operands}
      point_ext {$encoder addPoint {*}$operands}
      via       {$encoder addVia {*}$operands}
      tech_via  {$encoder addTechVia {*}$operands}
      rect      {$encoder addRect {*}$operands}
      iterm     {$encoder addITerm {*}$operands}
      bterm     {$encoder addBTerm {*}$operands}
      default   {error "wire of [[$wire getNet] getName]: $kind out of place"}
    }
  }
  $encoder end
  $encoder -delete
}

# Named wires made FIXED, differing from the stored codes in type alone
proc freeze_wires {names} {
  set block  [ord::get_db_block]
  set frozen [dict create]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set codes [wire_codes $wire]
    encode_wire $wire FIXED
    if {[wire_codes_untyped [wire_codes $wire]] ne [wire_codes_untyped $codes]} {
      error "wire of $name changed in more than its type when fixed"
    }
    dict set frozen $name $codes
  }
  puts "Wires fixed for routing: [dict size $frozen]"
  return $frozen
}

# Fixed wires made ROUTED again, each exactly as stored
proc thaw_wires {frozen} {
  set block [ord::get_db_block]
  dict for {name codes} $frozen {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_codes_untyped [wire_codes $wire]] ne [wire_codes_untyped $codes]} {
      error "the router changed the fixed wire of $name"
    }
    encode_wire $wire ROUTED
    if {[wire_codes $wire] ne $codes} {
      error "wire of $name did not come back to its stored codes"
    }
  }
  puts "Wires routed as before: [dict size $frozen]"
}

# ==============================================================================
# Incremental routing
# ==============================================================================

# Only nets whose pins changed or moved lose their wires. Read back from the
# database, the clock nets' tapered pin stubs take their rule's double
# spacing and sit too close to the rails (39 of 52 markers after the
# incremental passes in run E2). The repair passes then rerouted 15 clock
# nets and re-encoded 4 more, so the clock nets are fixed for the route.
set changed [changed_nets $before_pins $after_pins]
puts "Nets to route again: [llength $changed]"
set frozen [freeze_wires $clock_nets]
route_nets $changed $::env(ECO_OUTPUT)
thaw_wires $frozen

puts "Change order: cells added [llength $added], nets routed again [llength $changed]"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
