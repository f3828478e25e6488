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
# are late, both row trees when they are early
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
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "ECO: no extraction ($message), global-route estimates"
    estimate_parasitics -global_routing
    return
  }
  foreach corner $::env(CORNERS) {
    write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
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

# Tiles against the register tree, on extracted wires. The tree step balances on estimated wires, and routed, the tiles'
# registers came out up to 24 ps later than the top's at SS. Past a limit,
# one delay goes ahead of the later side. Each trunk cell is tried on
# estimated wires, which time the added buffer well, and the one whose
# change leaves the smallest extracted gap is kept. The extracted wires are
# read again afterwards; the new short nets are timed without wires until
# they are routed below.
source [file join [file dirname [info script]] clock_balance.tcl]

lassign [balance_pins] register_pins tile_pins
set gap [tile_gap $register_pins $tile_pins]
puts [format "ECO: tile registers %.1f ps after the top's" $gap]
if {abs($gap) > $::env(TOP_ECO_BALANCE_LIMIT)} {
  set loads [balance_loads $gap]
  estimate_parasitics -placement
  set estimated [tile_gap $register_pins $tile_pins]
  set best_cell ""
  set best_gap $gap
  foreach cell $::env(TOP_ECO_DELAY_CELLS) {
    set trial [insert_delay $cell $loads]
    estimate_parasitics -placement
    set trial_gap [expr {$gap + [tile_gap $register_pins $tile_pins] - $estimated}]
    puts [format "ECO: %s ahead of %s would leave %.1f ps" $cell $loads $trial_gap]
    remove_delay $trial
    if {abs($trial_gap) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial_gap
    }
  }
  if {$best_cell ne ""} {
    insert_delay $best_cell $loads
    puts [format "ECO: %s ahead of %s, %.1f ps expected" $best_cell $loads $best_gap]
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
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
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Registers behind the ports. Where an input's path still misses setup,
# the register's clock comes on a short branch of its own through one
# buffer, so that it captures later. That is taken only where every path
# that the register launches keeps twice the buffer's delay and its hold
# keeps the buffer's delay as well.
set skew_cell $::env(TOP_ECO_SKEW_CELL)
set skew_delay $::env(TOP_ECO_SKEW_DELAY)
set delayed {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 500 \
    -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_property $path endpoint]
  set register [get_cells -of_objects $endpoint]
  set name [get_full_name $register]
  if {[lsearch -exact $delayed $name] >= 0 || [get_property $register is_macro] || ![get_property $register is_sequential]} {
    continue
  }
  set launched [find_timing_paths -from $register -path_delay max]
  set held [find_timing_paths -to $register -path_delay min]
  set launch_slack [expr {$launched eq "" ? inf : [get_property [lindex $launched 0] slack]}]
  set hold_slack [expr {$held eq "" ? inf : [get_property [lindex $held 0] slack]}]
  if {$launch_slack < 2 * $skew_delay || $hold_slack < $skew_delay + $hold_margin} {
    puts [format "ECO: %s left as it is (launch %.1f ps, hold %.1f ps)" $name $launch_slack $hold_slack]
    continue
  }
  set clock_pin [get_pins -of_objects $register -filter "is_clock == true"]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clk_port_skew -net_name clk_port_skew]
  set_dont_touch $buffer
  lappend delayed $name
  puts [format "ECO: %s clocked through %s (setup %.1f ps, launch %.1f ps, hold %.1f ps)" \
    $name [get_full_name $buffer] [get_property $path slack] $launch_slack $hold_slack]
}

# Registers behind the tiles' outputs. The sign-off command's delay
# calculation reads the clock trunk's row branches slower than this
# session does, so that a path from a tile's output to a register of the
# top loses up to TOP_ECO_TILE_MARGIN ps there that it keeps here. Where
# such a path keeps less than that margin above the setup aim, the
# register's clock comes through a buffer of its own in the same way and
# under the same two conditions as at the ports.
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == lpm_tile" *] -filter "direction == output"]
set tile_aim [expr {$::env(TOP_ECO_TILE_MARGIN) + $setup_margin}]
foreach path [find_timing_paths -through $tile_outputs -path_delay max -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $tile_aim] {
  set endpoint [get_property $path endpoint]
  set register [get_cells -of_objects $endpoint]
  set name [get_full_name $register]
  if {[lsearch -exact $delayed $name] >= 0 || [get_property $register is_macro] || ![get_property $register is_sequential]} {
    continue
  }
  set launched [find_timing_paths -from $register -path_delay max]
  set held [find_timing_paths -to $register -path_delay min]
  set launch_slack [expr {$launched eq "" ? inf : [get_property [lindex $launched 0] slack]}]
  set hold_slack [expr {$held eq "" ? inf : [get_property [lindex $held 0] slack]}]
  if {$launch_slack < 2 * $skew_delay || $hold_slack < $skew_delay + $hold_margin} {
    puts [format "ECO: %s left as it is (launch %.1f ps, hold %.1f ps)" $name $launch_slack $hold_slack]
    continue
  }
  set clock_pin [get_pins -of_objects $register -filter "is_clock == true"]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clk_tile_skew -net_name clk_tile_skew]
  set_dont_touch $buffer
  lappend delayed $name
  puts [format "ECO: %s clocked through %s (setup %.1f ps from %s, launch %.1f ps, hold %.1f ps)" \
    $name [get_full_name $buffer] [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    $launch_slack $hold_slack]
}

if {[llength $delayed] > 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# Only new and changed cells move in legalization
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

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------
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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
