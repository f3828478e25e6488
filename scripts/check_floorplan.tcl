# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design held to the floorplan targets
# ---------------------------------------------------------------------------
# openroad -exit check_floorplan.tcl, with LEVEL (tile or top), CONFIG (the
# level's config.mk), LIMITS (its locked limits), LEFS and PLACED_DEF.
# Prints one line a check and ends with 1 if any fails.

set failures 0

proc result {name passed detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# Literal settings of a make file or a TOML file
proc read_settings {file} {
    set settings {}
    set text [read [set channel [open $file]]]
    close $channel
    regsub -all {\\\n} $text " " text
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*(#.*)?$} $line -> name value]} {
            dict set settings $name [string trim $value {"}]
        }
    }
    return $settings
}

set config [read_settings $::env(CONFIG)]
set limits [read_settings $::env(LIMITS)]
set level  $::env(LEVEL)

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ---------------------------------------------------------------------------
# Utilization and outline
# ---------------------------------------------------------------------------
if {$level eq "tile"} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set target      [dict get $config TILE_UTILIZATION]
    result utilization [expr {abs($utilization - $target) <= 3.0}] \
        [format "%.1f%% of the core, target %s%% within 3 points" $utilization $target]

    set aspect [expr {double([$core dx]) / [$core dy]}]
    set wanted [dict get $config TILE_ASPECT]
    result outline [expr {abs($aspect / $wanted - 1.0) <= 0.01}] \
        [format "core %.3f x %.3f um, %.3f:1 with the long side along x, target %s:1" \
            [um [$core dx]] [um [$core dy]] $aspect $wanted]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
if {$level eq "tile"} {
    set groups   [dict get $config TILE_PIN_GROUPS]
    set layer    [dict get $config TILE_PIN_LAYER]
    set corner   [dict get $config TILE_PIN_CORNER]
    set misplaced {}
    set order {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x    [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $layer
            || [um [expr {$x - [$die xMin]}]] < $corner || [um [expr {[$die xMax] - $x}]] < $corner} {
            lappend misplaced $name
        }
        set group 0
        while {$group < [llength $groups] && ![string match [lindex $groups $group] $name]} {
            incr group
        }
        lappend order [list $x $group $name]
        if {$name eq "clk"} {
            set clock_x $x
        }
    }
    result "pin side" [expr {![llength $misplaced]}] \
        "[expr {[llength $order] - [llength $misplaced]}] of [llength $order] pins on the south edge on $layer, $corner um from the corners; off: [lrange $misplaced 0 4]"

    set last 0
    set out_of_order {}
    foreach pin [lsort -integer -index 0 $order] {
        lassign $pin x group name
        if {$group < $last || $group == [llength $groups]} {
            lappend out_of_order $name
        }
        set last [expr {max($last, $group)}]
    }
    result "pin order" [expr {![llength $out_of_order]}] \
        "groups west to east as TILE_PIN_GROUPS; out of order: [lrange $out_of_order 0 4]"

    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    result "clock pin" [expr {abs([um [expr {$clock_x - $middle}]]) <= 0.5}] \
        [format "clk %.3f um from the middle of the edge" [um [expr {$clock_x - $middle}]]]
}

# Top: each interface on its own edge, scan ports north and south
if {$level eq "top"} {
    set sides {
        s_axis_row_*  west
        clk           west
        rst_n         west
        test_mode     west
        scan_en       west
        m_axis_bm_*   east
        tap_*         east
        scan_in*      {north south}
        scan_out*     {north south}
    }
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set edge {}
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        }
        set wanted {}
        foreach {pattern allowed} $sides {
            if {[string match $pattern $name]} {
                set wanted $allowed
                break
            }
        }
        if {$edge ni $wanted} {
            lappend misplaced "$name $edge"
        }
        incr count
    }
    result "pin side" [expr {![llength $misplaced]}] \
        "[expr {$count - [llength $misplaced]}] of $count pins on their interface's edge; off: [lrange $misplaced 0 4]"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set top_layer   [dict get $limits top_layer]
set supply_top  [dict get $limits top_supply_layer]
set top_level   [[$tech findLayer $top_layer] getRoutingLevel]
set max_setting [dict get $config MAX_ROUTING_LAYER]
result "routing layers" [expr {[[$tech findLayer $max_setting] getRoutingLevel] <= $top_level}] \
    "signals [dict get $config MIN_ROUTING_LAYER] to $max_setting, limit $top_layer"

set highest 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
}
result "supply layers" [expr {$highest <= [[$tech findLayer $supply_top] getRoutingLevel]}] \
    "grid up to [[$tech findRoutingLayer $highest] getName], limit $supply_top"

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# No cell may stand outside the core, nor within a macro's halo.
set outside {}
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
        lappend outside [$inst getName]
    }
}
result placed [expr {![llength $unplaced]}] "[llength $unplaced] cells unplaced: [lrange $unplaced 0 4]"
result "core keep-out" [expr {![llength $outside]}] "[llength $outside] cells outside the core: [lrange $outside 0 4]"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The tile holds no macro. At the top, north tiles stand R0 and south tiles
# MX, SRAMs R0 or MY, and no standard cell lies within a macro's halo.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$level eq "tile"} {
    result macros [expr {![llength $macros]}] "[llength $macros] macros in the tile"
} else {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set wrong {}
    foreach inst $macros {
        set box    [$inst getBBox]
        set orient [$inst getOrient]
        if {[[$inst getMaster] getName] eq "lpm_tile"} {
            set allowed [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
        } else {
            set allowed {R0 MY MX R180}
        }
        if {$orient ni $allowed} {
            lappend wrong "[$inst getName] $orient"
        }
    }
    result orientation [expr {![llength $wrong]}] "[llength $macros] macros; wrong: [lrange $wrong 0 4]"

    set halo [expr {round([dict get $config TOP_MACRO_HALO] * $dbu)}]
    set keep_outs {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set crowded {}
    foreach neighbour [$block getInsts] {
        if {[[$neighbour getMaster] isBlock] || ![$neighbour isPlaced]} {
            continue
        }
        set other [$neighbour getBBox]
        set x0 [$other xMin]
        set y0 [$other yMin]
        set x1 [$other xMax]
        set y1 [$other yMax]
        foreach keep_out $keep_outs {
            lassign $keep_out kx0 ky0 kx1 ky1
            if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
                lappend crowded [$neighbour getName]
                break
            }
        }
    }
    result "macro keep-out" [expr {![llength $crowded]}] "[llength $crowded] cells within a halo: [lrange $crowded 0 4]"
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
