# ---------------------------------------------------------------------------
# clock_balance.tcl  Tile registers against the top's register tree
# ---------------------------------------------------------------------------

# Earliest and latest arrival over pins, at the slow corner
proc arrival_range {pins} {
  set early inf
  set late -inf
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Clock tree delay inside the tile, earliest and latest, as its slow timing
# view gives it at the slew of its clock pin
proc tile_insertion {slew} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file extension $file] eq ".gz"} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {library\s*\(\s*"?lpm_tile"?\s*\)} $text]} {
      continue
    }
    set insertion {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] \
        {timing_type\s*:\s*KIND_clock_tree_path\s*;[^\}]*\((\w+)\)\s*\{\s*values\("([^"]+)"}]
      if {![regexp $pattern $text -> template values]} {
        error "clock_balance.tcl: no ${kind}_clock_tree_path in $file"
      }
      set values [split $values ,]
      set slews [list 0]
      if {$template ne "scalar"} {
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
        regexp $pattern $text -> slews
        set slews [split $slews ,]
      }
      lappend insertion [interpolate $slews $values $slew]
    }
    return $insertion
  }
  error "clock_balance.tcl: no timing view of lpm_tile in SLOW_LIB_FILES"
}

proc interpolate {points values at} {
  if {[llength $points] == 1 || $at <= [lindex $points 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $points]} {incr index} {
    set x1 [lindex $points $index]
    if {$at <= $x1 || $index == [llength $points] - 1} {
      set x0 [lindex $points [expr {$index - 1}]]
      set y0 [lindex $values [expr {$index - 1}]]
      set y1 [lindex $values $index]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
}

# Clock pins of the top's flops, as the flat clock check counts them, and
# the tiles' clock pins
proc balance_pins {} {
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend registers $pin
    }
  }
  set tiles [get_pins -of_objects [get_cells -filter "ref_name == lpm_tile" *] -filter "name == clk"]
  return [list $registers $tiles]
}

# Mean arrival at the tiles' registers less the mean at the top's, at the
# slow corner, each arrival midway between early and late as the flat clock
# check reads it. Flat, the port budgets count from the mean of every flop,
# two thirds of them in the tiles, while sign-off times the top alone, so
# equal means keep the reference where sign-off finds it. A tile's
# registers are clocked at its pin's arrival plus its own insertion: the
# middle of the view's earliest and latest register at the pin's slew,
# moved by the mean's offset from that middle in the tile's layout
# (TILE_CLOCK, written with the view).
proc tile_gap {register_pins tile_pins} {
  set tile_slew 0.0
  foreach pin $tile_pins {
    set tile_slew [expr {max($tile_slew, [get_property $pin slew_max_rise])}]
  }
  lassign [tile_insertion $tile_slew] tile_early tile_late
  set tile_mean [expr {[mean_arrival $tile_pins] + ($tile_early + $tile_late) / 2 + [tile_mean_offset]}]
  set register_mean [mean_arrival $register_pins]
  puts [format "Register mean %.1f ps, tile register mean %.1f ps" $register_mean $tile_mean]
  return [expr {$tile_mean - $register_mean}]
}

# Mean arrival over pins at the slow corner, midway between early and late
proc mean_arrival {pins} {
  set corner [lindex $::env(CORNERS) 0]
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock_balance.tcl: no rising clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc tile_mean_offset {} {
  set channel [open $::env(TILE_CLOCK)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^mean_offset\s+([-0-9.]+)} $text -> offset]} {
    error "clock_balance.tcl: no mean_offset in $::env(TILE_CLOCK)"
  }
  return $offset
}
