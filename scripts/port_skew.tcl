# ------------------------------------------------------------------------------
# port_skew.tcl : clock arrival at port registers, by level and across
# ------------------------------------------------------------------------------

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set out      $::env(OUT)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set failures {}
set notes    {}

file mkdir $out
source [file join [file dirname [info script]] kit_liberty.tcl]
source [file join [file dirname [info script]] .. flow clock_procs.tcl]

# ==============================================================================
# Liberty, layout and parasitics
# ==============================================================================

# Kit, macro and slice views
suppress_message STA 1212
foreach lib [kit_liberty $corner $out] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty [file join $::env(FLOW_HOME) platforms asap7 lib NLDM $macro.lib]
}
if {$level eq "swe_top"} {
  read_liberty $::env(SLICE_LIB)
}

# Layout
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(ODB) holds [$block getName], not $level"
}

# Without extracted parasitics the wires are estimated from placement, with
# clock wires on M5 as in the flow's clock tree stage.
set spef ""
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set spef [file join $::env(PARASITICS) $corner.spef]
}
if {$spef ne "" && [file readable $spef]} {
  set handle [open $spef]
  regexp {\*DIVIDER\s+(\S)} [read $handle 100000] -> divider
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  puts "Parasitics: $spef"
} elseif {$spef ne ""} {
  error "no parasitics $spef"
} else {
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  lappend notes "wires estimated from placement"
}

# Constraints with a built tree
set ::clock_tree_built 1
read_sdc [file join constraints ${level}_$mode.sdc]
set_propagated_clock [all_clocks]

# ==============================================================================
# Clocks
# ==============================================================================

# Bars by clock
set clocks {}
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]
  set source [get_full_name [get_property $clock sources]]
  dict set clocks $name [dict create period $period bar [expr {max(0.05 * $period, 30.0)}] port $source]
}

# Registers but macros
set registers {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    dict set registers [$inst getName] $pin
  }
}
# A tree is built when no register takes its clock from the port's own net.
dict for {name clock} $clocks {
  set net [[$block findBTerm [dict get $clock port]] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    incr direct [dict exists $registers [[$iterm getInst] getName]]
  }
  if {$direct} {
    set message "$name has no clock tree: $direct registers hang on port [dict get $clock port]"
    if {$estimate} {
      lappend notes $message
    } else {
      lappend failures $message
    }
  }
}

# ==============================================================================
# Port registers
# ==============================================================================

# The scan flop has only QN, so an output port register drives its pin
# through an inverter and a buffer. Both count as wire here.
proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

# Driver through buffers
proc driver_through_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return $iterm
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driver_through_buffers [$input getNet]]
      }
    }
  }
  return ""
}

# Mean rising clock arrival
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  expr {([sta::time_sta_ui [$early arrival]] + [sta::time_sta_ui [$late arrival]]) / 2}
}

# Asynchronous set and reset pins are held to recovery checks, which the
# SDC bounds without clock latency, so they make no port register.
proc is_asynchronous {clock_pin pin_name} {
  set pin   [[$clock_pin instance] find_pin $pin_name]
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] in {recovery removal}} {
      set found 1
    }
  }
  $edges finish
  return $found
}

# Register loads
proc registers_of {iterms} {
  set found {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[dict exists $::registers $name] &&
        ![is_asynchronous [dict get $::registers $name] [[$iterm getMTerm] getName]]} {
      lappend found $name
    }
  }
  return $found
}

# Clock of a register
proc clock_of {pin} {
  set found [get_property $pin clocks]
  if {[llength $found] != 1} {
    return ""
  }
  get_name [lindex $found 0]
}

# Ports held constant in the mode, and clock ports, have no port registers.
set port_registers {}
set port_clocks    {}
set ports_without  0
set clock_ports    [lmap clock [dict values $clocks] { dict get $clock port }]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || $port in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $port]]] in {0 1}} {
    continue
  }
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_of [loads_through $net is_buffer]]
  } else {
    set driver [driver_through_buffers $net]
    if {$driver ne "" && [dict exists $registers [[$driver getInst] getName]]} {
      lappend found [[$driver getInst] getName]
    }
  }
  if {![llength $found]} {
    incr ports_without
  }
  foreach name $found {
    dict set port_registers $name $port
  }
}

