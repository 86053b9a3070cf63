# ------------------------------------------------------------------------------
# scan_shift.tcl : shift a pattern through every scan chain
# ------------------------------------------------------------------------------

set project_root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# ==============================================================================
# Tools
# ==============================================================================

proc need_tool {tool} {
  if {[auto_execok $tool] eq ""} {
    error "$tool not found"
  }
}

# Output goes to the log. A non-zero exit or a run past the limit in seconds
# is an error that names the log.
proc run_logged {log limit args} {
  need_tool timeout
  need_tool [lindex $args 0]
  if {![catch {exec timeout $limit {*}$args >& $log} message options]} {
    return
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    error "[lindex $args 0] could not run: $message"
  }
  if {[lindex $code 2] == 124} {
    error "[lindex $args 0] ran past its limit of $limit s, see $log"
  }
  error "[lindex $args 0] exited with [lindex $code 2], see $log"
}

# ==============================================================================
# Netlists
# ==============================================================================

proc write_netlist {odb netlist} {
  if {![file exists $odb]} {
    error "database $odb missing"
  }
  set base   [file rootname $netlist]
  set script "[list read_db [file normalize $odb]]\n"
  append script "[list write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file normalize $netlist]]\n"
  write_text $base.tcl $script
  file delete $netlist
  run_logged $base.log 1200 openroad -no_splash -exit $base.tcl
  if {![file exists $netlist] || [regexp {\[ERROR} [read_text $base.log]]} {
    error "no netlist written from $odb, see $base.log"
  }
}

# Masters instantiated in a netlist, with their counts, and the modules it
# defines itself
proc netlist_cells {netlist} {
  set keywords {input output inout wire reg assign supply0 supply1 tri module endmodule}
  set masters  [dict create]
  set modules  {}
  foreach line [split [read_text $netlist] \n] {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      lappend modules $name
    } elseif {[regexp {^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]
              && $master ni $keywords} {
      dict incr masters $master
    }
  }
  return [list $masters $modules]
}

# The level's netlist and, for the top, the slice's beside it, from the
# databases that SLICE_ODB and TOP_ODB name
proc level_netlists {level out} {
  if {$level ni {swe_slice swe_top}} {
    error "unknown level '$level'"
  }
  set databases [list swe_slice [setting SLICE_ODB]]
  if {$level eq "swe_top"} {
    set databases [concat [list swe_top [setting TOP_ODB]] $databases]
  }
  set netlists {}
  foreach {design odb} $databases {
    if {$odb eq ""} {
      error "no $design database named"
    }
    write_netlist $odb $out/$design.v
    lappend netlists $out/$design.v
  }
  return $netlists
}

# ==============================================================================
# Cell models
# ==============================================================================

# The kit's models, its LVT models made from the RVT ones where the kit ships
# RVT only, and the project's SRAM models. For Verilator the storage
# primitives get instance names, so that the bench's modules can replace them.
proc cell_models {out {name_storage 0}} {
  set kit   [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 verilog stdcell]
  set files [lsort [glob -nocomplain -directory $kit asap7sc7p5t_*.v]]
  if {![llength $files]} {
    error "no cell models in $kit"
  }
  file mkdir $out
  set models {}
  foreach file $files {
    set text     [read_text $file]
    set copies   [list [file tail $file] $text]
    set lvt_name [string map {_RVT_ _LVT_} [file tail $file]]
    if {$lvt_name ne [file tail $file] && ![file exists [file join $kit $lvt_name]]} {
      lappend copies $lvt_name [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_L]
    }
    foreach {name text} $copies {
      if {$name eq [file tail $file] && !$name_storage} {
        lappend models $file
        continue
      }
      if {$name_storage} {
        set text [regsub -all -line {^(\s*)(altos_\w+)(\s*\()} $text {\1\2 u_\2\3}]
      }
      write_text [file join $out $name] $text
      lappend models [file join $out $name]
    }
  }
  set srams [lsort [glob -nocomplain -directory [file join $::project_root models] fakeram_*.v]]
  if {![llength $srams]} {
    error "no SRAM models in [file join $::project_root models]"
  }
  return [concat $models $srams]
}

# Defines that keep the kit's storage primitives out
proc storage_defines {models} {
  set defines {}
  foreach file $models {
    foreach {-> name} [regexp -all -inline {`define\s+(_udp_def_\w+)} [read_text $file]] {
      if {"+define+$name" ni $defines} {
        lappend defines +define+$name
      }
    }
  }
  return $defines
}

# A master without a model is an error
proc check_models {netlists models} {
  set defined [dict create]
  foreach file $models {
    foreach {-> name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read_text $file]] {
      dict set defined $name $file
    }
  }
  set masters [dict create]
  foreach netlist $netlists {
    lassign [netlist_cells $netlist] used own
    foreach name $own {
      dict set defined $name $netlist
    }
    dict for {master count} $used {
      dict incr masters $master $count
    }
  }
  set missing {}
  set total   0
  dict for {master count} $masters {
    incr total $count
    if {![dict exists $defined $master]} {
      lappend missing $master
    }
  }
  if {[llength $missing]} {
    error "no model for [join [lsort $missing] {, }]"
  }
  set names [join [lmap netlist $netlists {file tail $netlist}] " and "]
  puts "Cells: $total instances of [dict size $masters] masters in $names, each with a model"
}

# ==============================================================================
# Chain reports
# ==============================================================================

# Chain number to a dict of count, target and flops
proc read_chains {path} {
  if {![file exists $path]} {
    error "chain report $path missing"
  }
  set chains [dict create]
  set chain  ""
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain ([0-9]+) ([0-9]+) to (\S.*)$} $line -> chain count target]} {
      dict set chains $chain [dict create count $count target $target flops {}]
    } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
      dict with chains $chain {
        lappend flops $flop
      }
    } else {
      error "$path line $number not understood: $line"
    }
  }
  dict for {chain fields} $chains {
    if {[llength [dict get $fields flops]] != [dict get $fields count]} {
      error "$path: chain $chain lists [llength [dict get $fields flops]] flops under a count of [dict get $fields count]"
    }
  }
  return $chains
}

proc chain_count {chains chain path} {
  if {![dict exists $chains $chain]} {
    error "$path has no chain $chain"
  }
  return [dict get $chains $chain count]
}

proc report_total {chains} {
  set total 0
  dict for {chain fields} $chains {
    incr total [dict get $fields count]
  }
  return $total
}

proc scan_flops {netlist} {
  set total 0
  dict for {master count} [lindex [netlist_cells $netlist] 0] {
    if {[string match SDF* $master]} {
      incr total $count
    }
  }
  return $total
}

# ==============================================================================
# Pattern search
# ==============================================================================

# Lags at which the output repeats the input, each with 1 where it comes out
# inverted. At least `least` cycles must overlap.
proc pattern_lags {sent seen least} {
  set cycles  [string length $sent]
  set inverse [string map {0 1 1 0} $sent]
  set found   {}
  for {set lag 1} {$lag <= $cycles - $least} {incr lag} {
    set tail [string range $seen $lag end]
    if {$tail eq [string range $sent 0 end-$lag]} {
      lappend found [list $lag 0]
    } elseif {$tail eq [string range $inverse 0 end-$lag]} {
      lappend found [list $lag 1]
    }
  }
  return $found
}

proc read_trace {path chains cycles} {
  if {![file exists $path]} {
    error "trace $path missing"
  }
  set inputs  {}
  set outputs {}
  foreach line [split [string trimright [read_text $path] \n] \n] {
    if {![regexp {^([01xzXZ]+) ([01xzXZ]+)$} $line -> driven sampled]
        || [string length $driven] != $chains || [string length $sampled] != $chains} {
      error "trace $path line [expr {[llength $inputs] + 1}] not understood: $line"
    }
    lappend inputs $driven
    lappend outputs $sampled
  }
  if {[llength $inputs] != $cycles} {
    error "trace $path has [llength $inputs] cycles of $cycles"
  }

  # One string per chain, bit 0 last on each line
  set sent {}
  set seen {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend sent [join [lmap line $inputs {string index $line end-$c}] ""]
    lappend seen [join [lmap line $outputs {string index $line end-$c}] ""]
  }
  return [list $sent $seen]
}

proc polarity_text {inverted} {
  return [expr {$inverted ? "inverted" : "not inverted"}]
}

# One chain against its expected length, or against the length seen when
# none is expected. Returns the length and an empty reason on a pass.
proc judge_chain {c sent seen expected least} {
  set found [pattern_lags [lindex $sent $c] [lindex $seen $c] $least]
  if {$expected ne ""} {
    if {[list $expected [expr {$expected % 2}]] in $found} {
      return [list $expected ""]
    }
  } elseif {[llength $found] == 1 && [lindex $found 0 1] == [lindex $found 0 0] % 2} {
    return [list [lindex $found 0 0] ""]
  }

  if {![llength $found]} {
    set reason "pattern never seen at scan_out\[$c\]"
    for {set other 0} {$other < [llength $sent]} {incr other} {
      set lags [pattern_lags [lindex $sent $other] [lindex $seen $c] $least]
      if {$other != $c && [llength $lags]} {
        append reason ", which shows chain $other's pattern after [lindex $lags 0 0] cycles"
        break
      }
    }
    return [list $expected $reason]
  }
  lassign [lindex $found 0] lag inverted
  if {[llength $found] > 1} {
    return [list $expected "pattern seen after [join [lmap item $found {lindex $item 0}] { and }] cycles"]
  }
  if {$expected ne "" && $lag != $expected} {
    return [list $lag "pattern seen after $lag cycles, the chain report gives $expected flops"]
  }
  return [list $lag "pattern seen after $lag cycles but [polarity_text $inverted], which $lag inverting flops do not give"]
}

# ==============================================================================
# Scan shift of one level
# ==============================================================================

# Expected length of each chain, or an empty list where no report is named
proc expected_lengths {level slice_report top_report} {
  if {$slice_report eq "" || ($level eq "swe_top" && $top_report eq "")} {
    return {}
  }
  set slice [read_chains $slice_report]
  for {set c 0} {$c < 5} {incr c} {
    lappend slice_lengths [chain_count $slice $c $slice_report]
  }
  if {$level eq "swe_slice"} {
    return $slice_lengths
  }

  # Core chains through four slices each, the ring chain through all eight
  # and the top's own segment
  set top  [read_chains $top_report]
  set core [lmap length [lrange $slice_lengths 0 3] {expr {4 * $length}}]
  set own  [chain_count $top 8 $top_report]
  set ring [expr {[chain_count $top 9 $top_report] + 8 * [lindex $slice_lengths 4]}]
  return [concat $core $core $own $ring]
}

proc scan_shift {level out} {
  set slice_report [setting SLICE_CHAINS]
  set top_report   [setting TOP_CHAINS]
  set simulator    [setting SIMULATOR verilator]
  set least        256
  if {$simulator ni {verilator icarus}} {
    error "unknown simulator '$simulator'"
  }
  file mkdir $out

  # Netlists and models
  set netlists [level_netlists $level $out]
  set models   [cell_models $out/cells [expr {$simulator eq "verilator"}]]
  check_models $netlists $models

  # Expected lengths and flops outside the chains
  set chains   [expr {$level eq "swe_top" ? 10 : 5}]
  set lengths  [expected_lengths $level $slice_report $top_report]
  set failures {}
  set checks   0
  if {[llength $lengths]} {
    puts "Chain lengths from [join [concat $slice_report [expr {$level eq "swe_top" ? $top_report : ""}]] { and }]"
    set pairs [list $out/swe_slice.v $slice_report]
    if {$level eq "swe_top"} {
      lappend pairs $out/swe_top.v $top_report
    }
    foreach {netlist report} $pairs {
      incr checks
      set in_netlist [scan_flops $netlist]
      set in_report  [report_total [read_chains $report]]
      set line [format "scan flops of %-9s %6d in the netlist, %6d in the report" \
                  [file rootname [file tail $netlist]] $in_netlist $in_report]
      if {$in_netlist == $in_report} {
        puts "$line  PASS"
      } else {
        puts "$line  FAIL"
        lappend failures "$in_netlist scan flops in [file tail $netlist], $in_report in $report"
      }
    }
    set cycles [expr {[tcl::mathfunc::max {*}$lengths] + 2 * $least}]
  } else {
    puts "Chain lengths from the simulation"
    set cycles [setting CYCLES [expr {$level eq "swe_top" ? 16000 : 4000}]]
  }

  # Build and run
  set bench [file join $::project_root tb scan_shift_tb.sv]
  set start [clock seconds]
  switch -- $simulator {
    verilator {
      set options [storage_defines $models]

      # The top takes the slice as one hierarchical block, verilated once
      # for all eight instances. Flattened, the eight copies had not been
      # verilated after 15 minutes.
      # With four build jobs, Verilator 5.046 verilated the block twice at
      # once and compiled a header that the other run was still writing
      # (T13), so the hierarchical build takes one job.
      set jobs 4
      if {$level eq "swe_top"} {
        write_text $out/swe_slice.vlt "`verilator_config\nhier_block -module \"swe_slice\"\n"
        lappend options +define+SWE_TOP --hierarchical $out/swe_slice.vlt
        set jobs 1
      }
      run_logged $out/build.log 3000 verilator --binary --timing --threads 1 -j $jobs --timescale 1ns/1ps \
        -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP {*}$options \
        --top-module scan_shift_tb -Mdir $out/obj -o scan_shift_tb $bench {*}$netlists {*}$models
      set command [list $out/obj/scan_shift_tb]
    }
    icarus {
      set options [expr {$level eq "swe_top" ? {-DSWE_TOP} : {}}]
      run_logged $out/build.log 1800 iverilog -g2012 {*}$options -s scan_shift_tb -o $out/scan_shift.vvp \
        $bench {*}$netlists {*}$models
      set command [list vvp -n $out/scan_shift.vvp]
    }
  }
  set built [clock seconds]
  file delete $out/trace.txt
  run_logged $out/simulation.log [setting SIM_LIMIT 1800] {*}$command +cycles=$cycles +trace=$out/trace.txt
  if {![regexp {SHIFT DONE} [read_text $out/simulation.log]]} {
    error "simulation ended early, see $out/simulation.log"
  }
  puts [format "Build %d s, %d shift cycles %d s" [expr {$built - $start}] $cycles [expr {[clock seconds] - $built}]]

  # One line per chain
  lassign [read_trace $out/trace.txt $chains $cycles] sent seen
  for {set c 0} {$c < $chains} {incr c} {
    incr checks
    lassign [judge_chain $c $sent $seen [lindex $lengths $c] $least] length reason
    set shown [expr {$length eq "" ? "?" : $length}]
    if {$reason eq ""} {
      puts [format "chain %-2d %6s flops  PASS" $c $shown]
    } else {
      puts [format "chain %-2d %6s flops  FAIL  %s" $c $shown $reason]
      lappend failures "chain $c: $reason"
    }
  }
  return [list $checks [llength $failures]]
}

# ==============================================================================
# Verdict
# ==============================================================================

proc main {} {
  set level [setting LEVEL swe_slice]
  set out   [setting OUT [file join $::project_root build simcheck scan_$level]]
  if {[catch {scan_shift $level $out} result]} {
    puts "FAIL $level: $result"
    puts "Scan shift of $level: not run"
    exit 1
  }
  lassign $result checks failed
  puts "Scan shift of $level: $checks checks, [expr {$checks - $failed}] passed, $failed failed"
  if {$failed} {
    exit 1
  }
}

if {[file normalize [info script]] eq [file normalize $::argv0]} {
  main
}
