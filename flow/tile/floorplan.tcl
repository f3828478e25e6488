# ---------------------------------------------------------------------------
# floorplan.tcl  Tile outline, rows and port placement
# ---------------------------------------------------------------------------

# Run in the layout flow's environment, on the synthesized netlist
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cell area
# ---------------------------------------------------------------------------
# Each flop is counted as the scan flop that replaces it after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core keeps the rows and sites of the frozen outline, its long side
# along the spine (x).
set growth      [expr {1.0 + $::env(TILE_LAYOUT_GROWTH) / 100.0}]
set margin      $::env(TILE_MARGIN)
foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set rows       $::env(TILE_ROWS)
set sites      $::env(TILE_SITES)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Tile cells %.1f um2, core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.1f%% synthesized, %.1f%% placed (planned %d%%)" \
    $cell_area $core_width $core_height $rows $sites $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
    [expr {100.0 * $cell_area * $growth / ($core_width * $core_height)}] $::env(TILE_UTILIZATION)]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# Every port is on the edge that faces the spine (south as placed R0), in
# the groups of TILE_PIN_GROUPS from west to east, by where the spine
# serves them: the dispatcher and pattern load come from the west end,
# refill data from the crossbar beside the tile, and results go to the east
# end. clk is at the middle of the edge, where the spine's clock branch
# meets the tile.
set clock_group [lsearch -exact $::env(TILE_PIN_GROUPS) clk]
set west_groups [lrange $::env(TILE_PIN_GROUPS) 0 [expr {$clock_group - 1}]]
set east_groups [lrange $::env(TILE_PIN_GROUPS) [expr {$clock_group + 1}] end]

set pin_layer  [[$db getTech] findLayer $::env(TILE_PIN_LAYER)]
set track_grid [$block findTrackGrid $pin_layer]
set track_first [lindex [$track_grid getGridX] 0]
set track_step  [expr {[lindex [$track_grid getGridX] 1] - $track_first}]
set corner     $::env(TILE_PIN_CORNER)
set middle     [expr {$die_width / 2.0}]

# Ports of a group in bit order, by query
proc group_ports {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# The nearest free track of the pin layer to x
proc track_near {x} {
    upvar track_first first track_step step dbu dbu used used
    set index [expr {round(($x * $dbu - $first) / $step)}]
    for {set offset 0} {[info exists used([expr {$index + $offset}])]} {set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]} {}
    set used([expr {$index + $offset}]) 1
    return [expr {($first + ($index + $offset) * $step) / double($dbu)}]
}

# Spreads the groups evenly over one half of the edge, one slot of space
# between groups
proc place_half {block groups from to} {
    upvar track_first track_first track_step track_step dbu dbu used used pin_layer pin_layer
    set slots {}
    foreach pattern $groups {
        set ports [group_ports $block $pattern]
        if {![llength $ports]} {
            error "floorplan.tcl: no port matches $pattern"
        }
        if {[llength $slots]} {
            lappend slots {}
        }
        lappend slots {*}$ports
    }
    set pitch [expr {($to - $from) / [llength $slots]}]
    set x [expr {$from + $pitch / 2}]
    foreach name $slots {
        if {$name ne {}} {
            place_pin -pin_name $name -layer [$pin_layer getName] \
                -location [list [track_near $x] 0] -force_to_die_boundary
        }
        set x [expr {$x + $pitch}]
    }
}

array set used {}
place_pin -pin_name clk -layer [$pin_layer getName] -location [list [track_near $middle] 0] -force_to_die_boundary
place_half $block $west_groups $corner [expr {$middle - 1.0}]
place_half $block $east_groups [expr {$middle + 1.0}] [expr {$die_width - $corner}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan.tcl: port [$bterm getName] is in no group"
    }
}

write_def $::env(FLOORPLAN_DEF)