# Arrivals and listing
set arrivals {}
set listing  [file join $out ${level}_${corner}_registers.tsv]
set handle   [open $listing w]
dict for {name port} $port_registers {
  set pin   [dict get $registers $name]
  set clock [clock_of $pin]
  set time  [arrival $pin]
  if {$clock eq "" || $time eq ""} {
    lappend failures "port register $name (port $port) has no single clock arrival"
    continue
  }
  dict set arrivals $clock $name $time
  dict set port_clocks $port $clock
  puts $handle [join [list $port $name $clock [format %.1f $time]] \t]
}
close $handle

# Figures by clock
puts ""
puts "==== Port registers of $level, mode $mode, corner $corner"
puts [format "%-10s %8s %6s %9s %8s %8s %8s %7s" clock period bar registers mean least most spread]
set means {}
dict for {clock times} $arrivals {
  set values [dict values $times]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set least  [tcl::mathfunc::min {*}$values]
  set most   [tcl::mathfunc::max {*}$values]
  set bar    [dict get $clocks $clock bar]
  dict set means $clock $mean
  puts [format "%-10s %8.1f %6.1f %9d %8.1f %8.1f %8.1f %7.1f" $clock [dict get $clocks $clock period] $bar \
          [llength $values] $mean $least $most [expr {$most - $least}]]
  set off [list 0.0 ""]
  dict for {name time} $times {
    if {abs($time - $mean) > abs([lindex $off 0])} {
      set off [list [expr {$time - $mean}] $name]
    }
  }
  if {abs([lindex $off 0]) > $bar} {
    lappend failures [format "%s port register %s is %+.1f ps off the mean %.1f ps (at most %.1f) at %s" \
                        $clock [lindex $off 1] [lindex $off 0] $mean $bar $corner]
  }
}
puts "Ports with no register behind buffers alone: $ports_without"
puts "Port registers: $listing"
if {![dict size $arrivals]} {
  lappend failures "no port register found in $level"
}

# ==============================================================================
# Figures for the level above
# ==============================================================================

# Insertion counts from the clock port, whose own arrival is the SDC's
# driving cell, which the top's tree replaces.
if {$level eq "swe_slice"} {
  set figures [file join $out ${level}_$corner.tsv]
  set handle [open $figures w]
  dict for {clock mean} $means {
    set port [dict get $clocks $clock port]
    set at_port [arrival [sta::get_port_pin_error port [get_ports $port]]]
    if {$at_port eq ""} {
      error "clock port $port has no arrival"
    }
    puts $handle [join [list clock $clock $port [format %.3f [expr {$mean - $at_port}]]] \t]
  }
  dict for {port clock} $port_clocks {
    puts $handle [join [list port $port $clock] \t]
  }
  close $handle
  puts "Figures for the top: $figures"
}

# ==============================================================================
# Across levels
# ==============================================================================

