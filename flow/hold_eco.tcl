# ------------------------------------------------------------------------------
# hold_eco.tcl : north clock trim and last repair on the closing stage
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
set ::clock_tree_built 1
load_extracted $::env(ECO_INPUT)
free_shift_paths $::env(SHIFT_DATA_RESETS)
report_stage "closed, extracted"
report_check_types -max_slew -max_capacitance -violators -max_count 20

set block   [ord::get_db_block]
set before  [net_pins]
set locked  [lock_placed]
set masters [masters_of $locked]

# ==============================================================================
# Wide nets
# ==============================================================================

# The closing stage routed its wide nets with their own rule on their own
# BUFx16f drivers. Both stay as they are.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend wide_nets [$net getName]
  }
}
set wide_drivers {}
foreach net $wide_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
    lappend wide_drivers [get_cells -of_objects $pin]
  }
}
puts "Wide nets kept: [llength $wide_nets]"
if {[llength $wide_nets] > 0} {
  set_dont_touch [get_nets $wide_nets]
  set_dont_touch $wide_drivers
}

# ==============================================================================
# North clock trim
# ==============================================================================

# The delay collector's registers beside a slice are clocked against the
# slice's port registers. The tree and the timing ECO stage set the north
# groups against the mean that the slice's view step publishes, which
# counts registers deeper than the ports (171 at SS in run S9, where the
# port skew check finds 94) and lies 25 ps before the port registers'
# mean at SS and 10 ps at FF. In run T12 the collectors beside slices 0,
# 3, 4, 6 and 7 came 45.1 to 54.2 ps ahead of their slices' port registers
# at SS, against 44.4. The reference here is the port skew check's own
# figure for the slice. Where a north group's registers lie more than
# NORTH_CLOCK_TRIM from their slice's pin arrival plus that insertion
# delay, at SS or FF, up to three delay buffers beside the tap (BUFx4) each
# take the master that brings the group closest to the reference at both
# corners. On such a buffer's load of about 0.7 fF, BUFx4f reads about -8
# ps and HB1 to HB4 -3 to +31 ps against BUFx4 in the kit's SS Liberty.
# The wide nets and the groups' drivers behind them are left as routed.
proc port_insertion {corner} {
  set handle [open $::env(SLICE_PORTS)/swe_slice_$corner.tsv]
  set found ""
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "clock" && [lindex $fields 1] eq "core_clk"} {
      set found [lindex $fields 3]
    }
  }
  close $handle
  if {$found eq ""} {
    error "no core_clk insertion in $::env(SLICE_PORTS)/swe_slice_$corner.tsv"
  }
  return $found
}
set insertion_slow [port_insertion SS]
set insertion_fast [port_insertion FF]
puts [format "Slice core_clk insertion %.1f ps at SS, %.1f ps at FF" $insertion_slow $insertion_fast]

