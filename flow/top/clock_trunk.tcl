# ---------------------------------------------------------------------------
# clock_trunk.tcl  Clock trunk of lpm_top to the tile clock pins
# ---------------------------------------------------------------------------
# Runs ahead of clock tree synthesis. The tree builder then builds the
# register trees below the trunk's taps, named in CTS_ARGS.

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nearest point to x y inside a placement row, so trunk cells stay clear of
# the SRAMs and the tiles
proc row_point {x y} {
  set best {}
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [micron [$box xMin]] + 1.0), [micron [$box xMax]] - 1.0)}]
    set row_y [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}

# One trunk buffer at the row point nearest x y, driving a new net
proc trunk_buffer {name x y input_net {output_name ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_TRUNK_CELL)]
  if {$master eq "NULL"} {
    error "clock_trunk.tcl: no cell $::env(TOP_TRUNK_CELL)"
  }
  lassign [row_point $x $y] cell_x cell_y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$cell_x - [micron [$master getWidth]] / 2}]] \
                    [dbu [expr {$cell_y - [micron [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  if {$output_name eq ""} {
    set output_name ${name}_out
  }
  set output_net [odb::dbNet_create $block $output_name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::top_trunk_cells $inst
  puts [format "  %-26s %8.2f %8.2f" $name $cell_x $cell_y]
  return $output_net
}

# Buffers in a straight run every TOP_TRUNK_REPEAT um or less
proc trunk_run {name from_x from_y to_x to_y input_net} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int(ceil($length / $::env(TOP_TRUNK_REPEAT))) - 1}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set net [trunk_buffer ${name}_repeat_$stage [expr {$from_x + $share * ($to_x - $from_x)}] \
      [expr {$from_y + $share * ($to_y - $from_y)}] $net]
  }
  return $net
}

# Balanced tree over the clock pins of one tile row, sorted west to east:
# a buffer at the middle of each pair of branches, and a wire from the
# last buffer to each pin
proc row_tree {name pins band_y input_net} {
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $input_net
    return
  }
  set first_x [lindex $pins 0 1 0]
  set last_x [lindex $pins end 1 0]
  set net [trunk_buffer $name [expr {($first_x + $last_x) / 2}] $band_y $input_net]
  set half [expr {[llength $pins] / 2}]
  row_tree ${name}_west [lrange $pins 0 [expr {$half - 1}]] $band_y $net
  row_tree ${name}_east [lrange $pins $half end] $band_y $net
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set ::top_trunk_cells {}

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------
# Tile clock pins go on the trunk, SRAM clock pins wait for the register
# tree, every other sink moves to the register tap.
set tile_pins {}
set ::top_sram_clock_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "lpm_tile"} {
    lappend tile_pins $iterm
  } elseif {[$master isBlock]} {
    lappend ::top_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } elseif {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
}
if {[llength $tile_pins] == 0} {
  error "clock_trunk.tcl: no tile clock pin on net [$clock_net getName]"
}
foreach iterm $register_pins {
  $iterm disconnect
}
foreach iterm $tile_pins {
  $iterm disconnect
}
foreach entry $::top_sram_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}

# ---------------------------------------------------------------------------
# Spine geometry
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set spine_y [expr {([micron [$core yMin]] + [micron [$core yMax]]) / 2}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [micron [$port_box xMax]]
set port_y [micron [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Tile pins by row, west to east; north tiles face the spine with their
# south edge, south tiles with their north edge
set north {}
set south {}
foreach iterm $tile_pins {
  set point [pin_centre $iterm]
  if {[lindex $point 1] > $spine_y} {
    lappend north [list $iterm $point]
  } else {
    lappend south [list $iterm $point]
  }
}
set north [lsort -real -index {1 0} $north]
set south [lsort -real -index {1 0} $south]
if {[llength $north] != [llength $south]} {
  error "clock_trunk.tcl: [llength $north] tiles north and [llength $south] south"
}

# The row trees run along the crossbar bands, TOP_TRUNK_BAND um inside the
# tile pins
set north_y [expr {[lindex $north 0 1 1] - $::env(TOP_TRUNK_BAND)}]
set south_y [expr {[lindex $south 0 1 1] + $::env(TOP_TRUNK_BAND)}]
set middle_x [expr {([lindex $north 0 1 0] + [lindex $north end 1 0]) / 2}]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Root beside the port, a run east along the spine centre, and a split
# whose two row trees and register tap lie at equal distances
puts "Clock trunk cells:"
set root_net [trunk_buffer clk_trunk_root [expr {$port_x + 2.0}] $port_y $clock_net]
lassign [row_point $middle_x $spine_y] split_x split_y
set run_net [trunk_run clk_trunk $port_x $port_y $split_x $split_y $root_net]
set split_net [trunk_buffer clk_trunk_split $split_x $split_y $run_net]

row_tree clk_trunk_north $north $north_y $split_net
row_tree clk_trunk_south $south $south_y $split_net

# ---------------------------------------------------------------------------
# Register tap
# ---------------------------------------------------------------------------
set tap_net [trunk_buffer clk_trunk_tap $split_x $split_y $split_net clk_registers]
foreach iterm $register_pins {
  $iterm connect $tap_net
}
puts "Register tap clk_registers: [llength $register_pins] pins; [llength $::top_sram_clock_pins] SRAM clock pins held off"

# ---------------------------------------------------------------------------
# Legal places, kept through later steps
# ---------------------------------------------------------------------------
global_connect
detailed_placement
foreach inst $::top_trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] ne "clk_registers"} {
    set_dont_touch [$net getName]
  }
}

# ---------------------------------------------------------------------------
# Tree builder settings
# ---------------------------------------------------------------------------
# Clock wires are estimated on M5, the trunk's and tree's main layer, in
# place of the platform's single value. The tree is built on the register
# tap and on the TAP clock, whose port net feeds its registers directly.
set_wire_rc -clock -layer M5
set tck_net [[$block findBTerm tap_tck] getNet]
set ::env(CTS_ARGS) [concat $::env(TOP_CTS_ARGS) [list -clk_nets [list clk_registers [$tck_net getName]]]]
puts "Tree builder: clock_tree_synthesis $::env(CTS_ARGS)"