if {$level eq "swe_top"} {
  # Slice figures
  set handle [open $::env(SLICE_FIGURES)]
  set insertion  {}
  set slice_port {}
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      clock   { dict set insertion [lindex $fields 1] [lrange $fields 2 3] }
      port    { dict set slice_port [lindex $fields 1] [lindex $fields 2] }
      ""      {}
      default { error "$::env(SLICE_FIGURES): can't read \"$line\"" }
    }
  }
  close $handle
  if {![dict size $insertion]} {
    error "$::env(SLICE_FIGURES) holds no insertion delay"
  }

  # Slice instances
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "swe_slice"} {
      lappend slices [$inst getName]
    }
  }
  set slices [lsort -dictionary $slices]

  # Effective slice arrival
  set effective {}
  foreach slice $slices {
    dict for {clock entry} $insertion {
      lassign $entry port delay
      set at_pin [arrival [get_pins $slice/$port]]
      if {$at_pin eq ""} {
        lappend failures "$slice/$port has no $clock arrival"
        continue
      }
      dict set effective $slice $clock [list $at_pin [expr {$at_pin + $delay}]]
    }
  }

  # Pairs across the boundary. A top register takes its own clock, a pair
  # of slices the clock of the port register behind either pin.
  set slice_clock_ports [lmap entry [dict values $insertion] { lindex $entry 0 }]
  set pairs {}
  foreach slice $slices {
    foreach iterm [[$block findInst $slice] getITerms] {
      set net  [$iterm getNet]
      set port [[$iterm getMTerm] getName]
      if {$net eq "NULL" || $port in $slice_clock_ports || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set others [list [driver_through_buffers $net]]
      } else {
        set others [loads_through $net is_buffer]
      }
      set taking [registers_of [lsearch -all -inline -not $others ""]]
      foreach other $others {
        if {$other eq ""} {
          continue
        }
        set name [[$other getInst] getName]
        if {[$iterm isOutputSignal] && $name ni $taking} {
          continue
        }
        if {[dict exists $registers $name]} {
          set clock [clock_of [dict get $registers $name]]
          if {[dict exists $slice_port $port] && [dict get $slice_port $port] ne $clock} {
            lappend notes "$name at $slice/$port is clocked by $clock, the slice's port by [dict get $slice_port $port]: a crossing, left out"
            continue
          }
          dict lappend pairs $slice [list $clock $name $port register]
        } elseif {$name in $slices && [$iterm isInputSignal]} {
          set other_port [[$other getMTerm] getName]
          if {[dict exists $slice_port $port]} {
            set clock [dict get $slice_port $port]
          } elseif {[dict exists $slice_port $other_port]} {
            set clock [dict get $slice_port $other_port]
          } else {
            lappend notes "$name/$other_port to $slice/$port has no port register on either side, left out"
            continue
          }
          dict lappend pairs $slice [list $clock $name $port slice]
        }
      }
    }
  }

  # Comparison by slice and clock
  puts ""
  puts "==== Across levels, corner $corner"
  puts [format "%-9s %-9s %10s %10s %10s %6s %10s %10s %9s" slice clock "clock pin" insertion effective \
          peers least most "worst off"]
  set compared 0
  dict for {slice clocks_seen} $effective {
    dict for {clock entry} $clocks_seen {
      lassign $entry at_pin reference
      set bar   [dict get $clocks $clock bar]
      set times {}
      set worst [list 0.0 "" ""]
      foreach pair [expr {[dict exists $pairs $slice] ? [dict get $pairs $slice] : {}}] {
        lassign $pair pair_clock name port kind
        if {$pair_clock ne $clock} {
          continue
        }
        if {$kind eq "register"} {
          set time [arrival [dict get $registers $name]]
        } else {
          set time [lindex [dict get $effective $name $clock] 1]
        }
        lappend times $time
        if {abs($time - $reference) > abs([lindex $worst 0])} {
          set worst [list [expr {$time - $reference}] $name $port]
        }
      }
      incr compared [llength $times]
      set range [list - -]
      if {[llength $times]} {
        set range [lmap value [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] { format %.1f $value }]
      }
      puts [format "%-9s %-9s %10.1f %10.1f %10.1f %6d %10s %10s %+9.1f" $slice $clock $at_pin \
              [expr {$reference - $at_pin}] $reference [llength $times] {*}$range [lindex $worst 0]]
      if {abs([lindex $worst 0]) > $bar} {
        lappend failures [format "%s at %s/%s is %+.1f ps off the %s port registers' %.1f ps (at most %.1f) at %s" \
                            [lindex $worst 1] $slice [lindex $worst 2] [lindex $worst 0] $clock $reference $bar $corner]
      }
    }
  }
  if {!$compared} {
    lappend failures "no top register or slice found behind the slices' pins"
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

foreach note $notes {
  puts "NOTE $note"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS port skew of $level at $corner[expr {$estimate ? ", estimate only" : ""}]"
