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
        error "post_cts.tcl: no ${kind}_clock_tree_path in $file"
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
  error "post_cts.tcl: no timing view of lpm_tile in SLOW_LIB_FILES"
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

# Register clock pins of the top, and the tiles' clock pins
proc balance_pins {} {
  set registers [get_pins -of_objects [get_cells -filter "is_macro == false && is_memory == false" [all_registers -clock clk]] \
    -filter "is_clock == true"]
  set tiles [get_pins -of_objects [get_cells -filter "ref_name == lpm_tile" *] -filter "name == clk"]
  return [list $registers $tiles]
}

# Middle of the tiles' register range less the middle of the top's, at the
# slow corner. The tiles' registers are clocked at the pin's arrival plus
# the tile's own insertion.
proc tile_gap {register_pins tile_pins} {
  set tile_slew 0.0
  foreach pin $tile_pins {
    set tile_slew [expr {max($tile_slew, [get_property $pin slew_max_rise])}]
  }
  lassign [tile_insertion $tile_slew] tile_early tile_late
  lassign [arrival_range $register_pins] register_early register_late
  lassign [arrival_range $tile_pins] pin_early pin_late
  set tile_early_arrival [expr {$pin_early + $tile_early}]
  set tile_late_arrival [expr {$pin_late + $tile_late}]
  puts [format "Registers %.1f to %.1f ps, tile registers %.1f to %.1f ps" \
    $register_early $register_late $tile_early_arrival $tile_late_arrival]
  # TOP_ECO_BALANCE = mean: the tiles' registers, at the middle of their
  # own insertion after the mean arrival at their clock pins, against the
  # mean arrival of the top's registers. Flat, the port budgets count from
  # the mean of every flop, two thirds of them in the tiles, so equal means
  # keep that reference where sign-off, which times the tiles by their
  # views, finds it. Otherwise the middles of the two ranges.
  if {[info exists ::env(TOP_ECO_BALANCE)] && $::env(TOP_ECO_BALANCE) eq "mean"} {
    set tile_mean [expr {[mean_arrival $tile_pins] + ($tile_early + $tile_late) / 2}]
    set register_mean [mean_arrival $register_pins]
    puts [format "Register mean %.1f ps, tile register mean %.1f ps" $register_mean $tile_mean]
    set offset [expr {[info exists ::env(TOP_ECO_BALANCE_OFFSET)] ? $::env(TOP_ECO_BALANCE_OFFSET) : 0.0}]
    return [expr {$tile_mean - $register_mean + $offset}]
  }
  return [expr {($tile_early_arrival + $tile_late_arrival - $register_early - $register_late) / 2}]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
