# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its tiles
# ---------------------------------------------------------------------------
# sta -exit flat_timing.tcl from the project's root, for one mode and one
# corner (FLAT_MODE, FLAT_CORNER), with FLAT_LIBS, both levels' netlists and
# parasitics (FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF and
# FLAT_TILE_SPEF, either SPEF empty for none), FLAT_PROPAGATED, FLAT_REPORT
# and PENDING_OK (items such as setup/func/SS that may fail). Ends with 1 on
# negative slack that PENDING_OK does not name. clock_tree.tcl sets
# flat_load_only and reads the design through this file.

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "flat_timing: cannot read $path"
        exit 1
    }
    return $path
}

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set start  [clock seconds]

proc progress {step} {
    puts [format "flat_timing: %-28s %4d s" $step [expr {[clock seconds] - $::start}]]
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
# Timing groups on output ports of a few cells are dropped by the reader
suppress_msg 1212
if {![llength [setting FLAT_LIBS]]} {
    puts "flat_timing: no Liberty files in FLAT_LIBS"
    exit 1
}
foreach library [setting FLAT_LIBS] {
    read_liberty [need_file $library]
}

read_verilog [need_file [setting FLAT_TILE_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design lpm_top
progress "netlists linked"

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lpm_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    puts "flat_timing: [llength $tiles] lpm_tile instances linked, 8 expected"
    exit 1
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The reader takes the hierarchy divider from each file's header, and the
# netlists keep their own '/' afterwards.
proc read_parasitics {spef args} {
    set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# Either level may go without parasitics while the other is routed
set top_spef  [setting FLAT_TOP_SPEF]
set tile_spef [setting FLAT_TILE_SPEF]
set parasitics {}
if {$top_spef ne ""} {
    read_parasitics [need_file $top_spef]
    lappend parasitics "top $top_spef"
} else {
    lappend parasitics "top none"
}
if {$tile_spef ne ""} {
    foreach tile $tiles {
        read_parasitics [need_file $tile_spef] -path $tile
    }
    lappend parasitics "tiles $tile_spef"
} else {
    lappend parasitics "tiles none"
}
set parasitics [join $parasitics ", "]
progress "parasitics read"

# A level read from a SPEF must annotate every net that lies in it, or the
# SPEF is not that netlist's. Nets across a tile edge need both SPEFs, and
# nets without a load are not extracted.
proc count_items {iterator} {
    set count 0
    while {[$iterator has_next]} {
        $iterator next
        incr count
    }
    $iterator finish
    return $count
}

# The level of the net on a pin: a tile net leaves the tile through a term
# of its own, and a top net enters a tile through a tile's pin.
proc net_level {name} {
    set net [[sta::find_pin $name] net]
    if {$net eq "NULL"} {
        return ""
    }
    if {[string match u_tile_*/* $name]} {
        if {[count_items [$net term_iterator]]} {
            return both
        }
        set level tiles
    } else {
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            if {[string match u_tile_*/* [get_full_name [$iterator next]]]} {
                $iterator finish
                return both
            }
        }
        $iterator finish
        set level top
    }
    return [expr {[count_items [$net pin_iterator]] < 2 ? "" : $level}]
}

# A net across a tile edge takes its parasitics from two files, and its
# drivers are reported partly annotated when one side is missing. Those
# are counted, not judged.
set unannotated [dict create top {} tiles {} both {} {} {}]
set partial     [dict create top {} tiles {} both {} {} {}]
if {$top_spef ne "" || $tile_spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    # A pin named in a level without a SPEF is on a net of that level or
    # across an edge, and either way unjudged, so only the rest is traced.
    set list unannotated
    foreach line [split $annotation "\n"] {
        if {[string match "Found * partially unannotated drivers." $line]} {
            set list partial
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set named [expr {[string match u_tile_*/* $name] ? $tile_spef : $top_spef}]
        if {$named eq ""} {
            dict lappend $list [expr {[string match u_tile_*/* $name] ? "tiles" : "top"}] $name
        } else {
            dict lappend $list [net_level $name] $name
        }
    }
}
set levels [list top "the top" [list $top_spef] tiles "the tiles" [list $tile_spef] \
                both "nets across a tile edge" [list $top_spef $tile_spef]]
foreach {level label needed} $levels {
    set missing [dict get $unannotated $level]
    if {$level ne "both"} {
        lappend missing {*}[dict get $partial $level]
    }
    if {"" ni $needed && [llength $missing]} {
        puts "flat_timing: [llength $missing] drivers in $label unannotated, so a SPEF is not its netlist's: [lrange $missing 0 9]"
        exit 1
    }
}
progress "annotation checked"
append parasitics [format "; drivers unannotated %d top, %d tiles, %d across, partly %d across" \
    [llength [dict get $unannotated top]] [llength [dict get $unannotated tiles]] \
    [llength [dict get $unannotated both]] [llength [dict get $partial both]]]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built [setting FLAT_PROPAGATED 1]
set sdc [need_file constraints/lpm_top_$mode.sdc]
source $sdc
progress "constraints read"
set loaded [expr {[clock seconds] - $start}]

if {[info exists flat_load_only]} {
    return
}

# ---------------------------------------------------------------------------
# Slack by item
# ---------------------------------------------------------------------------
set report [open [setting FLAT_REPORT /dev/stdout] w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "  netlists    [setting FLAT_TOP_NETLIST], [setting FLAT_TILE_NETLIST] under [llength $tiles] tiles"
puts $report "  parasitics  $parasitics"
puts $report "  clocks      [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report "  constraints $sdc"
puts $report ""

set failed  {}
set pending {}
puts $report [format "%-18s %10s %12s %10s  %s" item "WNS ps" "TNS ps" endpoints status]
foreach {check side} {setup max hold min} {
    set item  $check/$mode/$corner
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    set status ok
    if {$worst < 0} {
        set status FAIL
        foreach pattern [setting PENDING_OK] {
            if {[string match $pattern $item]} {
                set status pending
            }
        }
        if {$status eq "FAIL"} {
            lappend failed $item
        } else {
            lappend pending $item
        }
    }
    puts $report [format "%-18s %10.1f %12.1f %10d  %s" $item $worst $total $count $status]
    progress "$check timed"
}
puts $report ""

# The ten worst endpoints over every path group
proc worst_paths {side args} {
    set lines {}
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$args]
    foreach end [lrange $ends 0 9] {
        lappend lines [format "%8.1f  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {![llength $lines]} {
        return "    none"
    }
    join $lines "\n"
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
# Paths across a tile edge pass a tile's boundary pins: top to tile, tile
# to top and tile to tile.
set edge_pins [get_pins -of_objects [get_cells $tiles]]
foreach {check side} {setup max hold min} {
    puts $report "Worst $check paths, slack ps"
    puts $report [worst_paths $side]
    puts $report ""
    puts $report "Worst $check paths across a tile edge, slack ps"
    puts $report [worst_paths $side -through $edge_pins]
    puts $report ""
}

puts $report "Worst setup path across a tile edge"
sta::redirect_string_begin
report_checks -path_delay max -through $edge_pins -format full_clock -digits 1 -fields {fanout cap slew}
puts $report [string trimright [sta::redirect_string_end]]
puts $report ""

set verdict [expr {[llength $failed] ? "FAIL" : ([llength $pending] ? "pending" : "pass")}]
puts $report [format "Run time %d s (load %d s)" [expr {[clock seconds] - $start}] $loaded]
puts $report "flat_timing $mode $corner: $verdict [join [concat $failed $pending] {, }]"
close $report

if {[llength $failed]} {
    exit 1
}
