# ------------------------------------------------------------------------------
# top_view.tcl : the top's timing view and clock layers in its last stages
# ------------------------------------------------------------------------------

# ==============================================================================
# Shift-mode hold of the scan links
# ==============================================================================

# The functional SDC cuts the scan links into the slices' scan inputs and to
# the scan outputs, which only the shift mode times. In run T21 no stage of
# the flow saw them, and sign-off read -16.7 ps of hold at FF in shift mode
# from scan_in[9] into slice 0. Both modes clock the links with the same
# edges and give them the same hold uncertainty, derates and least input
# and output delays (0 at the clock's mean arrival), so the repair sessions
# time the links' hold in the functional view: they read a copy of the
# functional SDC in which those two false paths cut setup alone. Setup of
# the links stays the shift mode's (5 ns), which the flow does not repair.
set ::scan_link_cuts {
  {set_false_path -to [get_pins {u_slice*/scan_in[*]}]}
  {set_false_path -to [get_ports {scan_out[*]}]}
}

proc hold_view_sdc {stage} {
  set handle [open $::env(SDC_FILE)]
  set text [read $handle]
  close $handle
  foreach line $::scan_link_cuts {
    set count [regsub -all -line "^[regsub -all {[][{}*$\\.]} $line {\\&}]\$" $text \
                 [string map {"-to " "-setup -to "} $line] text]
    if {$count != 1} {
      error "$::env(SDC_FILE): '$line' found $count times, expected once"
    }
  }
  set view [file join $::env(RESULTS_DIR) ${stage}_hold_view.sdc]
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  puts "Hold view of $::env(SDC_FILE): $view, scan links timed for hold"
  set ::env(SDC_FILE) $view
}

# ==============================================================================
# Input reference at sign-off
# ==============================================================================

# The SDC counts core_clk's port budgets from the register whose clock
# arrives nearest the mean of all its registers at every corner loaded.
# Sign-off loads one corner a run, so at SS it counts from the register
# nearest the SS mean, while this session, with SS and FF loaded, takes the
# one nearest both. In run T18 the session's reference arrived 17.5 ps
# before sign-off's at SS, and sign-off read the input paths from
# res_ready, iq_data and iq_first that much worse: 25 endpoints under zero,
# where the stage had read +4.4 ps at worst. The hold stage's setup repair
# and hold buffer recovery add that distance to their bounds, measured
# once its clock trims and delay cells have moved the mean, and the last
# hold rounds add it to the setup margin that their hold repair keeps.
proc reference_shift {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set chosen ""
  foreach key [lsort [array names ::clock_arrival::chosen core_clk,*]] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$chosen eq "" || ![dict exists $pins $chosen slow] || ![dict exists $means slow]} {
    error "no reference pin of core_clk at SS in this session"
  }
  set early [expr {[dict get $means slow] - [dict get $pins $chosen slow]}]
  puts [format "core_clk reference %s: %.1f ps before the mean of its registers at SS" \
          [get_full_name $chosen] [sta::time_sta_ui $early]]
  expr {max(0.0, [sta::time_sta_ui $early] * $::late_derate)}
}

# ==============================================================================
# Hold cells at endpoints
# ==============================================================================

