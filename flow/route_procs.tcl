# ------------------------------------------------------------------------------
# route_procs.tcl : loading, legalization and routing of routed stages
# ------------------------------------------------------------------------------

# Each net's pins with their cells' masters and places
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
    }]]
  }
  return $pins
}

proc changed_nets {before after} {
  set names {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

# Only the named nets lose their wires, and the global router gives guides
# to the nets without wires alone. The detailed router's passes are then
# given one by one. Two incremental passes route those nets and leave every
# other net as it is. Repair passes rip up only nets at markers, on the
# worker grids of the first two passes: the router's own third pass (grid
# offset -5) stopped on an untouched scan input without access point
# (DRT-1231) in three runs of the change order and in runs T8 and T9, and
# the passes at offsets 0 and -2 never did.
proc route_nets {names stage} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect

  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}.rpt -verbose

  set report $::env(REPORTS_DIR)/${stage}_drc.rpt
  file delete $report
  detailed_route -single_step_dr -output_drc $report -or_seed 42 -verbose 1
  drt::step_dr 7  0 3 8 0 8 0.95 3 1
  drt::step_dr 7 -2 3 8 8 8 0.95 3 1
  puts "Markers after the incremental passes: [detailed_route_num_drvs]"
  foreach {offset cost} {0 8 -2 8 0 16 -2 16 0 32 -2 32 0 64 -2 64 0 128 -2 128 0 256 -2 256} {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr 7 $offset 8 $cost $cost 8 0.95 0 0
    puts "Repair pass at offset $offset, cost $cost: [detailed_route_num_drvs] markers"
  }
  drt::step_end

  # The router writes its report only where markers remain. The database is
  # kept beside the stage's own for a look at them, and the stage stops.
  set markers [detailed_route_num_drvs]
  puts "Markers after routing: $markers"
  if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/${stage}_markers.odb
    error "routing left $markers markers, listed in $report"
  }
  if {[file exists $report] && [file size $report] > 0} {
    error "routing reported no markers, but $report lists some"
  }
  close [open $report w]
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc.rpt
}

# ==============================================================================
# Routed stages
# ==============================================================================

# A routed database with the parasitics extracted from it
proc load_extracted {input} {
  load_stage $::env(RESULTS_DIR)/$input.odb $::env(SDC_FILE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  M4-$::env(MAX_ROUTING_LAYER)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc masters_of {insts} {
  set masters [dict create]
  foreach inst $insts {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A resized cell keeps its lock, and locked it stayed where the smaller
# cell stood: in run T10 and the first try of T11 two BUFx16f overlapped
# their neighbours, and the router left M1 shorts there. Resized cells are
# legalized with the new ones.
proc legalize_resized {locked masters} {
  set unlocked 0
  foreach inst $locked {
    if {[$inst getMaster] ne "NULL" &&
        [[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr unlocked
    }
  }
  puts "Resized cells to legalize: $unlocked"
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  # The fixed cells were placed without padding, so the check runs with none.
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  unlock_placed $locked
}

# ==============================================================================
# Hold at the slice outputs
# ==============================================================================

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_flip_flop {inst} {
  expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

# Registers that capture a slice output through repeaters get
# CROSSING_HOLD_MARGIN more hold uncertainty on their clock pins for the
# hold repair alone. Flat timing (run T9 with S8) read four crossings from
# slice 7's delay outputs at -4.2 ps at FF, where the top, timed with the
# slice's view, read +8.5 ps or more.
proc repair_hold_crossings {} {
  set endpoints  {}
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [loads_through [$iterm getNet] is_repeater is_flip_flop] {
        set name [[$load getInst] getName]
        lappend endpoints  [get_pins $name/[[$load getMTerm] getName]]
        lappend clock_pins [get_pins $name/CLK]
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    error "no register captures a slice output"
  }
  set handle [open $::env(SDC_FILE)]
  set sdc_text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> sdc_hold_uncertainty]} {
    error "no hold uncertainty in $::env(SDC_FILE)"
  }
  set hold_uncertainty [expr {$sdc_hold_uncertainty + $::env(CROSSING_HOLD_MARGIN)}]
  puts "Registers capturing a slice output: [llength $clock_pins], hold uncertainty $hold_uncertainty ps"
  set_clock_uncertainty -hold $hold_uncertainty $clock_pins
  repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN)
  report_checks -scenes fast -path_delay min -to $endpoints -format end -group_path_count 3
  unset_clock_uncertainty -hold $clock_pins
}
