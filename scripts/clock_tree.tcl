# ---------------------------------------------------------------------------
# clock_tree.tcl  Flat clock insertion delay and skew
# ---------------------------------------------------------------------------
# sta -exit clock_tree.tcl from the project's root, with the environment of
# flat_timing.tcl at the slow corner in mode func, CLOCK_REPORT (the
# report written), CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW (ps). Ends with 1
# if either is exceeded.

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set start [clock seconds]

set max_insertion [setting CLOCK_MAX_INSERTION]
set max_skew      [setting CLOCK_MAX_SKEW]
if {![string is double -strict $max_insertion] || ![string is double -strict $max_skew]} {
    puts "clock_tree: CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW must be numbers"
    exit 1
}

if {!$::clock_tree_built} {
    puts "clock_tree: clocks must be propagated (FLAT_PROPAGATED=1)"
    exit 1
}

# ---------------------------------------------------------------------------
# Arrivals at the clock pins
# ---------------------------------------------------------------------------
# Each arrival is midway between the early and the late one, which the 5%
# derates put about 10% apart. It counts from the clk port, and holds the
# few ps of the port's driving cell.
set clock [get_clocks clk]

# Pin arrivals are read only after a full timing update
worst_slack -max

proc arrival {pin edge} {
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    list [expr {($late + $early) / 2}] $late
}

# Groups: top flops, each tile's flops, SRAMs. Clock gates are latches,
# which all_registers leaves out with -edge_triggered.
set groups {}
set srams  {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        set instance [$pin instance]
        set cell     [get_property $instance ref_name]
        set name     [get_full_name $pin]
        lassign [arrival $pin $edge] middle late
        if {[string match fakeram* $cell] || [string match fakeregfile* $cell]} {
            lappend srams [list $name $cell $middle $late [get_full_name $instance]]
            continue
        }
        set group top
        regexp {^(u_tile_[0-9]+)/} $name -> group
        dict lappend groups $group [list $middle $late $name]
    }
}

# An SRAM that the clock misses has no register clock pin
set clocked [lmap sram $srams {lindex $sram 4}]
set unclocked {}
foreach instance [get_cells -filter "ref_name =~ fake*" *] {
    if {[get_full_name $instance] ni $clocked} {
        lappend unclocked [get_full_name $instance]
    }
}

if {![dict size $groups]} {
    puts "clock_tree: clk reaches no register"
    exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open [setting CLOCK_REPORT /dev/stdout] w]
puts $report "Clock clk, flat, corner [setting FLAT_CORNER SS], mode [setting FLAT_MODE func]"
puts $report "  parasitics  $parasitics"
puts $report "  arrivals    ps from the clk port, midway between early and late"
puts $report "  tile share  latest flop of a tile from the first cell inside its clk pin"
puts $report ""

# A tile's own share counts from the first cell on its clk net inside
proc tile_entry {tile} {
    foreach pin [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] {
        if {[string match $tile/*/* [get_full_name $pin]]} {
            return [lindex [arrival $pin rise] 0]
        }
    }
    return ""
}

set every {}
set tile_times {}
puts $report "Flops by group"
puts $report [format "%-10s %7s %10s %10s %10s %10s %10s %10s" group flops earliest latest mean skew "late max" "tile share"]
foreach group [lsort -dictionary [dict keys $groups]] {
    set times [lsort -real -index 0 [dict get $groups $group]]
    set first [lindex $times 0]
    set last  [lindex $times end]
    set late  [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
    set share ""
    if {$group ne "top" && [set entry [tile_entry $group]] ne ""} {
        set share [format %.1f [expr {[lindex $last 0] - $entry}]]
    }
    set group_mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
    puts $report [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f %10.1f %10s" $group [llength $times] \
        [lindex $first 0] [lindex $last 0] $group_mean [expr {[lindex $last 0] - [lindex $first 0]}] $late $share]
    if {$group ne "top"} {
        lappend tile_times {*}$times
    }
    lappend every {*}$times
}
set every [lsort -real -index 0 $every]
set first [lindex $every 0]
set last  [lindex $every end]
set skew  [expr {[lindex $last 0] - [lindex $first 0]}]
set mean  [expr {[tcl::mathop::+ {*}[lmap time $every {lindex $time 0}]] / [llength $every]}]
puts $report [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f" all [llength $every] [lindex $first 0] [lindex $last 0] $mean $skew]
puts $report [format "Mean arrival %.1f ps. Earliest %s, latest %s" $mean [lindex $first 2] [lindex $last 2]]

# The port budgets count from the mean of every flop, which sign-off, timing
# the top alone, takes over the top's flops only
if {[dict exists $groups top] && [llength $tile_times]} {
    set top_mean  [expr {[tcl::mathop::+ {*}[lmap time [dict get $groups top] {lindex $time 0}]] / [llength [dict get $groups top]]}]
    set tile_mean [expr {[tcl::mathop::+ {*}[lmap time $tile_times {lindex $time 0}]] / [llength $tile_times]}]
    puts $report [format "Mean arrival of the tiles' flops %.1f ps, of the top's %.1f ps, tiles %+.1f ps" \
        $tile_mean $top_mean [expr {$tile_mean - $top_mean}]]
}
puts $report ""

puts $report "SRAM clock pins"
puts $report [format "%-48s %-18s %10s %12s" pin cell arrival "from mean"]
foreach sram [lsort -index 0 -dictionary $srams] {
    lassign $sram name cell middle late
    puts $report [format "%-48s %-18s %10.1f %12.1f" $name $cell $middle [expr {$middle - $mean}]]
}
foreach name $unclocked {
    puts $report [format "%-48s %-18s %10s" $name "" unclocked]
}
puts $report ""

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
set failed 0
proc limit {name value bound} {
    upvar report report failed failed
    set status [expr {$value <= $bound ? "ok" : "FAIL"}]
    puts $report [format "%-4s %-16s %8.1f ps, at most %s ps" $status $name $value $bound]
    if {$status eq "FAIL"} {
        incr failed
    }
}
limit "insertion delay" [lindex $last 0] $max_insertion
limit skew $skew $max_skew
if {[llength $unclocked]} {
    puts $report "FAIL [llength $unclocked] SRAMs unclocked"
    incr failed
}

puts $report [format "Run time %d s (load %d s)" [expr {[clock seconds] - $start + $loaded}] $loaded]
puts $report "clock_tree: [expr {$failed ? "FAIL" : "pass"}]"
close $report

if {$failed} {
    exit 1
}
