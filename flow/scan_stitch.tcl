# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(RESULTS_DIR)/3_1_global_place.odb $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chain plan of the level: chains per clock, and the name patterns of flops
# that stay out. SCAN_CORE_CHAINS lists the scan_in bits of the core chains,
# SCAN_RING_CHAINS those of the ring chains.
set core_chains $::env(SCAN_CORE_CHAINS)
set ring_chains $::env(SCAN_RING_CHAINS)
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# ==============================================================================
# Clock domain of each scan flop
# ==============================================================================

# The clock net is followed back through clock gates and buffers to its port.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input  ""
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        set input [$inst findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    core_clk { lappend core_flops [list $inst {*}[location $inst]] }
    ring_clk { lappend ring_flops [list $inst {*}[location $inst]] }
    default  { error "scan flop [$inst getName] is clocked from '$root'" }
  }
}
puts "Scan flops: [llength $core_flops] core_clk, [llength $ring_flops] ring_clk"

# ==============================================================================
# Order by location
# ==============================================================================

# Within a group the chain runs north in stripes of four rows on the west half
# and back south on the east half, so that both its ends lie near the south
# edge, where the scan pins are.
set stripe [expr {round(4 * 0.270 * $dbu)}]

proc serpentine {flops direction} {
  global stripe
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    if {$direction eq "south"} {
      set band  [expr {-$band}]
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $flop]
  }
  # lsort is stable, so sorting along the stripe first keeps that order
  # within each stripe.
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc u_path {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] north] \
                 [serpentine [lrange $by_x $half end] south]]
}

# Core flops split into vertical bands of equal count, west to east, one
# chain each. The ring flops are split the same way among the ring chains.
proc split_bands {flops count} {
  set by_x [lsort -integer -index 1 $flops]
  set bands {}
  set total [llength $by_x]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lrange $by_x $first $last]
  }
  return $bands
}

set chains {}
foreach chain $core_chains flops [split_bands $core_flops [llength $core_chains]] {
  dict set chains $chain [u_path $flops]
}
foreach chain $ring_chains flops [split_bands $ring_flops [llength $ring_chains]] {
  dict set chains $chain [u_path $flops]
}

# ==============================================================================
# Stitch
# ==============================================================================

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port as well as the second stage. Such a flop is moved
# one place up the chain.
proc first_stage {inst} {
  return [string match *_sync.meta* [$inst getName]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A port buffer beside its pin, for the placer to legalize
proc port_buffer {bterm name} {
  global block scan_buffer
  set inst [odb::dbInst_create $block $scan_buffer $name]
  set box  [$bterm getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] + 1000}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The chain's source is the scan input pin, after its buffer.
proc chain_source {chain} {
  global block
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        error "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
      }
    }
    return $net
  }
  if {[llength $loads] > 0} {
    error "scan_in\[$chain\] has [llength $loads] loads and no buffer"
  }
  set buffer [port_buffer $port "scan_input$chain"]
  [$buffer findITerm A] connect $net
  set source [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$buffer findITerm Y] connect $source
  return $source
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Where the RTL carries a slice's chain on to the scan output pin, the
# segment of this level follows the slice, so that no slice input is
# rewired. This gives the net from the slice and the input of the output
# pin's buffer, which is added where the slice drives the pin directly.
proc slice_tail {chain} {
  global block
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set net    [$port getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  if {[[[$driver getInst] getMaster] isBlock]} {
    set upstream [odb::dbNet_create $block "scan_slice_out$chain"]
    $driver disconnect
    $driver connect $upstream
    set buffer [port_buffer $port "scan_output$chain"]
    [$buffer findITerm Y] connect $net
    return [list $upstream [$buffer findITerm A] $driver]
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  set input [[$driver getInst] findITerm A]
  set slice [driver_of [$input getNet]]
  while {$slice ne "" && [string match BUF* [[[$slice getInst] getMaster] getName]]} {
    set slice [driver_of [[[$slice getInst] findITerm A] getNet]]
  }
  if {$slice eq "" || ![[[$slice getInst] getMaster] isBlock]} {
    return {}
  }
  set upstream [$input getNet]
  $input disconnect
  return [list $upstream $input $slice]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  set last [lindex $flops end]
  if {[first_stage [lindex $last 0]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 $last]
  }

  lassign [slice_tail $chain] previous tail slice
  if {$tail eq ""} {
    set previous [chain_source $chain]
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
  }
  if {$tail ne ""} {
    $tail connect $previous
    set target "scan_out\[$chain\] after [[$slice getInst] getName]/[[$slice getMTerm] getName]"
  } else {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set out_buffer [port_buffer $out_port "scan_output$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    set target "scan_out\[$chain\]"
  }
  puts $report "chain $chain [llength $flops] to $target"
  foreach flop $flops {
    puts $report "  [[lindex $flop 0] getName]"
  }
  puts "Scan chain $chain: [llength $flops] flops to $target, first [[lindex $flops 0 0] getName], last [[lindex $flops end 0] getName]"
}
close $report

global_connect
write_db $::env(RESULTS_DIR)/3_2_scan.odb
