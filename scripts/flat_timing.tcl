# ------------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the block through every slice
# ------------------------------------------------------------------------------

# Run settings
set mode     $::env(MODE)
set corner   $::env(CORNER)
set out      $::env(OUT)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set paths    [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set failures {}

# Check by corner
set checks [dict create SS {setup max} FF {hold min}]
if {![dict exists $checks $corner]} {
  error "corner $corner is none of [dict keys $checks]"
}
lassign [dict get $checks $corner] check side

# Output folder and path report
file mkdir $out
set report [file join $out ${mode}_$corner.rpt]

# The kit's timing groups on output ports warn by the thousand.
suppress_msg 1212

# ==============================================================================
# Liberty
# ==============================================================================

source [file join [file dirname [info script]] kit_liberty.tcl]

# Kit views first, whose units (ps, fF) the session takes. The macros have a
# typical view only.
foreach lib [kit_liberty $corner $out] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty [file join $::env(FLOW_HOME) platforms asap7 lib NLDM $macro.lib]
}

# ==============================================================================
# Netlists
# ==============================================================================

# Flat link
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes swe_top

# Slice instances
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == swe_slice" *] { get_full_name $cell }]]
puts "Slices: $slices"
if {[llength $slices] != 8} {
  lappend failures "[llength $slices] slice instances linked, 8 expected"
}

# ==============================================================================
# Parasitics
# ==============================================================================

# A flat layout's SPEF takes another divider when its names hold a slash,
# but a netlist read here escapes those slashes, and only an escaped slash
# under the divider "/" finds them. Such a SPEF is read from a copy written
# that way, once for all slices, and deleted once read.
proc read_parasitics {spef args} {
  if {![dict exists $::escaped $spef]} {
    set handle [open $spef]
    set text [read $handle 100000]
    if {![regexp -indices {\n\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|D_NET)} $text place]
        || ![regexp {\*DIVIDER\s+(\S)} [string range $text 0 [lindex $place 0]] -> divider]} {
      error "$spef has no SPEF header"
    }
    set copy $spef
    if {$divider ne "/"} {
      append text [read $handle]
      set header [string range $text 0 [lindex $place 0]]
      set body   [string range $text [expr {[lindex $place 0] + 1}] end]
      set copy   [file join $::out ${::mode}_${::corner}_escaped_[dict size $::escaped].spef]
      set output [open $copy w]
      puts -nonewline $output [regsub {\*DIVIDER\s+\S} $header {*DIVIDER /}]
      puts -nonewline $output [string map {\\/ \\/ / \\/} $body]
      close $output
    }
    close $handle
    dict set ::escaped $spef $copy
  }
  read_spef {*}$args [dict get $::escaped $spef]
}
set escaped {}

# Parasitic files
set top_spef   [file join $::env(TOP_PARASITICS) $corner.spef]
set slice_spef [file join $::env(SLICE_PARASITICS) $corner.spef]
set missing    {}
foreach spef [list $top_spef $slice_spef] {
  if {![file readable $spef]} {
    lappend missing $spef
  }
}
set ideal [expr {$estimate || [llength $missing]}]
if {$ideal} {
  puts "NOTE parasitics not read: wires are ideal, and the figures are no sign-off figures"
  if {!$estimate} {
    lappend failures "parasitics not read, since [join $missing { and }] can't be read (ESTIMATE=1 runs on ideal wires)"
  }
} else {
  # Top and slices
  read_parasitics $top_spef
  foreach slice $slices {
    read_parasitics $slice_spef -path $slice
  }
  puts "Parasitics: $top_spef, and $slice_spef for each slice"
  dict for {spef copy} $escaped {
    if {$copy ne $spef} {
      file delete $copy
    }
  }

  # Drivers of nets without loads, such as the change order's spare
  # registers, have no parasitics and time nothing, so they are counted apart.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> unannotated drivers partial]} {
    error "the annotation report can't be read"
  }
  set loaded {}
  foreach name [split [string trim $drivers] \n] {
    set name [string trim $name]
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
      error "no net found for the unannotated driver $name"
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts "Unannotated drivers: $unannotated, of which [llength $loaded] drive loads; partially annotated: $partial"
  if {[llength $loaded]} {
    lappend failures "[llength $loaded] drivers of loaded nets have no parasitics, such as [lrange $loaded 0 4]"
  }
  if {$partial} {
    lappend failures "$partial drivers have parasitics that miss some of their loads"
  }
}

# ==============================================================================
# Constraints
# ==============================================================================

# Top SDC with a built tree
set ::clock_tree_built 1
set top_sdc [file join constraints swe_top_$mode.sdc]
source $top_sdc

