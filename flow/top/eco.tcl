# ---------------------------------------------------------------------------
# eco.tcl  Last repairs on the routed lpm_top
# ---------------------------------------------------------------------------
# Runs on the routed database before the final report. It repairs slew,
# setup and hold on extracted wires, rips up the nets that the router left
# with violations or whose pins changed, and routes them again. Cells that
# the repair leaves alone keep their places.

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Trunk loads that a delay goes ahead of: the register tap when the tiles
# are late, both row trees when they are early. The cells driving them may
# change size as well.
proc balance_loads {gap} {
  if {$gap > 0} {
    return {clk_trunk_tap/A}
  }
  return {clk_trunk_north/A clk_trunk_south/A}
}

# One buffer of a cell ahead of each load, placed on the load, and kept
# from later repair
proc insert_delay {cell loads} {
  set block [ord::get_db_block]
  set inserted {}
  foreach load $loads {
    set inst [$block findInst [file dirname $load]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set held [list [get_cells [file dirname $load]] [get_nets -of_objects [get_pins $load]]]
    unset_dont_touch $held
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location [list $x $y] \
      -buffer_name clk_trunk_delay -net_name clk_trunk_delay]
    set_dont_touch $held
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    lappend inserted [get_full_name $buffer]
  }
  return $inserted
}

# Takes a delay buffer out again and joins its loads to its input net
proc remove_delay {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    unset_dont_touch [list [get_cells $name] [get_nets [$output getName]] [get_nets [$input getName]]]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        unset_dont_touch [get_cells [$load getName]]
        $iterm disconnect
        $iterm connect $input
        set_dont_touch [get_cells [$load getName]]
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set_dont_touch [get_nets [$input getName]]
  }
}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Nets the router left with violations
# ---------------------------------------------------------------------------
set violation_nets {}
set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  foreach source [regexp -all -inline {net:[^ ]+} $line] {
    lappend violation_nets [string range $source 4 end]
  }
}
close $drc_report
set violation_nets [lsort -unique $violation_nets]
puts "ECO: [llength $violation_nets] nets with router violations"

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
# Constraints again with the tree built, as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Extraction refuses a layout with shorts, and global-route estimates then
# stand in.
proc read_wires {} {
  set ::wires_extracted 0
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "ECO: no extraction ($message), global-route estimates"
    estimate_parasitics -global_routing
    return
  }
  foreach corner $::env(CORNERS) {
    write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
  set ::wires_extracted 1
}

