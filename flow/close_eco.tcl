# ------------------------------------------------------------------------------
# close_eco.tcl : last clock trim and sizing on the routed top
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
set ::clock_tree_built 1
load_extracted $::env(ECO_INPUT)
report_stage "fixed, extracted"
free_shift_paths $::env(SHIFT_DATA_RESETS)

set block  [ord::get_db_block]
set db     [ord::get_db]
set before [net_pins]
set locked [lock_placed]
set masters [masters_of $locked]

# ==============================================================================
# Lane clock trim
# ==============================================================================

# Each south group is clocked against its own slice's south port registers,
# so the IQ lanes' port registers follow the slices' pins, and lane 5 came
# 46.8 ps from the mean port register arrival against 44.4 at sign-off
# (run T9). A lane whose port registers are clocked more than
# LANE_CLOCK_TRIM after the mean of the top's core_clk port registers, late
# arrivals at SS, loses the head buffer of its group's delay chain, about
# 26 ps at SS. Hold into the slices' IQ inputs was 36 ps or more at FF.
proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Port registers of the IQ lanes, the IQ schedule and the result port
set lane_arrivals [dict create]
set all_arrivals  {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isSequential] ||
      ![regexp {^(g_lane\[\d+\]\.u_iq_lane/port_|u_iq_sched\.|u_fit\.u_res_out\.(port_|counted))} $name]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  lappend all_arrivals $arrival
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
    dict lappend lane_arrivals $lane $arrival
  }
}
if {[dict size $lane_arrivals] != 8} {
  error "port registers found for [dict size $lane_arrivals] IQ lanes, not 8"
}
set mean [mean_of $all_arrivals]
puts [format "Port registers: %d, mean clock arrival %.1f ps" [llength $all_arrivals] $mean]

set trimmed {}
dict for {lane arrivals} $lane_arrivals {
  set offset [expr {[mean_of $arrivals] - $mean}]
  puts [format "Lane %d: port registers %+.1f ps from the mean" $lane $offset]
  if {$offset <= $::env(LANE_CLOCK_TRIM)} {
    continue
  }
  set head "NULL"
  foreach inst [$block getInsts] {
    if {[regexp "^chain_${lane}_south_" [$inst getName]]} {
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && ![string match "chain_${lane}_south_*" [[$iterm getInst] getName]]} {
          set head $inst
        }
      }
    }
  }
  if {$head eq "NULL"} {
    error "lane $lane: no head buffer of chain_${lane}_south"
  }
  set input  [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "Lane $lane: [$head getName] bypassed"
  lappend trimmed [$head getName]
}

# ==============================================================================
# Slew and setup by sizing
# ==============================================================================

# The fix stage's long-wire repeaters were sized on estimated wires, and
# routed they drive up to 48 fF (631 ps of slew at SS in run T9). Only
# drivers are resized here, so every wire keeps its extracted parasitics.
# A driver is sized up until its loads' slews come within 80 % of the
# limit.
set slew_limit [expr {0.8 * 320.0}]
set_max_transition $slew_limit [current_design]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc stronger {master} {
  set name [$master getName]
  foreach {from to} {BUFx2_ BUFx6f_ BUFx3_ BUFx6f_ BUFx4_ BUFx8_ BUFx4f_ BUFx8_ BUFx6f_ BUFx12f_
                     BUFx8_ BUFx12f_ BUFx10_ BUFx16f_ BUFx12_ BUFx16f_ BUFx12f_ BUFx16f_
                     INVx1_ INVx3_ INVx2_ INVx4_ INVx3_ INVx6_ INVx4_ INVx8_ INVx5_ INVx8_
                     INVx6_ INVx11_ INVx8_ INVx13_} {
    if {[string first $from $name] == 0} {
      return [[ord::get_db] findMaster [string replace $name 0 [expr {[string length $from] - 1}] $to]]
    }
  }
  return "NULL"
}

set resized {}
for {set pass 0} {$pass < 4} {incr pass} {
  set count 0
  set sized {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [stronger [$inst getMaster]]
    if {$master eq "NULL" || [$inst getName] in $sized} {
      continue
    }
    puts "Slew at $name: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    replace_cell [get_cells [$inst getName]] [$master getName]
    lappend sized [$inst getName]
    incr count
  }
  puts "Pass $pass: drivers sized up $count"
  set resized [lsort -unique [concat $resized $sized]]
  if {$count == 0} {
    break
  }
}

