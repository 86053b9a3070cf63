# ------------------------------------------------------------------------------
# check_placed.tcl : constraint, macro and supply checks after placement
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ==============================================================================
# Constraints
# ==============================================================================

# Every object that the SDC names must exist.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-03(49|50|51|54|61|63|66)\]} $line]} {
    lappend failures "sdc: $line"
  }
}

estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks > $setup_report
set report [open $setup_report]
set setup_text [string trim [read $report]]
close $report
if {$setup_text ne ""} {
  lappend failures "check_setup: see $setup_report"
}

# ==============================================================================
# Macros
# ==============================================================================

# Inside the core, on the manufacturing grid and the site grid, fixed, and
# apart from each other.
set core       [$block getCoreArea]
set grid       [[ord::get_db_tech] getManufacturingGrid]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros     {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name: off the site grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ==============================================================================
# Supplies
# ==============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
# Cells are not on their rows before legalization, so the grid is checked as
# drawn, and each macro for vias from its M4 pins to the straps above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
  set macro_vias [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          dict incr macro_vias [$inst getName]
        }
      }
    }
  }
  foreach inst $macros {
    if {![dict exists $macro_vias [$inst getName]]} {
      lappend failures "macro [$inst getName]: no $net via from M4"
    }
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
puts [format "Checks of %s: %d macros, %d failures" $::env(CHECK_ODB) [llength $macros] [llength $failures]]
if {[llength $failures]} {
  exit 1
}