# The wires as last read, after a step that estimated them
proc read_wires_again {} {
  if {!$::wires_extracted} {
    estimate_parasitics -global_routing
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
}

proc report_state {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}

# The port budgets count from the clock arrivals at the time the SDC is
# read, so it is read again on extracted wires, as sign-off reads it. Read
# before extraction, the budgets came out 3 ps easier than in the final
# report, and the stage left -3.1 ps of setup on the row stream's inputs
# that it read as -0.4 ps.
read_wires
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_state

# Cells and net pins as routed, to find what the repairs change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]

# The port buffers stay, so that every port meets a buffer first
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [string match BUF* [$master getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "ECO: [llength $port_buffers] port buffers kept"

remove_fillers
global_route -start_incremental

# Tiles against the register tree, on extracted wires. The tree step
# balances the middles of the two ranges on estimated wires, and the means
# then came out 17 ps apart. A delay buffer ahead of the later side moves
# it by 25 ps at least, so the trunk buffer that drives that side may also
# change size, which moves it by a few ps either way. Each change is tried
# on estimated wires, which time it well, the pair whose summed effects
# leave the smallest gap is kept, and the extracted wires are read again.
# The new short nets are timed without wires until they are routed below.
source [file join [file dirname [info script]] clock_balance.tcl]

proc resize_trunk {names cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set before {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend before [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $cell]
    $inst setDoNotTouch $held
  }
  return $before
}

lassign [balance_pins] register_pins tile_pins
set gap [tile_gap $register_pins $tile_pins]
puts [format "ECO: tile registers %.1f ps after the top's" $gap]
if {abs($gap) > $::env(TOP_ECO_BALANCE_LIMIT)} {
  set loads [balance_loads $gap]
  set drivers [lsort -unique [lmap load $loads {file dirname $load}]]
  estimate_parasitics -placement
  set estimated [tile_gap $register_pins $tile_pins]

  set inserts [dict create "" 0.0]
  foreach cell $::env(TOP_ECO_DELAY_CELLS) {
    set trial [insert_delay $cell $loads]
    estimate_parasitics -placement
    dict set inserts $cell [expr {[tile_gap $register_pins $tile_pins] - $estimated}]
    puts [format "ECO: %s ahead of %s moves the gap by %+.1f ps" $cell $loads [dict get $inserts $cell]]
    remove_delay $trial
  }

  set sizes [dict create "" 0.0]
  foreach cell $::env(TOP_ECO_TRUNK_CELLS) {
    set before [resize_trunk $drivers $cell]
    estimate_parasitics -placement
    dict set sizes $cell [expr {[tile_gap $register_pins $tile_pins] - $estimated}]
    puts [format "ECO: %s as %s moves the gap by %+.1f ps" $drivers $cell [dict get $sizes $cell]]
    foreach name $drivers master $before {
      resize_trunk [list $name] $master
    }
  }

  set best_gap $gap
  set best_insert ""
  set best_size ""
  dict for {insert insert_move} $inserts {
    dict for {size size_move} $sizes {
      set trial_gap [expr {$gap + $insert_move + $size_move}]
      if {abs($trial_gap) < abs($best_gap) - 0.05} {
        set best_gap $trial_gap
        set best_insert $insert
        set best_size $size
      }
    }
  }
  if {$best_insert ne ""} {
    insert_delay $best_insert $loads
    puts "ECO: $best_insert ahead of $loads"
  }
  if {$best_size ne ""} {
    resize_trunk $drivers $best_size
    puts "ECO: $drivers as $best_size"
  }
  estimate_parasitics -placement
  puts [format "ECO: %.1f ps expected from the sum, %.1f ps on estimated wires together" \
    $best_gap [expr {$gap + [tile_gap $register_pins $tile_pins] - $estimated}]]
  read_wires_again
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

# Margins from the port budgets. The budgets count from the register
# nearest the mean clock arrival. With both corners loaded this session
# takes one register for both, where sign-off, one corner at a time, takes
# the nearest at each. Every port path then moves by that register's offset
# from the corner's mean, earlier or later, so both repairs keep the largest
# offset as margin.
set reference [lindex [at_mean_arrival clk] end]
set port_margin 0.0
dict for {corner pins} [::clock_arrival::sinks clk] {
  set offset [expr {[dict get $pins $reference] - [::clock_arrival::mean $pins]}]
  puts [format "ECO: budget register %s at %s, %+.1f ps from the mean" [get_full_name $reference] $corner $offset]
  set port_margin [expr {max($port_margin, abs($offset))}]
}
set hold_margin [expr {$::env(TOP_ECO_HOLD_MARGIN) + $port_margin}]
set setup_margin [expr {$::env(TOP_ECO_SETUP_MARGIN) + $port_margin}]
puts [format "ECO: hold margin %.1f ps, setup margin %.1f ps" $hold_margin $setup_margin]

# Settings of the layout tool's own for this stage
if {[info exists ::env(LAYOUT_ECO_TCL)]} {
  source $::env(LAYOUT_ECO_TCL)
}

repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose

# Hold padding behind the input pins. The tree step pads hold at FF with
# its own margin, on estimated wires and a whole buffer at a time, so that
# on extracted wires many row stream paths keep 20 ps of hold at FF while
# they miss setup at SS, where each buffer costs two to three times its FF
# delay. Where an input path keeps less than TOP_ECO_PORT_WINDOW above
# the setup aim, a padding buffer on it goes, provided that every path
# through the buffer keeps the hold margin at FF with the buffer's own
# delay taken off and TOP_ECO_HOLD_TRIM_GUARD to spare, for up to three
# passes. The hold repair below puts back what the extracted wires of the
# rerouted nets still need.
proc fast_delay {name} {
  set delay inf
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {min($delay, $out - $in)}]
  }
  return $delay
}

proc trim_hold_padding {setup_margin hold_margin} {
  upvar port_buffers port_buffers
  set hold_guard $::env(TOP_ECO_HOLD_TRIM_GUARD)
  set trim_aim [expr {$setup_margin + $::env(TOP_ECO_PORT_WINDOW)}]
  set trimmed {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set padded {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $trim_aim] {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "output" && [string match hold* [get_full_name $cell]]} {
          lappend names [get_full_name $cell]
        }
      }
      lappend padded $names
    }

    # One buffer at most a path in a pass; the paths are timed again after each
    set count [llength $trimmed]
    foreach names $padded {
      foreach name $names {
        if {[lsearch -exact $trimmed $name] >= 0 || [get_cells -quiet $name] eq ""} {
          continue
        }
        # A padding buffer on the pin's own net goes only where a single
        # buffer follows it, which then stays as the port buffer
        set port_index [lsearch -exact $port_buffers $name]
        set loads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] \
          -filter "direction == input"]]
        if {$port_index >= 0 && ([llength $loads] != 1
            || [llength [get_pins -of_objects $loads -filter "direction == input"]] != 1)} {
          continue
        }
        set held [find_timing_paths -through [get_pins $name/Y] -path_delay min]
        if {$held eq ""} {
          continue
        }
        set hold_slack [get_property [lindex $held 0] slack]
        if {$hold_slack - [fast_delay $name] >= $hold_margin + $hold_guard} {
          if {$port_index >= 0} {
            unset_dont_touch [get_cells $name]
            set port_buffers [lreplace $port_buffers $port_index $port_index [get_full_name $loads]]
            set_dont_touch $loads
          }
          remove_buffers $name
          lappend trimmed $name
          break
        }
      }
    }
    if {[llength $trimmed] == $count} {
      break
    }
  }
  puts "ECO: [llength $trimmed] hold buffers taken off input paths near the setup aim"
}