# Registers that capture a slice output through repeaters, which the hold
# repair gives CROSSING_HOLD_MARGIN more; a hold buffer whose worst hold
# path ends at one keeps that margin too.
proc crossing_registers {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [loads_through [$iterm getNet] is_repeater is_flip_flop] {
          dict set found [[$load getInst] getName] 1
        }
      }
    }
  }
  return $found
}
# Worst hold slack at FF at a cell's pin
proc pin_hold_slack {name pin} {
  set paths [find_timing_paths -scenes fast -path_delay min -to [get_pins $name/$pin]]
  if {$paths eq ""} {
    return 1e9
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# Worst setup slack at SS at a cell's pin; 1e9 where nothing is timed
proc pin_setup_slack {name pin} {
  set paths [find_timing_paths -scenes slow -path_delay max -to [get_pins $name/$pin]]
  if {$paths eq ""} {
    return 1e9
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# A hold cell of its own before one input pin: the smallest HB master that
# brings the pin's hold slack at FF to the target, or the largest where none
# does. With a setup floor, a master that takes the pin's setup slack at SS
# under it is not taken; where even the smallest does, the pin is left as it
# was. The cell stands at the pin's cell, or at the pin itself on a macro.
# Returns the cell, its master and the pin's hold slack, or nothing.
set ::hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc hold_cell {iterm prefix target {setup_floor ""}} {
  set block [ord::get_db_block]
  set inst  [$iterm getInst]
  set name  [$inst getName]
  set pin   [[$iterm getMTerm] getName]
  set serial 0
  while {[$block findInst ${prefix}_$serial] ne "NULL"} {
    incr serial
  }
  set cell   ${prefix}_$serial
  set source [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::hold_masters 0]] $cell]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "$name/$pin has no pin shape"
    }
    $buffer setLocation $x $y
  } else {
    $buffer setLocation {*}[$inst getLocation]
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${cell}_net]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net

  set kept ""
  foreach master $::hold_masters {
    replace_cell [get_cells $cell] $master
    if {$setup_floor ne "" && [pin_setup_slack $name $pin] < $setup_floor} {
      break
    }
    set kept $master
    if {[pin_hold_slack $name $pin] >= $target} {
      break
    }
  }
  if {$kept eq ""} {
    $iterm disconnect
    $iterm connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return {}
  }
  replace_cell [get_cells $cell] $kept
  list $cell $kept [pin_hold_slack $name $pin]
}

# ==============================================================================
# Clock trunk layers
# ==============================================================================

# The nets that drive the slices' clock pins run up to 200 um. Their layer
# was the router's choice in the earlier stages: in run T21 the ring clock
# net to slices 0 and 1 ran its 108 um segment on M4, where T20's ran on
# M6, and slice 0's clock arrived 22.8 ps later at FF. The router's clock
# layer range does not reach these nets: routed again with the range
# M5 to M7 for clock nets alone, they ran on M2 (a first try of run T22).
# The trunk stage therefore routes them with every layer under
# TRUNK_MIN_LAYER closed, in a session where they are the only nets
# without wires, and so the only nets that the global router routes.
proc trunk_route_layers {} {
  set_routing_layers -signal $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The flow's own ranges, as load_extracted sets them
proc flow_route_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  M4-$::env(MAX_ROUTING_LAYER)
}

# Wire of each slice clock net by layer; with a limit, an error where a net
# has more than that many um under TRUNK_MIN_LAYER
proc report_trunk_layers {title {limit ""}} {
  set tech  [ord::get_db_tech]
  set floor [[$tech findLayer $::env(TRUNK_MIN_LAYER)] getRoutingLevel]
  set low_nets {}
  puts "\n==== $title"
  foreach name [slice_clock_nets] {
    set lengths [wire_by_layer $name]
    set low 0.0
    dict for {layer length} $lengths {
      if {[[$tech findLayer $layer] getRoutingLevel] < $floor} {
        set low [expr {$low + $length}]
      }
    }
    puts [format "%-32s %s; %.1f um under %s" $name [join [lmap layer [lsort [dict keys $lengths]] {
      format "%s %.1f um" $layer [dict get $lengths $layer]
    }] ", "] $low $::env(TRUNK_MIN_LAYER)]
    if {$limit ne "" && $low > $limit} {
      lappend low_nets $name
    }
  }
  if {[llength $low_nets]} {
    error "slice clock nets with more than $limit um under $::env(TRUNK_MIN_LAYER): [join $low_nets]"
  }
}

# Nets on the slices' clock pins
proc slice_clock_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "swe_slice"} {
      continue
    }
    foreach pin {core_clk ring_clk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
      }
      lappend names [[$iterm getNet] getName]
    }
  }
  if {[llength $names] != 16} {
    error "[llength $names] slice clock pins found, 16 expected"
  }
  lsort -unique $names
}

# Wire length in um of a routed net on each routing layer
proc wire_by_layer {name} {
  set net [[ord::get_db_block] findNet $name]
  set lengths [dict create]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return $lengths
  }
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      dict incr lengths [[$shape cget -layer] getName] [expr {max([$box getDX], [$box getDY])}]
    }
  }
  dict map {layer length} $lengths {expr {$length / double($dbu)}}
}