# Where the wire itself is too long for the strongest driver, its net is
# routed again with wide wires on M6 and M7. These nets cross a slice
# from strip to strip on M7 (207 to 210 um each, with 35 to 83 um of M6
# in the strips, read from run T9's database), where no repeater can stand:
# the channels between slices hold no rows. Behind a BUFx16f their slew
# stayed up to 429 ps at SS, set by the wire's resistance (run T10).
# Slice pins are left alone, since the slices' views set no slew limit
# on them.
set widened {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ni $widened} {
    puts "Wide wire for $net, slew at $name"
    lappend widened $net
  }
}
report_check_types -max_slew -violators -max_count 20
set_max_transition 320.0 [current_design]

# The wide nets and their drivers stay out of the repairs below. Design
# repair reads them on the narrow wires' parasitics and put a BUFx2 behind
# each new BUFx16f in run T11, whose new net then took the long wire without
# the wide rule (net7793, 3,739 ohm and 45 fF at SS, -56.0 ps of setup).
set wide_drivers {}
foreach net $widened {
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
    lappend wide_drivers [get_cells -of_objects $pin]
  }
}
set_dont_touch [get_nets $widened]
set_dont_touch $wide_drivers

# Setup repair alone stopped in the global router's callbacks (signal 11)
# three times, as in the fix stage, where design repair run first leaves
# them in order.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -repair_tns 100 \
              -skip_buffering -skip_gate_cloning -skip_buffer_removal

unset_dont_use [get_lib_cells */HB*]
repair_hold_crossings
unset_dont_touch [get_nets $widened]
unset_dont_touch $wide_drivers
report_stage "sized, before routing"
report_checks -scenes slow -path_delay max -group_path_count 3 -format end
report_checks -scenes fast -path_delay min -group_path_count 3 -format end

# The fix stage places its new cells but leaves a cell that it sized up
# where it stood, and in run T18 a BUFx2 made BUFx3 (wire7534) came to
# overlap its neighbour (wire5902) by one site. Cells that overlap a
# neighbour in a row are legalized with this stage's resized ones.
set rows [dict create]
foreach inst $locked {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set overlapping {}
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne "" && [lindex $cell 0] < [lindex $previous 1]} {
      lappend overlapping [lindex $previous 2] [lindex $cell 2]
    }
    if {$previous eq "" || [lindex $cell 1] > [lindex $previous 1]} {
      set previous $cell
    }
  }
}
foreach inst [lsort -unique $overlapping] {
  puts "Overlapping cell to legalize: [$inst getName] ([[$inst getMaster] getName])"
  dict set masters [$inst getName] {}
}

legalize_resized $locked $masters

# The bypassed chain buffers go last. Destroyed ahead of setup repair, a
# buffer's output net left the global router's callbacks a stale net, and
# the repair stopped there (signal 11).
foreach name $trimmed {
  set head   [$block findInst $name]
  set output [[$head findITerm Y] getNet]
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
}

# Wide wires: three times the width and twice the spacing on M6 and M7
# only. With the rule on every layer (run T10), the router left shorts on
# M1 beside the repeaters' pins and non-rectangular M5 shapes (RECTONLY)
# at the clock net's ends; the long runs lie on M6 and M7 alone.
set tech [$db getTech]
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set dbu   [$tech getDbUnitsPerMicron]
  lappend widths   $name [expr {3.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
puts "Wide wire rule: width {$widths}, spacing {$spacings}"
create_ndr -name wide_wire -spacing $spacings -width $widths
foreach net $widened {
  assign_ndr -ndr wide_wire -net $net
}

# ==============================================================================
# Incremental routing
# ==============================================================================

set changed [lsort -unique [concat [changed_nets $before [net_pins]] $widened]]
puts "Clock buffers removed [llength $trimmed], drivers sized [llength $resized], wide nets [llength $widened], nets to route again [llength $changed]"
route_stage $changed $::env(ECO_OUTPUT)

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