trim_hold_padding $setup_margin $hold_margin

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# A register whose setup still misses takes its clock on a short branch of
# its own through one buffer, so that it captures later. That is taken
# only where every path that the register launches keeps twice the
# buffer's delay and its hold keeps the buffer's delay as well. Returns the
# buffer's name, or nothing.
# Inputs with a port budget on clk, the test and scan pins aside
set ::data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode|tap_|rst_n)} [get_full_name $port]]} {
    lappend ::data_inputs $port
  }
}
set skew_cell $::env(TOP_ECO_SKEW_CELL)
set skew_delay $::env(TOP_ECO_SKEW_DELAY)
set delayed {}
proc delay_capture {path name_stem} {
  upvar delayed delayed skew_cell skew_cell skew_delay skew_delay hold_margin hold_margin
  set register [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$register eq ""} {
    return ""
  }
  set name [get_full_name $register]
  if {[lsearch -exact $delayed $name] >= 0 || [get_property $register is_macro] || ![get_property $register is_sequential]} {
    return ""
  }
  # Registers behind input ports keep the tree's clock: sign-off holds
  # their arrivals within the port skew limit of the mean, and those at the
  # west pins already stand near it
  set data_pin [get_pins -quiet -of_objects $register -filter "name == D"]
  if {$data_pin ne "" && [catch {find_timing_paths -from $::data_inputs -to $data_pin -path_delay max} from_ports] == 0
      && $from_ports ne ""} {
    puts "ECO: $name left as it is (behind an input port)"
    return ""
  }
  set launched [find_timing_paths -from $register -path_delay max]
  set held [find_timing_paths -to $register -path_delay min]
  set launch_slack [expr {$launched eq "" ? inf : [get_property [lindex $launched 0] slack]}]
  set hold_slack [expr {$held eq "" ? inf : [get_property [lindex $held 0] slack]}]
  if {$launch_slack < 2 * $skew_delay || $hold_slack < $skew_delay + $hold_margin} {
    puts [format "ECO: %s left as it is (launch %.1f ps, hold %.1f ps)" $name $launch_slack $hold_slack]
    return ""
  }
  set clock_pin [get_pins -of_objects $register -filter "is_clock == true"]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # A clock buffer taken out again leaves its leaf net held
  set leaf [get_nets -of_objects $clock_pin]
  set leaf_held [[[ord::get_db_block] findNet [get_full_name $leaf]] isDoNotTouch]
  unset_dont_touch $leaf
  set buffer [insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $name_stem -net_name $name_stem]
  if {$leaf_held} {
    set_dont_touch $leaf
  }
  set_dont_touch $buffer
  lappend delayed $name
  puts [format "ECO: %s clocked through %s (setup %.1f ps from %s, launch %.1f ps, hold %.1f ps)" \
    $name [get_full_name $buffer] [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    $launch_slack $hold_slack]
  return [get_full_name $buffer]
}

# Registers behind the tiles' outputs. The sign-off command's delay
# calculation reads the clock trunk's row branches slower than this
# session does, so that a path from a tile's output to a register of the
# top loses up to TOP_ECO_TILE_MARGIN ps there that it keeps here. Where
# such a path keeps less than that margin above the setup aim, the
# register's clock comes through a buffer of its own in the same way.
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == lpm_tile" *] -filter "direction == output"]
set tile_aim [expr {$::env(TOP_ECO_TILE_MARGIN) + $setup_margin}]
foreach path [find_timing_paths -through $tile_outputs -path_delay max -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $tile_aim] {
  delay_capture $path clk_tile_skew
}

if {[llength $delayed] > 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# ---------------------------------------------------------------------------
# Legalize and reroute
# ---------------------------------------------------------------------------
# Only new and changed cells move in legalization, and only the nets whose
# pins changed or moved, with those the router left with violations, are
# routed again.
proc reroute_changes {cells_before pins_before violation_nets} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed || [lsearch -exact $violation_nets $name] >= 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "ECO: [dict size $moved] cells new or changed, $rerouted nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1
}

proc routed_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state cells [$inst getName] [cell_state $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set state pins [$net getName] [net_pins $net]
    }
  }
  return $state
}

