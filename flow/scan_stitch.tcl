# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by flop location
# ---------------------------------------------------------------------------
# Sourced after a global placement, once the scan flops have locations.
# SDFH has QN alone, so the data inverts at every flop of a chain.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set scan_in_port   [expr {[info exists ::env(SCAN_IN_PORT)]     ? $::env(SCAN_IN_PORT)     : "scan_in"}]
set scan_out_port  [expr {[info exists ::env(SCAN_OUT_PORT)]    ? $::env(SCAN_OUT_PORT)    : "scan_out"}]
set flop_master    [expr {[info exists ::env(SCAN_FLOP_MASTER)] ? $::env(SCAN_FLOP_MASTER) : "SDFH*"}]
set clock_port     [expr {[info exists ::env(SCAN_CLOCK_PORT)]  ? $::env(SCAN_CLOCK_PORT)  : "clk"}]
set max_length     [expr {[info exists ::env(SCAN_MAX_LENGTH)]  ? $::env(SCAN_MAX_LENGTH)  : 500}]
set buffer_name    [expr {[info exists ::env(SCAN_BUFFER)]      ? $::env(SCAN_BUFFER)      : "BUFx2_ASAP7_75t_R"}]
set exclude        [expr {[info exists ::env(SCAN_EXCLUDE)]     ? $::env(SCAN_EXCLUDE)     : {}}]
set not_last       [expr {[info exists ::env(SCAN_NOT_LAST)]    ? $::env(SCAN_NOT_LAST)    : {}}]

# ---------------------------------------------------------------------------
# Chain ports
# ---------------------------------------------------------------------------
set port_count 0
while {[$block findBTerm "${scan_in_port}\[$port_count\]"] ne "NULL"} {
    incr port_count
}
# A level with partitions stitches only its own chains, on the first ports
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : $port_count}]
if {$chains < 1 || $chains > $port_count} {
    error "scan_stitch.tcl: $chains chains asked for, $port_count ports ${scan_in_port}\[*\]"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[$block findBTerm "${scan_out_port}\[$chain\]"] eq "NULL"} {
        error "scan_stitch.tcl: no port ${scan_out_port}\[$chain\]"
    }
}

set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
    error "scan_stitch.tcl: no master $buffer_name"
}

# ---------------------------------------------------------------------------
# Clock source of each flop
# ---------------------------------------------------------------------------
# Traces a clock net back to the ports that reach it. A cell with a CLK
# pin (clock gate, divider) is followed through that pin alone, any other
# cell through all its inputs, so a clock mux reaches both clocks.
proc clock_sources {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set clock_source_of($net) {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set inputs [list $clock_pin]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            set input_net [$input getNet]
            if {$input_net ne "NULL"} {
                lappend sources {*}[clock_sources $input_net]
            }
        }
    }
    set clock_source_of($net) [lsort -unique $sources]
    return $clock_source_of($net)
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[regexp -- $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Flops on the chains
# ---------------------------------------------------------------------------
set flops {}
set excluded_by_name  0
set excluded_by_clock 0
foreach inst [$block getInsts] {
    if {![string match $flop_master [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
        incr excluded_by_name
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_sources $clock_net] ne [list $clock_port]} {
        incr excluded_by_clock
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch.tcl: $name is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "Scan flops: $flop_count on $chains chains, $excluded_by_name excluded by name,\
      $excluded_by_clock by clock"

if {$flop_count < $chains} {
    error "scan_stitch.tcl: $flop_count flops on $clock_port for $chains chains"
}

set shortest [expr {$flop_count / $chains}]
set longer   [expr {$flop_count % $chains}]
if {$shortest + ($longer > 0) > $max_length} {
    error "scan_stitch.tcl: $flop_count flops need chains longer than $max_length"
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Each chain takes a stripe of the core from west to east. It climbs the
# stripe's west half row by row, alternating direction, and comes back
# down its east half, so both ends lie on the south edge by the ports.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc serpentine {flops row_height upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set row_order [expr {$upward ? "-increasing" : "-decreasing"}]
    set order {}
    set turn 0
    foreach row [lsort -integer $row_order [dict keys $rows]] {
        set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer -index 1 $direction [dict get $rows $row]]
        incr turn
    }
    return $order
}

set by_x [lsort -integer -index 1 $flops]
set chain_flops {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$shortest + ($chain < $longer)}]
    set stripe [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length

    set half  [expr {($length + 1) / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $row_height 1] \
                      [serpentine [lrange $stripe $half end] $row_height 0]]

    # Last flop clear of the excluded ends
    set last [expr {[llength $order] - 1}]
    if {[matches_any [[lindex $order $last 0] getName] $not_last]} {
        for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
            if {![matches_any [[lindex $order $swap 0] getName] $not_last]} {
                break
            }
        }
        if {$swap < 0} {
            error "scan_stitch.tcl: every flop of chain $chain matches SCAN_NOT_LAST"
        }
        set held [lindex $order $swap]
        lset order $swap [lindex $order $last]
        lset order $last $held
    }
    lappend chain_flops $order
}

# ---------------------------------------------------------------------------
# Old scan output drivers
# ---------------------------------------------------------------------------
# The RTL ties the scan outputs low. Each port leaves its net, and any
# driver left with no load goes, back to the tie cell. A tie net that
# kept a port's name is renamed, so that the netlist and SPEF agree.
proc remove_unloaded {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set drivers {}
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                set input_net [$iterm getNet]
                if {[$iterm isInputSignal] && $input_net ne "NULL"} {
                    lappend pending $input_net
                }
            }
            puts "Scan output driver removed: [$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "${scan_out_port}\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        if {[$net getName] eq [$bterm getName]} {
            $net rename "${scan_out_port}_tie_$chain"
        }
        remove_unloaded $net
    }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# A buffer at each chain port, placed at the core edge beside the pin. The
# placement that follows legalizes them.
set core [$block getCoreArea]

proc port_buffer {block core name bterm master input output} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_flops $chain]

    # Chain input
    set in_bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_chain_${chain}_port"]
        $in_bterm connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    port_buffer $block $core "scan_in_buffer_$chain" $in_bterm $buffer_master $in_net $previous

    # Flops
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $qn connect $previous
        }
    }

    # Chain output
    set out_bterm [$block findBTerm "${scan_out_port}\[$chain\]"]
    set out_net [odb::dbNet_create $block "${scan_out_port}\[$chain\]"]
    $out_bterm connect $out_net
    port_buffer $block $core "scan_out_buffer_$chain" $out_bterm $buffer_master $previous $out_net

    # Wire length estimate
    set length 0
    set previous_flop {}
    foreach flop $order {
        if {[llength $previous_flop]} {
            set length [expr {$length + abs([lindex $flop 1] - [lindex $previous_flop 1])
                                      + abs([lindex $flop 2] - [lindex $previous_flop 2])}]
        }
        set previous_flop $flop
    }
    lappend report [format "%-5d  %6d  %10.1f  %s  %s" $chain [llength $order] \
        [expr {double($length) / $dbu}] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

global_connect

# ---------------------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------------------
set header [format "%-5s  %6s  %10s  %s  %s" chain flops "length um" first last]
puts $header
puts [join $report \n]
if {[info exists ::env(SCAN_REPORT)]} {
    set file [open $::env(SCAN_REPORT) w]
    puts $file "# Data inverts at every flop (QN to SI)"
    puts $file $header
    puts $file [join $report \n]
    close $file
}
