# ------------------------------------------------------------------------------
# pins.tcl : pin rows on the die edges
# ------------------------------------------------------------------------------

# Signal pins on M5 across the north and south edges, stepped past the M5
# straps, which reach the die edge. West-edge pins go on M4, which carries no
# strap. The strap pattern (m5_*) and die_height are set by the floorplan.
set pin_pitch  0.480
set pin_length 0.240

proc clear_of_straps {x} {
  global m5_width m5_spacing m5_pitch m5_offset
  set pair_start [expr {$m5_offset - 0.1}]
  set pair_end   [expr {$m5_offset + 2 * $m5_width + $m5_spacing + 0.1}]
  set phase [expr {fmod($x, $m5_pitch)}]
  return [expr {$phase < $pair_start || $phase > $pair_end}]
}

# One pin on the north or south edge at the first clear M5 track from x
proc place_edge_pin {name edge x} {
  global pin_length die_height
  set y [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  while {![clear_of_straps $x]} {
    set x [expr {$x + 0.048}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  return $x
}

proc place_pin_row {names edge x} {
  global pin_pitch
  foreach name $names {
    set x [expr {[place_edge_pin $name $edge $x] + $pin_pitch}]
  }
  return $x
}

proc place_west_row {names y} {
  global pin_pitch pin_length
  foreach name $names {
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] \
              -pin_size [list $pin_length 0.024] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
  return $y
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
