# ---------------------------------------------------------------------------
# utilization.tcl  Channels between the top's tiles
# ---------------------------------------------------------------------------
# openroad -exit utilization.tcl, with LEFS, TOP_DEF (the top's layout),
# CHANNEL_REPORT (the report written) and CHANNEL_MAX (um).
# The tile's own utilization is held by check_floorplan.tcl. Ends with 1 if
# a channel is wider than the limit, or tiles overlap.

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set channel_max [setting CHANNEL_MAX]
if {![string is double -strict $channel_max]} {
    puts "utilization: CHANNEL_MAX must be a number"
    exit 1
}

foreach lef [setting LEFS] {
    read_lef $lef
}
if {![file readable [setting TOP_DEF]]} {
    puts "utilization: cannot read [setting TOP_DEF]"
    exit 1
}
read_def [setting TOP_DEF]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ---------------------------------------------------------------------------
# Tiles by row
# ---------------------------------------------------------------------------
# A row is the tiles that share a bottom edge; each channel lies between
# neighbours of a row.
set rows {}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_tile"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
    incr count
}

set report [open [setting CHANNEL_REPORT /dev/stdout] w]
puts $report "Channels between tiles in [setting TOP_DEF]"
puts $report ""
puts $report [format "%-12s %-12s %8s %12s  %s" west east "row y" "channel um" status]

set failed 0
set widest 0.0
foreach y [lsort -integer [dict keys $rows]] {
    set tiles [lsort -integer -index 0 [dict get $rows $y]]
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        set width  [um [expr {[lindex $east 0] - [lindex $west 1]}]]
        set widest [expr {max($widest, $width)}]
        set status ok
        if {$width > $channel_max || $width < 0} {
            set status FAIL
            incr failed
        }
        puts $report [format "%-12s %-12s %8.3f %12.3f  %s" [lindex $west 2] [lindex $east 2] [um $y] $width $status]
    }
}
puts $report ""

if {$count != 8 || [dict size $rows] != 2} {
    puts $report "FAIL $count tiles in [dict size $rows] rows, 8 in 2 rows expected"
    incr failed
}
puts $report [format "Widest channel %.3f um, at most %s um" $widest $channel_max]
puts $report "channels: [expr {$failed ? "FAIL" : "pass"}]"
close $report

if {$failed} {
    exit 1
}
