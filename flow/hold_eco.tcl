# ------------------------------------------------------------------------------
# hold_eco.tcl : boundary clock trim and last repair on the closing stage
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
source $::env(PROJECT_ROOT)/flow/top_view.tcl
set ::clock_tree_built 1
hold_view_sdc $::env(ECO_OUTPUT)
load_extracted $::env(ECO_INPUT)
# The trunk stage's layers, which its retry from the kept database
# (route_again.tcl) does not keep
report_trunk_layers "slice clock nets" 10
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
# Slice clock pins
# ==============================================================================

# The timing ECO stage delays a slice pin by whole BUFx4 delay buffers of
# about 25 ps at SS. In run T13 the pins came out 534.9 to 568.6 ps at SS,
# and slice 5's lay 33 ps after slice 6's. Lane 6's registers drive slice
# 6's IQ input and slice 5's neighbour input, so they could not lie within
# 44.4 ps of both slices' port registers. Each slice pin more than
# SLICE_PIN_TRIM from the mean of the eight pins, at SS or FF, has up to
# three of its delay buffers changed to the master that brings it nearest
# to that mean. The scan links between neighbouring slices had 85 ps of
# hold or more at FF in run T13.
proc slice_pin_offsets {} {
  set slow [dict create]
  set fast [dict create]
  for {set column 0} {$column < 8} {incr column} {
    set pin [get_pins u_slice$column/core_clk]
    dict set slow $column [arrival_slow $pin]
    dict set fast $column [arrival_fast $pin]
  }
  set mean_slow [expr {[tcl::mathop::+ {*}[dict values $slow]] / 8.0}]
  set mean_fast [expr {[tcl::mathop::+ {*}[dict values $fast]] / 8.0}]
  set offsets [dict create]
  for {set column 0} {$column < 8} {incr column} {
    dict set offsets $column [list [expr {[dict get $slow $column] - $mean_slow}] \
                                   [expr {[dict get $fast $column] - $mean_fast}]]
  }
  return $offsets
}

proc worst_of {offsets} {
  set worst 0.0
  foreach offset $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# BUFx4 delay buffers whose names match a pattern
proc delay_buffers {pattern {except ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L" &&
        [regexp $pattern [$inst getName]] && [$inst getName] ne $except} {
      lappend found $inst
    }
  }
  return $found
}

# Up to three buffers, in turn, each take the master that brings the
# measure's worst offset nearest to zero, until it is within the limit.
# Returns the buffers changed.
proc trim_buffers {label buffers masters measure limit} {
  set worst   [{*}$measure]
  set changed {}
  if {abs($worst) > $limit && ![llength $buffers]} {
    puts "$label: no delay buffer to change"
  }
  foreach inst [lrange $buffers 0 2] {
    if {abs($worst) <= $limit} {
      break
    }
    set best_master BUFx4_ASAP7_75t_L
    set best_worst  $worst
    foreach master $masters {
      replace_cell [get_cells [$inst getName]] $master
      set trial [{*}$measure]
      if {abs($trial) < abs($best_worst) - 2.0} {
        set best_master $master
        set best_worst  $trial
      }
    }
    replace_cell [get_cells [$inst getName]] $best_master
    if {$best_master ne "BUFx4_ASAP7_75t_L"} {
      puts [format "%s: %s to %s, worst %+.1f ps" $label [$inst getName] $best_master $best_worst]
      lappend changed [$inst getName]
      set worst $best_worst
    }
  }
  return $changed
}