# The top's core_clk registers behind a slice's pins, north of the slice
proc north_registers {slice} {
  set top [[$slice getBBox] yMax]
  set found {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" ||
        [[$iterm getMTerm] getName] in {core_clk ring_clk}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set others [loads_through $net is_repeater is_flip_flop]
    } else {
      set others [lsearch -all -inline -not [lmap driver [$net getITerms] {
                    expr {[$driver isOutputSignal] ? $driver : ""}
                  }] ""]
    }
    foreach other $others {
      set inst [$other getInst]
      if {![is_flip_flop $inst] || [lindex [$inst getLocation] 1] <= $top || $inst in $found} {
        continue
      }
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# North group of a register: the first delay chain up its clock path. The
# registers beside slice 7 hang on group 6's tree.
proc chain_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[regexp {^chain_(\d+_north)_} [$driver getName] -> group]} {
      return $group
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Distance of each register from its slice's reference: the largest at
# either corner, then the least and most at SS and at FF
proc north_offset {members} {
  global insertion_slow insertion_fast
  set slow {}
  set fast {}
  foreach member $members {
    lassign $member inst slice
    set pin       [get_pins [$slice getName]/core_clk]
    set clock_pin [get_pins [$inst getName]/CLK]
    lappend slow [expr {[arrival_slow $clock_pin] - [arrival_slow $pin] - $insertion_slow}]
    lappend fast [expr {[arrival_fast $clock_pin] - [arrival_fast $pin] - $insertion_fast}]
  }
  set worst 0.0
  foreach offset [concat $slow $fast] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return [list $worst [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
                      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# Registers by the group that clocks them
set groups [dict create]
for {set column 0} {$column < 8} {incr column} {
  set slice [$block findInst u_slice$column]
  if {$slice eq "NULL"} {
    error "no slice u_slice$column"
  }
  set registers [north_registers $slice]
  if {![llength $registers]} {
    error "no core_clk register north of u_slice$column"
  }
  foreach inst $registers {
    set group [chain_group $inst]
    if {$group eq ""} {
      error "no north delay chain clocks [$inst getName]"
    }
    dict lappend groups $group [list $inst $slice]
  }
}

set delay_masters {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                   HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set north_trimmed {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set offsets [north_offset $members]
  set worst   [lindex $offsets 0]
  set columns [lsort -unique [lmap member $members {string range [[lindex $member 1] getName] 7 end}]]
  puts [format "North group %s (slices %s): %d registers, %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
          $group [join $columns ,] [llength $members] {*}[lrange $offsets 1 end]]
  if {abs($worst) <= $::env(NORTH_CLOCK_TRIM)} {
    continue
  }

  # Delay buffers beside the tap
  set heads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L" &&
        [regexp "^chain_${group}_(eco)?\\d+\$" [$inst getName]] &&
        [$inst getName] ne "chain_${group}_0"} {
      lappend heads $inst
    }
  }
  if {![llength $heads]} {
    puts "North group $group: no delay buffer to change"
  }
  foreach inst [lrange $heads 0 2] {
    set best_master BUFx4_ASAP7_75t_L
    set best_worst  $worst
    foreach master $delay_masters {
      replace_cell [get_cells [$inst getName]] $master
      set trial [north_offset $members]
      if {abs([lindex $trial 0]) < abs($best_worst) - 2.0} {
        set best_master $master
        set best_worst  [lindex $trial 0]
        set offsets     $trial
      }
    }
    replace_cell [get_cells [$inst getName]] $best_master
    if {$best_master ne "BUFx4_ASAP7_75t_L"} {
      puts [format "North group %s: %s to %s, %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
              $group [$inst getName] $best_master {*}[lrange $offsets 1 end]]
      lappend north_trimmed [$inst getName]
      set worst $best_worst
    }
    if {abs($worst) <= $::env(NORTH_CLOCK_TRIM)} {
      break
    }
  }
}
if {[llength $north_trimmed]} {
  set_dont_touch [get_cells $north_trimmed]
}

# ==============================================================================
# Repair on routed parasitics
# ==============================================================================

# The closing stage repaired hold before its wide clock net was routed. In
# run T11 the wide chain_6_north_cross_net brought its group's clock about
# 20 ps earlier at FF, and a scan link from that group into group 5's
# mailbox read -12.7 ps of hold at sign-off against +8 ps in the stage.
# Design repair runs first, as in the earlier stages, since setup repair
# alone stopped in the global router's callbacks. Setup is repaired by
# sizing only. The north trim clocks the delay collector up to 20 ps later
# at FF, so the registers that capture a slice output keep the closing
# stage's extra hold margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -repair_tns 100 \
              -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
set hold_before [instance_names]
repair_hold_crossings
report_hold_buffers "hold buffers by endpoint" $hold_before
if {[llength $wide_nets] > 0} {
  unset_dont_touch [get_nets $wide_nets]
  unset_dont_touch $wide_drivers
}
if {[llength $north_trimmed]} {
  unset_dont_touch [get_cells $north_trimmed]
}
report_stage "repaired, before routing"
report_paths

legalize_resized $locked $masters

# ==============================================================================
# Incremental routing
# ==============================================================================

set changed [changed_nets $before [net_pins]]
puts "Chain buffers changed [llength $north_trimmed], nets to route again [llength $changed]"
route_nets $changed $::env(ECO_OUTPUT)

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