# A top exception that ends at a slice pin ends inside the slice in the flat
# netlist, where that pin is hierarchical and no endpoint. It is applied
# through the pin instead.
set handle [open $top_sdc]
set moved 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_false_path\s+-to\s+(\[get_pins\s+\{u_slice[^\}]*\}\])\s*$} $line -> pins]} {
    eval set_false_path -through $pins
    incr moved
  }
}
close $handle
puts "Top exceptions at slice pins, applied through them: $moved"

# The top SDC sees each slice as a block, so the slice SDC's exceptions are
# read again for every instance: exceptions, object derates and the queries
# they use, with the rest of that SDC left to the slice's own sign-off. Any
# other kind of line stops the check, since it can't be placed.
set slice_sdc [file join constraints swe_slice_$mode.sdc]
set handle [open $slice_sdc]
set lines [split [read $handle] \n]
close $handle

set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}
set queries    {get_cells get_pins get_nets get_clocks get_lib_cells}
set skipped    {source create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                set_input_delay set_output_delay set_timing_derate set}
set commands {}
set command  ""
foreach line $lines {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string match #* $text]} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set word  [lindex $words 0]
  if {$word in $exceptions} {
    lappend commands $text
  } elseif {$word eq "set_timing_derate" && [llength $words] > 4} {
    lappend commands $text
  } elseif {$word eq "set" && [string trimleft [lindex $words 2] \[] in $queries} {
    lappend commands $text
  } elseif {$word ni $skipped} {
    error "$slice_sdc: can't place this line in the flat run: [lindex [split $text \n] 0]"
  }
}

# Exceptions per slice
foreach slice $slices {
  current_instance $slice
  foreach text $commands {
    eval $text
  }
}
current_instance
puts "Slice exceptions: [llength $commands] lines of $slice_sdc for each of [llength $slices] slices"

# Propagated clocks
set_propagated_clock [all_clocks]

# ==============================================================================
# Slack
# ==============================================================================

# Slice pins
set boundary [get_pins -of_objects [get_cells $slices]]

# Path ends live only until the next search, so each search is summed up at
# once: failing endpoints, their total and the worst path.
proc search {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  set total 0.0
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set total [expr {$total + min($slack, 0.0)}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
                   [get_full_name [get_property $end endpoint]]]
    }
  }
  return [list [llength $ends] $total $worst]
}

# Path in words
proc describe {worst} {
  lassign $worst slack from to
  format "%.1f ps, %s to %s" $slack $from $to
}

# Slack and crossings
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
lassign [search $side -slack_max -0.001] failing - failing_worst
lassign [search $side -through $boundary] crossing_ends - crossing_worst
lassign [search $side -through $boundary -slack_max -0.001] crossing crossing_total -

# Summary
puts ""
puts "==== Flat $check, mode $mode, corner $corner"
puts [format "WNS                  %.1f ps" $worst]
puts [format "TNS                  %.1f ps" $total]
puts [format "failing endpoints    %d" $failing]
puts [format "crossing endpoints   %d" $crossing_ends]
if {$crossing_ends} {
  puts "worst crossing path  [describe $crossing_worst]"
} else {
  lappend failures "no timed path crosses a slice boundary"
}
puts [format "crossing TNS         %.1f ps" $crossing_total]
puts [format "failing crossings    %d" $crossing]
if {$ideal} {
  puts "NOTE parasitics not read: ideal wires"
}

# Failures
if {$worst < 0} {
  lappend failures [format "%s slack %.1f ps (TNS %.1f ps, %d endpoints) in mode %s at %s; worst %s" \
                      $check $worst $total $failing $mode $corner [describe $failing_worst]]
}
if {$crossing} {
  lappend failures [format "%d paths across a slice boundary fail %s in mode %s at %s; worst %s" \
                      $crossing $check $mode $corner [describe $crossing_worst]]
}

# ==============================================================================
# Reports
# ==============================================================================

# Paths
sta::redirect_file_begin $report
sta::report_line "Flat $check, mode $mode, corner $corner"
report_wns -$side
report_tns -$side
sta::report_line "\nWorst endpoints"
report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -format end
sta::report_line "\nWorst endpoints across a slice boundary"
report_checks -path_delay $side -through $boundary -group_path_count $paths -endpoint_path_count 1 -format end
sta::report_line "\nWorst path"
report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
sta::report_line "\nWorst path across a slice boundary"
report_checks -path_delay $side -through $boundary -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end
puts "Paths: $report"

# ==============================================================================
# Verdict
# ==============================================================================

if {$estimate && ![llength $failures]} {
  puts "PASS flat $check, mode $mode, corner $corner, on ideal wires (estimate only)"
} elseif {![llength $failures]} {
  puts "PASS flat $check, mode $mode, corner $corner"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