set pin_masters {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set pins_trimmed {}
dict for {column offset} [slice_pin_offsets] {
  puts [format "Slice %d clock pin %+.1f ps at SS, %+.1f ps at FF from the mean" $column {*}$offset]
}
for {set column 0} {$column < 8} {incr column} {
  lappend pins_trimmed {*}[trim_buffers "Slice $column" [delay_buffers "^slice_delay_${column}_(eco)?\\d+\$"] \
                             $pin_masters [list apply {{column} {worst_of [dict get [slice_pin_offsets] $column]}} $column] \
                             $::env(SLICE_PIN_TRIM)]
}
dict for {column offset} [slice_pin_offsets] {
  puts [format "Slice %d clock pin %+.1f ps at SS, %+.1f ps at FF from the mean, trimmed" $column {*}$offset]
}

# ==============================================================================
# Boundary clock trim
# ==============================================================================

# The top's registers beside a slice are clocked against the slice's port
# registers. The tree and the timing ECO stage set each group against the
# mean that the slice's view step publishes, which counts registers deeper
# than the ports (171 at SS in run S9, where the port skew check finds 94)
# and lies 25 ps before the port registers' mean at SS and 10 ps at FF. The
# reference here is the port skew check's own figure for the slice: its
# pin arrival plus that insertion delay. A lane's registers face two
# slices, their own and the neighbour input of the slice to the west, and
# a lane's port registers sit in the same group, so they are held to the
# mean of the top's port registers as well. Where a group's registers lie
# more than BOUNDARY_CLOCK_TRIM from a reference at SS or FF, up to three
# delay buffers of its chain (BUFx4) each take the master that brings the
# group nearest. On such a buffer's load of about 0.7 fF, BUFx4f reads about
# -8 ps and HB1 to HB4 -3 to +31 ps against BUFx4 in the kit's SS Liberty.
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

proc is_core_register {inst} {
  if {![is_flip_flop $inst]} {
    return 0
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  expr {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"}
}

# Driving cell of a net, back through repeaters
proc driver_through {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
  }
  return "NULL"
}

# The top's core_clk registers behind pins of a slice or the block, through
# repeaters, as pairs of a net and whether the pin drives it. A block input
# drives its registers as a slice output does.
proc registers_at {pins} {
  set found {}
  foreach {net drives} $pins {
    if {$drives} {
      set insts [lmap load [loads_through $net is_repeater is_flip_flop] {$load getInst}]
    } else {
      set insts [list [driver_through $net]]
    }
    foreach inst $insts {
      if {$inst ne "NULL" && $inst ni $found && [is_core_register $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc slice_registers {slice} {
  set pins {}
  foreach iterm [$slice getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" &&
        [[$iterm getMTerm] getName] ni {core_clk ring_clk}} {
      lappend pins [$iterm getNet] [$iterm isOutputSignal]
    }
  }
  registers_at $pins
}

proc port_registers {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL" &&
        ![regexp {^(scan_|core_clk$|ring_clk$)} [$bterm getName]]} {
      lappend pins [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]
    }
  }
  registers_at $pins
}

# Group of a register: the first delay chain up its clock path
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
    if {[regexp {^chain_(west(_\d+)?|\d+_(north|south)(_\d+)?)_(cross|eco\d+|\d+)$} [$driver getName] -> group]} {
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

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set port_members [port_registers]
if {![llength $port_members]} {
  error "no core_clk register behind the block's ports"
}
set port_mean_slow [mean_of [lmap inst $port_members {arrival_slow [get_pins [$inst getName]/CLK]}]]
set port_mean_fast [mean_of [lmap inst $port_members {arrival_fast [get_pins [$inst getName]/CLK]}]]
puts [format "Port registers %d, mean %.1f ps at SS, %.1f ps at FF" \
        [llength $port_members] $port_mean_slow $port_mean_fast]

# Distance of each register from its reference: the largest at either
# corner, then the least and most at SS and at FF. A reference is a slice,
# or the block's port registers.
proc group_offset {members} {
  global insertion_slow insertion_fast port_mean_slow port_mean_fast
  set slow {}
  set fast {}
  foreach member $members {
    lassign $member inst reference
    set clock_pin [get_pins [$inst getName]/CLK]
    if {$reference eq "ports"} {
      lappend slow [expr {[arrival_slow $clock_pin] - $port_mean_slow}]
      lappend fast [expr {[arrival_fast $clock_pin] - $port_mean_fast}]
    } else {
      set pin [get_pins $reference/core_clk]
      lappend slow [expr {[arrival_slow $clock_pin] - [arrival_slow $pin] - $insertion_slow}]
      lappend fast [expr {[arrival_fast $clock_pin] - [arrival_fast $pin] - $insertion_fast}]
    }
  }
  return [list [worst_of [concat $slow $fast]] \
               [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
               [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# Registers by the group that clocks them, with their references
set groups [dict create]
for {set column 0} {$column < 8} {incr column} {
  set slice [$block findInst u_slice$column]
  if {$slice eq "NULL"} {
    error "no slice u_slice$column"
  }
  set registers [slice_registers $slice]
  if {![llength $registers]} {
    error "no core_clk register beside u_slice$column"
  }
  foreach inst $registers {
    set group [chain_group $inst]
    if {$group eq ""} {
      error "no delay chain clocks [$inst getName]"
    }
    dict lappend groups $group [list $inst u_slice$column]
  }
}
foreach inst $port_members {
  set group [chain_group $inst]
  if {[dict exists $groups $group]} {
    dict lappend groups $group [list $inst ports]
  }
}

set delay_masters {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                   HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set groups_trimmed {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set offsets [group_offset $members]
  set references [lsort -unique [lmap member $members {lindex $member 1}]]
  puts [format "Group %s (%s): %d registers, %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
          $group [join $references ,] [llength $members] {*}[lrange $offsets 1 end]]
  set trimmed [trim_buffers "Group $group" [delay_buffers "^chain_${group}_(eco)?\\d+\$" chain_${group}_0] \
                 $delay_masters [list apply {{members} {lindex [group_offset $members] 0}} $members] \
                 $::env(BOUNDARY_CLOCK_TRIM)]
  if {[llength $trimmed]} {
    puts [format "Group %s trimmed: %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
            $group {*}[lrange [group_offset $members] 1 end]]
    lappend groups_trimmed {*}$trimmed
  }
}
set clock_trimmed [concat $pins_trimmed $groups_trimmed]

# ==============================================================================
# Port registers off the block's mean
# ==============================================================================

# The sign-off command holds every register on a port path within 44.4 ps
# of the mean of those registers at each corner, registers behind logic
# and behind the scan ports among them. The group trim above moves whole
# groups, and only groups that face a slice. In run T18 the stitching put
# a register of the gated fit clock at the head of chain 8, behind
# scan_in[8], 91 ps before the mean at SS; the other registers on its leaf
# face no port. A core_clk register on a port path, found here through
# logic up to the next register, that lies more than PORT_CLOCK_TRIM
# before the mean of those registers at SS or FF gets a delay cell of its
# own on its clock pin: the master of the group trim's list that brings it
# nearest the mean at both corners. Ports held constant in the mode have no
# port registers.
proc registers_on_port_paths {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" ||
        [$bterm getName] in {core_clk ring_clk scan_en scan_mode}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
      set net  [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial] &&
              ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  lmap inst [dict values $found] {expr {[is_core_register $inst] ? $inst : [continue]}}
}

set path_members [registers_on_port_paths]
set path_mean_slow [mean_of [lmap inst $path_members {arrival_slow [get_pins [$inst getName]/CLK]}]]
set path_mean_fast [mean_of [lmap inst $path_members {arrival_fast [get_pins [$inst getName]/CLK]}]]
puts [format "Registers on port paths %d, mean %.1f ps at SS, %.1f ps at FF" \
        [llength $path_members] $path_mean_slow $path_mean_fast]

proc path_offset {inst} {
  set pin [get_pins [$inst getName]/CLK]
  list [expr {[arrival_slow $pin] - $::path_mean_slow}] [expr {[arrival_fast $pin] - $::path_mean_fast}]
}

# The kit's SS Liberty gives HB4 about 60 ps in LVT and 105 ps in RVT on
# one clock pin, so both are offered.
set port_delay_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                        HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_delays {}
foreach inst $path_members {
  lassign [path_offset $inst] slow fast
  if {min($slow, $fast) >= -$::env(PORT_CLOCK_TRIM)} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source    [$clock_pin getNet]
  set serial 0
  while {[$block findInst port_delay_$serial] ne "NULL"} {
    incr serial
  }
  set name  port_delay_$serial
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $port_delay_masters 0]] $name]
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  set best_master ""
  set best_worst  1e9
  foreach master $port_delay_masters {
    replace_cell [get_cells $name] $master
    set worst [tcl::mathfunc::max {*}[lmap offset [path_offset $inst] {expr {abs($offset)}}]]
    if {$worst < $best_worst} {
      set best_master $master
      set best_worst  $worst
    }
  }
  replace_cell [get_cells $name] $best_master
  lassign [path_offset $inst] after_slow after_fast
  puts [format "Port register %s: %+.1f ps at SS, %+.1f ps at FF; %s %s on its clock pin, %+.1f and %+.1f ps" \
          [$inst getName] $slow $fast $name $best_master $after_slow $after_fast]
  lappend port_delays $name
}
puts "Port registers given a delay cell: [llength $port_delays]"
lappend clock_trimmed {*}$port_delays

set setup_shift [reference_shift]
puts [format "Setup bounds raised by %.1f ps" $setup_shift]
if {[llength $clock_trimmed]} {
  set_dont_touch [get_cells $clock_trimmed]
}

# ==============================================================================
# Hold buffers on short setup paths
# ==============================================================================

# The closing stage repairs hold before its last routing, and a hold buffer
# placed then can be more than the routed path needs. In run T13 an HB4
# (103 ps at SS, 34 ps at FF) sat on the path from iq_first into the IQ
# scheduler, which then read +0.3 ps of setup at sign-off and -7.2 ps in
# flat timing, while its hold endpoints kept 42 ps at FF. A hold buffer on
# a path with less than HOLD_RECOVERY_SETUP of setup slack at SS, raised by
# the reference distance above, is taken out where the hold slack through
# it at FF, less its own delay there, keeps HOLD_RECOVERY_MARGIN
# (CROSSING_HOLD_MARGIN more where that path ends at a register capturing a
# slice output). Otherwise an HB buffer takes the smallest HB master that
# keeps that margin. In the release run the repair below put back an HB4
# that had been taken out with 10.9 ps left, and sign-off then read -5.0 ps
# of setup through it; that margin keeps the repair off these paths. The
# recovery runs before the repair and again after it.
proc pin_delay_fast {inst} {
  set input  [get_pins [$inst getName]/A]
  set output [get_pins [$inst getName]/Y]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
  }
  tcl::mathfunc::max {*}$delays
}

# One at a time, each judged with the ones before it gone. The buffer's
# loads move to its input net, and the buffer and its output net go.
proc remove_repeater {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads  [lsearch -all -inline -not [lmap iterm [$output getITerms] {
                expr {[$iterm getInst] eq $inst ? "" : $iterm}
              }] ""]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set crossing_set [crossing_registers]

# The search takes every endpoint under the setup bound: in run T18 more
# than 200 endpoints lay under it, and an HB4 on the path from res_ready
# was not looked at.
proc recover_hold_buffers {pass} {
  global locked hold_removed hold_resized crossing_set
  set removed {}
  set resized {}
  # Candidates first, since a new search frees the paths of the last one
  set candidates [dict create]
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [expr {$::env(HOLD_RECOVERY_SETUP) + $::setup_shift}]] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack    [get_property $path slack]
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[regexp {^hold} [$inst getName]] && [is_repeater $inst] &&
          [get_property $pin direction] eq "output" && ![dict exists $candidates [$inst getName]]} {
        dict set candidates [$inst getName] [list $endpoint $slack]
      }
    }
  }

  dict for {name found} $candidates {
    set inst   [[ord::get_db_block] findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] || [$output isSpecial]} {
      continue
    }
    set hold [find_timing_paths -scenes fast -path_delay min -through [get_pins $name/Y]]
    if {$hold eq ""} {
      continue
    }
    set hold_slack [get_property $hold slack]
    set hold_end   [get_cells -quiet -of_objects [get_property $hold endpoint]]
    set margin     $::env(HOLD_RECOVERY_MARGIN)
    if {$hold_end ne "" && [dict exists $crossing_set [[sta::sta_to_db_inst $hold_end] getName]]} {
      set margin [expr {$margin + $::env(CROSSING_HOLD_MARGIN)}]
    }
    set delay      [pin_delay_fast $inst]
    puts [format "Hold buffer %s (%s) on a path to %s: setup %+.1f ps, hold %+.1f ps through it, %.1f ps at FF" \
            $name [[$inst getMaster] getName] {*}$found $hold_slack $delay]
    if {$hold_slack - $delay >= $margin} {
      set locked [lmap other $locked {expr {$other eq $inst ? [continue] : $other}}]
      remove_repeater $inst
      lappend removed $name
      continue
    }

    set original [[$inst getMaster] getName]
    if {![regexp {^HB([2-4])xp67_} $original -> size]} {
      continue
    }
    set kept $original
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      set master [regsub {^HB[2-4]} $original "HB$smaller"]
      replace_cell [get_cells $name] $master
      set trial [get_property [find_timing_paths -scenes fast -path_delay min -through [get_pins $name/Y]] slack]
      if {$trial >= $margin} {
        set kept $master
        puts [format "Hold buffer %s to %s: hold %+.1f ps through it" $name $master $trial]
        break
      }
    }
    replace_cell [get_cells $name] $kept
    if {$kept ne $original} {
      lappend resized $name
    }
  }
  puts "Hold buffers taken out, $pass: [llength $removed] ([join $removed])"
  puts "Hold buffers made smaller, $pass: [llength $resized] ([join $resized])"
  lappend hold_removed {*}$removed
  lappend hold_resized {*}$resized
}

set hold_removed {}
set hold_resized {}
recover_hold_buffers "before repair"

# ==============================================================================
# Repair on routed parasitics
# ==============================================================================

# The closing stage repaired hold before its wide clock net was routed. In
# run T11 the wide chain_6_north_cross_net brought its group's clock about
# 20 ps earlier at FF, and a scan link from that group into group 5's
# mailbox read -12.7 ps of hold at sign-off against +8 ps in the stage.
# Design repair runs first, as in the earlier stages, since setup repair
# alone stopped in the global router's callbacks. Setup is repaired by
# sizing only. The boundary trim clocks groups up to 20 ps later at FF, so
# the registers that capture a slice output keep the closing stage's extra
# hold margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [expr {$::env(HOLD_SETUP_MARGIN) + $setup_shift}] -repair_tns 100 \
              -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
set hold_before [instance_names]
repair_hold_crossings
report_hold_buffers "hold buffers by endpoint" $hold_before

# A register given a delay cell above is clocked up to 45 ps later at FF.
# In a trial on T18's closing database the hold repair stopped with
# triple[1]'s scan input at +5.3 ps (RSZ-0064), its margin unmet, though
# the pin's net had only that load. Each data pin of such a register
# under FIX_HOLD_MARGIN gets a hold cell of its own beside it: the
# smallest HB master that meets the margin.
set port_holds {}
foreach name $port_delays {
  set inst [[[[$block findInst $name] findITerm Y] getNet] getITerms]
  set inst [lindex [lmap iterm $inst {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  foreach pin {D SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [pin_hold_slack [$inst getName] $pin]
    if {$slack >= $::env(FIX_HOLD_MARGIN)} {
      continue
    }
    lassign [hold_cell $iterm hold_port $::env(FIX_HOLD_MARGIN)] cell kept after
    puts [format "Hold at %s/%s %+.1f ps: %s %s before it, %+.1f ps" \
            [$inst getName] $pin $slack $cell $kept $after]
    lappend port_holds $cell
  }
}

# The hold repair takes setup slack down to zero on the stage's extraction,
# which read the path from res_ready 14.5 ps better than sign-off in run
# T18, where the repair had put a second HB4 on it. Its buffers on short
# setup paths are looked at once more, with the same bounds.
recover_hold_buffers "after repair"
if {[llength $wide_nets] > 0} {
  unset_dont_touch [get_nets $wide_nets]
  unset_dont_touch $wide_drivers
}
if {[llength $clock_trimmed]} {
  unset_dont_touch [get_cells $clock_trimmed]
}
report_stage "repaired, before routing"
report_paths

legalize_resized $locked $masters

# ==============================================================================
# Incremental routing
# ==============================================================================

set changed [changed_nets $before [net_pins]]
puts "Clock buffers changed [llength $clock_trimmed], hold buffers taken out [llength $hold_removed], made smaller [llength $hold_resized], nets to route again [llength $changed]"
route_stage $changed $::env(ECO_OUTPUT)

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