reroute_changes $cells_before $pins_before $violation_nets
unset_dont_touch [get_cells $port_buffers]
filler_placement $fillers
global_connect

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
read_wires
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_state

# ---------------------------------------------------------------------------
# Further rounds on routed wires
# ---------------------------------------------------------------------------
# The repairs time the cells and nets that they change on estimated wires,
# and routing them can lose more than the setup aim keeps: 1.3 ps on the
# layout of commit 0a24e7b, 8.9 ps on another. Each further round reads
# the routed result. The first one runs where setup is under the aim or
# hold misses, the later ones while setup keeps less than half the aim, so
# that flat timing keeps a few ps, or hold keeps less than its margin.
# Every round repairs setup with the aim raised by what routing lost below
# zero, gives a register that missed and stays under that aim its own
# clock buffer, repairs hold, and routes the changes. Four rounds at most.
for {set round 1} {$round <= 4} {incr round} {
  set setup_routed [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_routed [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO: routed setup %.1f ps, hold %.1f ps" $setup_routed $hold_routed]
  set setup_floor [expr {$round == 1 ? $setup_margin : $setup_margin / 2}]
  if {$setup_routed >= $setup_floor && $hold_routed >= $hold_margin} {
    break
  }
  set state [routed_state]
  remove_fillers
  global_route -start_incremental
  set_dont_touch [get_cells $port_buffers]

  set under [llength [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_floor]]
  set missed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend missed [get_full_name [get_property $path endpoint]]
  }
  # A register's own clock buffer goes again where routed hold at FF
  # keeps less than the margin, since hold repair cannot pad a path that
  # setup also binds
  set undone {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set register [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$register eq ""} {
      continue
    }
    set clock_pin [get_pins -of_objects $register -filter "is_clock == true"]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      set buffer [get_full_name [get_cells -of_objects $driver]]
      if {[regexp {^clk_(port|tile|late)_skew} $buffer] && [lsearch -exact $undone $buffer] < 0} {
        lappend undone $buffer
      }
    }
  }
  if {[llength $undone] > 0} {
    remove_delay $undone
    puts "ECO: [llength $undone] own clock buffers taken out again for hold"
  }

  set round_margin [expr {$setup_margin + max(0.0, -$setup_routed)}]
  puts [format "ECO: round %d on routed wires, %d endpoints under %.1f ps, %d missing setup, aim %.1f ps" \
    [expr {$round + 1}] $under $setup_floor [llength $missed] $round_margin]
  if {$under > 0} {
    repair_timing -setup -setup_margin $round_margin -skip_buffer_removal -verbose
  }
  foreach endpoint $missed {
    set pins [get_pins -quiet $endpoint]
    if {$pins eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    if {$path ne "" && [get_property $path slack] < $round_margin} {
      delay_capture $path clk_late_skew
    }
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

  reroute_changes [dict get $state cells] [dict get $state pins] {}
  unset_dont_touch [get_cells $port_buffers]
  filler_placement $fillers
  global_connect
  read_wires
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  report_state
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
